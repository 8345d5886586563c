import os

import numpy as np
import pytest

import gen_cases
import srif_fp as fp
import srif_model as sm

# Single-precision Householder QR has a backward error of a few n * 2^-24
# relative to the largest column norm, so for 64 columns the Gram matrix is
# off by about 64 * 6e-8 = 4e-6 of its largest entry. 1e-4 leaves a factor of
# 25 over that and is still far below a wrong sign, row or column.
TOLERANCE = 1e-4

RNG_SEED = 2024


# DATA

def to_bits(values):
    return [int(x) for x in np.asarray(values, dtype=np.float32).view(np.uint32)]


def to_float(bits_rows):
    return np.array(bits_rows, dtype=np.uint32).view(np.float32).astype(np.float64)


def random_rows(rng, count, n, scale_rows=True):
    """Rows with N(0,1) entries in columns 0 to n-1 and 63, zero in n to 62."""
    rows = np.zeros((count, sm.COLUMNS))
    rows[:, :n] = rng.standard_normal((count, n))
    rows[:, sm.RESIDUAL] = rng.standard_normal(count)
    if scale_rows:
        rows *= 2.0 ** rng.integers(-3, 4, size=(count, 1))
    return [to_bits(row) for row in rows]


def kept_columns(n):
    return list(range(n)) + [sm.RESIDUAL]


def assert_gram_close(actual, expected):
    """Compare Gram matrices without the residual's own entry, which holds the discarded cost."""
    actual = actual.copy()
    expected = expected.copy()
    actual[-1, -1] = expected[-1, -1] = 0.0
    scale = max(np.max(np.abs(expected)), 1e-30)
    error = np.max(np.abs(actual - expected)) / scale
    assert error < TOLERANCE, "Gram error %.3g of the largest entry" % error


def unit_with_rows(lanes, n, rows):
    unit = sm.SrifModel(lanes)
    assert unit.run(sm.clear(n)) == 0
    assert unit.run(sm.append(len(rows)), sm.row_beats(rows)) == 0
    return unit


def status_fields(unit):
    word = unit.read_register(sm.STATUS)
    return {"busy": word & 1, "valid": word >> 2 & 1, "result": word >> 4 & 0xF,
            "refusal": word >> 8 & 0xF, "m": word >> 12 & 0x7F, "n": word >> 20 & 0x3F}


# REFLECTION BY HAND

def test_single_row_with_positive_zero_diagonal():
    row = [fp.POSITIVE_ZERO] * 64
    row[0] = 0x40400000                                   # 3.0
    row[63] = 0x40800000                                  # 4.0
    unit = unit_with_rows(4, 1, [row])
    assert unit.run(sm.retri()) == 0
    assert unit.factor[0][0] == 0xC0400000                # alpha = -3 for a +0 diagonal
    assert unit.factor[0][63] == 0xC0800000               # -4 after t = 12 * (-1/9) rounds
    assert unit.factor[0][1:63] == [fp.POSITIVE_ZERO] * 62
    assert status_fields(unit) == {"busy": 0, "valid": 1, "result": 0, "refusal": 0, "m": 0, "n": 1}


def test_negative_zero_diagonal_gives_positive_alpha():
    reflector = sm.Reflector(4)
    stack = sm.zero_matrix()
    stack[0][0] = 0x40400000
    stack[0][63] = 0x40800000
    row = [fp.POSITIVE_ZERO] * 64
    row[0] = fp.NEGATIVE_ZERO
    assert reflector.reflect(row, stack, 1, 0)
    assert row[0] == 0x40400000
    assert row[63] == 0x40800000


def literal_column_sum(lanes, column_values):
    """Step 1 and 2 of a reflection, written out as lane lists and a tree."""
    lists = [[value for r, value in enumerate(column_values) if r % lanes == lane] for lane in range(lanes)]
    partials = []
    for values in lists:
        p = fp.NEGATIVE_ZERO
        for value in values:
            p = fp.fma(value, value, p)[0]
        partials.append(p)
    p = partials

    def plus(x, y):
        return fp.fma(x, fp.ONE, y)[0]
    tree = {3: lambda: plus(plus(p[0], p[1]), p[2]),
            4: lambda: plus(plus(p[0], p[1]), plus(p[2], p[3])),
            5: lambda: plus(plus(plus(p[0], p[1]), plus(p[2], p[3])), p[4])}
    return tree[lanes]()


