# ============================================================================
# test_ciip_model.py  Self-checks of the CIIP reference model
# ============================================================================

import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import ciip_model as cm


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def raises(error, function, *args):
    try:
        function(*args)
    except error:
        return True
    return False


def flat(value, w, h):
    return [[value] * w for _ in range(h)]


def make_evaluator(lam_base=200):
    ev = cm.Evaluator()
    for i in range(cm.LAMBDA_ENTRIES):
        assert ev.apb_write(cm.ADDR_LAMBDA + 4 * i, lam_base + 3 * i) == 0
    return ev


def send_region(ev, sample, xctb=0, yctb=0):
    for r in range(64):
        for g in range(8):
            ev.org_beat(cm.pack_samples([sample(8 * g + i, r) for i in range(8)]))
    ev.cmd(cm.region_message(xctb, yctb, ev.regions % 2))


def send_merge(ev, block, w, beats=None):
    words = cm.block_words(block, w)
    if beats is not None:
        words = (words * 2)[:beats]
    for i, word in enumerate(words):
        ev.mrg_beat(word, i == len(words) - 1)


def send_desc(ev, tag, x8, y8, w, h, qp=22, avail=0, merge=None, beats=None):
    send_merge(ev, merge or flat(500, w, h), w, beats)
    ev.cmd(cm.desc_message(tag, x8, y8, w, h, qp, avail))
    return cm.decode_cost(ev.cost_records[-1])


def send_boundary(ev, x8, y8, w, h, intra, bottom, right, commit=True):
    for word in cm.boundary_messages(x8, y8, w, h, intra, bottom, right):
        ev.cmd(word)
    if commit:
        ev.cmd(cm.commit_message(boundary=True))


def noise(seed):
    generator = random.Random(seed)
    table = [[generator.randint(0, 1023) for _ in range(64)] for _ in range(64)]
    return lambda x, y: table[y][x]


# ----------------------------------------------------------------------------
# DCT matrices
# ----------------------------------------------------------------------------

def test_dct16_follows_cosine():
    assert len(cm.DCT16) == 16
    for k, row in enumerate(cm.DCT16):
        assert len(row) == 16
        for n, value in enumerate(row):
            ideal = 64.0 if k == 0 else 64 * math.sqrt(2) * math.cos((2 * n + 1) * k * math.pi / 32)
            assert abs(value - ideal) < 1.5, (k, n)


def test_dct16_symmetry():
    for k, row in enumerate(cm.DCT16):
        sign = 1 if k % 2 == 0 else -1
        assert all(row[n] == sign * row[15 - n] for n in range(16)), k


def test_dct8_is_even_rows_of_dct16():
    assert cm.DCT8[1] == (89, 75, 50, 18, -18, -50, -75, -89)
    assert cm.DCT8[3] == (75, -18, -89, -50, 50, 89, 18, -75)
    assert len(cm.DCT8) == 8 and all(len(row) == 8 for row in cm.DCT8)


def test_dct_rows_nearly_orthogonal():
    for matrix, norm in ((cm.DCT16, 65536), (cm.DCT8, 32768)):
        size = len(matrix)
        for i in range(size):
            for j in range(size):
                dot = sum(a * b for a, b in zip(matrix[i], matrix[j]))
                if i == j:
                    assert abs(dot - norm) <= 0.002 * norm
                else:
                    assert abs(dot) <= 0.003 * norm


# ----------------------------------------------------------------------------
# Transform and quantizer
# ----------------------------------------------------------------------------

def round_trip(resid, w, h):
    coef = cm.forward_dct(resid, w, h)
    levels = cm.quantize(coef, -12, w, h, 256)
    return cm.inverse_dct(cm.dequantize(levels, -12, w, h), w, h)


def test_round_trip_at_lowest_qp():
    generator = random.Random(7)
    for w, h in ((8, 8), (8, 16), (16, 8), (16, 16)):
        for amplitude, worst_allowed, rms_allowed in ((100, 2, 0.6), (1023, 16, 4.0)):
            error = 0
            worst = 0
            for _ in range(6):
                resid = [[generator.randint(-amplitude, amplitude) for _ in range(w)] for _ in range(h)]
                back = round_trip(resid, w, h)
                for row_a, row_b in zip(resid, back):
                    for a, b in zip(row_a, row_b):
                        error += (a - b) ** 2
                        worst = max(worst, abs(a - b))
            assert worst <= worst_allowed, (w, h, amplitude, worst)
            assert math.sqrt(error / (6 * w * h)) <= rms_allowed, (w, h, amplitude)


