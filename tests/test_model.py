# Kloof-BBM model tests

import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
sys.path.insert(0, str(ROOT / "model"))

import bbm_model as model
import make_cases

UNITY = 1 << 20
GAIN_MAX = (1 << 24) - 1
RESET_COEF = [[0, 0, 1024, 0, 0, 0], [0, 0, 0, 1024, 0, 0]]
CASE_TURNS = {"workload": 72, "idle": 24, "varying": 40, "extreme": 8, "markers": 44}


def single_tap(k, j, value):
    rows = [[0] * 6, [0] * 6]
    rows[k][j] = value
    return rows


def flat(value):
    return [value] * model.BUCKETS


# Deconvolution

def test_reset_coefficients_pass_samples():
    assert model.deconvolve([1, 2, 3, 4, 5, 6], RESET_COEF) == (3, 4)
    assert model.deconvolve([0, 0, -512, 511, 0, 0], RESET_COEF) == (-512, 511)


@pytest.mark.parametrize("j", range(6))
def test_tap_order(j):
    window = [10, 20, 30, 40, 50, 60]
    rows = [[0] * 6, [0] * 6]
    rows[0][j] = 1024
    rows[1][5 - j] = -1024
    assert model.deconvolve(window, rows) == (window[j], -window[5 - j])


@pytest.mark.parametrize("tap, sample, expected", [
    (1, 511, 0),
    (1, -512, 0),
    (2, 255, 0),
    (2, 256, 1),
    (2, -256, 0),
    (2, -257, -1),
    (3, -171, -1),
    (-1, -512, 1),
])
def test_deconvolution_rounding(tap, sample, expected):
    window = [0, 0, sample, 0, 0, 0]
    assert model.deconvolve(window, single_tap(0, 2, tap))[0] == expected


def test_deconvolution_full_scale():
    rows = [[-2048] * 6, [2047] * 6]
    assert model.deconvolve([-512] * 6, rows) == (6144, -6141)
    assert model.deconvolve([511] * 6, rows) == (-6132, 6129)


# Correlation

@pytest.mark.parametrize("i, expected", [(0, (0, 0, 3)), (1, (0, 3, 5)), (2, (3, 5, 0)), (3, (5, 0, 0))])
def test_correlation_lags(i, expected):
    template = [0, 0, 0, 0]
    template[i] = 64
    assert model.correlate((3, 5), template) == expected


def test_correlation_mixed_taps():
    assert model.correlate((64, -128), [1, 2, 3, 4]) == (-5, -4, -3)
    assert model.correlate((100, -7), [1, 2, 3, 4]) == (4, 2, 1)
    assert model.correlate((-100, 7), [1, 2, 3, 4]) == (-5, -3, -2)


@pytest.mark.parametrize("value, expected", [(63, 0), (64, 1), (-1, -1), (-64, -1), (-65, -2)])
def test_correlation_floor(value, expected):
    assert model.correlate((value, 0), [1, 0, 0, 0])[2] == expected
    assert model.correlate((0, value), [0, 0, 0, 1])[0] == expected


def test_correlation_full_scale():
    assert model.correlate((-6144, -6144), [-2048] * 4) == (393216,) * 3
    assert model.correlate((-6144, -6144), [2047] * 4) == (-393024,) * 3
    assert model.correlate((6144, 6144), [-2048] * 4) == (-393216,) * 3
    assert model.correlate((6144, -6144), [2047, -2048, 2047, -2048]) == (393120, -393120, 393120)


