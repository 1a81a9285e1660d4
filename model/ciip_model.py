# ============================================================================
# ciip_model.py  Bit-exact reference model of the CIIP evaluator
# ============================================================================

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

BIT_DEPTH     = 10
MID_SAMPLE    = 1 << (BIT_DEPTH - 1)
MAX_SAMPLE    = (1 << BIT_DEPTH) - 1
COEF_MIN      = -32768
COEF_MAX      = 32767
LEVEL_MAX     = 32767
QP_MIN        = -12
REGION_SIZE   = 64
REGION_BEATS  = 512
PICTURE_WIDTH = 3840
TOP_COLUMNS   = 80
CAND_SLOTS    = 8
WRATE_MAX     = (1 << 24) - 1

# Command kinds
KIND_REGION = 1
KIND_DESC   = 2
KIND_BHDR   = 3
KIND_BDATA  = 4
KIND_COMMIT = 5

# Record status
ST_OK        = 0
ST_NO_SLOT   = 1
ST_BAD_DESC  = 3
ST_MERGE_LEN = 4

# ERROR register bits
ERR_KIND     = 1 << 0
ERR_BOUNDARY = 1 << 1
ERR_COMMIT   = 1 << 2
ERR_DESC     = 1 << 3
ERR_MERGE    = 1 << 4
ERR_TAG      = 1 << 5
ERR_ALL      = 0x3F

# avail field bits (cmd_data[37:31] shifted down)
AV_CORNER       = 1 << 6
AV_LEFT         = 1 << 5
AV_BELOW_LEFT0  = 1 << 4
AV_BELOW_LEFT1  = 1 << 3
AV_ABOVE        = 1 << 2
AV_ABOVE_RIGHT0 = 1 << 1
AV_ABOVE_RIGHT1 = 1 << 0
AV_ALL          = 0x7F

# APB register map
ADDR_ID        = 0x000
ADDR_STATUS    = 0x004
ADDR_ERROR     = 0x008
ADDR_QROUND    = 0x00C
ADDR_RATE0     = 0x010
ADDR_RATE1     = 0x014
ADDR_LAMBDA    = 0x100
LAMBDA_ENTRIES = 76

ID_VALUE     = 0x43494950
QROUND_RESET = 171
RATE0_RESET  = 0x08042010
RATE1_RESET  = 0x00101018

# Quantizer and dequantizer tables, index [rect][qP % 6]
QUANT_SCALE = (
    (26214, 23302, 20560, 18396, 16384, 14564),
    (18396, 16384, 14564, 13107, 11651, 10280),
)
LEVEL_SCALE = (
    (40, 45, 51, 57, 64, 72),
    (57, 64, 72, 80, 90, 102),
)

# ----------------------------------------------------------------------------
# DCT-II matrices
# ----------------------------------------------------------------------------

# Rows 0, 4, 8, ... 60 of the standard's 64-point matrix, first 16 entries.
DCT16 = (
    (64,  64,  64,  64,  64,  64,  64,  64,  64,  64,  64,  64,  64,  64,  64,  64),
    (90,  87,  80,  70,  57,  43,  25,   9,  -9, -25, -43, -57, -70, -80, -87, -90),
    (89,  75,  50,  18, -18, -50, -75, -89, -89, -75, -50, -18,  18,  50,  75,  89),
    (87,  57,   9, -43, -80, -90, -70, -25,  25,  70,  90,  80,  43,  -9, -57, -87),
    (83,  36, -36, -83, -83, -36,  36,  83,  83,  36, -36, -83, -83, -36,  36,  83),
    (80,   9, -70, -87, -25,  57,  90,  43, -43, -90, -57,  25,  87,  70,  -9, -80),
    (75, -18, -89, -50,  50,  89,  18, -75, -75,  18,  89,  50, -50, -89, -18,  75),
    (70, -43, -87,   9,  90,  25, -80, -57,  57,  80, -25, -90,  -9,  87,  43, -70),
    (64, -64, -64,  64,  64, -64, -64,  64,  64, -64, -64,  64,  64, -64, -64,  64),
    (57, -80, -25,  90,  -9, -87,  43,  70, -70, -43,  87,   9, -90,  25,  80, -57),
    (50, -89,  18,  75, -75, -18,  89, -50, -50,  89, -18, -75,  75,  18, -89,  50),
    (43, -90,  57,  25, -87,  70,   9, -80,  80,  -9, -70,  87, -25, -57,  90, -43),
    (36, -83,  83, -36, -36,  83, -83,  36,  36, -83,  83, -36, -36,  83, -83,  36),
    (25, -70,  90, -80,  43,   9, -57,  87, -87,  57,  -9, -43,  80, -90,  70, -25),
    (18, -50,  75, -89,  89, -75,  50, -18, -18,  50, -75,  89, -89,  75, -50,  18),
    ( 9, -25,  43, -57,  70, -80,  87, -90,  90, -87,  80, -70,  57, -43,  25,  -9),
)