def test_dc_8x8_by_hand():
    coef = cm.forward_dct(flat(100, 8, 8), 8, 8)
    assert coef[0][0] == 3200
    assert all(c == 0 for row in coef for c in row[1:]) and all(row[0] == 0 for row in coef[1:])
    levels = cm.quantize(coef, 22, 8, 8)
    assert levels[0][0] == 25
    scaled = cm.dequantize(levels, 22, 8, 8)
    assert scaled[0][0] == 3200
    assert cm.inverse_dct(scaled, 8, 8) == flat(100, 8, 8)


def test_dc_8x16_by_hand():
    coef = cm.forward_dct(flat(100, 8, 16), 8, 16)
    assert coef[0][0] == 3200
    levels = cm.quantize(coef, 22, 8, 16)
    assert levels[0][0] == 35
    scaled = cm.dequantize(levels, 22, 8, 16)
    assert scaled[0][0] == 3150
    assert cm.inverse_dct(scaled, 8, 16) == flat(98, 8, 16)


def test_quantizer_rounding_offset():
    coef = flat(0, 8, 8)
    coef[0][0] = 191
    coef[0][1] = -191
    assert cm.quantize(coef, 22, 8, 8, 0)[0][:2] == [1, -1]
    assert cm.quantize(coef, 22, 8, 8, 256)[0][:2] == [1, -1]
    assert cm.quantize(coef, 22, 8, 8, 511)[0][:2] == [2, -2]


def test_dequantizer_clips():
    levels = flat(0, 16, 16)
    levels[0][0] = 32767
    levels[0][1] = -32767
    scaled = cm.dequantize(levels, 63, 16, 16)
    assert scaled[0][:2] == [32767, -32768]


def test_inverse_intermediate_clip():
    res = cm.inverse_dct(flat(32767, 16, 16), 16, 16)
    assert res[0][0] == (940 * 32767 + 512) >> 10


# ----------------------------------------------------------------------------
# References and planar
# ----------------------------------------------------------------------------

def test_substitution_none_available():
    corner, top, left = cm.substitute_references(None, [None] * 16, [None] * 16, False, [False] * 16, [False] * 16)
    assert corner == 512 and top == [512] * 16 and left == [512] * 16


def test_substitution_corner_only():
    corner, top, left = cm.substitute_references(300, [None] * 16, [None] * 16, True, [False] * 16, [False] * 16)
    assert corner == 300 and top == [300] * 16 and left == [300] * 16


def test_substitution_scan_order():
    left = list(range(100, 116))
    top = list(range(200, 216))
    left_ok = [True] * 8 + [False] * 8
    top_ok = [False] * 8 + [True] * 8
    corner, top_s, left_s = cm.substitute_references(999, top, left, False, top_ok, left_ok)
    assert left_s == list(range(100, 108)) + [107] * 8
    assert corner == 100
    assert top_s == [100] * 8 + list(range(208, 216))


def test_availability_segments():
    corner_ok, top_ok, left_ok = cm.reference_availability(cm.AV_ABOVE | cm.AV_BELOW_LEFT1, 16, 16, 0)
    assert not corner_ok
    assert top_ok == [True] * 16 + [False] * 16
    assert left_ok == [False] * 24 + [True] * 8
    _, top_ok, left_ok = cm.reference_availability(cm.AV_ALL, 8, 8, 48)
    assert top_ok == [True] * 16
    assert left_ok == [True] * 16
    _, _, left_ok = cm.reference_availability(cm.AV_ALL, 8, 16, 48)
    assert left_ok == [True] * 16 + [False] * 16


def test_filter_by_hand():
    corner, top, left = cm.filter_references(200, [100] * 16, [300] * 16)
    assert corner == (300 + 400 + 100 + 2) >> 2
    assert top[0] == 125 and top[1:] == [100] * 15
    assert left[0] == 275 and left[1:] == [300] * 15


def test_planar_flat():
    for w, h in ((8, 8), (8, 16), (16, 8), (16, 16)):
        assert cm.planar([700] * (2 * w), [700] * (2 * h), 700, w, h) == flat(700, w, h)


def test_planar_by_hand():
    pred = cm.planar([100] * 16, [300] * 16, 200, 8, 8)
    assert pred[0][0] == 200
    assert pred[7][7] == 200
    planar_value = (((7 * 100 + 300) << 3) + ((8 * 100) << 3) + 64) >> 7
    assert planar_value == 113
    assert pred[0][7] == (100 * 32 + 32 * planar_value + 32) >> 6