@pytest.mark.parametrize("lanes", [3, 4, 5])
def test_sum_order_is_lane_then_tree(lanes):
    rng = np.random.default_rng(RNG_SEED + lanes)
    differs_from_serial = 0
    for trial in range(200):
        m = int(rng.integers(0, 65))
        column = to_bits(rng.standard_normal(m) * 2.0 ** rng.integers(-20, 20, size=m))
        stack = sm.zero_matrix()
        for r, value in enumerate(column):
            stack[r][5] = value
        ours = sm.Reflector(lanes).column_sum(stack, m, 5, 5)
        assert ours == literal_column_sum(lanes, column)
        serial = fp.NEGATIVE_ZERO
        for value in column:
            serial = fp.fma(value, value, serial)[0]
        differs_from_serial += ours != serial
    assert differs_from_serial > 20


def test_empty_stack_sum_is_negative_zero_and_zero_rows_positive():
    for lanes in (3, 4, 5):
        reflector = sm.Reflector(lanes)
        stack = sm.zero_matrix()
        assert reflector.column_sum(stack, 0, 0, 0) == fp.NEGATIVE_ZERO
        stack[0][0] = fp.NEGATIVE_ZERO
        assert reflector.column_sum(stack, 1, 0, 0) == fp.POSITIVE_ZERO


# RETRI AGAINST FLOAT64 QR

@pytest.mark.parametrize("lanes", [3, 4, 5])
def test_retri_matches_numpy(lanes):
    rng = np.random.default_rng(RNG_SEED + 10 * lanes)
    n = 63
    unit = unit_with_rows(lanes, n, random_rows(rng, 32, n))
    assert unit.run(sm.retri()) == 0
    for frame in range(2):
        rows = random_rows(rng, int(rng.integers(8, 33)), n)
        previous = to_float(unit.factor[:n])
        assert unit.run(sm.append(len(rows)), sm.row_beats(rows)) == 0
        assert unit.run(sm.retri()) == 0
        columns = kept_columns(n)
        combined = np.vstack([previous, to_float(rows)])[:, columns]
        factor = to_float(unit.factor[:n])[:, columns]
        assert_gram_close(factor.T @ factor, combined.T @ combined)
        assert np.all(np.tril(factor[:, :n], -1) == 0)
        assert np.all(to_float(unit.factor)[:, n:63] == 0)
        assert np.all(to_float(unit.factor)[n:] == 0)
        assert unit.m == 0 and unit.result == sm.OK


def test_retri_with_short_window_and_few_rows():
    rng = np.random.default_rng(RNG_SEED + 1)
    for n, m in ((1, 1), (5, 2), (15, 40), (20, 64)):
        rows = random_rows(rng, m, n)
        unit = unit_with_rows(4, n, rows)
        assert unit.run(sm.retri()) == 0
        columns = kept_columns(n)
        factor = to_float(unit.factor[:n])[:, columns]
        data = to_float(rows)[:, columns]
        assert_gram_close(factor.T @ factor, data.T @ data)


def test_retri_with_empty_stack_changes_nothing():
    rng = np.random.default_rng(RNG_SEED + 2)
    unit = unit_with_rows(4, 10, random_rows(rng, 12, 10))
    assert unit.run(sm.retri()) == 0
    before = [row[:] for row in unit.factor]
    assert unit.run(sm.retri()) == 0
    assert unit.factor == before
    assert unit.result == sm.OK


# REORDER AGAINST A FLOAT64 REFACTORIZATION

def gathered(factor_bits, n, column_map):
    old = to_float(factor_bits[:n])
    rows = max(n, len(column_map) + 1)
    gathered_rows = np.zeros((rows, len(column_map) + 1))
    for j, source in enumerate(column_map):
        if source != sm.ZERO_CODE:
            gathered_rows[:n, j] = old[:, source]
    gathered_rows[:n, -1] = old[:, sm.RESIDUAL]
    return gathered_rows