DCT8 = tuple(row[:8] for row in DCT16[0::2])


def dct_matrix(size):
    """DCT-II matrix of 8 or 16 points, indexed [basis][sample]."""
    return {8: DCT8, 16: DCT16}[size]


# ----------------------------------------------------------------------------
# Errors
# ----------------------------------------------------------------------------

class ModelError(Exception):
    """Input sequence that the model cannot take (missing data, unsupported order)."""


class UndefinedResult(ModelError):
    """Result that depends on state the specification leaves undefined."""


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def clip3(low, high, value):
    """Clip3 of the standard."""
    return low if value < low else high if value > high else value


def log2_side(size):
    """Log2 of a block side of 8 or 16."""
    return {8: 3, 16: 4}[size]


def field(word, high, low):
    """Bits [high:low] of an integer."""
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def signed(value, bits):
    """Two's complement value of a field."""
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_samples(samples):
    """Pack up to eight samples into a 128-bit word, sample i in bits [16i+9:16i]."""
    word = 0
    for i, sample in enumerate(samples):
        word |= (sample & 0x3FF) << (16 * i)
    return word


def unpack_samples(word, count=8):
    """Samples of a 128-bit word, low ten bits of each container."""
    return [(word >> (16 * i)) & 0x3FF for i in range(count)]