@pytest.mark.parametrize("s0, s1", [(300, 100), (250, 150), (201, 199), (200, 200), (150, 250), (100, 300), (0, 400)])
def test_uniform_fill_phase_follows_pulse(s0, s1):
    low, high = 128, 640
    templates = flat([low, high, high, low])
    results = model.process([(s0, s1)] * (2 * model.BUCKETS), RESET_COEF, templates, flat(UNITY), flat(0))
    result = results[300]
    assert result.correlation == (10 * s0 + 2 * s1, 10 * (s0 + s1), 2 * s0 + 10 * s1)
    assert result.num == (low - high) * (s0 - s1) // 64
    assert result.den == 8 * (s0 + s1)
    assert result.phase == (1 if s1 > s0 else -1) * ((((abs(s1 - s0) << 16) // (s0 + s1)) + 2) >> 2)
    assert (result.phase > 0) == (s1 > s0) and (result.phase < 0) == (s1 < s0)
    assert all(other.correlation == result.correlation for other in results[1:-1])


def test_neighbors_do_not_change_correlation():
    buckets = [(120, 40)] * (2 * model.BUCKETS)
    templates = flat([128, 640, 640, 128])
    plain = model.process(buckets, RESET_COEF, templates, flat(UNITY), flat(0))
    buckets[299] = (-512, 511)
    buckets[301] = (511, -512)
    changed = model.process(buckets, RESET_COEF, templates, flat(UNITY), flat(0))
    assert changed[300] == plain[300]
    assert changed[300].correlation == (1280, 1600, 640)
    assert changed[300].phase == -8192


# Parabolic fit

@pytest.mark.parametrize("c, num, den, n, q, phase, amp", [
    ((10, 20, 15), 5, 15, 5, 21845, 5461, 20),
    ((15, 20, 10), -5, 15, 5, 21845, -5461, 20),
    ((0, 2, 1), 1, 3, 1, 21845, 5461, 2),
    ((-1000, -500, -600), 400, 600, 400, 43690, 10923, -467),
    ((-600, -500, -1000), -400, 600, 400, 43690, -10923, -467),
    ((100000, 300000, 250000), 150000, 250000, 150000, 39321, 9830, 311249),
])
def test_fit_inside(c, num, den, n, q, phase, amp):
    assert model.parabolic_fit(*c) == (num, den, n, q, phase, amp)


@pytest.mark.parametrize("c, num, den, amp", [
    ((10, 5, 0), -10, 0, 5),
    ((10, 0, 10), 0, -20, 0),
    ((0, 0, 0), 0, 0, 0),
    ((-300, -400, 700), 1000, -1200, -400),
    ((700, -400, -300), -1000, -1200, -400),
])
def test_fit_den_not_positive(c, num, den, amp):
    assert model.parabolic_fit(*c) == (num, den, 0, 0, 0, amp)


@pytest.mark.parametrize("c, num, den, n, phase, amp", [
    ((0, 100, 150), 150, 50, 50, 16384, 106),
    ((150, 100, 0), -150, 50, 50, -16384, 106),
    ((0, 100, 100), 100, 100, 100, 16384, 112),
    ((-786432, 786432, 786432), 1572864, 1572864, 1572864, 16384, 983040),
])
def test_fit_clamps_num_to_den(c, num, den, n, phase, amp):
    assert model.parabolic_fit(*c) == (num, den, n, 65536, phase, amp)


@pytest.mark.parametrize("c, q, phase", [
    ((0, 16384, 1), 2, 1),
    ((1, 16384, 0), 2, -1),
    ((0, 32768, 1), 1, 0),
    ((1, 32768, 0), 1, 0),
])
def test_phase_rounding(c, q, phase):
    fit = model.parabolic_fit(*c)
    assert (fit.q, fit.phase) == (q, phase)


# Gain and baseline

@pytest.mark.parametrize("amp, gain, baseline, diff_raw, diff, charge_raw, charge", [
    (20, UNITY, 0, 20, 20, 20, 20),
    (1000, UNITY, -24, 1024, 1024, 1024, 1024),
    (600000, UNITY, 0, 600000, 524287, 524287, 524287),
    (-600000, UNITY, 0, -600000, -524288, -524288, -524288),
    (500000, UNITY, -100000, 600000, 524287, 524287, 524287),
    (0, (1 << 23) - 1, (1 << 23) - 1, -8388607, -524288, -4194303, -524288),
    (-100, GAIN_MAX, -(1 << 23), 8388508, 524287, 8388592, 524287),
    (40000, GAIN_MAX, 0, 40000, 40000, 640000, 524287),
    (-40000, GAIN_MAX, 0, -40000, -40000, -640000, -524288),
    (32767, GAIN_MAX, 0, 32767, 32767, 524272, 524272),
    (32768, GAIN_MAX, 0, 32768, 32768, 524288, 524287),
    (-32768, GAIN_MAX, 0, -32768, -32768, -524288, -524288),
    (-32769, GAIN_MAX, 0, -32769, -32769, -524304, -524288),
])
def test_charge_saturation(amp, gain, baseline, diff_raw, diff, charge_raw, charge):
    assert model.scale_charge(amp, gain, baseline) == (diff_raw, diff, charge_raw, charge)


@pytest.mark.parametrize("diff, gain, charge", [
    (3, 1 << 19, 2),
    (-3, 1 << 19, -1),
    (1, 1 << 19, 1),
    (-1, 1 << 19, 0),
    (5, 1 << 18, 1),
    (-5, 1 << 18, -1),
    (524287, 1, 0),
    (-524288, 1, 0),
    (-524288, 2, -1),
    (12345, 0, 0),
])
def test_charge_rounding(diff, gain, charge):
    assert model.scale_charge(diff, gain, 0)[3] == charge


# Bucket stream

def stream(turns):
    return [(0, 0)] * (turns * model.BUCKETS)


PARABOLA_TEMPLATE = [48, 96, 64, 0]


def test_bucket_zero_uses_previous_turn():
    buckets = stream(2)
    buckets[255] = (7, 10)
    buckets[256] = (9, 5)
    coefficients = [[0, 1024, 0, 0, 0, 0], [0, 0, 0, 1024, 0, 0]]
    templates = flat([0, 0, 0, 0])
    templates[0] = PARABOLA_TEMPLATE
    gains = flat(UNITY)
    gains[0] = 1 << 21
    baselines = flat(0)
    baselines[0] = 4
    results = model.process(buckets, coefficients, templates, gains, baselines)
    assert results[256].deconvolved == (10, 5)
    assert results[256].correlation == (10, 20, 15)
    assert (results[256].phase, results[256].diff, results[256].charge) == (5461, 16, 32)
    assert results[0].correlation == (0, 0, 0)
    assert (results[0].phase, results[0].charge) == (0, -8)


def test_bucket_255_uses_next_turn():
    buckets = stream(2)
    buckets[255] = (10, 3)
    buckets[256] = (5, 8)
    coefficients = [[0, 0, 1024, 0, 0, 0], [0, 0, 0, 0, 1024, 0]]
    templates = flat([0, 0, 0, 0])
    templates[255] = PARABOLA_TEMPLATE
    results = model.process(buckets, coefficients, templates, flat(UNITY), flat(0))
    assert results[255].deconvolved == (10, 5)
    assert results[255].correlation == (10, 20, 15)
    assert (results[255].phase, results[255].charge) == (5461, 20)
    assert results[511].correlation == (0, 0, 0)


def test_bucket_reaches_one_bucket_each_side():
    buckets = stream(2)
    buckets[255] = (10, -300)
    buckets[256] = (-200, 100)
    buckets[257] = (400, 5)
    coefficients = [[1024, 0, 0, 0, 0, 0], [0, 0, 0, 0, 0, 1024]]
    templates = flat([0, 0, 0, 0])
    templates[0] = PARABOLA_TEMPLATE
    results = model.process(buckets, coefficients, templates, flat(UNITY), flat(0))
    assert results[256].deconvolved == (10, 5)
    assert results[256].correlation == (10, 20, 15)
    assert (results[256].phase, results[256].charge) == (5461, 20)


def test_neighbor_reach_is_one_bucket():
    generator = random.Random(7)
    buckets = [(generator.randint(-512, 511), generator.randint(-512, 511)) for _ in range(2 * model.BUCKETS)]
    coefficients = [[generator.choice([-2048, 2047]) for _ in range(6)] for _ in range(2)]
    templates = [[generator.randint(-2048, 2047) for _ in range(4)] for _ in range(model.BUCKETS)]
    gains = flat(UNITY >> 6)
    plain = model.process(buckets, coefficients, templates, gains, flat(0))
    for index in range(len(buckets)):
        if abs(index - 300) > 1:
            buckets[index] = (generator.randint(-512, 511), generator.randint(-512, 511))
    far = model.process(buckets, coefficients, templates, gains, flat(0))
    assert far[300] == plain[300]
    for neighbor in (299, 301):
        for sample in range(2):
            near = list(buckets)
            pair = list(near[neighbor])
            pair[sample] = -512 if pair[sample] > 0 else 511
            near[neighbor] = tuple(pair)
            assert model.process(near, coefficients, templates, gains, flat(0))[300].deconvolved != plain[300].deconvolved


def test_file_edges_use_zero_samples():
    buckets = [(7, 7)] * model.BUCKETS
    coefficients = [[1024, 0, 0, 0, 0, 0], [0, 0, 0, 0, 0, 1024]]
    results = model.process(buckets, coefficients, flat([0, 64, 0, 0]), flat(UNITY), flat(0))
    assert results[0].correlation == (0, 0, 7)
    assert (results[0].den, results[0].phase, results[0].charge) == (-7, 0, 0)
    assert results[255].correlation == (0, 7, 0)
    assert (results[255].den, results[255].phase, results[255].charge) == (14, 0, 7)
    assert results[100].correlation == (0, 7, 7)
    assert (results[100].den, results[100].phase, results[100].charge) == (7, 16384, 7)


def test_out_of_range_inputs_rejected():
    with pytest.raises(ValueError):
        model.deconvolve([512, 0, 0, 0, 0, 0], RESET_COEF)
    with pytest.raises(ValueError):
        model.correlate((0, 0), [2048, 0, 0, 0])
    with pytest.raises(ValueError):
        model.correlate((0,) * 6, [0, 0, 0, 0])
    with pytest.raises(ValueError):
        model.scale_charge(0, 1 << 24, 0)
    with pytest.raises(ValueError):
        model.scale_charge(0, UNITY, 1 << 23)


# Accumulation

def test_sums_over_chosen_turns():
    pairs = []
    for turn in range(3):
        for bucket in range(model.BUCKETS):
            pairs.append((bucket - 128, -(turn + 1)))
    sums = model.accumulate(pairs, range(3))
    assert sums[0] == (0xFFFFFE80, 0xFFFFFFFA)
    assert sums[128] == (0, 0xFFFFFFFA)
    assert sums[255] == (0x17D, 0xFFFFFFFA)
    assert model.accumulate(pairs, [1, 2])[0] == (0xFFFFFF00, 0xFFFFFFFB)


def test_sums_wrap_modulo_2_32():
    turns = 8193
    pairs = [(-16384, -524288)] * model.BUCKETS + [(16384, 524287)] * (turns * model.BUCKETS)
    assert model.accumulate(pairs, range(1, 4097))[7] == (0x04000000, 0x7FFFF000)
    assert model.accumulate(pairs, range(1, turns + 1))[7] == (0x08004000, 0x0007DFFF)
    assert model.accumulate(pairs, [0] * 4096)[7] == (0xFC000000, 0x80000000)
    assert model.accumulate(pairs, [0] * 4097)[7] == (0xFBFFC000, 0x7FF80000)


def test_period_length():
    assert list(model.period_turns(5, 3)) == list(range(5, 13))
    assert len(model.period_turns(0, 12)) == 4096
    assert len(model.period_turns(0, 15)) == 4096


# Run control

def turn_marks(turns, moves=()):
    marks = [int(index % model.BUCKETS == 0) for index in range(turns * model.BUCKETS)]
    for turn, bucket, value in moves:
        marks[turn * model.BUCKETS + bucket] = value
    return marks


def numbered_pairs(turns):
    return [(position % 9973 - 4000, 3 * position + 1) for position in range(turns * model.BUCKETS)]


def at(turn, bucket=0):
    return turn * model.BUCKETS + bucket


def finished(periods):
    return [period for period in periods if period.complete]


def test_run_states_and_periods():
    run = [1] * at(12, 128) + [0] * at(8, -128)
    steps, periods = model.run_control(turn_marks(20), run, 2)
    states = [steps[at(turn, 100)].state for turn in range(20)]
    assert states == [model.FILL] + [model.ACCUMULATE] * 12 + [model.EMPTY] + [model.IDLE] * 6
    assert [(p.first, p.bank, p.n, p.complete) for p in periods] == [
        (at(1), 0, 2, True), (at(5), 1, 2, True), (at(9), 0, 2, True)]
    assert [steps[at(turn)].wraps for turn in range(20)] == list(range(1, 21))
    assert not any(step.mark_err or step.broken or not step.aligned for step in steps)
    pairs = numbered_pairs(20)
    assert model.period_sums(periods[1], pairs) == model.accumulate(pairs, range(5, 9))


def test_period_length_sampled_at_its_start():
    n = [15] * at(1, 128) + [1] * at(19, -128)
    _, periods = model.run_control(turn_marks(20), 1, n)
    assert [(p.first, p.n) for p in periods] == [(at(1), 12)]
    _, periods = model.run_control(turn_marks(20), 1, [1] * at(2) + [3] * at(18))
    assert [(p.first, p.n) for p in periods[:3]] == [(at(1), 1), (at(3), 3), (at(11), 3)]


def test_marker_one_bucket_early_breaks_the_period():
    turns = 24
    steps, periods = model.run_control(turn_marks(turns, [(6, 255, 1), (7, 0, 0)]), 1, 2)

    # Error in turn 6, then in turn 7 at its bucket 0, which is lost with the whole turn
    assert steps[at(6, 254)].mark_err is False
    assert steps[at(6, 255)] == model.Step(255, model.ACCUMULATE, True, 7, True, False)
    assert all(step == model.Step(None, None, False, 7, True, True) for step in steps[at(7):at(8)])

    # Realigned on the next marker, which fills, and the period starts again in its bank
    assert steps[at(8)] == model.Step(0, model.FILL, True, 8, True, True)
    assert steps[at(9)].state == model.ACCUMULATE
    assert [(p.first, p.bank, p.restarted, p.marked, p.complete) for p in periods[:3]] == [
        (at(1), 0, False, False, True), (at(5), 1, False, True, False), (at(9), 1, True, False, True)]
    pairs = numbered_pairs(turns)
    assert model.period_sums(periods[2], pairs) == model.accumulate(pairs, range(9, 13))

    # No word goes under another index than its place in the turn
    assert all(step.index in (None, position % model.BUCKETS) for position, step in enumerate(steps))


def test_marker_one_bucket_late_is_only_reported():
    turns = 24
    steps, periods = model.run_control(turn_marks(turns, [(6, 0, 0), (6, 1, 1)]), 1, 2)
    assert steps[at(5, 255)].mark_err is False
    assert steps[at(6)] == model.Step(0, model.ACCUMULATE, True, 7, True, False)
    assert all(step.aligned and not step.broken for step in steps)
    assert [step.index for step in steps] == [position % model.BUCKETS for position in range(at(turns))]
    assert [(p.first, p.bank, p.restarted, p.marked) for p in finished(periods)] == [
        (at(1), 0, False, False), (at(5), 1, False, True), (at(9), 0, False, False), (at(13), 1, False, False),
        (at(17), 0, False, False)]
    pairs = numbered_pairs(turns)
    assert model.period_sums(periods[1], pairs) == model.accumulate(pairs, range(5, 9))


@pytest.mark.parametrize("bucket, lost_at, realigned_at", [(255, at(7), at(7, 255)), (1, at(8), at(8, 1))])
def test_marker_that_stays_off_realigns_after_two_turns(bucket, lost_at, realigned_at):
    turns = 16
    moves = []
    for turn in range(7 if bucket == 1 else 6, turns):
        moves.append((turn, 0, 0))
        if bucket == 1 or turn < turns - 1:
            moves.append((turn, bucket, 1))
    steps, _ = model.run_control(turn_marks(turns, moves), 1, 2)
    assert all(step.aligned for step in steps[:lost_at])
    assert all(not step.aligned for step in steps[lost_at:realigned_at])
    assert steps[realigned_at] == model.Step(0, model.FILL, True, steps[lost_at].wraps + 1, True, True)
    assert all(step.aligned for step in steps[realigned_at:])
    assert not any(step.index is not None and step.index != 0 and marks
                   for step, marks in zip(steps[realigned_at:], turn_marks(turns, moves)[realigned_at:]))


def test_two_missing_markers_lose_the_second_wrap():
    steps, periods = model.run_control(turn_marks(16, [(5, 0, 0), (6, 0, 0)]), 1, 2)
    assert steps[at(5)] == model.Step(0, model.ACCUMULATE, True, 6, True, False)
    assert steps[at(6)] == model.Step(None, None, False, 6, True, True)
    assert steps[at(7)] == model.Step(0, model.FILL, True, 7, True, True)
    assert [(p.first, p.restarted, p.complete) for p in periods[:3]] == [
        (at(1), False, True), (at(5), False, False), (at(8), True, True)]


def test_missing_marker_at_period_end_marks_the_next_period():
    _, periods = model.run_control(turn_marks(16, [(5, 0, 0)]), 1, 2)
    assert [(p.first, p.marked, p.complete) for p in periods[:3]] == [
        (at(1), False, True), (at(5), True, True), (at(9), False, True)]
    _, periods = model.run_control(turn_marks(16, [(4, 9, 1)]), 1, 2)
    assert [(p.first, p.marked) for p in periods[:2]] == [(at(1), True), (at(5), False)]


def test_status_clear():
    clear = [0] * at(16)
    clear[at(8, 128)] = 1
    steps, _ = model.run_control(turn_marks(16, [(6, 0, 0), (6, 1, 1)]), 1, 2, clear)
    assert steps[at(8, 127)].mark_err and not steps[at(8, 128)].mark_err


def test_loss_while_idle_realigns_to_idle():
    steps, periods = model.run_control(turn_marks(6, [(2, 0, 0), (3, 0, 0)]), 0, 2)
    assert periods == []
    assert steps[at(3)] == model.Step(None, None, False, 3, True, False)
    assert steps[at(4)] == model.Step(0, model.IDLE, True, 4, True, False)


# Committed vectors

def read_hex(path, digits):
    lines = path.read_text().splitlines()
    for line in lines:
        assert len(line) == digits and line == line.lower(), f"{path.name}: bad line {line!r}"
    return [int(line, 16) for line in lines]


def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


def load_case(name):
    words = read_hex(CASES / f"{name}_input.hex", 6)
    buckets = [(signed(w & 0x3FF, 10), signed((w >> 10) & 0x3FF, 10)) for w in words]
    marks = [w >> 20 for w in words]
    coef_words = read_hex(CASES / f"{name}_coef.hex", 3)
    coefficients = [[signed(w, 12) for w in coef_words[0:6]], [signed(w, 12) for w in coef_words[6:12]]]
    templates = [[signed((w >> (12 * i)) & 0xFFF, 12) for i in range(4)]
                 for w in read_hex(CASES / f"{name}_tpl.hex", 12)]
    gbl_words = read_hex(CASES / f"{name}_gbl.hex", 12)
    gains = [w >> 24 for w in gbl_words]
    baselines = [signed(w & 0xFFFFFF, 24) for w in gbl_words]
    expect = [(signed(w >> 20, 16), signed(w & 0xFFFFF, 20)) for w in read_hex(CASES / f"{name}_expect.hex", 9)]
    return buckets, marks, (coefficients, templates, gains, baselines), expect


@pytest.fixture(scope="module")
def committed():
    loaded = {}
    for name in CASE_TURNS:
        buckets, marks, configuration, expect = load_case(name)
        loaded[name] = (buckets, marks, configuration, expect, model.process(buckets, *configuration))
    return loaded


def test_case_list():
    lines = (CASES / "cases.txt").read_text().splitlines()
    listed = {line.split()[0]: int(line.split()[1]) for line in lines}
    assert listed == CASE_TURNS
    assert all(len(line.split()) > 2 for line in lines)


@pytest.mark.parametrize("name", CASE_TURNS)
def test_case_layout(name, committed):
    buckets, marks, configuration, expect, _ = committed[name]
    lines = CASE_TURNS[name] * model.BUCKETS
    assert len(buckets) == lines and len(expect) == lines
    assert marks == make_cases.case_marks(name, CASE_TURNS[name])
    if name != "markers":
        assert marks == [int(index % model.BUCKETS == 0) for index in range(lines)]
    coefficients, templates, gains, baselines = configuration
    assert len(coefficients[0]) == len(coefficients[1]) == 6
    assert len(templates) == len(gains) == len(baselines) == model.BUCKETS


@pytest.mark.parametrize("name", CASE_TURNS)
def test_case_expect_matches_model(name, committed):
    expect, results = committed[name][3], committed[name][4]
    assert expect == model.contributions(results)


def test_generator_reproduces_cases(tmp_path):
    make_cases.write_all(tmp_path)
    written = sorted(path.name for path in tmp_path.iterdir())
    committed_names = sorted(path.name for path in CASES.iterdir() if path.is_file())
    assert written == committed_names
    for name in written:
        assert (tmp_path / name).read_bytes() == (CASES / name).read_bytes(), name


def test_extreme_reaches_every_limit(committed):
    buckets, _, (_, _, gains, baselines), _, results = committed["extreme"]
    samples = [s for pair in buckets for s in pair]
    assert -512 in samples and 511 in samples
    assert GAIN_MAX in gains and min(baselines) == -(1 << 23)
    assert sum(1 for r in results if r.den <= 0) > 100
    assert sum(1 for r in results if 0 < r.den < abs(r.num)) > 100
    assert sum(1 for r in results if 0 < r.den and abs(r.num) <= r.den) > 100
    assert sum(1 for r in results if r.diff_raw > 524287) > 100
    assert sum(1 for r in results if r.diff_raw < -524288) > 100
    assert sum(1 for r in results if r.diff == r.diff_raw and r.charge != r.charge_raw) > 20
    assert sum(1 for r in results if r.charge_raw > 524287) > 100
    assert sum(1 for r in results if r.charge_raw < -524288) > 100
    assert {16384, -16384} <= {r.phase for r in results}


def test_workload_is_unsaturated_and_moving(committed):
    results = committed["workload"][4]
    assert all(r.diff == r.diff_raw and r.charge == r.charge_raw for r in results)
    inside = [r for r in results if 0 < r.den and abs(r.num) <= r.den]
    assert len(inside) > 0.99 * len(results)
    assert len({r.phase for r in inside}) > 1000
    assert min(r.phase for r in inside) < -4000 and max(r.phase for r in inside) > 4000
    assert min(r.charge for r in results[model.BUCKETS:]) > 5000


def test_workload_phase_follows_beam(committed):
    buckets, configuration, bunches = make_cases.workload_case(CASE_TURNS["workload"])
    assert buckets == committed["workload"][0]
    positive, inside, correlation = make_cases.phase_tracking(committed["workload"][4], bunches)
    print(f"workload: den > 0 {positive:.4f}, |num| <= den {inside:.4f}, phase correlation {correlation:.4f}")
    assert positive > 0.99 and inside > 0.99
    assert correlation > 0.98


def test_idle_stays_near_zero(committed):
    results = committed["idle"][4]
    assert max(abs(r.charge) for r in results) < 400


@pytest.mark.parametrize("log2_turns", [2, 3, 4])
def test_varying_sums_depend_on_turns(log2_turns, committed):
    pairs = committed["varying"][3]
    length = 1 << log2_turns
    last = CASE_TURNS["varying"] - 1
    for first in range(1, last - length + 1):
        reference = model.accumulate(pairs, range(first, first + length))
        for start in (first - 1, first + 1, first - length, first + length):
            if start < 1 or start + length > last:
                continue
            other = model.accumulate(pairs, range(start, start + length))
            for bucket in range(model.BUCKETS):
                assert reference[bucket][0] != other[bucket][0], ("phase", bucket, first, start)
                assert reference[bucket][1] != other[bucket][1], ("charge", bucket, first, start)


def test_markers_outcome_matches_model(committed):
    marks = committed["markers"][1]
    turns = CASE_TURNS["markers"]
    turn_words, period_words, steps, periods = make_cases.marker_outcome(marks, turns)
    assert read_hex(CASES / "markers_turns.hex", 6) == turn_words
    assert read_hex(CASES / "markers_periods.hex", 10) == period_words

    # The late marker only reports, the early one restarts the second period in its bank
    late, early = make_cases.MARKER_MOVES[1][0], make_cases.MARKER_MOVES[2][0]
    first = [period.first // model.BUCKETS for period in periods]
    assert first == [1, 17, early + 3]
    assert [(p.bank, p.marked, p.restarted, p.complete) for p in periods] == [
        (0, True, False, True), (1, True, False, False), (1, False, True, True)]
    assert first[0] <= late < first[0] + 16 and first[1] <= early < first[1] + 16
    assert not any(steps[at(turn, 100)].broken for turn in range(early + 1))
    assert steps[at(early + 1, 100)] == model.Step(None, None, False, early + 1, True, True)

    # The sums that the frames carry are those of whole turns
    pairs = committed["markers"][3]
    for period in finished(periods):
        start = period.first // model.BUCKETS
        assert model.period_sums(period, pairs) == model.accumulate(pairs, range(start, start + 16))