def check_reorder(unit, column_map, k):
    n_old = unit.n
    for j, source in enumerate(column_map):
        assert unit.write_register(sm.MAP + j, source) == 0
    matrix = gathered(unit.factor, n_old, column_map)
    assert unit.run(sm.reorder(len(column_map), k)) == 0
    assert unit.result == sm.OK and unit.n == len(column_map) - k and unit.m == 0
    reference = np.linalg.qr(matrix, mode="r")[k:, k:]
    reference_gram = reference.T @ reference
    n = unit.n
    factor = to_float(unit.factor[:n])[:, kept_columns(n)]
    assert_gram_close(factor.T @ factor, reference_gram)
    assert np.all(to_float(unit.factor)[n:] == 0)
    assert np.all(to_float(unit.factor)[:, n:63] == 0)


def retriangulated_unit(lanes, n, rows, seed):
    rng = np.random.default_rng(seed)
    unit = unit_with_rows(lanes, n, random_rows(rng, rows, n))
    assert unit.run(sm.retri()) == 0
    return unit, rng


def test_reorder_drops_a_pose_and_inserts_one():
    unit, rng = retriangulated_unit(4, 63, 64, RNG_SEED + 3)
    pose = [3, 17, 20, 41, 50, 62]
    rest = [j for j in range(63) if j not in pose]
    check_reorder(unit, pose + rest, 6)
    assert unit.n == 57
    check_reorder(unit, list(range(57)) + [sm.ZERO_CODE] * 6, 0)
    assert unit.n == 63
    for j in range(57, 63):
        assert all(unit.factor[i][j] & 0x7FFFFFFF == 0 for i in range(63))


def test_reorder_insert_and_grow():
    unit, rng = retriangulated_unit(5, 15, 30, RNG_SEED + 4)
    column_map = list(range(5)) + [sm.ZERO_CODE] * 3 + list(range(5, 15))
    check_reorder(unit, column_map, 0)
    rows = random_rows(rng, 20, unit.n)
    assert unit.run(sm.append(20), sm.row_beats(rows)) == 0
    assert unit.run(sm.retri()) == 0
    check_reorder(unit, list(range(18)) + [sm.ZERO_CODE] * 15, 0)
    assert unit.n == 33


def test_reorder_drop_fifteen_at_sixty():
    unit, rng = retriangulated_unit(3, 60, 64, RNG_SEED + 5)
    check_reorder(unit, list(range(60)), 15)
    assert unit.n == 45


def test_reorder_samples_the_map_at_start():
    unit, rng = retriangulated_unit(4, 20, 24, RNG_SEED + 6)
    expected = unit.snapshot()
    for j in range(20):
        expected.write_register(sm.MAP + j, 19 - j)
        unit.write_register(sm.MAP + j, 19 - j)
    assert unit.write_register(sm.CMD, sm.reorder(20, 2)) == 0
    assert unit.write_register(sm.MAP + 0, 5) == sm.MAPLOCK
    assert unit.read_register(sm.MAP + 0) == 19
    unit.complete()
    expected.run(sm.reorder(20, 2))
    assert unit.factor == expected.factor
    assert status_fields(unit)["refusal"] == sm.MAPLOCK


# COMMAND RULES

def test_reset_values():
    unit = sm.SrifModel(4)
    assert unit.read_register(sm.STATUS) == sm.STATUS_RESET
    assert unit.read_register(sm.ID) == 0x53524946
    assert unit.read_register(sm.IRQ) == 0
    assert [unit.read_register(sm.MAP + j) for j in range(63)] == list(range(63))
    for address in (sm.CMD, sm.CYCLES, 0x05, 0x3F, 0x7F, 0xFF):
        assert unit.read_register(address) == 0


def test_register_writes_that_change_nothing():
    unit = sm.SrifModel(4)
    before = unit.snapshot()
    for address in (sm.ID, sm.STATUS, sm.CYCLES, 0x05, 0x7F, 0xFF):
        assert unit.write_register(address, 0xFFFFFFFF) == 0
    assert unit.write_register(sm.IRQ, 0) == 0
    assert vars(unit).keys() == vars(before).keys()
    assert all(getattr(unit, name) == getattr(before, name) for name in ("n", "m", "valid", "map", "pending", "count", "refusal"))
    unit.write_register(sm.MAP + 4, 0xFFFFFFC7)
    assert unit.read_register(sm.MAP + 4) == 7