def block_words(block, w):
    """Raster 128-bit words of a block, w/8 words a row."""
    words = []
    for row in block:
        for g in range(w // 8):
            words.append(pack_samples(row[8 * g:8 * g + 8]))
    return words


def words_block(words, w, h):
    """Block of samples from its raster 128-bit words."""
    per_row = w // 8
    block = []
    for r in range(h):
        row = []
        for g in range(per_row):
            row.extend(unpack_samples(words[r * per_row + g]))
        block.append(row)
    return block


# ----------------------------------------------------------------------------
# Messages
# ----------------------------------------------------------------------------

def region_message(xctb, yctb, obuf):
    """REGION command word."""
    return (KIND_REGION << 61) | ((xctb & 0x3F) << 55) | ((yctb & 0x3F) << 49) | ((obuf & 1) << 48)


def desc_message(tag, x8, y8, w, h, qp, avail):
    """DESC command word."""
    return ((KIND_DESC << 61) | ((tag & 0xFF) << 53) | ((x8 & 7) << 50) | ((y8 & 7) << 47)
            | ((1 if w == 16 else 0) << 46) | ((1 if h == 16 else 0) << 45)
            | ((qp & 0x7F) << 38) | ((avail & AV_ALL) << 31))


def bhdr_message(x8, y8, w8, h8, intra):
    """BHDR command word, sizes in units of 8 samples."""
    return ((KIND_BHDR << 61) | ((x8 & 7) << 58) | ((y8 & 7) << 55)
            | (((w8 - 1) & 7) << 52) | (((h8 - 1) & 7) << 49) | ((intra & 1) << 48))


def bdata_message(samples):
    """BDATA command word with up to six samples."""
    word = KIND_BDATA << 61
    for i, sample in enumerate(samples):
        word |= (sample & 0x3FF) << (10 * i)
    return word


def commit_message(tag=0, boundary=False):
    """COMMIT command word, by tag or for the boundary just sent."""
    return (KIND_COMMIT << 61) | ((1 if boundary else 0) << 60) | ((tag & 0xFF) << 52)


def boundary_samples(bottom, right):
    """Boundary sample order: bottom row left to right, right column without its last."""
    return list(bottom) + list(right[:-1])


def boundary_messages(x8, y8, w, h, intra, bottom, right):
    """BHDR and BDATA words of a boundary of another mode."""
    samples = boundary_samples(bottom, right)
    beats = -(-(w + h - 1) // 6)
    samples = samples + [0] * (6 * beats - len(samples))
    words = [bhdr_message(x8, y8, w // 8, h // 8, intra)]
    for b in range(beats):
        words.append(bdata_message(samples[6 * b:6 * b + 6]))
    return words


def cost_record(tag, status, ssd_value, wrate):
    """64-bit cost record."""
    return ((tag & 0xFF) << 56) | ((status & 0xF) << 52) | ((ssd_value & 0xFFFFFFF) << 24) | (wrate & 0xFFFFFF)


def decode_cost(record):
    """Fields of a cost record as (tag, status, ssd, wrate)."""
    return field(record, 63, 56), field(record, 55, 52), field(record, 51, 24), field(record, 23, 0)


# ----------------------------------------------------------------------------
# Reference samples and planar prediction
# ----------------------------------------------------------------------------

def reference_availability(avail, w, h, y=0):
    """Availability of the corner, 2w top and 2h left references of a CU at region row y."""
    corner_ok = bool(avail & AV_CORNER)
    top_ok = [bool(avail & AV_ABOVE)] * w + [bool(avail & AV_ABOVE_RIGHT0)] * 8
    if w == 16:
        top_ok += [bool(avail & AV_ABOVE_RIGHT1)] * 8
    left_ok = [bool(avail & AV_LEFT)] * h + [bool(avail & AV_BELOW_LEFT0)] * 8
    if h == 16:
        left_ok += [bool(avail & AV_BELOW_LEFT1)] * 8

    # Rows below the region are never available
    for r in range(2 * h):
        if y + r > REGION_SIZE - 1:
            left_ok[r] = False
    return corner_ok, top_ok, left_ok


def substitute_references(corner, top, left, corner_ok, top_ok, left_ok):
    """Reference sample substitution (H.266 8.4.5.2.9), returns (corner, top, left)."""
    scan = list(reversed(left)) + [corner] + list(top)
    ok = list(reversed(left_ok)) + [corner_ok] + list(top_ok)

    if not any(ok):
        out = [MID_SAMPLE] * len(scan)
    else:
        out = list(scan)
        if not ok[0]:
            out[0] = scan[ok.index(True)]
        for i in range(1, len(scan)):
            if not ok[i]:
                out[i] = out[i - 1]

    size_left = len(left)
    return out[size_left], out[size_left + 1:], list(reversed(out[:size_left]))


def filter_references(corner, top, left):
    """[1 2 1] smoothing of substituted references (H.266 8.4.5.2.10)."""
    corner_f = (left[0] + 2 * corner + top[0] + 2) >> 2

    top_f = []
    for x in range(len(top)):
        before = corner if x == 0 else top[x - 1]
        if x == len(top) - 1:
            top_f.append(top[x])
        else:
            top_f.append((before + 2 * top[x] + top[x + 1] + 2) >> 2)

    left_f = []
    for y in range(len(left)):
        before = corner if y == 0 else left[y - 1]
        if y == len(left) - 1:
            left_f.append(left[y])
        else:
            left_f.append((before + 2 * left[y] + left[y + 1] + 2) >> 2)
    return corner_f, top_f, left_f


def planar_core(top, left, w, h):
    """INTRA_PLANAR (H.266 8.4.5.2.11) from filtered references, returns [row][col]."""
    lw = log2_side(w)
    lh = log2_side(h)
    pred = []
    for y in range(h):
        row = []
        for x in range(w):
            vertical = ((h - 1 - y) * top[x] + (y + 1) * left[h]) << lw
            horizontal = ((w - 1 - x) * left[y] + (x + 1) * top[w]) << lh
            row.append((vertical + horizontal + w * h) >> (lw + lh + 1))
        pred.append(row)
    return pred


def pdpc(pred, top, left, w, h):
    """Position-dependent filtering of a planar block (H.266 8.4.5.2.15)."""
    scale = (log2_side(w) + log2_side(h) - 2) >> 2
    out = []
    for y in range(h):
        weight_top = 32 >> ((y << 1) >> scale)
        row = []
        for x in range(w):
            weight_left = 32 >> ((x << 1) >> scale)
            mixed = left[y] * weight_left + top[x] * weight_top
            mixed += (64 - weight_left - weight_top) * pred[y][x] + 32
            row.append(clip3(0, MAX_SAMPLE, mixed >> 6))
        out.append(row)
    return out


def planar(ref_top, ref_left, corner, w, h):
    """Planar prediction from substituted references, smoothing and PDPC included."""
    _, top_f, left_f = filter_references(corner, ref_top, ref_left)
    return pdpc(planar_core(top_f, left_f, w, h), top_f, left_f, w, h)


def intra_prediction(corner, top, left, corner_ok, top_ok, left_ok, w, h):
    """Substitution, smoothing and planar prediction of raw neighbour samples."""
    corner_s, top_s, left_s = substitute_references(corner, top, left, corner_ok, top_ok, left_ok)
    return planar(top_s, left_s, corner_s, w, h)


# ----------------------------------------------------------------------------
# CIIP blend
# ----------------------------------------------------------------------------

def ciip_weight(avail, top_flag, left_flag):
    """Intra weight 1 to 3 from the above and left intra flags."""
    is_top = bool(avail & AV_ABOVE) and bool(top_flag)
    is_left = bool(avail & AV_LEFT) and bool(left_flag)
    return 1 + int(is_top) + int(is_left)


def blend(intra, merge, weight):
    """CIIP blend (weight*intra + (4-weight)*merge + 2) >> 2."""
    return [[(weight * a + (4 - weight) * b + 2) >> 2 for a, b in zip(row_i, row_m)]
            for row_i, row_m in zip(intra, merge)]


def residual(org, pred):
    """Residual org - pred."""
    return [[o - p for o, p in zip(row_o, row_p)] for row_o, row_p in zip(org, pred)]


# ----------------------------------------------------------------------------
# Transforms and quantizer
# ----------------------------------------------------------------------------

def forward_dct(resid, w, h):
    """Forward DCT-II, rows (shift log2w + 1) then columns (shift log2h + 6)."""
    matrix_w = dct_matrix(w)
    matrix_h = dct_matrix(h)
    shift1 = log2_side(w) + 1
    shift2 = log2_side(h) + 6

    rows = []
    for y in range(h):
        rows.append([(sum(matrix_w[k][n] * resid[y][n] for n in range(w)) + (1 << (shift1 - 1))) >> shift1
                     for k in range(w)])

    coef = [[0] * w for _ in range(h)]
    for x in range(w):
        for k in range(h):
            coef[k][x] = (sum(matrix_h[k][n] * rows[n][x] for n in range(h)) + (1 << (shift2 - 1))) >> shift2
    return coef


def quant_params(qp, w, h):
    """Quantizer (scale, qbits) for a block."""
    qp_bd = qp + 12
    sum_log = log2_side(w) + log2_side(h)
    rect = sum_log & 1
    # One bit less shift for 8x16 and 16x8 because their scale table is the square one divided by sqrt(2)
    transform_shift = 15 - BIT_DEPTH - (sum_log >> 1) - rect
    qbits = 14 + qp_bd // 6 + transform_shift
    return QUANT_SCALE[rect][qp_bd % 6], qbits


def quantize(coef, qp, w, h, qround=QROUND_RESET):
    """Scalar quantizer with rounding offset qround/512."""
    scale, qbits = quant_params(qp, w, h)
    offset = qround << (qbits - 9)
    levels = []
    for row in coef:
        out = []
        for c in row:
            magnitude = min((abs(c) * scale + offset) >> qbits, LEVEL_MAX)
            out.append(-magnitude if c < 0 else magnitude)
        levels.append(out)
    return levels


def dequantize(levels, qp, w, h):
    """Scaling of levels with a flat matrix (H.266 8.7.3)."""
    qp_bd = qp + 12
    sum_log = log2_side(w) + log2_side(h)
    rect = sum_log & 1
    level_scale = LEVEL_SCALE[rect][qp_bd % 6]
    bd_shift = BIT_DEPTH + rect + (sum_log >> 1) - 5
    per = qp_bd // 6
    return [[clip3(COEF_MIN, COEF_MAX, ((lev * 16 * level_scale << per) + (1 << (bd_shift - 1))) >> bd_shift)
             for lev in row] for row in levels]


def inverse_dct(coef, w, h):
    """Inverse DCT-II, columns, clip to 16 bits, rows (H.266 8.7.4) and final shift (8.7.2)."""
    matrix_w = dct_matrix(w)
    matrix_h = dct_matrix(h)

    middle = [[0] * w for _ in range(h)]
    for x in range(w):
        for y in range(h):
            e = sum(matrix_h[k][y] * coef[k][x] for k in range(h))
            middle[y][x] = clip3(COEF_MIN, COEF_MAX, (e + 64) >> 7)

    bd_shift = 20 - BIT_DEPTH
    res = []
    for y in range(h):
        res.append([(sum(matrix_w[k][x] * middle[y][k] for k in range(w)) + (1 << (bd_shift - 1))) >> bd_shift
                    for x in range(w)])
    return res


def reconstruct(pred, res):
    """Reconstruction Clip3(0, 1023, pred + res)."""
    return [[clip3(0, MAX_SAMPLE, p + r) for p, r in zip(row_p, row_r)] for row_p, row_r in zip(pred, res)]


def ssd(org, rec):
    """Sum of squared differences."""
    return sum((o - r) ** 2 for row_o, row_r in zip(org, rec) for o, r in zip(row_o, row_r))


# ----------------------------------------------------------------------------
# Rate estimate
# ----------------------------------------------------------------------------

def diagonal_scan(width, height):
    """Up-right diagonal scan (H.266 6.5.3) as a list of (x, y)."""
    order = []
    x = 0
    y = 0
    while len(order) < width * height:
        while y >= 0:
            if x < width and y < height:
                order.append((x, y))
            y -= 1
            x += 1
        y = x
        x = 0
    return order


def coefficient_scan(w, h):
    """(row, col) of each scan index cg*16 + pos over 4x4 coefficient groups."""
    inner = diagonal_scan(4, 4)
    order = []
    for cg_x, cg_y in diagonal_scan(w // 4, h // 4):
        for x, y in inner:
            order.append((4 * cg_y + y, 4 * cg_x + x))
    return order


def rate_counts(levels, w, h):
    """Level statistics of the reverse scan walk."""
    order = coefficient_scan(w, h)
    magnitudes = [min(abs(levels[r][c]), 255) for r, c in order]
    counts = {"nonzero": False, "last": None, "n_pos": 0, "n_sig0": 0, "n_sig": 0, "n_gt1": 0, "b_rem": 0}

    last = None
    for i in range(len(magnitudes) - 1, -1, -1):
        if magnitudes[i]:
            last = i
            break
    if last is None:
        return counts
    counts["nonzero"] = True
    counts["last"] = last
    counts["n_pos"] = last + 1

    rice = 0
    for i in range(last, -1, -1):
        if i == last or i % 16 == 15:
            rice = 0
        m = magnitudes[i]
        if m == 0:
            counts["n_sig0"] += 1
            continue
        counts["n_sig"] += 1
        if m >= 2:
            counts["n_gt1"] += 1
        if m >= 3:
            counts["b_rem"] += ((m - 3) >> rice) + 1 + rice
            if m > (3 << rice):
                rice = min(rice + 1, 4)
    return counts


def rate_weights(rate0=RATE0_RESET, rate1=RATE1_RESET):
    """Rate weights decoded from RATE0 and RATE1."""
    return {
        "w_zero": field(rate0, 7, 0),
        "w_base": field(rate0, 15, 8),
        "w_pos": field(rate0, 23, 16),
        "w_sig0": field(rate0, 31, 24),
        "w_sig": field(rate1, 7, 0),
        "w_gt1": field(rate1, 15, 8),
        "w_rem": field(rate1, 23, 16),
    }


def rate_bits(counts, weights):
    """Unweighted rate R from level statistics and weights."""
    if not counts["nonzero"]:
        return weights["w_zero"]
    return (weights["w_base"] + weights["w_pos"] * counts["n_pos"] + weights["w_sig0"] * counts["n_sig0"]
            + weights["w_sig"] * counts["n_sig"] + weights["w_gt1"] * counts["n_gt1"]
            + weights["w_rem"] * counts["b_rem"])


def weighted_rate(lam, rate):
    """Lambda-weighted rate, saturated to 24 bits."""
    return min((lam * rate + 128) >> 8, WRATE_MAX)


# ----------------------------------------------------------------------------
# Whole candidate
# ----------------------------------------------------------------------------

def evaluate_block(org, merge, intra, weight, qp, w, h, lam, qround=QROUND_RESET, weights=None):
    """Blend, transform, quantize, reconstruct and cost one candidate, every stage returned."""
    weights = weights or rate_weights()
    pred = blend(intra, merge, weight)
    resid = residual(org, pred)
    coef = forward_dct(resid, w, h)
    levels = quantize(coef, qp, w, h, qround)
    scaled = dequantize(levels, qp, w, h)
    res = inverse_dct(scaled, w, h)
    rec = reconstruct(pred, res)
    counts = rate_counts(levels, w, h)
    rate = rate_bits(counts, weights)
    return {
        "pred": pred, "resid": resid, "coef": coef, "levels": levels, "scaled": scaled, "res": res,
        "rec": rec, "ssd": ssd(org, rec), "counts": counts, "rate": rate, "wrate": weighted_rate(lam, rate),
    }


# ----------------------------------------------------------------------------
# Transaction-level evaluator
# ----------------------------------------------------------------------------

class Candidate:
    """A descriptor that holds a candidate slot."""

    def __init__(self, tag, x, y, w, h, rec, record=None):
        self.tag = tag
        self.x = x
        self.y = y
        self.w = w
        self.h = h
        self.rec = rec
        self.record = record

    def overlaps(self, x, y, w, h):
        """True when the CU rectangle meets (x, y, w, h)."""
        return self.x < x + w and x < self.x + self.w and self.y < y + h and y < self.y + self.h


class Evaluator:
    """Port-level model of ciip_eval, from the end of both resets."""

    def __init__(self):
        self.lam = [None] * LAMBDA_ENTRIES
        self.mem_val = [None] * PICTURE_WIDTH
        self.mem_flag = [None] * PICTURE_WIDTH
        self.cost_records = []
        self.cost_masks = []
        self.rec_beats = []
        self.rec_masks = []

        # Records transferred on the cost port, None while every issued record counts as transferred
        self.records_taken = None
        self.reset_core()

    # ------------------------------------------------------------------
    # Reset
    # ------------------------------------------------------------------

    def reset_core(self):
        """Effect of rst_n alone, which spares the lambda table, the top-line memory and the output lists."""
        self.qround = QROUND_RESET
        self.rate0 = RATE0_RESET
        self.rate1 = RATE1_RESET
        self.error = 0

        self.top_val = [None] * (TOP_COLUMNS + 1)
        self.top_flag = [None] * (TOP_COLUMNS + 1)
        self.left_val = [None] * REGION_SIZE
        self.left_flag = [None] * REGION_SIZE
        self.corner = [[None] * 8 for _ in range(8)]

        self.org_chunks = [[]]
        self.mrg_blocks = []
        self.mrg_current = []

        self.regions = 0
        self.region = None
        self.loaded_t63 = None
        self.loaded_tail = None
        self.candidates = []
        self.boundary = None

    # ------------------------------------------------------------------
    # APB
    # ------------------------------------------------------------------

    def apb_write(self, addr, data):
        """APB write, returns pslverr."""
        data &= 0xFFFFFFFF
        if addr == ADDR_ERROR:
            self.error &= ~data & ERR_ALL
        elif addr == ADDR_QROUND:
            self.qround = data & 0x1FF
        elif addr == ADDR_RATE0:
            self.rate0 = data
        elif addr == ADDR_RATE1:
            self.rate1 = data & 0xFFFFFF
        elif ADDR_LAMBDA <= addr < ADDR_LAMBDA + 4 * LAMBDA_ENTRIES and addr % 4 == 0:
            self.lam[(addr - ADDR_LAMBDA) // 4] = data & 0xFFFF
        else:
            return 1
        return 0

    def apb_read(self, addr):
        """APB read as (prdata, pslverr), STATUS with the slot count only, None for an unwritten entry."""
        if addr == ADDR_ID:
            return ID_VALUE, 0
        if addr == ADDR_STATUS:
            return len(self.candidates), 0
        if addr == ADDR_ERROR:
            return self.error, 0
        if addr == ADDR_QROUND:
            return self.qround, 0
        if addr == ADDR_RATE0:
            return self.rate0, 0
        if addr == ADDR_RATE1:
            return self.rate1, 0
        if ADDR_LAMBDA <= addr < ADDR_LAMBDA + 4 * LAMBDA_ENTRIES and addr % 4 == 0:
            return self.lam[(addr - ADDR_LAMBDA) // 4], 0
        return 0, 1

    # ------------------------------------------------------------------
    # West streams
    # ------------------------------------------------------------------

    def org_beat(self, data):
        """One original beat, 512 beats to a region."""
        chunk = self.org_chunks[-1]
        chunk.append(data)
        if len(chunk) == REGION_BEATS:
            self.org_chunks.append([])

    def mrg_beat(self, data, last):
        """One merge beat, mrg_last closing the block."""
        self.mrg_current.append(data)
        if last:
            self.mrg_blocks.append(self.mrg_current)
            self.mrg_current = []

    # ------------------------------------------------------------------
    # Command decode
    # ------------------------------------------------------------------

    def cmd(self, data):
        """One command message in transfer order."""
        kind = field(data, 63, 61)

        # Boundary in progress
        state = self.boundary
        if state is not None:
            if state["beats_left"] > 0 and kind == KIND_BDATA:
                self._boundary_data(data)
                return
            if state["beats_left"] == 0 and kind == KIND_COMMIT and field(data, 60, 60):
                self.boundary = None
                if state["bad"]:
                    self.error |= ERR_COMMIT
                else:
                    self._cancel_overlapping(state["x"], state["y"], state["w"], state["h"])
                return
            self.error |= ERR_BOUNDARY
            self.boundary = None

        if kind == KIND_REGION:
            self._region(data)
        elif kind == KIND_DESC:
            self._descriptor(data)
        elif kind == KIND_BHDR:
            self._boundary_header(data)
        elif kind == KIND_COMMIT:
            if field(data, 60, 60):
                self.error |= ERR_COMMIT
            else:
                self._commit(field(data, 59, 52))
        else:
            self.error |= ERR_KIND

    # ------------------------------------------------------------------
    # Neighbour registers
    # ------------------------------------------------------------------

    def _write_boundary_sample(self, px, py, value, flag, x, y, w, h):
        """Write one boundary sample of CU (x, y, w, h) into T, L and the corner table."""
        if py == y + h - 1:
            self.top_val[px + 1] = value
            self.top_flag[px + 1] = flag
        if px == x + w - 1:
            self.left_val[py] = value
            self.left_flag[py] = flag
        grid_x = px + 1
        grid_y = py + 1
        if grid_x % 8 == 0 and grid_y % 8 == 0 and grid_x <= 56 and grid_y <= 56:
            self.corner[grid_x // 8][grid_y // 8] = value

    def _write_boundary(self, x, y, w, h, samples, flag):
        """Write a boundary in bus order: bottom row, then right column without its last."""
        for s, value in enumerate(samples):
            if s < w:
                self._write_boundary_sample(x + s, y + h - 1, value, flag, x, y, w, h)
            else:
                self._write_boundary_sample(x + w - 1, y + s - w, value, flag, x, y, w, h)

    def top(self, c):
        """T[c] as (sample, flag), c = -1..79."""
        return self.top_val[c + 1], self.top_flag[c + 1]

    def left(self, r):
        """L[r] as (sample, flag), r = 0..63."""
        return self.left_val[r], self.left_flag[r]

    def topline_word(self, macro, address):
        """Word of a top-line macro as (data, defined mask)."""
        group = 3 * address + macro
        data = 0
        mask = 0
        for i in range(5):
            col = 5 * group + i
            if col >= PICTURE_WIDTH:
                continue
            if self.mem_val[col] is not None:
                data |= self.mem_val[col] << (11 * i)
                mask |= 0x3FF << (11 * i)
            if self.mem_flag[col] is not None:
                data |= self.mem_flag[col] << (11 * i + 10)
                mask |= 1 << (11 * i + 10)
        return data, mask

    # ------------------------------------------------------------------
    # REGION
    # ------------------------------------------------------------------

    def _region(self, data):
        """REGION: write-back, top row load, corner edges, cancel the old candidates."""
        xctb = field(data, 60, 55)
        yctb = field(data, 54, 49)
        obuf = field(data, 48, 48)
        if obuf != self.regions % 2:
            raise ModelError("REGION %d names buffer %d" % (self.regions, obuf))

        # Write-back of the previous bottom row
        if self.region is not None:
            base = REGION_SIZE * self.region["xctb"]
            for c in range(REGION_SIZE):
                if base + c < PICTURE_WIDTH:
                    self.mem_val[base + c] = self.top_val[c + 1]
                    self.mem_flag[base + c] = self.top_flag[c + 1]

        # Top row load
        base = REGION_SIZE * xctb
        if xctb > 0:
            saved = self.loaded_t63 or (None, None)
            self.top_val[0], self.top_flag[0] = saved
            tail = self.loaded_tail or [(None, None)] * 16
            for c in range(16):
                self.top_val[c + 1], self.top_flag[c + 1] = tail[c]
        else:
            self.top_val[0] = None
            self.top_flag[0] = None
            for c in range(16):
                self.top_val[c + 1] = self.mem_val[c]
                self.top_flag[c + 1] = self.mem_flag[c]
        for c in range(16, TOP_COLUMNS):
            if base + c < PICTURE_WIDTH:
                self.top_val[c + 1] = self.mem_val[base + c]
                self.top_flag[c + 1] = self.mem_flag[base + c]
        self.loaded_t63 = self.top(63)
        self.loaded_tail = [self.top(c) for c in range(64, TOP_COLUMNS)]

        # Corner table edges
        for i in range(8):
            self.corner[i][0] = self.top_val[8 * i]
        for j in range(1, 8):
            self.corner[0][j] = self.left_val[8 * j - 1]

        self.candidates = []
        self.region = {"xctb": xctb, "yctb": yctb, "chunk": self.regions}
        self.regions += 1

    # ------------------------------------------------------------------
    # DESC
    # ------------------------------------------------------------------

    def _descriptor(self, data):
        """DESC: checks, slot, merge length and evaluation, one record."""
        tag = field(data, 60, 53)
        x8 = field(data, 52, 50)
        y8 = field(data, 49, 47)
        w = 16 if field(data, 46, 46) else 8
        h = 16 if field(data, 45, 45) else 8
        qp = signed(field(data, 44, 38), 7)
        avail = field(data, 37, 31)

        if not self.mrg_blocks:
            raise ModelError("descriptor tag %d has no complete merge block" % tag)
        block = self.mrg_blocks.pop(0)

        # Validity and slots
        duplicate = any(c.tag == tag for c in self.candidates)
        if qp < QP_MIN or x8 + w // 8 > 8 or y8 + h // 8 > 8 or duplicate:
            self.error |= ERR_DESC | (ERR_TAG if duplicate else 0)
            self._record(tag, ST_BAD_DESC, 0, 0)
            return
        if len(self.candidates) >= CAND_SLOTS:
            self._record(tag, ST_NO_SLOT, 0, 0)
            return

        x = 8 * x8
        y = 8 * y8
        if len(block) != w * h // 8:
            self.error |= ERR_MERGE
            self._record(tag, ST_MERGE_LEN, 0, 0, defined=False)
            self.candidates.append(Candidate(tag, x, y, w, h, None, len(self.cost_records) - 1))
            return

        result = self._evaluate(x, y, w, h, qp, avail, block)
        self._record(tag, ST_OK, result["ssd"], result["wrate"])
        self.candidates.append(Candidate(tag, x, y, w, h, result["rec"], len(self.cost_records) - 1))

    def _evaluate(self, x, y, w, h, qp, avail, block):
        """Whole candidate from the neighbour registers, the region and its merge block."""
        if self.region is None:
            raise ModelError("descriptor before the first REGION")
        chunk = self.org_chunks[self.region["chunk"]] if self.region["chunk"] < len(self.org_chunks) else []
        if len(chunk) < REGION_BEATS:
            raise ModelError("descriptor before its region's 512 original beats")
        lam = self.lam[qp + 12]
        if lam is None:
            raise UndefinedResult("LAMBDA[%d] never written" % (qp + 12))

        # Reference samples
        corner_ok, top_ok, left_ok = reference_availability(avail, w, h, y)
        corner = self.corner[x // 8][y // 8]
        top = [self.top_val[x + c + 1] for c in range(2 * w)]
        left = [self.left_val[y + r] if y + r < REGION_SIZE else None for r in range(2 * h)]
        used = ([corner] if corner_ok else []) + [v for v, ok in zip(top, top_ok) if ok] \
            + [v for v, ok in zip(left, left_ok) if ok]
        if any(v is None for v in used):
            raise UndefinedResult("available reference sample never written")
        intra = intra_prediction(corner, top, left, corner_ok, top_ok, left_ok, w, h)

        # Weight
        top_flag = self.top_flag[x + w] if avail & AV_ABOVE else 0
        left_flag = self.left_flag[y + h - 1] if avail & AV_LEFT else 0
        if top_flag is None or left_flag is None:
            raise UndefinedResult("intra flag of an available neighbour never written")
        weight = ciip_weight(avail, top_flag, left_flag)

        # Original and merge samples
        org = []
        for r in range(h):
            row = []
            for g in range(w // 8):
                row.extend(unpack_samples(chunk[8 * (y + r) + x // 8 + g]))
            org.append(row)
        merge = words_block(block, w, h)

        return evaluate_block(org, merge, intra, weight, qp, w, h, lam, self.qround,
                              rate_weights(self.rate0, self.rate1))

    def _record(self, tag, status, ssd_value, wrate, defined=True):
        """Append a cost record and its mask of defined bits."""
        self.cost_records.append(cost_record(tag, status, ssd_value, wrate))
        self.cost_masks.append((1 << 64) - 1 if defined else 0xFFF << 52)

    # ------------------------------------------------------------------
    # Boundary of another mode
    # ------------------------------------------------------------------

    def _boundary_header(self, data):
        """BHDR: check the rectangle and count the BDATA beats due."""
        x8 = field(data, 60, 58)
        y8 = field(data, 57, 55)
        w8 = field(data, 54, 52) + 1
        h8 = field(data, 51, 49) + 1
        bad = x8 + w8 > 8 or y8 + h8 > 8
        if bad:
            self.error |= ERR_DESC
        w = 8 * w8
        h = 8 * h8
        self.boundary = {
            "x": 8 * x8, "y": 8 * y8, "w": w, "h": h, "intra": field(data, 48, 48), "bad": bad,
            "beats_left": -(-(w + h - 1) // 6), "next": 0,
        }

    def _boundary_data(self, data):
        """BDATA: write six samples of the boundary as they arrive."""
        state = self.boundary
        state["beats_left"] -= 1
        if state["bad"]:
            return
        w = state["w"]
        h = state["h"]
        samples = [field(data, 10 * i + 9, 10 * i) for i in range(6)]
        for i, value in enumerate(samples):
            s = state["next"] + i
            if s >= w + h - 1:
                break
            if s < w:
                px, py = state["x"] + s, state["y"] + h - 1
            else:
                px, py = state["x"] + w - 1, state["y"] + s - w
            self._write_boundary_sample(px, py, value, state["intra"], state["x"], state["y"], w, h)
        state["next"] += 6

    # ------------------------------------------------------------------
    # COMMIT
    # ------------------------------------------------------------------

    def _cancel_overlapping(self, x, y, w, h, keep=None):
        """Cancel and free every other candidate that overlaps a rectangle."""
        self.candidates = [c for c in self.candidates if c is keep or not c.overlaps(x, y, w, h)]

    def _commit(self, tag):
        """COMMIT by tag: boundary update, losers, read-out."""
        winner = next((c for c in self.candidates if c.tag == tag), None)
        if winner is None or (self.records_taken is not None and winner.record >= self.records_taken):
            self.error |= ERR_COMMIT
            return

        # Boundary into the neighbour registers
        w = winner.w
        h = winner.h
        if winner.rec is None:
            samples = [None] * (w + h - 1)
        else:
            samples = boundary_samples(winner.rec[h - 1], [row[w - 1] for row in winner.rec])
        self._write_boundary(winner.x, winner.y, w, h, samples, 0)

        # Losers and the winner's slot
        self._cancel_overlapping(winner.x, winner.y, w, h, keep=winner)
        self.candidates.remove(winner)

        # Read-out
        beats = w * h // 8
        for n in range(beats):
            if winner.rec is None:
                self.rec_beats.append((0, n == beats - 1))
                self.rec_masks.append(0)
            else:
                row = winner.rec[n // (w // 8)]
                g = n % (w // 8)
                self.rec_beats.append((pack_samples(row[8 * g:8 * g + 8]), n == beats - 1))
                self.rec_masks.append((1 << 128) - 1)

    # ------------------------------------------------------------------
    # Status
    # ------------------------------------------------------------------

    @property
    def slots_in_use(self):
        """Candidate slots held in a quiescent block."""
        return len(self.candidates)
