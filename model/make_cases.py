#!/usr/bin/env python3
# Kloof-BBM test vector generator

import argparse
import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import bbm_model as model

BUCKETS = model.BUCKETS
TAPS = model.TAPS
DEFAULT_OUTPUT = Path(__file__).resolve().parent.parent / "tests" / "cases"

SAMPLE_LOW, SAMPLE_HIGH = model.signed_range(model.SAMPLE_BITS)
COEF_LOW, COEF_HIGH = model.signed_range(model.COEF_BITS)
TAP_LOW, TAP_HIGH = model.signed_range(model.TEMPLATE_BITS)
BASELINE_LOW, BASELINE_HIGH = model.signed_range(model.BASELINE_BITS)
GAIN_MAX = (1 << model.GAIN_BITS) - 1

# Pulse shape in samples around the bunch center
# The core is kept under a sample wide because the phase comes only from the
# contrast between the bucket's own two deconvolved samples. The tail is the
# smear into the next buckets that the deconvolution has to remove.
RISE_WIDTH = 0.5
FALL_WIDTH = 0.8
TAIL_SHARE = 0.4
TAIL_DECAY = 2.0
TARGET_WIDTH = 0.45
TEMPLATE_WIDTH = 0.8
PULSE_REACH = 10
DIGITIZER_OFFSET = 2
DIGITIZER_NOISE = 1.2


def pulse(t):
    if t < 0:
        return math.exp(-t * t / (2 * RISE_WIDTH * RISE_WIDTH))
    core = math.exp(-t * t / (2 * FALL_WIDTH * FALL_WIDTH))
    return (1 - TAIL_SHARE) * core + TAIL_SHARE * math.exp(-t / TAIL_DECAY)


def target(t):
    return math.exp(-t * t / (2 * TARGET_WIDTH * TARGET_WIDTH))


# Small dense solver

def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for column in range(size):
        pivot = max(range(column, size), key=lambda r: abs(rows[r][column]))
        rows[column], rows[pivot] = rows[pivot], rows[column]
        for r in range(size):
            if r != column:
                factor = rows[r][column] / rows[column][column]
                for c in range(column, size + 1):
                    rows[r][c] -= factor * rows[column][c]
    return [rows[i][size] / rows[i][i] for i in range(size)]


# Deconvolution design