def test_pdpc_weights():
    flat_pred = flat(0, 16, 16)
    top = [1000] * 32
    left = [0] * 32
    out = cm.pdpc(flat_pred, top, left, 16, 16)
    assert [out[y][8] for y in range(8)] == [(1000 * (32 >> y) + 32) >> 6 for y in range(8)]
    assert out[6] == [0] * 16


def test_weight_and_blend():
    assert cm.ciip_weight(cm.AV_ALL, 1, 1) == 3
    assert cm.ciip_weight(cm.AV_ALL, 1, 0) == 2
    assert cm.ciip_weight(cm.AV_LEFT, 1, 1) == 2
    assert cm.ciip_weight(0, 1, 1) == 1
    assert cm.blend([[100]], [[500]], 3) == [[200]]
    assert cm.blend([[101]], [[102]], 2) == [[102]]


# ----------------------------------------------------------------------------
# Rate
# ----------------------------------------------------------------------------

def levels_from_scan(values, w, h):
    levels = flat(0, w, h)
    for index, (r, c) in enumerate(cm.coefficient_scan(w, h)):
        if index in values:
            levels[r][c] = values[index]
    return levels


def test_diagonal_scan():
    assert [y * 4 + x for x, y in cm.diagonal_scan(4, 4)] == [0, 4, 1, 8, 5, 2, 12, 9, 6, 3, 13, 10, 7, 14, 11, 15]
    assert cm.diagonal_scan(4, 2) == [(0, 0), (0, 1), (1, 0), (1, 1), (2, 0), (2, 1), (3, 0), (3, 1)]
    assert cm.coefficient_scan(16, 8)[16] == (4, 0)
    assert cm.coefficient_scan(16, 8)[32] == (0, 4)


def test_rate_zero_and_dc():
    weights = cm.rate_weights()
    assert cm.rate_bits(cm.rate_counts(flat(0, 8, 8), 8, 8), weights) == 16
    counts = cm.rate_counts(levels_from_scan({0: -1}, 8, 8), 8, 8)
    assert (counts["n_pos"], counts["n_sig"], counts["n_sig0"], counts["n_gt1"], counts["b_rem"]) == (1, 1, 0, 0, 0)
    assert cm.rate_bits(counts, weights) == 32 + 4 + 24


def test_rate_rice_walk_by_hand():
    counts = cm.rate_counts(levels_from_scan({0: 10, 2: -5, 3: 3}, 8, 8), 8, 8)
    assert counts == {"nonzero": True, "last": 3, "n_pos": 4, "n_sig0": 1, "n_sig": 3, "n_gt1": 3, "b_rem": 9}
    assert cm.rate_bits(counts, cm.rate_weights()) == 320


def test_rate_rice_restarts_every_group():
    counts = cm.rate_counts(levels_from_scan({0: 10, 16: 10}, 8, 8), 8, 8)
    assert counts["b_rem"] == 16
    assert counts["n_sig0"] == 15 and counts["n_pos"] == 17


def test_rate_magnitude_saturates():
    counts = cm.rate_counts(levels_from_scan({0: 1000}, 16, 16), 16, 16)
    assert counts["b_rem"] == 253


def test_weighted_rate():
    assert cm.weighted_rate(1, 128) == 1
    assert cm.weighted_rate(1, 127) == 0
    assert cm.weighted_rate(100, 60) == (6000 + 128) >> 8
    assert cm.weighted_rate(65535, 1 << 20) == (1 << 24) - 1


# ----------------------------------------------------------------------------
# Evaluator: normal operation
# ----------------------------------------------------------------------------

def test_candidate_matches_pure_chain():
    ev = make_evaluator()
    org = noise(1)
    send_region(ev, org)
    merge = [[(37 * x + 11 * y) % 1024 for x in range(16)] for y in range(8)]
    tag, status, ssd_value, wrate = send_desc(ev, 9, 2, 3, 16, 8, qp=30, avail=0, merge=merge)
    org_block = [[org(16 + x, 24 + y) for x in range(16)] for y in range(8)]
    result = cm.evaluate_block(org_block, merge, flat(512, 16, 8), 1, 30, 16, 8, 200 + 3 * 42)
    assert (tag, status, ssd_value, wrate) == (9, cm.ST_OK, result["ssd"], result["wrate"])
    assert ev.slots_in_use == 1

    ev.cmd(cm.commit_message(9))
    assert ev.error == 0
    assert len(ev.rec_beats) == 16 and [last for _, last in ev.rec_beats].count(True) == 1
    assert ev.rec_beats[-1][1]
    assert cm.words_block([data for data, _ in ev.rec_beats], 16, 8) == result["rec"]
    assert ev.top(16 + 5) == (result["rec"][7][5], 0)
    assert ev.left(24 + 3) == (result["rec"][3][15], 0)
    assert ev.corner[3][4] == result["rec"][7][7]
    assert ev.slots_in_use == 0