def test_interrupt_pending_and_count():
    unit = sm.SrifModel(4)
    for index in range(300):
        unit.run(sm.clear(index % 64))
        assert unit.read_register(sm.IRQ) == 1 | ((index + 1) % 256) << 8
        if index % 3 == 0:
            unit.write_register(sm.IRQ, 0)
            assert unit.read_register(sm.IRQ) & 1
            unit.write_register(sm.IRQ, 1)
            assert unit.read_register(sm.IRQ) & 1 == 0


# INTERRUPT MASK

def test_mask_register_of_release_1_1():
    unit = sm.SrifModel(4, "1.1")
    assert unit.read_register(sm.IRQ_MASK) == 0
    for value, kept in ((0xFFFFFFFF, 1), (0xFFFFFFFE, 0), (0x00000001, 1), (0x00000000, 0)):
        assert unit.write_register(sm.IRQ_MASK, value) == 0
        assert unit.read_register(sm.IRQ_MASK) == kept


def test_release_1_0_has_no_mask():
    unit = sm.SrifModel(4, "1.0")
    unit.write_register(sm.IRQ_MASK, 1)
    assert unit.read_register(sm.IRQ_MASK) == 0
    unit.run(sm.clear(3))
    assert unit.irq_level
    with pytest.raises(ValueError):
        sm.SrifModel(4, "1.2")


def test_masked_completion_stays_pending():
    unit = sm.SrifModel(4, "1.1")
    unit.write_register(sm.IRQ_MASK, 1)
    unit.run(sm.clear(3))
    assert unit.read_register(sm.IRQ) == 0x101
    assert not unit.irq_level
    unit.write_register(sm.IRQ_MASK, 0)
    assert unit.irq_level
    unit.write_register(sm.IRQ_MASK, 1)
    assert not unit.irq_level and unit.pending


def test_clear_while_masked_and_irq_written_with_all_ones():
    unit = sm.SrifModel(4, "1.1")
    unit.write_register(sm.IRQ_MASK, 1)
    unit.run(sm.clear(3))
    unit.write_register(sm.IRQ, 0xFFFFFFFF)
    assert unit.read_register(sm.IRQ) == 0x100
    assert unit.read_register(sm.IRQ_MASK) == 1
    unit.write_register(sm.IRQ_MASK, 0)
    assert not unit.irq_level
    unit.write_register(sm.IRQ, 0xFFFFFFFF)
    assert unit.read_register(sm.IRQ_MASK) == 0


def test_mask_cleared_by_core_reset_only():
    unit = sm.SrifModel(4, "1.1")
    unit.write_register(sm.IRQ_MASK, 1)
    unit.run(sm.clear(3))
    unit.reset_cfg()
    assert unit.read_register(sm.IRQ_MASK) == 1 and unit.pending and not unit.irq_level
    unit.reset_core()
    assert unit.read_register(sm.IRQ_MASK) == 0 and not unit.pending
    unit.run(sm.clear(3))
    assert unit.irq_level


def test_completion_and_mask_write_in_either_order():
    levels = set()
    for mask in (0, 1):
        for complete_first in (False, True):
            unit = sm.SrifModel(4, "1.1")
            unit.write_register(sm.IRQ_MASK, 1 - mask)
            assert unit.write_register(sm.CMD, sm.clear(2)) == 0
            if complete_first:
                unit.complete()
            unit.write_register(sm.IRQ_MASK, mask)
            if not complete_first:
                unit.complete()
            levels.add((mask, unit.pending, unit.irq_level))
    assert levels == {(0, True, True), (1, True, False)}


def test_refusals():
    rng = np.random.default_rng(RNG_SEED + 7)
    unit = unit_with_rows(4, 8, random_rows(rng, 10, 8))

    def refused(word, code):
        before = (unit.n, unit.m, unit.valid, unit.result, unit.count, list(unit.map))
        assert unit.write_register(sm.CMD, word) == code
        assert status_fields(unit)["refusal"] == code
        assert (unit.n, unit.m, unit.valid, unit.result, unit.count, list(unit.map)) == before

    refused(0x0, sm.OPCODE)
    refused(0x6, sm.OPCODE)
    refused(0xF, sm.OPCODE)
    refused(sm.append(0), sm.PARAM)
    refused(sm.append(55), sm.PARAM)
    refused(sm.command_word(sm.APPEND, m=127), sm.PARAM)
    refused(sm.reorder(8, 9), sm.PARAM)
    refused(sm.reorder(8, 2), sm.STACK)
    assert unit.run(sm.retri()) == 0
    assert status_fields(unit)["refusal"] == 0

    assert unit.write_register(sm.CMD, sm.retri()) == 0
    refused(sm.read(), sm.BUSY)
    refused(sm.clear(3), sm.BUSY)
    assert unit.write_register(sm.MAP + 1, 9) == 0
    unit.complete()
    assert unit.read_register(sm.MAP + 1) == 9
    assert status_fields(unit)["refusal"] == sm.BUSY