def design_coefficients():
    """Least-squares fit of both coefficient rows so that pulse becomes target.

    z[2b+k] sees x at offsets j - TAPS/2 + 1 - k from itself, and the bunch center
    sits half a sample after z[2b] and half a sample before z[2b+1].
    """
    ridge = 0.02
    fractions = [step / 8 for step in range(-4, 5)]
    coefficients = []
    for k in range(2):
        offsets = [j - TAPS // 2 + 1 - k for j in range(TAPS)]
        normal = [[0.0] * TAPS for _ in range(TAPS)]
        right = [0.0] * TAPS
        for position in range(-8, 9):
            for fraction in fractions:
                u = position + fraction
                row = [pulse(u + offset) for offset in offsets]
                wanted = target(u)
                for i in range(TAPS):
                    right[i] += row[i] * wanted
                    for j in range(TAPS):
                        normal[i][j] += row[i] * row[j]
        for i in range(TAPS):
            normal[i][i] += ridge
        solution = solve(normal, right)
        coefficients.append([max(COEF_LOW, min(COEF_HIGH, round(1024 * value))) for value in solution])
    return coefficients


def smooth_template(scale):
    return [round(scale * math.exp(-(i - 1.5) ** 2 / (2 * TEMPLATE_WIDTH * TEMPLATE_WIDTH)))
            for i in range(model.TEMPLATE_TAPS)]


# Analog front end

def digitize(bunches, rng, noise, offset):
    """bunches holds one (charge, phase) per bucket in arrival order, phase in buckets."""
    count = len(bunches)
    samples = []
    for index in range(2 * count):
        value = offset + rng.gauss(0.0, noise)
        bucket = index // 2
        for source in range(max(0, bucket - PULSE_REACH // 2), min(count, bucket + PULSE_REACH // 2 + 1)):
            charge, phase = bunches[source]
            if charge:
                center = 2 * source + 0.5 + 2 * phase
                value += charge * pulse(index - center)
        samples.append(max(SAMPLE_LOW, min(SAMPLE_HIGH, round(value))))
    return [(samples[2 * b], samples[2 * b + 1]) for b in range(count)]


# Shared beam configuration

def beam_configuration(rng):
    coefficients = design_coefficients()
    nominal = smooth_template(1800)
    templates = []
    for _ in range(BUCKETS):
        # Break the symmetry a little so that every tap reaches the phase
        spread = 1 + rng.uniform(-0.03, 0.03)
        templates.append([round(tap * spread * (1 + rng.uniform(-0.01, 0.01))) for tap in nominal])

    # Calibrate the baseline to the response to the digitizer offset
    gains = []
    baselines = []
    idle_level = model.process(
        [(DIGITIZER_OFFSET, DIGITIZER_OFFSET)] * 3 * BUCKETS,
        coefficients, templates, [model.UNITY_GAIN] * BUCKETS, [0] * BUCKETS,
    )
    for bucket in range(BUCKETS):
        gains.append(round(model.UNITY_GAIN * (1 + rng.gauss(0.0, 0.04))))
        baselines.append(idle_level[BUCKETS + bucket].amp + rng.randint(-20, 20))
    return coefficients, templates, gains, baselines


# Cases

def workload_case(turns=72):
    rng = random.Random(0x4B42_0001)
    configuration = beam_configuration(rng)

    fill = [300 * (1 + rng.uniform(-0.15, 0.15)) for _ in range(BUCKETS)]
    offsets = [rng.gauss(0.0, 0.02) for _ in range(BUCKETS)]
    amplitudes = [0.05 * (1 + rng.uniform(-0.3, 0.3)) for _ in range(BUCKETS)]
    tune = 1 / 36
    mode = 3

    bunches = []
    for turn in range(turns):
        decay = 1 - 0.001 * turn
        for bucket in range(BUCKETS):
            angle = 2 * math.pi * (tune * turn + mode * bucket / BUCKETS)
            phase = offsets[bucket] + amplitudes[bucket] * math.sin(angle) + rng.gauss(0.0, 0.002)
            charge = fill[bucket] * decay * (1 + 0.2 * amplitudes[bucket] * math.cos(angle) + rng.gauss(0.0, 0.01))
            bunches.append((charge, phase))
    buckets = digitize(bunches, rng, DIGITIZER_NOISE, DIGITIZER_OFFSET)
    return buckets, configuration, bunches


def idle_case(turns=24):
    rng = random.Random(0x4B42_0001)
    configuration = beam_configuration(rng)
    noise_rng = random.Random(0x4B42_0002)
    bunches = [(0, 0.0)] * (turns * BUCKETS)
    buckets = digitize(bunches, noise_rng, DIGITIZER_NOISE, DIGITIZER_OFFSET)
    return buckets, configuration, bunches


SHIFTED_PERIODS = (4, 8, 16)


def shifted_sum_clash(pairs, turns, edges):
    """Finds a bucket whose 2^N-turn sum repeats when the period moves by one turn or one period.

    Returns (turn, bucket, field) of a contribution to change, or None. The first
    and the last turn of the file are left out, as the sums in the tests do.
    """
    last = turns - 1
    for bucket in range(BUCKETS):
        for field in range(2):
            totals = [0]
            for turn in range(turns):
                totals.append(totals[-1] + pairs[turn * BUCKETS + bucket][field])
            for length in SHIFTED_PERIODS:
                for first in range(1, last - length + 1):
                    reference = totals[first + length] - totals[first]
                    for start in (first - 1, first + 1, first - length, first + length):
                        if start < 1 or start + length > last:
                            continue
                        if totals[start + length] - totals[start] != reference:
                            continue
                        later = max(first, start) + length - 1
                        earlier = min(first, start)
                        for turn in (later, earlier):
                            if (turn, bucket) not in edges:
                                return turn, bucket, field
                        raise RuntimeError(f"bucket {bucket} repeats its sum from turn {earlier}")
    return None


def varying_case(turns=40):
    rng = random.Random(0x4B42_0001)
    configuration = beam_configuration(rng)
    beam_rng = random.Random(0x4B42_0003)

    # Swing the edge buckets between extremes on patterns that differ per bucket
    edge_charges = {0: [420, 15, 260, 0, 380], 255: [30, 400, 0, 330, 120, 410, 60]}
    edge_phases = {0: [0.18, -0.15, 0.05], 255: [-0.2, 0.12, 0.0, 0.2, -0.08]}

    # Leave every tenth bunch out, never twice at a distance of 4, 8 or 16 turns
    bunches = []
    fixed = set()
    for turn in range(turns):
        for bucket in range(BUCKETS):
            if bucket in edge_charges:
                charge = edge_charges[bucket][turn % len(edge_charges[bucket])]
                phase = edge_phases[bucket][turn % len(edge_phases[bucket])]
                fixed.add((turn, bucket))
            elif (7 * turn + 3 * bucket) % 10 == 0:
                charge = 0
                phase = 0.0
                fixed.add((turn, bucket))
            else:
                charge = beam_rng.uniform(20, 420)
                phase = beam_rng.uniform(-0.2, 0.2)
            bunches.append((charge, phase))

    # Nudge bunches until every shifted period sum differs
    for _ in range(100):
        buckets = digitize(bunches, random.Random(0x4B42_0005), DIGITIZER_NOISE, DIGITIZER_OFFSET)
        pairs = model.contributions(model.process(buckets, *configuration))
        clash = shifted_sum_clash(pairs, turns, fixed)
        if clash is None:
            return buckets, configuration, bunches
        turn, bucket, field = clash
        charge, phase = bunches[turn * BUCKETS + bucket]
        if field == 0:
            phase += 0.004 if phase < 0 else -0.004
        else:
            charge += 3
        bunches[turn * BUCKETS + bucket] = (charge, phase)
    raise RuntimeError("shifted period sums still repeat")


def extreme_case(turns=8):
    rng = random.Random(0x4B42_0004)
    full_scale = [COEF_LOW, COEF_HIGH]
    coefficients = [[rng.choice(full_scale) for _ in range(TAPS)] for _ in range(2)]

    templates = []
    for bucket in range(BUCKETS):
        kind = bucket % 5
        if kind == 0:
            template = [rng.choice([TAP_LOW, TAP_HIGH]) for _ in range(model.TEMPLATE_TAPS)]
        elif kind == 1:
            template = [rng.randint(TAP_LOW, TAP_HIGH) for _ in range(model.TEMPLATE_TAPS)]
        elif kind == 2:
            template = [0] * model.TEMPLATE_TAPS
            template[rng.randrange(model.TEMPLATE_TAPS)] = rng.choice([TAP_LOW, TAP_HIGH])
        elif kind == 3:
            template = [rng.randint(-64, 64) for _ in range(model.TEMPLATE_TAPS)]
        else:
            template = [TAP_HIGH, TAP_HIGH, TAP_HIGH, TAP_HIGH] if bucket % 2 else [TAP_LOW] * model.TEMPLATE_TAPS
        templates.append(template)

    gain_choices = [GAIN_MAX, 0, 1, model.UNITY_GAIN, 1 << 23]
    baseline_choices = [BASELINE_LOW, BASELINE_HIGH, -1, 0, -600000, 600000, -5000]
    gains = []
    baselines = []
    for bucket in range(BUCKETS):
        pick = bucket % 6
        gains.append(gain_choices[pick] if pick < len(gain_choices) else rng.randint(0, GAIN_MAX))
        pick = bucket % 8
        baselines.append(baseline_choices[pick] if pick < len(baseline_choices) else rng.randint(BASELINE_LOW, 0))

    # One sample pattern per turn
    patterns = [
        lambda n: rng.choice([SAMPLE_LOW, SAMPLE_HIGH]),
        lambda n: SAMPLE_HIGH,
        lambda n: SAMPLE_LOW,
        lambda n: SAMPLE_HIGH if n % 2 else SAMPLE_LOW,
        lambda n: rng.randint(SAMPLE_LOW, SAMPLE_HIGH),
        lambda n: rng.choice([SAMPLE_LOW, SAMPLE_HIGH]) if n % 7 == 0 else 0,
        lambda n: rng.choice([SAMPLE_LOW, 0, SAMPLE_HIGH]),
        lambda n: SAMPLE_HIGH if (n // 3) % 2 else SAMPLE_LOW,
    ]
    buckets = []
    for turn in range(turns):
        pattern = patterns[turn % len(patterns)]
        for bucket in range(BUCKETS):
            buckets.append((pattern(2 * bucket), pattern(2 * bucket + 1)))
    return buckets, (coefficients, templates, gains, baselines), None


# Markers one bucket off their place
# A late marker falls in the first period and an early one in the second. RUN is written at
# bucket 128 of the turn before the wrap that samples it, and STATUS is cleared once between
# the two markers so that each marker error shows on its own.
MARKER_MOVES = ((6, 0, 0), (6, 1, 1), (20, 255, 1), (21, 0, 0))
MARKER_RUN_TURNS = 31
MARKER_CLEAR_TURN = 9
MARKER_PERIOD_LOG2 = 4
MARKER_WRITE_BUCKET = 128
MARKER_STATUS_BUCKET = 100


def markers_case(turns=44):
    return workload_case(turns)


def case_marks(name, turns):
    marks = [int(index % BUCKETS == 0) for index in range(turns * BUCKETS)]
    if name == "markers":
        for turn, bucket, value in MARKER_MOVES:
            marks[turn * BUCKETS + bucket] = value
    return marks


def marker_schedule(turns):
    """RUN bit of each turn's wrap and the turns with a STATUS clear, as the bench writes them."""
    run_bits = [int(turn < MARKER_RUN_TURNS) for turn in range(turns)]
    clear_bits = [int(turn == MARKER_CLEAR_TURN) for turn in range(turns)]
    run = []
    clear = []
    for position in range(turns * BUCKETS):
        turn, bucket = divmod(position, BUCKETS)
        written = turn + 1 if bucket >= MARKER_WRITE_BUCKET and turn + 1 < turns else turn
        run.append(run_bits[written])
        clear.append(int(clear_bits[turn] and bucket == MARKER_WRITE_BUCKET))
    return run_bits, clear_bits, run, clear


def marker_outcome(marks, turns):
    """Turn records and finished periods of the marker case, from the run control model."""
    run_bits, clear_bits, run, clear = marker_schedule(turns)
    steps, periods = model.run_control(marks, run, MARKER_PERIOD_LOG2, clear)
    turn_words = []
    for turn in range(turns):
        step = steps[turn * BUCKETS + MARKER_STATUS_BUCKET]
        known = step.state is not None
        turn_words.append(step.wraps | ((step.state if known else 0) << 16) | (int(known) << 18)
                          | (int(step.aligned) << 19) | (int(step.mark_err) << 20) | (int(step.broken) << 21)
                          | (run_bits[turn] << 22) | (clear_bits[turn] << 23))
    finished = [period for period in periods if period.complete]
    period_words = []
    for period in finished:
        first, bucket = divmod(period.first, BUCKETS)
        if bucket != 0:
            raise RuntimeError(f"period starts on bucket {bucket} of turn {first}")
        wraps = steps[period.first].wraps
        period_words.append(first | (period.n << 16) | ((period.bank ^ finished[0].bank) << 20)
                            | (int(period.marked) << 21) | (int(period.restarted) << 22) | (wraps << 24))
    return turn_words, period_words, steps, periods


CASES = [
    ("workload", 72, workload_case,
     "beam in every bucket, smeared pulse, synchrotron-like phase and charge motion with noise"),
    ("idle", 24, idle_case,
     "no beam, digitizer noise around a small offset, workload configuration"),
    ("varying", 40, varying_case,
     "beam with large random turn-to-turn changes in every bucket, edge buckets on fixed patterns"),
    ("extreme", 8, extreme_case,
     "full-scale samples and taps, saturating diff and charge, den <= 0 and |num| > den buckets"),
    ("markers", 44, markers_case,
     "workload beam with a late marker in the first period and an early one in the second"),
]


# Word packing

def input_word(s0, s1, mark):
    return (mark << 20) | (model.to_unsigned(s1, 10) << 10) | model.to_unsigned(s0, 10)


def template_word(taps):
    word = 0
    for i, tap in enumerate(taps):
        word |= model.to_unsigned(tap, model.TEMPLATE_BITS) << (12 * i)
    return word


def gain_baseline_word(gain, baseline):
    return (gain << 24) | model.to_unsigned(baseline, model.BASELINE_BITS)


def expect_word(phase, charge):
    return (model.to_unsigned(phase, model.PHASE_BITS) << 20) | model.to_unsigned(charge, model.CHARGE_BITS)


def write_lines(path, digits, words):
    with open(path, "w", newline="\n") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


# Output

def build_case(function, turns):
    buckets, configuration, bunches = function(turns)
    results = model.process(buckets, *configuration)
    return buckets, configuration, bunches, results


def coverage(results):
    return {
        "den <= 0": sum(1 for r in results if r.den <= 0),
        "|num| > den > 0": sum(1 for r in results if 0 < r.den < abs(r.num)),
        "diff high": sum(1 for r in results if r.diff_raw > r.diff),
        "diff low": sum(1 for r in results if r.diff_raw < r.diff),
        "charge high": sum(1 for r in results if r.charge_raw > r.charge),
        "charge low": sum(1 for r in results if r.charge_raw < r.charge),
    }


def phase_tracking(results, bunches):
    """Returns the fractions with den > 0 and with |num| <= den, and the correlation of phase with the beam."""
    count = len(results)
    positive = sum(1 for r in results if r.den > 0) / count
    inside = sum(1 for r in results if 0 < r.den and abs(r.num) <= r.den) / count
    if bunches is None:
        return positive, inside, None
    pairs = [(bunch[1], r.phase) for bunch, r in zip(bunches, results) if bunch[0] > 0]
    if len(pairs) < 2:
        return positive, inside, None
    true_mean = sum(pair[0] for pair in pairs) / len(pairs)
    model_mean = sum(pair[1] for pair in pairs) / len(pairs)
    covariance = sum((t - true_mean) * (m - model_mean) for t, m in pairs)
    true_spread = math.sqrt(sum((t - true_mean) ** 2 for t, _ in pairs))
    model_spread = math.sqrt(sum((m - model_mean) ** 2 for _, m in pairs))
    return positive, inside, covariance / (true_spread * model_spread)


def write_case(directory, name, turns, function):
    buckets, (coefficients, templates, gains, baselines), bunches, results = build_case(function, turns)
    assert len(buckets) == turns * BUCKETS

    marks = case_marks(name, turns)
    write_lines(directory / f"{name}_input.hex", 6,
                (input_word(s0, s1, mark) for (s0, s1), mark in zip(buckets, marks)))
    write_lines(directory / f"{name}_coef.hex", 3,
                (model.to_unsigned(value, model.COEF_BITS) for row in coefficients for value in row))
    write_lines(directory / f"{name}_tpl.hex", 12, (template_word(taps) for taps in templates))
    write_lines(directory / f"{name}_gbl.hex", 12,
                (gain_baseline_word(gain, baseline) for gain, baseline in zip(gains, baselines)))
    write_lines(directory / f"{name}_expect.hex", 9, (expect_word(r.phase, r.charge) for r in results))
    if name == "markers":
        turn_words, period_words, _, _ = marker_outcome(marks, turns)
        write_lines(directory / f"{name}_turns.hex", 6, turn_words)
        write_lines(directory / f"{name}_periods.hex", 10, period_words)
    return results, bunches


README = """\
# Datapath test vectors

Every file in this folder is generated by model/make_cases.py and must not be edited.
To change a case, you change the generator and run `python3 model/make_cases.py` from the repository root.

Each case NAME with T turns has five files of lowercase hex words, one word a line and no comment lines.
They are read with $readmemh.

| File | Lines | Digits | Word |
| --- | --- | --- | --- |
| NAME_input.hex | T * 256 | 6 | {mark, s1[9:0], s0[9:0]}, one bucket a line in arrival order, mark set on bucket 0 |
| NAME_coef.hex | 12 | 3 | COEF[0][0..5], then COEF[1][0..5] |
| NAME_tpl.hex | 256 | 12 | template of each bucket, tap i in bits 12i+11:12i |
| NAME_gbl.hex | 256 | 12 | gain in bits 47:24, baseline in bits 23:0 |
| NAME_expect.hex | T * 256 | 9 | {phase[15:0], charge[19:0]} of the bucket on the same line of NAME_input.hex |

The markers case moves markers away from bucket 0 and has two more files, written from the run control model of model/bbm_model.py.
Its RUN and STATUS writes land at bucket 128, RUN in the turn before the wrap that samples it.

| File | Lines | Digits | Word |
| --- | --- | --- | --- |
| markers_turns.hex | T | 6 | one turn, as seen after its bucket 100: wraps[15:0], state in bits 17:16, state known (aligned) in bit 18, ALIGNED in bit 19, MARK_ERR in bit 20, BROKEN in bit 21, RUN at the turn's wrap in bit 22, STATUS cleared in this turn in bit 23 |
| markers_periods.hex | one per finished period | 10 | first turn[15:0], N in bits 19:16, bank against the first period's in bit 20, header bit 5 in bit 21, header bit 6 in bit 22, wraps at the first turn in bits 39:24 |

Every input file starts with bucket 0 of a turn.
The expected values of the first and the last bucket of a file use 0 for the samples outside the file, so the first and the last turn must not be accumulated.
Bucket 0 depends on the previous turn and bucket 255 on the next one, through the deconvolution.

cases.txt lists each case with its name, its number of turns and a short description.
"""


def write_all(directory):
    directory = Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    (directory / "README.md").write_text(README)
    with open(directory / "cases.txt", "w", newline="\n") as listing:
        for name, turns, function, description in CASES:
            print(f"make_cases: {name}, {turns} turns", flush=True)
            results, bunches = write_case(directory, name, turns, function)
            counts = coverage(results)
            print("  " + ", ".join(f"{key} {value}" for key, value in counts.items()), flush=True)
            positive, inside, correlation = phase_tracking(results, bunches)
            tracking = "none" if correlation is None else f"{correlation:.4f}"
            print(f"  den > 0 {positive:.4f}, |num| <= den {inside:.4f}, phase correlation {tracking}", flush=True)
            listing.write(f"{name} {turns} {description}\n")


def main():
    parser = argparse.ArgumentParser(description="Write the Kloof-BBM test vectors.")
    parser.add_argument("--out", type=Path, default=DEFAULT_OUTPUT, help="output folder")
    arguments = parser.parse_args()
    write_all(arguments.out)
    print(f"make_cases: wrote {arguments.out}")


if __name__ == "__main__":
    main()