def test_commit_feeds_next_candidate():
    ev = make_evaluator()
    org = noise(2)
    send_region(ev, org)
    send_desc(ev, 1, 0, 0, 8, 8, qp=10, merge=flat(400, 8, 8))
    ev.cmd(cm.commit_message(1))
    rec_a = cm.words_block([data for data, _ in ev.rec_beats], 8, 8)

    avail = cm.AV_LEFT
    tag, status, ssd_value, wrate = send_desc(ev, 2, 1, 0, 8, 8, qp=10, avail=avail, merge=flat(600, 8, 8))
    left = [row[7] for row in rec_a] + [None] * 8
    corner_ok, top_ok, left_ok = cm.reference_availability(avail, 8, 8, 0)
    intra = cm.intra_prediction(None, [None] * 16, left, corner_ok, top_ok, left_ok, 8, 8)
    org_block = [[org(8 + x, y) for x in range(8)] for y in range(8)]
    result = cm.evaluate_block(org_block, flat(600, 8, 8), intra, 1, 10, 8, 8, 200 + 3 * 22)
    assert (status, ssd_value, wrate) == (cm.ST_OK, result["ssd"], result["wrate"])


def test_intra_flags_set_weight():
    ev = make_evaluator()
    send_region(ev, lambda x, y: 500)
    send_boundary(ev, 1, 0, 8, 8, 1, [300] * 8, [300] * 8)
    send_boundary(ev, 0, 1, 8, 8, 0, [900] * 8, [900] * 8)
    assert ev.top(15) == (300, 1) and ev.left(15) == (900, 0)

    # Intra CU above gives weight 2, inter CU on the left adds nothing
    record = send_desc(ev, 1, 1, 1, 8, 8, qp=0, avail=cm.AV_ABOVE | cm.AV_LEFT, merge=flat(500, 8, 8))
    half = [True] * 8 + [False] * 8
    intra = cm.intra_prediction(None, [300] * 8 + [None] * 8, [900] * 8 + [None] * 8, False, half, half, 8, 8)
    expected = cm.evaluate_block(flat(500, 8, 8), flat(500, 8, 8), intra, 2, 0, 8, 8, 200 + 3 * 12)
    assert record[1:] == (cm.ST_OK, expected["ssd"], expected["wrate"])
    wrong = cm.evaluate_block(flat(500, 8, 8), flat(500, 8, 8), intra, 1, 0, 8, 8, 200 + 3 * 12)
    assert wrong["ssd"] != expected["ssd"]


def test_weight_reads_last_column_and_row():
    ev = make_evaluator()
    send_region(ev, lambda x, y: 500)
    send_boundary(ev, 1, 0, 8, 8, 0, [300] * 8, [300] * 8)
    send_boundary(ev, 2, 0, 8, 8, 1, [300] * 8, [300] * 8)
    send_boundary(ev, 0, 1, 8, 8, 1, [900] * 8, [900] * 8)
    send_boundary(ev, 0, 2, 8, 8, 0, [900] * 8, [900] * 8)

    # Flags at T[23] (intra) and L[23] (inter) decide, not T[8] or L[8]
    record = send_desc(ev, 1, 1, 1, 16, 16, qp=0, avail=cm.AV_ABOVE | cm.AV_LEFT, merge=flat(500, 16, 16))
    half = [True] * 16 + [False] * 16
    intra = cm.intra_prediction(None, [300] * 16 + [None] * 16, [900] * 16 + [None] * 16, False, half, half, 16, 16)
    results = [cm.evaluate_block(flat(500, 16, 16), flat(500, 16, 16), intra, weight, 0, 16, 16, 200 + 3 * 12)
               for weight in (1, 2, 3)]
    assert len({result["ssd"] for result in results}) == 3
    assert record[1:] == (cm.ST_OK, results[1]["ssd"], results[1]["wrate"])


