#!/usr/bin/env python3
# ============================================================================
# gen_cases.py  Generates the bench's test cases from the reference model
# ============================================================================

import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "model"))

import ciip_model as model  # noqa: E402

# ----------------------------------------------------------------------------
# Bench script operations (tb/ciip_eval_tb.sv)
# ----------------------------------------------------------------------------

OP_END          = 0x00
OP_SEND         = 0x01
OP_WAIT_COST    = 0x02
OP_WAIT_REC     = 0x03
OP_IDLE         = 0x04
OP_WAIT_ORG     = 0x05
OP_WAIT_MRG     = 0x06
OP_ORG_LIMIT    = 0x07
OP_MRG_LIMIT    = 0x08
OP_CHECK_ERROR  = 0x09
OP_CHECK_STATUS = 0x0A
OP_COST_HOLD    = 0x0B
OP_REC_HOLD     = 0x0C
OP_APB_WRITE    = 0x0D
OP_GROUP        = 0x0E
OP_CMD_STALL    = 0x0F
OP_CLEAR_ERROR  = 0x10
OP_READOUT      = 0x11
OP_WAIT_APB     = 0x12
OP_CMD_BURST    = 0x13
OP_WAIT_OFFER   = 0x14
OP_CLEAR_SEND   = 0x15
OP_POST         = 0x16

STATUS_SLOTS    = 0x0000F
STATUS_READOUTS = 0x00070
STATUS_BUFFERS  = 0x00300
STATUS_BUSY     = 0x10000

DECISION_CYCLES = 50


class CaseError(Exception):
    """Scenario whose expected values the RTL could legally differ from."""


# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

class Picture:
    """Synthetic 10-bit luma: smooth shading, texture, noise and optional flat patches."""

    def __init__(self, seed, noise=6):
        rng = random.Random(seed)
        self.seed = seed
        self.noise = noise
        self.phase = [rng.uniform(0, 6.28) for _ in range(4)]
        self.patches = []
        self.fixed = {}

    def flat(self, x0, y0, w, h, value):
        """Fill a picture rectangle with one value."""
        self.patches.append((x0, y0, x0 + w, y0 + h, value))

    def set(self, px, py, value):
        """Set one picture sample, ahead of every patch."""
        self.fixed[(px, py)] = value

    def sample(self, px, py):
        if (px, py) in self.fixed:
            return self.fixed[(px, py)]
        for x0, y0, x1, y1, value in reversed(self.patches):
            if x0 <= px < x1 and y0 <= py < y1:
                return value
        base = 512 + 170 * math.sin(px / 23.0 + self.phase[0]) * math.cos(py / 29.0 + self.phase[1])
        texture = 45 * math.sin((px + 2 * py) / 6.0 + self.phase[2]) + 20 * math.cos(px / 3.0 + self.phase[3])
        mix = (px * 73856093) ^ (py * 19349663) ^ (self.seed * 83492791)
        noise = mix % (2 * self.noise + 1) - self.noise
        return model.clip3(0, 1023, int(base + texture) + noise)


def lambda_for(qp):
    """Lambda entry in 8.8 fixed point, distinct for every QP."""
    return min(0xFFFF, int(round(20 * 2 ** ((qp + 12) / 7.0))))


# ----------------------------------------------------------------------------
# Case builder
# ----------------------------------------------------------------------------