def test_overflow_abort_then_invalid_until_clear():
    row = [fp.POSITIVE_ZERO] * 64
    row[0] = to_bits([2.0 ** 65])[0]
    row[63] = fp.ONE
    unit = unit_with_rows(4, 2, [row])
    assert unit.run(sm.retri()) == 0
    assert status_fields(unit) == {"busy": 0, "valid": 0, "result": sm.OVERFLOW, "refusal": 0, "m": 0, "n": 2}
    for word in (sm.retri(), sm.read(), sm.reorder(2, 0)):
        assert unit.write_register(sm.CMD, word) == sm.INVALID
    assert unit.run(sm.append(1), sm.row_beats([row])) == 0
    assert unit.run(sm.clear(2)) == 0
    assert status_fields(unit) == {"busy": 0, "valid": 1, "result": 0, "refusal": 0, "m": 0, "n": 2}


def test_range_abort_at_the_top():
    row = [fp.POSITIVE_ZERO] * 64
    row[0] = to_bits([1.5 * 2.0 ** 63])[0]
    unit = unit_with_rows(4, 1, [row])
    assert unit.run(sm.retri()) == 0
    assert unit.result == sm.RANGE and not unit.valid


def test_low_end_skips_without_error():
    rng = np.random.default_rng(RNG_SEED + 8)
    rows = random_rows(rng, 6, 4, scale_rows=False)
    for row in rows:
        row[1] = to_bits([rng.standard_normal() * 2.0 ** -64])[0]
    unit = unit_with_rows(4, 4, rows)
    assert unit.run(sm.retri()) == 0
    assert unit.result == sm.OK and unit.valid
    assert unit.factor[1] == [fp.POSITIVE_ZERO] * 64


@pytest.mark.parametrize("n, rows, cycles", [(0, 0, 6), (1, 0, 106), (8, 0, 818), (16, 0, 1630), (63, 0, 6399),
                                              (5, 20, 512), (5, 24, 532), (16, 32, 1822), (63, 64, 9171)])
def test_cycles_of_retri_with_every_reflection_skipped(n, rows, cycles):
    zero_rows = [[fp.POSITIVE_ZERO] * 63 + [to_bits([1.5])[0]] for _ in range(rows)]
    unit = unit_with_rows(4, n, zero_rows) if rows else sm.SrifModel(4)
    if not rows:
        assert unit.run(sm.clear(n)) == 0
    assert unit.run(sm.retri()) == 0
    assert unit.read_register(sm.CYCLES) == cycles


def test_cycles_open_unless_every_reflection_is_skipped():
    rng = np.random.default_rng(RNG_SEED + 13)
    unit = sm.SrifModel(4)
    assert unit.read_register(sm.CYCLES) == 0
    assert unit.run(sm.clear(4)) == 0
    assert unit.read_register(sm.CYCLES) is None
    unit = unit_with_rows(4, 4, random_rows(rng, 3, 4))
    assert unit.run(sm.retri()) == 0
    assert unit.read_register(sm.CYCLES) is None
    assert sm.SrifModel(3).run(sm.retri()) == 0
    unit = sm.SrifModel(5)
    assert unit.run(sm.retri()) == 0
    assert unit.read_register(sm.CYCLES) is None


def test_append_input_error_takes_all_beats():
    rng = np.random.default_rng(RNG_SEED + 9)
    rows = random_rows(rng, 6, 10)
    unit = unit_with_rows(4, 10, rows[:2])
    for bad in (0x7FC00000, 0xFF800000, 0x7F800000):
        beats = sm.row_beats(rows[2:6])
        data, last = beats[21]
        beats[21] = ((data & ~(0xFFFFFFFF << 64)) | bad << 64, last)
        assert unit.run(sm.append(4), beats) == 0
        assert status_fields(unit)["result"] == sm.INPUT and unit.m == 0
        assert unit.run(sm.append(2), sm.row_beats(rows[:2])) == 0