def test_corner_sample_survives_commits():
    ev = make_evaluator()
    send_region(ev, lambda x, y: 500)
    send_boundary(ev, 0, 7, 64, 8, 0, [300] * 64, [300] * 8)
    send_region(ev, lambda x, y: 700, xctb=0, yctb=1)
    assert ev.top(15) == (300, 0)
    assert ev.corner[2][0] == 300

    # CU A, then B takes its corner from the table, not from the top row
    send_boundary(ev, 0, 0, 16, 16, 0, [700] * 16, [700] * 16)
    assert ev.top(15) == (700, 0)
    assert ev.corner[2][0] == 300
    avail = cm.AV_CORNER | cm.AV_LEFT | cm.AV_ABOVE
    record = send_desc(ev, 4, 2, 0, 16, 16, qp=20, avail=avail, merge=flat(700, 16, 16))
    intra = cm.intra_prediction(300, [300] * 32, [700] * 32, True, [True] * 16 + [False] * 16,
                                [True] * 16 + [False] * 16, 16, 16)
    expected = cm.evaluate_block(flat(700, 16, 16), flat(700, 16, 16), intra, 1, 20, 16, 16, 200 + 3 * 32)
    wrong = cm.intra_prediction(700, [300] * 32, [700] * 32, True, [True] * 16 + [False] * 16,
                                [True] * 16 + [False] * 16, 16, 16)
    assert intra != wrong
    assert record[1:] == (cm.ST_OK, expected["ssd"], expected["wrate"])


def test_region_load_and_write_back():
    ev = make_evaluator()
    send_region(ev, lambda x, y: 0, xctb=0, yctb=0)
    send_boundary(ev, 0, 7, 64, 8, 1, [x + 100 for x in range(64)], [163] * 8)
    send_region(ev, lambda x, y: 0, xctb=1, yctb=0)
    send_boundary(ev, 0, 7, 64, 8, 0, [x + 300 for x in range(64)], [363] * 8)
    send_region(ev, lambda x, y: 0, xctb=0, yctb=1)
    assert ev.top(-1) == (None, None)
    assert [ev.top(c)[0] for c in range(80)] == [c + 100 for c in range(64)] + [c + 300 for c in range(16)]
    assert ev.top(3)[1] == 1 and ev.top(70)[1] == 0
    data, mask = ev.topline_word(1, 0)
    assert data & 0x3FF == 105 and (data >> 10) & 1 == 1 and mask == (1 << 55) - 1

    # Next region in the row takes T[-1] and T[0..15] from this one as loaded
    send_region(ev, lambda x, y: 0, xctb=1, yctb=1)
    assert ev.top(-1) == (163, 1)
    assert [ev.top(c)[0] for c in range(64)] == [c + 300 for c in range(64)]


# ----------------------------------------------------------------------------
# Evaluator: error rules
# ----------------------------------------------------------------------------

def test_illegal_kinds():
    for kind in (0, 6, 7):
        ev = make_evaluator()
        ev.cmd(kind << 61)
        assert ev.error == cm.ERR_KIND
    ev = make_evaluator()
    ev.cmd(cm.bdata_message([1, 2, 3]))
    assert ev.error == cm.ERR_KIND


def test_bad_descriptors():
    cases = ((1, 0, 0, 8, 8, -13), (2, 7, 0, 16, 8, 0), (3, 0, 7, 8, 16, 0), (4, 7, 7, 8, 8, -64))
    ev = make_evaluator()
    send_region(ev, lambda x, y: 0)
    for tag, x8, y8, w, h, qp in cases[:3]:
        assert send_desc(ev, tag, x8, y8, w, h, qp=qp) == (tag, cm.ST_BAD_DESC, 0, 0)
    assert ev.error == cm.ERR_DESC and ev.slots_in_use == 0
    assert send_desc(ev, 4, 7, 7, 8, 8, qp=-12)[1] == cm.ST_OK
    assert send_desc(ev, 5, 7, 7, 8, 8, qp=63)[1] == cm.ST_OK


def test_bad_descriptor_consumes_its_merge_block():
    ev = make_evaluator()
    send_region(ev, lambda x, y: 500)
    send_desc(ev, 1, 0, 0, 8, 8, qp=-20, merge=flat(0, 8, 8))
    send_desc(ev, 2, 0, 0, 8, 8, qp=0, merge=flat(500, 8, 8))
    rec_check = cm.evaluate_block(flat(500, 8, 8), flat(500, 8, 8), flat(512, 8, 8), 1, 0, 8, 8, 200 + 36)
    assert cm.decode_cost(ev.cost_records[-1])[2] == rec_check["ssd"]


def test_duplicate_tag():
    ev = make_evaluator()
    send_region(ev, lambda x, y: 0)
    send_desc(ev, 7, 0, 0, 8, 8)
    assert send_desc(ev, 7, 4, 4, 8, 8)[1] == cm.ST_BAD_DESC
    assert ev.error == cm.ERR_DESC | cm.ERR_TAG
    ev.cmd(cm.commit_message(7))
    assert send_desc(ev, 7, 4, 4, 8, 8)[1] == cm.ST_OK