class Case:
    """One scenario from reset: the bench's files and the model fed in transfer order."""

    def __init__(self, name, seed, picture=None):
        self.name = name
        self.rng = random.Random(seed)
        self.picture = picture or Picture(seed)
        self.ev = model.Evaluator()

        self.cmd_words = []
        self.org_words = []
        self.mrg_beats = []
        self.apb_writes = []
        self.script = []
        self.unsent = 0

        self.regions = 0
        self.xctb = 0
        self.yctb = 0
        self.undefined = set()
        self.next_tag = 1
        self.cost_waited = 0
        self.descriptors = []
        self.record_of = {}
        self.cancelled = []

    # ------------------------------------------------------------------
    # Script
    # ------------------------------------------------------------------

    def flush(self):
        if self.unsent:
            self.script.append((OP_SEND << 56) | self.unsent)
            self.unsent = 0

    def burst(self):
        """Messages since the last operation go back to back, each after the first decodable at once."""
        if self.unsent:
            self.script.append((OP_CMD_BURST << 56) | self.unsent)
            self.unsent = 0

    def post(self):
        """Messages since the last operation are offered, and the script goes on without waiting for them."""
        if self.unsent:
            self.script.append((OP_POST << 56) | self.unsent)
            self.unsent = 0

    def op(self, code, argument=0):
        self.flush()
        self.script.append((code << 56) | argument)

    def idle(self, cycles):
        self.op(OP_IDLE, cycles)

    def wait_records(self, count=None):
        count = len(self.ev.cost_records) if count is None else count
        self.op(OP_WAIT_COST, count)
        self.cost_waited = max(self.cost_waited, count)

    def wait_readouts(self):
        self.op(OP_WAIT_REC, len(self.ev.rec_beats))

    def check_error(self):
        self.wait_records()
        self.op(OP_WAIT_MRG, len(self.mrg_beats))
        self.op(OP_CHECK_ERROR, self.ev.error)

    def clear_error(self, bits=model.ERR_ALL):
        self.op(OP_CLEAR_ERROR, bits)
        self.ev.apb_write(model.ADDR_ERROR, bits)

    def clear_then_send(self, bits, word):
        """Write ERROR, then send one message from the cycle after pready rises."""
        self.op(OP_CLEAR_SEND, bits)
        self.ev.apb_write(model.ADDR_ERROR, bits)
        self.message(word)
        self.unsent -= 1

    def check_status(self, readouts=0, busy=None, buffers=None):
        self.wait_records()
        if readouts == 0:
            self.wait_readouts()
        value = self.ev.slots_in_use | (readouts << 4)
        mask = STATUS_SLOTS | STATUS_READOUTS
        if buffers is not None:
            value |= buffers << 8
            mask |= STATUS_BUFFERS
        if busy is not None:
            value |= STATUS_BUSY if busy else 0
            mask |= STATUS_BUSY
        self.op(OP_CHECK_STATUS, (mask << 32) | value)

    # ------------------------------------------------------------------
    # Registers
    # ------------------------------------------------------------------

    def register(self, address, value):
        """Set-up write, made before the first command."""
        if self.cmd_words:
            raise CaseError("set-up write after the first command")
        self.apb_writes.append((address, value))
        self.ev.apb_write(address, value)

    def lambdas(self, qps, value=lambda_for):
        for qp in sorted(set(qps)):
            self.register(model.ADDR_LAMBDA + 4 * (qp + 12), value(qp))

    def write_register(self, address, value):
        """Write between candidates, once every record is in."""
        self.wait_records()
        self.op(OP_APB_WRITE, (address << 32) | value)
        self.ev.apb_write(address, value)

    # ------------------------------------------------------------------
    # Messages
    # ------------------------------------------------------------------

    def message(self, word):
        before = list(self.ev.candidates)
        records = len(self.ev.cost_records)
        readouts = len(self.ev.rec_beats)
        self.cmd_words.append(word)
        self.unsent += 1
        self.ev.cmd(word)

        # Candidates cancelled by this message keep a slot in the RTL until their record is out
        winner = None
        if model.field(word, 63, 61) == model.KIND_COMMIT and len(self.ev.rec_beats) > readouts:
            tag = model.field(word, 59, 52)
            winner = next(c for c in before if c.tag == tag)
        for candidate in before:
            if candidate not in self.ev.candidates and candidate is not winner:
                self.cancelled.append(self.record_of[candidate])
        for candidate in self.ev.candidates:
            if candidate not in self.record_of:
                self.record_of[candidate] = records
        return winner

    def new_tag(self):
        live = {c.tag for c in self.ev.candidates}
        while self.next_tag in live:
            self.next_tag = (self.next_tag + 1) % 256
        tag = self.next_tag
        self.next_tag = (self.next_tag + 1) % 256
        return tag

    def region(self, xctb, yctb):
        """Original samples of a region, then its REGION message."""
        for r in range(64):
            for g in range(8):
                samples = [self.picture.sample(64 * xctb + 8 * g + i, 64 * yctb + r) for i in range(8)]
                word = model.pack_samples(samples)
                self.org_words.append(word)
                self.ev.org_beat(word)
        # T[-1] and T[0] to T[15] come from the previous region, which must be the left neighbour
        left_neighbour = self.regions > 0 and (self.xctb, self.yctb) == (xctb - 1, yctb)
        self.undefined = set()
        if xctb > 0 and not left_neighbour:
            self.undefined = {("T", c) for c in range(-1, 16)} | {("C", i, 0) for i in range(3)}

        self.message(model.region_message(xctb, yctb, self.regions % 2))
        self.regions += 1
        self.xctb = xctb
        self.yctb = yctb

    def original(self, x, y, w, h):
        return [[self.picture.sample(64 * self.xctb + x + c, 64 * self.yctb + y + r) for c in range(w)]
                for r in range(h)]

    def merge_block(self, x, y, w, h, noise, shift=0):
        block = []
        for r, row in enumerate(self.original(x, y, w, h)):
            out = []
            for c, value in enumerate(row):
                out.append(model.clip3(0, 1023, value + shift + self.rng.randint(-noise, noise)))
            block.append(out)
        return block

    def available(self, x, y, w, h, drop=0.0):
        """Availability bits whose samples are all defined, with picture edges and random drops."""
        ev = self.ev

        def rows_defined(rows):
            inside = [r for r in rows if r < 64]
            return all(ev.left(r)[0] is not None for r in inside), not inside

        def columns_defined(columns):
            return all(ev.top(c)[0] is not None for c in columns)

        picture_top = self.yctb == 0 and y == 0
        picture_left = self.xctb == 0 and x == 0
        avail = 0
        if not picture_top and not picture_left and ev.corner[x // 8][y // 8] is not None:
            avail |= model.AV_CORNER
        if not picture_left:
            if all(ev.left(r)[0] is not None for r in range(y, y + h)) and ev.left(y + h - 1)[1] is not None:
                avail |= model.AV_LEFT
            for bit, first in ((model.AV_BELOW_LEFT0, h), (model.AV_BELOW_LEFT1, h + 8)):
                if bit == model.AV_BELOW_LEFT1 and h == 8:
                    avail |= bit if self.rng.random() < 0.5 else 0
                    continue
                defined, outside = rows_defined(range(y + first, y + first + 8))
                if outside:
                    avail |= bit if self.rng.random() < 0.5 else 0
                elif defined:
                    avail |= bit
        if not picture_top:
            if columns_defined(range(x, x + w)) and ev.top(x + w - 1)[1] is not None:
                avail |= model.AV_ABOVE
            if columns_defined(range(x + w, x + w + 8)):
                avail |= model.AV_ABOVE_RIGHT0
            if w == 8:
                avail |= model.AV_ABOVE_RIGHT1 if self.rng.random() < 0.5 else 0
            elif columns_defined(range(x + w + 8, x + 2 * w)):
                avail |= model.AV_ABOVE_RIGHT1
        for bit in (model.AV_CORNER, model.AV_LEFT, model.AV_BELOW_LEFT0, model.AV_BELOW_LEFT1,
                    model.AV_ABOVE, model.AV_ABOVE_RIGHT0, model.AV_ABOVE_RIGHT1):
            if avail & bit and (self.reads(x, y, w, h, bit) & self.undefined or self.rng.random() < drop):
                avail &= ~bit
        return avail

    @staticmethod
    def reads(x, y, w, h, avail):
        """Neighbour register cells that a candidate copies at its start."""
        cells = set()
        if avail & model.AV_CORNER:
            cells.add(("C", x // 8, y // 8))
        segments = [(model.AV_LEFT, "L", y, h), (model.AV_BELOW_LEFT0, "L", y + h, 8),
                    (model.AV_ABOVE, "T", x, w), (model.AV_ABOVE_RIGHT0, "T", x + w, 8)]
        if h == 16:
            segments.append((model.AV_BELOW_LEFT1, "L", y + h + 8, 8))
        if w == 16:
            segments.append((model.AV_ABOVE_RIGHT1, "T", x + w + 8, 8))
        for bit, register, first, count in segments:
            if avail & bit:
                for index in range(first, first + count):
                    if register == "T" or index < 64:
                        cells.add((register, index))
        return cells

    @staticmethod
    def writes(x, y, w, h):
        """Neighbour register cells that a commit of a CU updates."""
        cells = {("T", c) for c in range(x, x + w)} | {("L", r) for r in range(y, y + h)}
        points = [(x + 8 * a, y + h) for a in range(1, w // 8 + 1)] + [(x + w, y + 8 * b) for b in range(1, h // 8 + 1)]
        for gx, gy in points:
            if gx <= 56 and gy <= 56:
                cells.add(("C", gx // 8, gy // 8))
        return cells

    def candidate(self, x, y, w, h, qp, avail=None, noise=8, shift=0, tag=None, block=None, beats=None,
                  drop=0.0):
        """Merge block then DESC; returns the record index."""
        tag = self.new_tag() if tag is None else tag
        avail = self.available(x, y, w, h, drop) if avail is None else avail
        block = self.merge_block(x, y, w, h, noise, shift) if block is None else block
        words = model.block_words(block, w)
        if beats is not None:
            words = (words * 8)[:beats]
        for i, word in enumerate(words):
            last = i == len(words) - 1
            self.mrg_beats.append((last, word))
            self.ev.mrg_beat(word, last)

        # Slot count must not depend on when cancelled candidates drain
        self.cancelled = [i for i in self.cancelled if i >= self.cost_waited]
        held = len(self.ev.candidates)
        if held < model.CAND_SLOTS <= held + len(self.cancelled):
            raise CaseError("%s: descriptor %d may find its slot taken by a cancelled candidate"
                            % (self.name, len(self.descriptors)))

        index = len(self.ev.cost_records)
        self.message(model.desc_message(tag, x // 8, y // 8, w, h, qp, avail))
        self.descriptors.append({"tag": tag, "x": x, "y": y, "w": w, "h": h, "index": index,
                                 "reads": self.reads(x, y, w, h, avail)})
        return index

    def record(self, index):
        return model.decode_cost(self.ev.cost_records[index])

    def tag_of(self, index):
        return self.record(index)[0]

    def best(self, indices):
        """Mode decision: the lowest SSD plus weighted rate among evaluated candidates."""
        usable = [i for i in indices if self.record(i)[1] == model.ST_OK]
        return min(usable, key=lambda i: self.record(i)[2] + self.record(i)[3])

    def commit(self, index, wait_all=True, delay=0):
        """COMMIT by tag once the mode decision has the records it needs."""
        self.wait_records(None if wait_all else index + 1)
        if delay:
            self.idle(delay)
        descriptor = next(d for d in self.descriptors if d["index"] == index)

        # A commit may overwrite what a candidate not yet started would copy
        written = self.writes(descriptor["x"], descriptor["y"], descriptor["w"], descriptor["h"])
        for other in self.descriptors:
            if other["index"] >= self.cost_waited and other["reads"] & written:
                raise CaseError("%s: commit of record %d races descriptor %d" % (self.name, index, other["index"]))

        self.flush()
        readouts = len(self.ev.rec_beats)
        self.message(model.commit_message(descriptor["tag"]))
        if len(self.ev.rec_beats) > readouts:
            self.script.append((OP_READOUT << 56) | 1)
            self.undefined -= written

    def commit_tag(self, tag):
        """COMMIT of a tag that must not take effect."""
        if self.message(model.commit_message(tag)) is not None:
            raise CaseError("%s: commit of tag %d takes effect" % (self.name, tag))

    def boundary(self, x, y, w, h, intra, commit=True, values=None, beats=None, burst=False, samples=None):
        """Boundary of another mode, samples from the picture unless given flat or as (bottom, right)."""
        if burst:
            self.flush()
        if samples is not None:
            bottom, right = samples
            if len(bottom) != w or len(right) != h or bottom[-1] != right[-1]:
                raise CaseError("%s: boundary samples do not fit a %dx%d CU" % (self.name, w, h))
        elif values is None:
            bottom = [self.picture.sample(64 * self.xctb + x + c, 64 * self.yctb + y + h - 1) for c in range(w)]
            right = [self.picture.sample(64 * self.xctb + x + w - 1, 64 * self.yctb + y + r) for r in range(h)]
        else:
            bottom = [values] * w
            right = [values] * h
        words = model.boundary_messages(x // 8, y // 8, w, h, intra, bottom, right)
        if beats is not None:
            words = words[:1 + beats]
        for word in words:
            self.message(word)
        if commit:
            self.message(model.commit_message(boundary=True))
            self.undefined -= self.writes(x, y, w, h)
        if burst:
            self.burst()

    def cu(self, x, y, w, h, qp, count, delay=DECISION_CYCLES, drop=0.0, noises=(4, 8, 16, 24, 40, 64), burst=False):
        """Candidates of one CU, then the commit of the best."""
        if burst:
            self.flush()
        indices = [self.candidate(x, y, w, h, qp, noise=noises[k % len(noises)], drop=drop) for k in range(count)]
        if burst:
            self.burst()
        winner = self.best(indices)
        self.commit(winner, delay=delay)
        return indices

    def drain(self):
        """Every stream drained, then ERROR and STATUS read."""
        self.wait_records()
        self.wait_readouts()
        self.op(OP_WAIT_ORG, len(self.org_words))
        self.op(OP_WAIT_MRG, len(self.mrg_beats))
        self.check_error()
        self.check_status()

    def finish(self):
        self.drain()
        self.op(OP_END)

    def extend(self):
        """Closing checks of the traffic so far, before a scenario appended to the case."""
        self.drain()

        # The merge stream stops at the last beat so far from the first cycle, so the earlier traffic runs
        # exactly as before and the appended scenario releases its own blocks.
        if any(word >> 56 == OP_MRG_LIMIT for word in self.script):
            raise CaseError("%s: a case that limits its merge stream cannot be extended" % self.name)
        self.script.insert(0, (OP_MRG_LIMIT << 56) | len(self.mrg_beats))

    def lambdas_later(self, qps):
        """Lambda entries that the set-up writes do not hold, written between candidates."""
        for qp in sorted(set(qps)):
            if self.ev.lam[qp + 12] != lambda_for(qp):
                self.write_register(model.ADDR_LAMBDA + 4 * (qp + 12), lambda_for(qp))

    # ------------------------------------------------------------------
    # Files
    # ------------------------------------------------------------------

    def write(self):
        for record, mask in zip(self.ev.cost_records, self.ev.cost_masks):
            if mask != (1 << 64) - 1 and not (mask == 0xFFF << 52 and model.field(record, 55, 52) == model.ST_MERGE_LEN):
                raise CaseError("%s: record %016x has an undefined field the bench compares" % (self.name, record))
        if any(mask != (1 << 128) - 1 for mask in self.ev.rec_masks):
            raise CaseError("%s: a read-out is undefined" % self.name)
        if self.script[-1] != OP_END << 56:
            raise CaseError("%s: script does not end" % self.name)

        folder = os.path.join(HERE, self.name)
        os.makedirs(folder, exist_ok=True)
        files = {
            "cmd.hex": ["%016x" % w for w in self.cmd_words],
            "org.hex": ["%032x" % w for w in self.org_words],
            "mrg.hex": ["%033x" % ((last << 128) | w) for last, w in self.mrg_beats],
            "cost.hex": ["%016x" % r for r in self.ev.cost_records],
            "rec.hex": ["%033x" % ((last << 128) | w) for w, last in self.ev.rec_beats],
            "apb.hex": ["%03x%08x" % (a, d) for a, d in self.apb_writes],
            "script.hex": ["%016x" % s for s in self.script],
        }
        counts = [len(files[n]) for n in ("cmd.hex", "org.hex", "mrg.hex", "cost.hex", "rec.hex", "apb.hex")]
        files["len.hex"] = ["%08x" % n for n in counts]
        for name, lines in files.items():
            with open(os.path.join(folder, name), "w") as handle:
                handle.write("".join(line + "\n" for line in lines))
        size = sum(os.path.getsize(os.path.join(folder, n)) for n in files)
        print("%-10s cmd %4d  org %4d  mrg %4d  cost %3d  rec %4d  apb %3d  %6d bytes"
              % ((self.name,) + tuple(counts) + (size,)))


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

Z_ORDER_16 = [(0, 0), (16, 0), (0, 16), (16, 16), (32, 0), (48, 0), (32, 16), (48, 16),
              (0, 32), (16, 32), (0, 48), (16, 48), (32, 32), (48, 32), (32, 48), (48, 48)]


def case_workload():
    """Dependent 16x16 CUs with six candidates each, then a mixed-size group."""
    case = Case("workload", 101)
    qp = 27
    case.lambdas([qp])
    case.region(0, 0)

    # Data in place before the first descriptor, so its start is not held
    case.op(OP_WAIT_ORG, 512)
    case.op(OP_WAIT_MRG, 6 * 32)
    case.idle(64)

    # Dependent CUs in z-scan order
    case.op(OP_GROUP, 1)
    for x, y in Z_ORDER_16[:8]:
        case.cu(x, y, 16, 16, qp, 6, burst=True)

    # Mixed sizes queued back to back, every neighbour committed or unavailable
    case.op(OP_GROUP, 2)
    case.op(OP_WAIT_MRG, len(case.mrg_beats) + 32 + 8 + 32 + 8 + 8 + 32)
    mixed = []
    for x, y, w, h in ((0, 32, 16, 16), (16, 32, 8, 8), (32, 32, 16, 16), (48, 32, 8, 8), (56, 32, 8, 8),
                       (16, 32, 16, 16)):
        mixed.append(case.candidate(x, y, w, h, qp, noise=12))
    case.op(OP_GROUP, 0)
    case.commit(mixed[0], delay=DECISION_CYCLES)
    case.finish()
    return case


def partition(case, x, y, qp, kind):
    """One 16x16 area as one CU, a split, or another mode."""
    if kind == "one":
        case.cu(x, y, 16, 16, qp, case.rng.randint(1, 3), drop=0.2)
    elif kind == "one_and_8x8":
        indices = [case.candidate(x, y, 16, 16, qp, noise=6), case.candidate(x, y, 8, 8, qp, noise=6),
                   case.candidate(x, y, 16, 16, qp, noise=20)]
        case.commit(case.best([indices[0], indices[2]]))
    elif kind == "horizontal":
        for dy in (0, 8):
            case.cu(x, y + dy, 16, 8, qp, case.rng.randint(1, 2), drop=0.2)
    elif kind == "vertical":
        for dx in (0, 8):
            case.cu(x + dx, y, 8, 16, qp, case.rng.randint(1, 2), drop=0.2)
    elif kind == "quad":
        for dx, dy in ((0, 0), (8, 0), (0, 8), (8, 8)):
            case.cu(x + dx, y + dy, 8, 8, qp, case.rng.randint(1, 2), drop=0.2)
    elif kind == "other":
        case.boundary(x, y, 16, 16, case.rng.randint(0, 1))


def case_sizes():
    """Every CU size over three regions, with splits and other modes in z-scan order."""
    case = Case("sizes", 202)
    qps = [-12, -5, 4, 17, 22, 30, 37, 45, 51, 63]
    case.lambdas(qps)
    kinds = ["one", "horizontal", "vertical", "quad", "other", "one_and_8x8", "horizontal", "vertical",
             "quad", "one", "vertical", "horizontal", "one_and_8x8", "quad", "one", "other"]
    area = 0
    for xctb, yctb, count in ((58, 0, 6), (59, 0, 4), (58, 1, 4), (59, 1, 4)):
        case.region(xctb, yctb)
        for x, y in Z_ORDER_16[:count]:
            partition(case, x, y, case.rng.choice(qps), kinds[area % len(kinds)])
            area += 1

    # A large CU of another mode, then candidates beside it, the last with above-right columns past the
    # picture edge, which keep their values
    case.boundary(32, 0, 32, 32, 1)
    case.cu(32, 32, 16, 16, 30, 2)
    case.cu(48, 0, 16, 16, 30, 2)
    case.finish()
    return case


def case_errors():
    """Every error rule, and boundaries of another mode of every size class."""
    case = Case("errors", 303)
    qp = 20
    case.lambdas([qp, 35])
    case.region(0, 0)

    # Illegal kinds and a stray BDATA
    for kind in (0, 6, 7):
        case.message((kind << 61) | 0x123456789)
    case.message(model.bdata_message([1, 2, 3, 4, 5, 6]))
    case.check_error()
    case.clear_error()

    # Invalid descriptors, their merge blocks dropped
    case.candidate(0, 0, 8, 8, -13, avail=0)
    case.candidate(56, 0, 16, 8, qp, avail=0)
    case.candidate(0, 56, 8, 16, qp, avail=0)
    case.candidate(0, 0, 16, 16, -64, avail=0)
    case.check_error()
    case.clear_error()

    # Duplicate tag of a live candidate
    first = case.candidate(0, 0, 16, 16, qp)
    case.candidate(0, 0, 8, 8, qp, tag=case.tag_of(first))
    case.check_error()
    case.clear_error()
    case.commit(first)

    # Merge blocks of the wrong length, cancelled by the commit of a good candidate beside them
    case.candidate(16, 0, 8, 8, qp, beats=4)
    case.candidate(16, 0, 16, 16, qp, beats=40)
    case.candidate(16, 0, 8, 16, qp, beats=90)
    good = case.candidate(16, 0, 16, 16, qp)
    case.check_error()
    case.clear_error()
    case.commit(good)

    # Boundaries of another mode, each followed by a candidate that predicts from it
    for x, y, w, h, user in ((32, 0, 8, 8, (40, 0, 8, 8)), (48, 0, 16, 16, (48, 16, 16, 16)),
                             (0, 16, 8, 48, (8, 16, 16, 16)), (8, 32, 24, 8, (8, 40, 8, 16)),
                             (32, 16, 16, 8, (32, 24, 16, 8)), (16, 40, 48, 24, None)):
        case.boundary(x, y, w, h, case.rng.randint(0, 1), burst=True)
        if user is not None:
            case.cu(user[0], user[1], user[2], user[3], 35, 2)
    case.check_error()

    # Boundary interrupted by a descriptor, complete or partial
    case.boundary(0, 0, 16, 16, 0, commit=False)
    interrupted = case.candidate(0, 0, 8, 8, qp)
    case.check_error()
    case.clear_error()
    case.boundary(0, 0, 64, 64, 1, commit=False, beats=9)
    stray = case.candidate(16, 16, 8, 8, qp)
    case.check_error()
    case.clear_error()

    # Boundary followed by a commit by tag, which still takes effect
    case.boundary(8, 0, 8, 8, 1, commit=False)
    case.wait_records()
    case.flush()
    readouts = len(case.ev.rec_beats)
    case.message(model.commit_message(case.tag_of(interrupted)))
    if len(case.ev.rec_beats) > readouts:
        case.script.append((OP_READOUT << 56) | 1)
    case.check_error()
    case.clear_error()

    # Illegal kind inside a boundary, then a restarted boundary that completes
    case.boundary(32, 32, 16, 16, 0, commit=False, beats=2)
    case.message((7 << 61) | 0x55)
    case.boundary(32, 32, 16, 16, 0)
    case.check_error()
    case.clear_error()

    # Header outside the region, its beats dropped, and the commit after it
    case.boundary(48, 48, 24, 8, 0, burst=True)
    case.check_error()
    case.clear_error()

    # Commits that cannot take effect
    case.message(model.commit_message(boundary=True))
    case.commit_tag(0xEE)
    case.commit_tag(case.tag_of(first))
    case.check_error()
    case.clear_error()

    # Error raised just after the write that clears it
    case.message((6 << 61) | 0x77)
    case.check_error()
    case.clear_then_send(model.ERR_KIND, model.bdata_message([7, 8, 9, 10, 11, 12]))
    case.check_error()
    case.clear_error()

    # Rejected descriptors with merge blocks of the wrong length
    rejected = [case.candidate(0, 0, 8, 8, -13, avail=0, beats=3),
                case.candidate(56, 0, 16, 16, qp, avail=0, beats=40),
                case.candidate(8, 8, 16, 8, qp, avail=0, tag=case.tag_of(stray), beats=1)]
    if any(case.record(i)[1] != model.ST_BAD_DESC for i in rejected):
        raise CaseError("errors: a descriptor with a wrong merge length is not rejected")
    case.check_error()
    case.clear_error()

    # Extra BDATA after the last beat. It ends the boundary, so the commit after it is refused and the
    # candidate that overlaps the boundary stays live.
    overlap = case.candidate(48, 32, 8, 8, qp)
    case.wait_records()
    case.boundary(48, 32, 16, 16, 1, commit=False)
    case.message(model.bdata_message([101, 102, 103, 104, 105, 106]))
    case.message(model.commit_message(boundary=True))
    below = case.available(48, 48, 16, 16)
    if not below & model.AV_ABOVE:
        raise CaseError("errors: the candidate below the boundary does not predict from it")
    case.candidate(48, 48, 16, 16, 35, avail=below)
    case.check_error()
    case.clear_error()
    case.commit(overlap)

    # Commit sent before its record is transferred, first in flight and then with the record offered
    case.wait_readouts()
    case.op(OP_COST_HOLD, 1)
    case.ev.records_taken = len(case.ev.cost_records)
    early = case.candidate(32, 48, 16, 16, qp)
    case.commit_tag(case.tag_of(early))
    case.op(OP_CHECK_ERROR, case.ev.error)
    case.clear_error()
    case.op(OP_WAIT_OFFER)
    case.idle(20)
    case.commit_tag(case.tag_of(early))
    case.op(OP_CHECK_ERROR, case.ev.error)
    case.op(OP_CHECK_STATUS, ((STATUS_SLOTS | STATUS_READOUTS) << 32) | case.ev.slots_in_use)
    case.op(OP_COST_HOLD, 0)
    case.ev.records_taken = None
    case.clear_error()
    case.commit(early)

    # Invalid descriptors ahead of their merge blocks
    case.extend()
    drop_invalid(case)
    case.finish()
    return case


def case_slots():
    """Losers in flight, the loser rule, more descriptors than slots, read-outs held."""
    case = Case("slots", 404)
    qp = 25
    case.lambdas([qp])
    case.region(0, 0)

    # Commit while the other candidates of the CU are still in flight, then the next CU
    first = [case.candidate(0, 0, 16, 16, qp, noise=n) for n in (6, 12, 24, 48)]
    case.commit(first[0], wait_all=False)
    case.cu(16, 0, 16, 16, qp, 4)

    # Loser rule: same position, other sizes, independent CUs queued before the commit
    large = case.candidate(32, 0, 16, 16, qp)
    small = case.candidate(32, 0, 8, 8, qp)
    beside = case.candidate(40, 0, 8, 8, qp)
    apart = case.candidate(48, 0, 16, 16, qp)
    case.commit(small)
    case.check_status()
    case.commit_tag(case.tag_of(large))
    case.check_error()
    case.clear_error()
    case.commit(beside)
    case.commit(apart)

    # More descriptors than slots, with the record queue backed up
    case.op(OP_COST_HOLD, 1500)
    crowd = [case.candidate(0, 16, 16, 16, qp, noise=4 + 3 * k) for k in range(10)]

    # Invalid descriptors with every slot held, and rejected ones with merge blocks of the wrong length
    crowd.append(case.candidate(0, 16, 16, 16, -13, avail=0, beats=3))
    crowd.append(case.candidate(8, 16, 8, 8, qp, tag=case.tag_of(crowd[0])))
    crowd.append(case.candidate(0, 16, 16, 16, qp, beats=5))
    crowd.append(case.candidate(0, 56, 16, 16, qp, avail=0, beats=40))
    if [case.record(i)[1] for i in crowd[-4:]] != [model.ST_BAD_DESC, model.ST_BAD_DESC, model.ST_NO_SLOT,
                                                   model.ST_BAD_DESC]:
        raise CaseError("slots: rejected descriptors do not meet a full set of slots")

    crowd += [case.candidate(0, 16, 8, 8, qp, noise=5) for _ in range(30)]
    case.check_status()
    case.check_error()
    case.clear_error()
    case.commit(case.best(crowd))
    case.check_status()
    again = [case.candidate(16, 16, 16, 16, qp, noise=n) for n in (5, 15)]
    case.commit(case.best(again))

    # Read-outs held: four commits go through, the fifth waits at cmd_ready
    case.wait_readouts()
    case.op(OP_REC_HOLD, 1)
    for x, y in ((32, 16), (48, 16), (0, 32), (16, 32)):
        case.cu(x, y, 16, 16, qp, 2)
    case.check_status(readouts=4)
    fifth = case.candidate(32, 32, 16, 16, qp)
    case.commit(fifth)
    case.op(OP_CMD_STALL, 300)
    case.op(OP_REC_HOLD, 0)
    case.wait_readouts()
    case.cu(48, 32, 16, 16, qp, 2)

    # Descriptors that find every slot held, ahead of their merge blocks
    case.extend()
    drop_no_slot(case)
    case.finish()
    return case


# ----------------------------------------------------------------------------
# PDPC rounding edges
# ----------------------------------------------------------------------------

EDGE_ROW = 5


def pdpc_row_sums(corner, top, left, w, h, y):
    """Filtered top references and the PDPC sums of row y before the shift by 6, every reference available."""
    _, top_f, left_f = model.filter_references(corner, top, left)
    log2w = model.log2_side(w)
    log2h = model.log2_side(h)
    sums = []
    for x in range(w):
        vertical = ((h - 1 - y) * top_f[x] + (y + 1) * left_f[h]) << log2w
        horizontal = ((w - 1 - x) * left_f[y] + (x + 1) * top_f[w]) << log2h
        planar = (vertical + horizontal + w * h) >> (log2w + log2h + 1)
        weight_left = 32 >> x
        weight_top = 32 >> y
        sums.append(left_f[y] * weight_left + top_f[x] * weight_top + (64 - weight_left - weight_top) * planar + 32)
    return top_f, sums


def rounding_edges(corner, top, left, w, h):
    """First column of each kind and column phase in row 5. An "up" sum is one below a multiple of 64 at an even
    top reference, a "down" sum is a multiple of 64 at an odd one."""
    top_f, sums = pdpc_row_sums(corner, top, left, w, h, EDGE_ROW)
    found = {}
    for x in range(w):
        if top_f[x] % 2 == 0 and sums[x] % 64 == 63:
            found.setdefault(("up", x % 4), x)
        if top_f[x] % 2 == 1 and sums[x] % 64 == 0:
            found.setdefault(("down", x % 4), x)
    return found


def edge_top_row(seed, corner, top, left, w, h, steps=40000):
    """Raw top references moved at random, a move kept unless it loses an edge, until all eight edges are found."""
    rng = random.Random(seed)
    top = list(top)
    count = len(rounding_edges(corner, top, left, w, h))
    for _ in range(steps):
        if count == 8:
            return top
        column = rng.randrange(w + 1)
        old = top[column]
        top[column] = model.clip3(0, model.MAX_SAMPLE, old + rng.randint(-24, 24))
        moved = len(rounding_edges(corner, top, left, w, h))
        if moved >= count:
            count = moved
        else:
            top[column] = old
    return None


def edge_merge(intra, weight, step, near):
    """Merge sample close to near at which an intra sample one step away changes the blend."""
    for distance in range(4):
        for merge in (near + distance, near - distance):
            blended = [(weight * (intra + d) + (4 - weight) * merge + 2) >> 2 for d in (0, step)]
            if 0 <= merge <= model.MAX_SAMPLE and blended[0] != blended[1]:
                return merge
    raise CaseError("no merge sample moves the blend at intra %d, weight %d" % (intra, weight))


def case_corner():
    """Above-left sample kept in the corner table, line above from the top-line memory."""
    picture = Picture(505)
    picture.flat(0, 64, 16, 16, 700)
    case = Case("corner", 505, picture)
    case.lambdas([-12, 10, 30])

    # Line above flat at 300, written back by the region switch, and a textured line in the next region
    case.region(0, 0)
    case.boundary(0, 0, 64, 64, 0, values=300, burst=True)
    case.region(1, 0)
    case.boundary(0, 0, 64, 64, 1, burst=True)
    case.region(0, 1)

    # CU A flat at 700 below it, then CU B beside A, whose above-left sample is 300
    a = case.candidate(0, 0, 16, 16, -12, shift=0, noise=0)
    case.commit(a)
    b = [case.candidate(16, 0, 16, 16, 10, noise=n) for n in (4, 20)]
    case.commit(case.best(b))

    # Further CUs of the same region in z-scan order, one of another mode
    case.cu(0, 16, 16, 16, 30, 2)
    case.boundary(16, 16, 16, 16, 1)
    case.cu(32, 0, 16, 16, 30, 2)
    case.cu(48, 0, 8, 16, 10, 2)
    case.cu(56, 0, 8, 16, 10, 1)
    case.cu(32, 16, 16, 16, 30, 2)

    # Each availability segment alone, for every size, where every neighbour sample is defined
    case.cu(0, 32, 16, 16, 30, 1)
    segments = [model.AV_CORNER, model.AV_LEFT, model.AV_BELOW_LEFT0, model.AV_BELOW_LEFT1, model.AV_ABOVE,
                model.AV_ABOVE_RIGHT0, model.AV_ABOVE_RIGHT1]
    for x, y, w, h in ((16, 32, 16, 16), (32, 32, 8, 8), (32, 40, 16, 8), (40, 32, 8, 16)):
        full = case.available(x, y, w, h)
        batch = [case.candidate(x, y, w, h, 10, avail=bit & full, noise=6) for bit in segments]
        case.commit(case.best(batch))

    # Region below, whose above-right columns 64 to 79 are read from the top-line memory a second time
    case.region(0, 2)
    case.cu(32, 0, 16, 16, 30, 1)
    if not case.available(48, 0, 16, 16) & model.AV_ABOVE_RIGHT1:
        raise CaseError("corner: columns 64 to 79 are not in use")
    case.cu(48, 0, 16, 16, 30, 2)

    # PDPC rounding edges. Row 5 is the only row that weights the filtered top reference by one, so the
    # parity of that reference shows only there, and the line above is searched to put both edges in row 5.
    x, y, w, h = 16, 32, 16, 16
    corner = 590
    left = [560 + 4 * r for r in range(2 * h)]
    top = None
    for seed in range(20):
        top = edge_top_row(seed, corner, [620 + 3 * c for c in range(2 * w)], left, w, h)
        if top is not None:
            break
    if top is None:
        raise CaseError("corner: no top row puts every column phase on both rounding edges")

    # Line above (row 31, corner in column 15) and left column (column 15) as boundaries of another mode
    above = [corner] * 8 + top
    case.boundary(8, 24, 40, 8, 1, samples=(above, [above[-1]] * 8))
    case.boundary(8, 32, 8, 32, 1, samples=([left[-1]] * 8, left))
    avail = case.available(x, y, w, h)
    if avail != model.AV_ALL:
        raise CaseError("corner: rounding-edge CU has availability %02x" % avail)

    # Merge samples at the edges chosen so that one step of the intra sample changes the blend
    weight = model.ciip_weight(avail, 1, 1)
    intra = model.planar(top, left, corner, w, h)
    if [value >> 6 for value in pdpc_row_sums(corner, top, left, w, h, EDGE_ROW)[1]] != intra[EDGE_ROW]:
        raise CaseError("corner: row sums differ from the model's planar prediction")
    edges = rounding_edges(corner, top, left, w, h)
    indices = []
    for qp, noise in ((10, 6), (30, 12)):
        block = case.merge_block(x, y, w, h, noise)
        for (kind, _), column in edges.items():
            step = 1 if kind == "up" else -1
            block[EDGE_ROW][column] = edge_merge(intra[EDGE_ROW][column], weight, step, block[EDGE_ROW][column])
        indices.append(case.candidate(x, y, w, h, qp, avail=avail, block=block))
    case.commit(case.best(indices), delay=DECISION_CYCLES)

    # Queued candidates of both sizes with the outputs held
    case.extend()
    queue_held(case)
    case.finish()
    return case


def case_qp():
    """Lambda entries at QP -12, -1, 0 and 63, and a saturated weighted rate."""
    picture = Picture(606)
    picture.flat(16, 48, 16, 16, 0)
    picture.flat(48, 48, 8, 8, 1023)
    case = Case("qp", 606, picture)
    values = {-12: 0x0123, -11: 0xFFFF, -1: 0x0456, 0: 0x0789, 1: 0x0ABC, 62: 0x2345, 63: 0x3456, -2: 0x0DEF,
              -10: 0x0CDE}
    for qp, value in values.items():
        case.register(model.ADDR_LAMBDA + 4 * (qp + 12), value)
    case.region(0, 0)

    # One CU at each QP of interest
    for (x, y, w, h), qp in (((0, 0, 16, 16), -12), ((16, 0, 16, 16), -1), ((0, 16, 8, 8), 0),
                             ((8, 16, 8, 8), 63), ((0, 24, 16, 8), 63), ((16, 16, 8, 16), -1),
                             ((24, 16, 8, 16), 0), ((32, 0, 16, 16), 63)):
        case.cu(x, y, w, h, qp, 2, noises=(20, 40))

    # Rounding offset changed between candidates
    case.write_register(model.ADDR_QROUND, 85)
    case.cu(48, 0, 16, 16, 0, 2, noises=(20, 40))

    # Largest lambda and weights on a noisy block at a low QP
    case.write_register(model.ADDR_RATE0, 0xFFFFFFFF)
    case.write_register(model.ADDR_RATE1, 0x00FFFFFF)
    noisy = [[case.rng.randint(0, 1023) for _ in range(16)] for _ in range(16)]
    saturated = case.candidate(32, 32, 16, 16, -11, block=noisy)
    plain = case.candidate(32, 32, 16, 16, -12, block=noisy)
    if case.record(saturated)[3] != model.WRATE_MAX or case.record(plain)[3] == model.WRATE_MAX:
        raise CaseError("qp: the noisy block does not separate saturation")
    case.commit(plain)

    # Odd rate weights, because the reset weights are multiples of 4 and leave the two lowest bits of the rate
    # sum at 0. The weighted counts must take both values in every bit below bit 13.
    rate0 = 0x05031D11
    rate1 = 0x000D0B07
    case.write_register(model.ADDR_RATE0, rate0)
    case.write_register(model.ADDR_RATE1, rate1)
    weights = model.rate_weights(rate0, rate1)
    counted = []
    groups = (((0, 32), ((16, 16, -12, 300), (16, 16, -10, 120), (16, 16, -2, 60), (16, 16, 0, 30),
                         (16, 16, 1, 200), (16, 16, -1, 10))),
              ((32, 16), ((16, 16, -12, 500), (8, 8, -12, 80), (16, 8, -10, 40), (8, 16, -2, 150),
                          (8, 8, 1, 20), (16, 16, 0, 90))))
    for (x, y), candidates in groups:
        indices = []
        for w, h, qp, noise in candidates:
            block = case.merge_block(x, y, w, h, noise)
            index = case.candidate(x, y, w, h, qp, avail=0, block=block)
            flat = [[model.MID_SAMPLE] * w for _ in range(h)]
            result = model.evaluate_block(case.original(x, y, w, h), block, flat, 1, qp, w, h, case.ev.lam[qp + 12],
                                          case.ev.qround, weights)
            if result["wrate"] != case.record(index)[3]:
                raise CaseError("qp: rate of record %d differs from the block model" % index)
            if result["counts"]["nonzero"]:
                counted.append(result["rate"] - weights["w_base"])
            indices.append(index)
        case.commit(case.best(indices))
    for bit in range(13):
        if len({(value >> bit) & 1 for value in counted}) < 2:
            raise CaseError("qp: bit %d of the weighted counts never changes" % bit)

    # Residuals of full scale. A flat one at QP 63 with the largest rounding offset clips the dequantized
    # DC, and a checkerboard at QP -12 clips levels, dequantized and inverse-transformed values.
    case.write_register(model.ADDR_RATE0, model.RATE0_RESET)
    case.write_register(model.ADDR_RATE1, model.RATE1_RESET)
    case.write_register(model.ADDR_QROUND, 511)
    case.boundary(0, 48, 16, 16, 0, values=1023)
    case.boundary(16, 32, 16, 16, 0, values=1023)
    case.boundary(32, 48, 16, 16, 0, values=0)
    case.boundary(48, 40, 8, 8, 0, values=0)
    for x, y, w, h, value in ((16, 48, 16, 16, 1023), (48, 48, 8, 8, 0)):
        flat = [[value] * w for _ in range(h)]
        indices = [case.candidate(x, y, w, h, 63, avail=model.AV_LEFT | model.AV_ABOVE, block=flat),
                   case.candidate(x, y, w, h, 63, avail=model.AV_LEFT | model.AV_ABOVE | model.AV_BELOW_LEFT0,
                                  block=flat)]
        case.commit(indices[0])
    checker = [[0 if (r + c) % 2 == 0 else 1023 for c in range(16)] for r in range(16)]
    indices = [case.candidate(48, 56, 16, 8, -12, block=checker[:8], avail=0),
               case.candidate(56, 48, 8, 16, -12, block=[row[:8] for row in checker], avail=0)]
    case.commit(indices[0])

    # Rounding offset 0, which must change the SSD and the rate of every record against the reset offset
    case.write_register(model.ADDR_QROUND, 0)
    indices = []
    for x, y, w, h, qp, noise in ((0, 0, 16, 16, 1, 30), (16, 0, 8, 16, -1, 50), (32, 0, 16, 8, 0, 20)):
        block = case.merge_block(x, y, w, h, noise)
        index = case.candidate(x, y, w, h, qp, avail=0, block=block)
        flat = [[model.MID_SAMPLE] * w for _ in range(h)]
        result = model.evaluate_block(case.original(x, y, w, h), block, flat, 1, qp, w, h, case.ev.lam[qp + 12],
                                      model.QROUND_RESET, model.rate_weights(case.ev.rate0, case.ev.rate1))
        if result["ssd"] == case.record(index)[2] or result["wrate"] == case.record(index)[3]:
            raise CaseError("qp: SSD or rate of record %d is the same at rounding offset 0" % index)
        indices.append(index)
    case.commit(case.best(indices))

    # Leaves KIND set for the register test
    case.message((6 << 61) | 1)
    case.finish()
    return case


def case_idle():
    """Every input after an idle period, a read-out held while idle, a commit into an idle block."""
    case = Case("idle", 707)
    qp = 32
    case.lambdas([qp])
    case.op(OP_ORG_LIMIT, 512)
    case.op(OP_MRG_LIMIT, 32)
    case.region(0, 0)
    case.op(OP_WAIT_ORG, 512)
    case.check_status(buffers=1)

    # Read-out held with nothing else to do
    a = case.candidate(0, 0, 16, 16, qp)
    case.op(OP_REC_HOLD, 1)
    case.commit(a)
    case.idle(400)
    case.check_status(readouts=1, busy=True)
    case.op(OP_REC_HOLD, 0)
    case.wait_readouts()

    # Merge beat and descriptor after idle, then a commit into an idle block
    case.idle(400)
    case.op(OP_MRG_LIMIT, 64)
    case.idle(400)
    b = case.candidate(16, 0, 16, 16, qp)
    case.wait_records()
    case.idle(400)
    case.commit(b)

    # A REGION waits at cmd_ready behind a descriptor whose merge block is withheld
    case.idle(400)
    case.candidate(32, 0, 8, 8, qp)
    case.region(1, 0)
    case.op(OP_CMD_STALL, 200)

    # Original beat after idle, then a boundary header that waits behind a descriptor of the loading region
    case.op(OP_ORG_LIMIT, 1024)
    case.op(OP_MRG_LIMIT, 1 << 20)
    first = case.candidate(0, 0, 16, 16, qp)
    words = model.boundary_messages(2, 0, 16, 16, 1, [300] * 16, [400] * 16)
    case.message(words[0])
    case.op(OP_CMD_STALL, 100)
    for word in words[1:]:
        case.message(word)
    case.message(model.commit_message(boundary=True))
    case.commit(first)
    case.cu(0, 16, 8, 8, qp, 1)
    case.finish()
    return case


def basis_signs(size, k):
    """Signs of DCT-II basis function k of a size-point transform."""
    return [1 if math.cos(math.pi * (2 * n + 1) * k / (2 * size)) >= 0 else -1 for n in range(size)]


def case_extremes():
    """Residuals of full scale in every size, with gaps between candidates."""
    picture = Picture(808)

    # Sign patterns of one 16x16 area each, along rows, columns or both
    patterns = [[[1] * 16 for _ in range(16)], [[-1] * 16 for _ in range(16)]]
    for k in (1, 2, 3, 5):
        row = basis_signs(16, k)
        patterns.append([list(row) for _ in range(16)])
        patterns.append([[row[r]] * 16 for r in range(16)])
    for k in (1, 3, 7):
        row = basis_signs(8, k) * 2
        patterns.append([list(row) for _ in range(16)])
        patterns.append([[sign * row[r] for sign in row] for r in range(16)])

    areas = []
    for index, (x, y) in enumerate(Z_ORDER_16):
        signs = patterns[index]
        for r in range(16):
            for c in range(16):
                picture.set(x + c, y + r, 1023 if signs[r][c] > 0 else 0)
        areas.append((x, y, signs))

    case = Case("extremes", 808, picture)
    qps = (-12, 10, 40)
    case.lambdas(qps)
    case.region(0, 0)
    case.op(OP_WAIT_ORG, 512)

    # Merge opposite to the original, then flat merges, with idle cycles between candidates. With no
    # neighbour available the intra part is 512, so the residual reaches 895 in both directions.
    def block(signs, dx, dy, w, h, variant):
        values = {"opposite": (0, 1023), "high": (1023, 1023), "low": (0, 0), "offset": (512, 1023)}[variant]
        return [[values[0] if signs[dy + r][dx + c] > 0 else values[1] for c in range(w)] for r in range(h)]

    for number, (x, y, signs) in enumerate(areas):
        w, h = ((16, 16), (16, 8), (8, 16), (8, 8))[number % 4]
        qp = qps[number % 3]
        indices = []
        for variant in ("opposite", "high", "low", "offset"):
            indices.append(case.candidate(x, y, w, h, qp, avail=0, block=block(signs, 0, 0, w, h, variant)))
            case.idle(3 + 7 * len(indices))
        case.commit(case.best(indices))

        # The far part of the area, so that no slot stays held
        if (w, h) != (16, 16):
            dx, dy = 16 - w, 16 - h
            far = case.candidate(x + dx, y + dy, w, h, qp, avail=0, block=block(signs, dx, dy, w, h, "opposite"))
            case.commit(far)

    # Leaves KIND set for the reset that follows
    case.message((6 << 61) | 2)

    # Queued candidates of both sizes, every output ready
    case.extend()
    queue_ready(case)
    case.finish()
    return case


# ----------------------------------------------------------------------------
# Scenarios appended to cases
# ----------------------------------------------------------------------------

def drop_ahead(case, count, qp, following):
    """8x8 descriptors at (0, 0) that are dropped, offered before any of their merge beats. The merge stream is
    then released up to the following beats."""
    case.op(OP_MRG_LIMIT, len(case.mrg_beats))
    dropped = [case.candidate(0, 0, 8, 8, qp, avail=0, tag=k, noise=300) for k in range(count)]
    case.post()

    # A descriptor may wait at cmd_ready while the one 16 places earlier was dropped and its block is not in,
    # so only the first 16 records can come before the merge stream is released.
    case.wait_records(dropped[min(count, 16) - 1] + 1)
    case.idle(50)
    case.op(OP_MRG_LIMIT, len(case.mrg_beats) + following)
    return dropped


def drop_invalid(case):
    """Invalid descriptors ahead of their merge blocks, 16 and then 17 of them."""
    qp = 30
    case.lambdas_later([qp])
    for count in (16, 17):
        dropped = drop_ahead(case, count, -13, 32)
        if any(case.record(i)[1] != model.ST_BAD_DESC for i in dropped):
            raise CaseError("%s: a descriptor with qp -13 is not rejected" % case.name)

        # Candidate behind the dropped blocks, with its own block
        index = case.candidate(0, 0, 16, 16, qp, avail=0, tag=100)
        if case.record(index)[1] != model.ST_OK:
            raise CaseError("%s: the candidate behind the dropped blocks is not evaluated" % case.name)
        case.commit(index)


def drop_no_slot(case):
    """Descriptors with every slot held, ahead of their merge blocks, 16 and then 17 of them."""
    qp = 30
    case.lambdas_later([qp])
    for count, x in ((16, 0), (17, 32)):
        # Eight candidates evaluated and left uncommitted
        case.op(OP_MRG_LIMIT, len(case.mrg_beats) + model.CAND_SLOTS * 32)
        held = [case.candidate(x, 0, 16, 16, qp, avail=0, tag=200 + k, noise=4 + 6 * k)
                for k in range(model.CAND_SLOTS)]
        case.wait_records()
        if case.ev.slots_in_use != model.CAND_SLOTS:
            raise CaseError("%s: the held candidates do not take every slot" % case.name)

        dropped = drop_ahead(case, count, qp, 32)
        if any(case.record(i)[1] != model.ST_NO_SLOT for i in dropped):
            raise CaseError("%s: a descriptor finds a slot" % case.name)

        # The commit cancels the other held candidates, so the next descriptor finds a slot
        case.commit(case.best(held))
        index = case.candidate(0, 0, 16, 16, qp, avail=0, tag=100)
        if case.record(index)[1] != model.ST_OK:
            raise CaseError("%s: the candidate behind the dropped blocks is not evaluated" % case.name)
        case.commit(index)


def queue_group(case, shapes, qp, streaming=False, cost_hold=0, readouts_held=0):
    """Candidates sent back to back with their merge blocks released at the same time, then every live one
    committed. With streaming each record is committed as it arrives and each freed slot takes the next
    descriptor."""
    if cost_hold:
        case.op(OP_COST_HOLD, cost_hold)
    if readouts_held:
        case.op(OP_REC_HOLD, 1)
    case.op(OP_MRG_LIMIT, len(case.mrg_beats) + sum(w * h // 8 for _, _, w, h in shapes))
    waiting = list(shapes)
    first = model.CAND_SLOTS if streaming else len(shapes)
    indices = [case.candidate(x, y, w, h, qp, avail=0, noise=6 + 7 * k)
               for k, (x, y, w, h) in enumerate(waiting[:first])]
    del waiting[:first]
    case.burst()
    if not streaming:
        case.wait_records()

    # Commits, with rec_ready released before the commit that would wait for a free read-out
    committed = 0
    for index in indices:
        if case.tag_of(index) in {c.tag for c in case.ev.candidates}:
            if readouts_held and committed == readouts_held:
                case.op(OP_REC_HOLD, 0)
            case.commit(index, wait_all=not streaming)
            committed += 1
        if streaming and waiting:
            x, y, w, h = waiting.pop(0)
            indices.append(case.candidate(x, y, w, h, qp, avail=0, noise=6 + 7 * len(indices)))
    if readouts_held and committed <= readouts_held:
        case.op(OP_REC_HOLD, 0)
    case.wait_readouts()
    if any(case.record(i)[1] != model.ST_OK for i in indices):
        raise CaseError("%s: a queued candidate is not evaluated" % case.name)


QUEUE_FOUR  = [(0, 0, 16, 16)] + [(8 * x8, 0, 8, 8) for x8 in (2, 3, 4, 5)]
QUEUE_SUB   = [(0, 0, 16, 16), (0, 0, 8, 8), (8, 0, 8, 8), (0, 8, 8, 8), (8, 8, 8, 8)]
QUEUE_SEVEN = [(0, 0, 16, 16)] + [(16 + 8 * (k % 4), 8 * (k // 4), 8, 8) for k in range(7)]
QUEUE_TWO   = [(0, 0, 16, 16), (16, 0, 16, 16)] + [(32 + 8 * k, 0, 8, 8) for k in range(4)]
QUEUE_MIXED = [(0, 0, 16, 16), (16, 0, 16, 16), (32, 0, 16, 16), (48, 0, 8, 16), (56, 0, 8, 16), (0, 16, 8, 16),
               (8, 16, 16, 8), (24, 16, 8, 8), (32, 16, 8, 8), (40, 16, 8, 8), (48, 16, 8, 8)]


def queue_ready(case):
    """16x16 candidates followed back to back by smaller ones, every output ready."""
    case.lambdas_later([30, 63])
    queue_group(case, QUEUE_FOUR, 30)
    queue_group(case, QUEUE_SUB, 63)
    queue_group(case, QUEUE_SEVEN, 30)
    queue_group(case, QUEUE_SEVEN, 63)
    queue_group(case, QUEUE_TWO, 30)
    queue_group(case, QUEUE_MIXED, 30, streaming=True)


def queue_held(case):
    """The queued groups with cost_ready and rec_ready held."""
    case.lambdas_later([30, 63])
    queue_group(case, QUEUE_FOUR, 30, cost_hold=400)
    queue_group(case, QUEUE_SEVEN, 30, cost_hold=300, readouts_held=4)
    queue_group(case, QUEUE_SEVEN, 63, cost_hold=150)
    queue_group(case, QUEUE_TWO, 30, readouts_held=4)
    queue_group(case, QUEUE_MIXED, 30, streaming=True, cost_hold=200, readouts_held=4)
    queue_group(case, QUEUE_MIXED, 63, streaming=True, readouts_held=3)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    cases = [case_workload(), case_sizes(), case_errors(), case_slots(), case_corner(), case_qp(), case_idle(),
             case_extremes()]
    for case in cases:
        case.write()


if __name__ == "__main__":
    main()