def test_append_framing_errors():
    rng = np.random.default_rng(RNG_SEED + 10)
    rows = random_rows(rng, 3, 10)
    unit = sm.SrifModel(4)
    for index, value in ((7, True), (15, False), (47, False), (46, True)):
        beats = sm.row_beats(rows)
        beats[index] = (beats[index][0], value)
        assert unit.run(sm.append(3), beats) == 0
        assert unit.result == sm.FRAMING and unit.m == 0

    beats = sm.row_beats(rows)
    beats[3] = (beats[3][0], True)
    beats[5] = (beats[5][0] | 0x7F800000, False)
    assert unit.run(sm.append(3), beats) == 0
    assert unit.result == sm.FRAMING


def test_append_flushes_subnormals_and_keeps_order():
    unit = sm.SrifModel(4)
    row = list(range(0x3F800000, 0x3F800000 + 64))
    row[5] = 0x00000001
    row[6] = 0x807FFFFF
    assert unit.run(sm.append(1), sm.row_beats([row])) == 0
    expected = row[:]
    expected[5] = 0x00000000
    expected[6] = 0x80000000
    assert unit.stack[0] == expected
    assert unit.m == 1


def test_read_order_and_empty_read():
    unit = sm.SrifModel(4)
    assert unit.run(sm.read()) == 0
    assert unit.output == []
    rng = np.random.default_rng(RNG_SEED + 11)
    unit = unit_with_rows(4, 3, random_rows(rng, 4, 3))
    assert unit.run(sm.retri()) == 0
    assert unit.run(sm.read()) == 0
    assert len(unit.output) == 48
    assert unit.output[17] == unit.factor[1][4] | unit.factor[1][5] << 32 | unit.factor[1][6] << 64 | unit.factor[1][7] << 96


def test_core_reset_aborts_without_completion():
    rng = np.random.default_rng(RNG_SEED + 12)
    unit = unit_with_rows(4, 5, random_rows(rng, 4, 5))
    unit.write_register(sm.MAP + 3, 40)
    assert unit.write_register(sm.CMD, sm.retri()) == 0
    unit.reset_core()
    assert unit.read_register(sm.STATUS) == sm.STATUS_RESET
    assert unit.read_register(sm.IRQ) == 0
    assert unit.read_register(sm.MAP + 3) == 3
    assert unit.factor == sm.zero_matrix()


# GENERATED CASES

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


@pytest.mark.parametrize("runs, folder", [(gen_cases.RUNS, ""), (gen_cases.ECO_RUNS, gen_cases.ECO_FOLDER)])
def test_cases_are_current_and_well_formed(tmp_path, runs, folder):
    assert gen_cases.main(["--out", str(tmp_path)]) == 0
    for name, _, _ in runs:
        files = {}
        for suffix in ("ops", "rin", "fout"):
            fresh = (tmp_path / folder / ("%s.%s.hex" % (name, suffix))).read_text()
            with open(os.path.join(CASES, folder, "%s.%s.hex" % (name, suffix))) as committed:
                assert committed.read() == fresh, "%s.%s.hex differs from the generator's output" % (name, suffix)
            lines = fresh.splitlines()
            assert lines[0] == gen_cases.HEADER
            assert all(len(line) == 32 and int(line, 16) >= 0 for line in lines[1:])
            files[suffix] = [int(line, 16) for line in lines[1:]]
        ops = files["ops"]
        assert ops[-1] >> 120 == gen_cases.END and len(ops) <= gen_cases.OPS_MAX
        sent = sum(op >> 96 & 0xFFFF for op in ops if op >> 120 == gen_cases.SEND)
        received = sum(op >> 96 & 0xFFFF for op in ops if op >> 120 == gen_cases.RECV)
        assert sent == len(files["rin"]) <= gen_cases.RIN_MAX
        assert received == len(files["fout"]) <= gen_cases.FOUT_MAX
        last = gen_cases.EXPECT_LEVEL if folder else gen_cases.EXPECT_IRQ
        assert all(op >> 120 <= last or op >> 120 == gen_cases.TEST_MODE for op in ops)