def test_no_slot():
    ev = make_evaluator()
    send_region(ev, lambda x, y: 0)
    for tag in range(8):
        assert send_desc(ev, tag, tag, 0, 8, 8)[1] == cm.ST_OK
    assert send_desc(ev, 8, 0, 1, 8, 8) == (8, cm.ST_NO_SLOT, 0, 0)
    assert ev.error == 0 and ev.slots_in_use == 8
    assert send_desc(ev, 0, 0, 1, 8, 8)[1] == cm.ST_BAD_DESC
    ev.cmd(cm.commit_message(3))
    assert ev.slots_in_use == 7
    assert send_desc(ev, 9, 0, 1, 8, 8)[1] == cm.ST_OK


def test_merge_length():
    ev = make_evaluator()
    send_region(ev, lambda x, y: 0)
    for beats in (7, 9, 40):
        tag = beats
        assert send_desc(ev, tag, 0, 0, 8, 8, beats=beats)[1] == cm.ST_MERGE_LEN
        assert ev.cost_masks[-1] == 0xFFF << 52
        ev.cmd(cm.commit_message(tag))
        assert ev.rec_masks[-8:] == [0] * 8
    assert ev.error == cm.ERR_MERGE
    assert ev.top(0) == (None, 0)


def test_boundary_interrupted():
    ev = make_evaluator()
    send_region(ev, lambda x, y: 0)
    words = cm.boundary_messages(0, 0, 16, 16, 1, list(range(16)), list(range(100, 116)))
    assert len(words) == 1 + 6
    for word in words[:3]:
        ev.cmd(word)
    send_desc(ev, 1, 4, 4, 8, 8)
    assert ev.error == cm.ERR_BOUNDARY
    assert len(ev.cost_records) == 1
    assert [ev.top(c) for c in range(16)] == [(c, 1) for c in range(12)] + [(None, None)] * 4
    assert ev.left(0) == (None, None)
    ev.cmd(words[3])
    assert ev.error == cm.ERR_BOUNDARY | cm.ERR_KIND


def test_boundary_without_its_commit():
    ev = make_evaluator()
    send_region(ev, lambda x, y: 0)
    send_boundary(ev, 0, 0, 8, 8, 0, [1] * 8, [2] * 8, commit=False)
    ev.cmd(cm.commit_message(5))
    assert ev.error == cm.ERR_BOUNDARY | cm.ERR_COMMIT
    ev.error = 0
    send_boundary(ev, 0, 0, 8, 8, 0, [1] * 8, [2] * 8, commit=False)
    ev.cmd(cm.bdata_message([0]))
    assert ev.error == cm.ERR_BOUNDARY | cm.ERR_KIND


def test_boundary_bad_header():
    ev = make_evaluator()
    send_region(ev, lambda x, y: 0)
    words = cm.boundary_messages(6, 0, 24, 8, 0, [5] * 24, [5] * 8)
    for word in words:
        ev.cmd(word)
    assert ev.error == cm.ERR_DESC
    assert ev.top(48) == (None, None)
    ev.cmd(cm.commit_message(boundary=True))
    assert ev.error == cm.ERR_DESC | cm.ERR_COMMIT


def test_boundary_beat_count():
    assert len(cm.boundary_messages(0, 0, 64, 64, 0, [0] * 64, [0] * 64)) == 1 + 22
    assert len(cm.boundary_messages(0, 0, 8, 8, 0, [0] * 8, [0] * 8)) == 1 + 3


def test_commit_errors():
    ev = make_evaluator()
    send_region(ev, lambda x, y: 0)
    ev.cmd(cm.commit_message(boundary=True))
    assert ev.error == cm.ERR_COMMIT
    assert ev.apb_write(cm.ADDR_ERROR, cm.ERR_COMMIT) == 0 and ev.error == 0
    ev.cmd(cm.commit_message(3))
    assert ev.error == cm.ERR_COMMIT
    ev.error = 0
    send_desc(ev, 3, 0, 0, 8, 8, qp=-30)
    ev.cmd(cm.commit_message(3))
    assert ev.error == cm.ERR_DESC | cm.ERR_COMMIT
    ev.error = 0
    send_desc(ev, 4, 0, 0, 8, 8)
    ev.cmd(cm.commit_message(4))
    ev.cmd(cm.commit_message(4))
    assert ev.error == cm.ERR_COMMIT and len(ev.rec_beats) == 8


def test_commit_before_record_transferred():
    ev = make_evaluator()
    send_region(ev, lambda x, y: 0)
    send_desc(ev, 1, 0, 0, 8, 8)
    ev.records_taken = 0
    ev.cmd(cm.commit_message(1))
    assert ev.error == cm.ERR_COMMIT and len(ev.rec_beats) == 0 and ev.slots_in_use == 1
    ev.records_taken = 1
    ev.cmd(cm.commit_message(1))
    assert ev.error == cm.ERR_COMMIT and len(ev.rec_beats) == 8 and ev.slots_in_use == 0


def test_losers_cancelled():
    ev = make_evaluator()
    send_region(ev, lambda x, y: 0)
    send_desc(ev, 1, 0, 0, 16, 16)
    send_desc(ev, 2, 1, 1, 8, 8)
    send_desc(ev, 3, 2, 0, 8, 16)
    send_desc(ev, 4, 0, 2, 16, 8)
    ev.cmd(cm.commit_message(1))
    assert ev.slots_in_use == 2
    ev.cmd(cm.commit_message(2))
    assert ev.error == cm.ERR_COMMIT
    ev.cmd(cm.commit_message(3))
    ev.cmd(cm.commit_message(4))
    assert ev.error == cm.ERR_COMMIT and ev.slots_in_use == 0


def test_boundary_commit_cancels_losers():
    ev = make_evaluator()
    send_region(ev, lambda x, y: 0)
    send_desc(ev, 1, 3, 3, 8, 8)
    send_desc(ev, 2, 5, 5, 8, 8)
    send_boundary(ev, 2, 2, 16, 16, 0, [9] * 16, [9] * 16)
    assert ev.slots_in_use == 1
    ev.cmd(cm.commit_message(2))
    assert ev.error == 0


def test_region_cancels_candidates():
    ev = make_evaluator()
    send_region(ev, lambda x, y: 0)
    send_desc(ev, 1, 0, 0, 8, 8)
    send_region(ev, lambda x, y: 0, xctb=1)
    assert ev.slots_in_use == 0
    ev.cmd(cm.commit_message(1))
    assert ev.error == cm.ERR_COMMIT


def test_model_refuses_missing_data():
    ev = make_evaluator()
    assert raises(cm.ModelError, ev.cmd, cm.desc_message(1, 0, 0, 8, 8, 0, 0))
    send_merge(ev, flat(0, 8, 8), 8)
    assert raises(cm.ModelError, ev.cmd, cm.desc_message(1, 0, 0, 8, 8, 0, 0))
    ev = make_evaluator()
    assert raises(cm.ModelError, ev.cmd, cm.region_message(0, 0, 1))
    ev = cm.Evaluator()
    send_region(ev, lambda x, y: 0)
    send_merge(ev, flat(0, 8, 8), 8)
    assert raises(cm.UndefinedResult, ev.cmd, cm.desc_message(1, 0, 0, 8, 8, 0, 0))
    ev = make_evaluator()
    send_region(ev, lambda x, y: 0)
    send_merge(ev, flat(0, 8, 8), 8)
    assert raises(cm.UndefinedResult, ev.cmd, cm.desc_message(1, 0, 0, 8, 8, 0, cm.AV_LEFT))


# ----------------------------------------------------------------------------
# Evaluator: registers and reset
# ----------------------------------------------------------------------------

def test_register_map():
    ev = cm.Evaluator()
    assert ev.apb_read(cm.ADDR_ID) == (0x43494950, 0)
    assert ev.apb_read(cm.ADDR_QROUND) == (171, 0)
    assert ev.apb_read(cm.ADDR_RATE0) == (0x08042010, 0)
    assert ev.apb_read(cm.ADDR_RATE1) == (0x00101018, 0)
    assert ev.apb_write(cm.ADDR_ID, 1) == 1 and ev.apb_write(cm.ADDR_STATUS, 1) == 1
    assert ev.apb_write(0x018, 1) == 1 and ev.apb_read(0x018) == (0, 1)
    assert ev.apb_write(0x22C, 0x12345) == 0 and ev.apb_read(0x22C) == (0x2345, 0)
    assert ev.apb_write(0x230, 1) == 1 and ev.apb_write(0x102, 1) == 1
    assert ev.apb_read(0x100) == (None, 0)
    ev.apb_write(cm.ADDR_QROUND, 0xFFFF)
    ev.apb_write(cm.ADDR_RATE1, 0xFFFFFFFF)
    assert ev.apb_read(cm.ADDR_QROUND)[0] == 0x1FF and ev.apb_read(cm.ADDR_RATE1)[0] == 0xFFFFFF
    ev.error = 0x3F
    ev.apb_write(cm.ADDR_ERROR, 0x05)
    assert ev.apb_read(cm.ADDR_ERROR)[0] == 0x3A


def test_registers_reach_the_cost():
    ev = make_evaluator()
    send_region(ev, noise(3))
    first = send_desc(ev, 1, 0, 0, 8, 8, qp=4)
    ev.apb_write(cm.ADDR_RATE0, 0x10101010)
    ev.apb_write(cm.ADDR_QROUND, 0)
    ev.apb_write(cm.ADDR_LAMBDA + 4 * 16, 1000)
    second = send_desc(ev, 2, 0, 0, 8, 8, qp=4)
    assert first[2] != second[2] and first[3] != second[3]


def test_core_reset_keeps_lambda_and_line():
    ev = make_evaluator()
    send_region(ev, lambda x, y: 0)
    send_boundary(ev, 0, 7, 64, 8, 0, [400] * 64, [400] * 8)
    send_region(ev, lambda x, y: 0, xctb=1)
    ev.apb_write(cm.ADDR_QROUND, 3)
    ev.error = 1
    ev.reset_core()
    assert ev.apb_read(cm.ADDR_QROUND)[0] == 171 and ev.error == 0
    assert ev.apb_read(cm.ADDR_LAMBDA)[0] == 200
    assert ev.regions == 0 and ev.slots_in_use == 0 and ev.top(0) == (None, None)
    send_region(ev, lambda x, y: 0, xctb=0, yctb=1)
    assert ev.top(0) == (400, 0)


# ----------------------------------------------------------------------------
# Random run
# ----------------------------------------------------------------------------

def defined_avail(ev, x8, y8, w, h):
    x = 8 * x8
    y = 8 * y8
    avail = 0
    if ev.corner[x8][y8] is not None:
        avail |= cm.AV_CORNER
    segments = (
        (cm.AV_ABOVE, [ev.top(x + c) for c in range(w)]),
        (cm.AV_ABOVE_RIGHT0, [ev.top(x + w + c) for c in range(8)]),
        (cm.AV_ABOVE_RIGHT1, [ev.top(x + w + 8 + c) for c in range(8)]),
        (cm.AV_LEFT, [ev.left(y + r) for r in range(h)]),
        (cm.AV_BELOW_LEFT0, [ev.left(y + h + r) for r in range(8) if y + h + r < 64]),
        (cm.AV_BELOW_LEFT1, [ev.left(y + h + 8 + r) for r in range(8) if y + h + 8 + r < 64]),
    )
    for bit, samples in segments:
        if all(value is not None and flag is not None for value, flag in samples):
            avail |= bit
    return avail


def test_random_run():
    generator = random.Random(11)
    ev = make_evaluator()
    descriptors = 0
    committed_beats = 0
    for region in range(3):
        send_region(ev, noise(100 + region), xctb=region, yctb=0)
        send_boundary(ev, 0, 0, 64, 8, 1, [generator.randint(0, 1023) for _ in range(64)],
                      [generator.randint(0, 1023) for _ in range(8)])
        for step in range(14):
            w = generator.choice((8, 16))
            h = generator.choice((8, 16))
            x8 = generator.randrange(0, 9 - w // 8)
            y8 = generator.randrange(1, 9 - h // 8)
            qp = generator.randint(-14, 63)
            tag = generator.randrange(256)
            avail = defined_avail(ev, x8, y8, w, h) & generator.randrange(128)
            merge = [[generator.randint(0, 1023) for _ in range(w)] for _ in range(h)]
            live = ev.slots_in_use
            duplicate = any(c.tag == tag for c in ev.candidates)
            record = send_desc(ev, tag, x8, y8, w, h, qp=qp, avail=avail, merge=merge)
            descriptors += 1
            if qp < -12 or duplicate:
                assert record[1] == cm.ST_BAD_DESC
            elif live == 8:
                assert record[1] == cm.ST_NO_SLOT
            else:
                assert record[1] == cm.ST_OK and record[2] < (1 << 28)
            if record[1] == cm.ST_OK and generator.random() < 0.4:
                ev.cmd(cm.commit_message(tag))
                committed_beats += w * h // 8
            assert ev.slots_in_use <= 8
    assert len(ev.cost_records) == descriptors
    assert len(ev.rec_beats) == committed_beats
    assert ev.error & ~(cm.ERR_DESC | cm.ERR_TAG) == 0


if __name__ == "__main__":
    import sys
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_") and callable(value)]
    failed = 0
    for test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            print(f"FAIL {test.__name__}: {error!r}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
