# Kloof-BBM datapath model

from collections import namedtuple

TAPS = 6
TEMPLATE_TAPS = 4
BUCKETS = 256

SAMPLE_BITS = 10
COEF_BITS = 12
TEMPLATE_BITS = 12
GAIN_BITS = 24
BASELINE_BITS = 24
DECONVOLVED_BITS = 16
CORRELATION_BITS = 24
PHASE_BITS = 16
CHARGE_BITS = 20
SUM_BITS = 32

UNITY_GAIN = 1 << 20
MAX_PERIOD_LOG2 = 12

Fit = namedtuple("Fit", "num den n q phase amp")

BucketResult = namedtuple(
    "BucketResult",
    "deconvolved correlation num den n q phase amp diff_raw diff charge_raw charge",
)


def signed_range(bits):
    return -(1 << (bits - 1)), (1 << (bits - 1)) - 1


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def saturate(value, bits):
    low, high = signed_range(bits)
    return max(low, min(high, value))


def check_signed(value, bits, name):
    low, high = signed_range(bits)
    if not low <= value <= high:
        raise ValueError(f"{name} = {value} does not fit {bits} bits signed")
    return value


def check_unsigned(value, bits, name):
    if not 0 <= value < (1 << bits):
        raise ValueError(f"{name} = {value} does not fit {bits} bits unsigned")
    return value


# Deconvolution

def deconvolve(window, coefficients):
    """window holds x[2b - TAPS/2 + 1] .. x[2b + TAPS/2]; returns (z[2b], z[2b+1])."""
    if len(window) != TAPS:
        raise ValueError(f"window needs {TAPS} samples")
    outputs = []
    for row in coefficients:
        if len(row) != TAPS:
            raise ValueError(f"coefficient row needs {TAPS} taps")
        acc = 0
        for coefficient, sample in zip(row, window):
            check_signed(coefficient, COEF_BITS, "coefficient")
            check_signed(sample, SAMPLE_BITS, "sample")
            acc += coefficient * sample
        outputs.append(check_signed((acc + 512) >> 10, DECONVOLVED_BITS, "z"))
    return tuple(outputs)


# Correlation at lags -1, 0, +1

def correlate(z_pair, template):
    """z_pair holds (z[2b], z[2b+1]); returns (c_-1, c_0, c_+1).

    Only the bucket's own two samples enter, so at lag L the tap i sees
    z[2b - 1 + L + i] when that index is 2b or 2b+1, and 0 otherwise.
    """
    if len(z_pair) != 2:
        raise ValueError("z pair needs 2 values")
    if len(template) != TEMPLATE_TAPS:
        raise ValueError(f"template needs {TEMPLATE_TAPS} taps")
    for tap in template:
        check_signed(tap, TEMPLATE_BITS, "template tap")
    result = []
    for lag in (-1, 0, 1):
        total = 0
        for i, tap in enumerate(template):
            offset = lag + i - 1
            if 0 <= offset < 2:
                total += tap * z_pair[offset]
        result.append(check_signed(total >> 6, CORRELATION_BITS, "c"))
    return tuple(result)


# Parabolic fit

def parabolic_fit(c_minus, c_zero, c_plus):
    num = c_plus - c_minus
    den = 2 * c_zero - c_minus - c_plus
    if den <= 0:
        n = 0
        q = 0
    else:
        n = min(abs(num), den)
        q = (n << 16) // den

    # Round the magnitude, then apply the sign of num.
    magnitude = (q + 2) >> 2
    phase = -magnitude if num < 0 else magnitude
    check_signed(phase, PHASE_BITS, "phase")

    amp = c_zero + ((n * q) >> 19)
    return Fit(num, den, n, q, phase, amp)


# Gain and baseline

def scale_charge(amp, gain, baseline):
    """Returns (diff_raw, diff, charge_raw, charge)."""
    check_unsigned(gain, GAIN_BITS, "gain")
    check_signed(baseline, BASELINE_BITS, "baseline")
    diff_raw = amp - baseline
    diff = saturate(diff_raw, CHARGE_BITS)
    charge_raw = (diff * gain + (1 << 19)) >> 20
    charge = saturate(charge_raw, CHARGE_BITS)
    return diff_raw, diff, charge_raw, charge


# Bucket stream

def process(buckets, coefficients, templates, gains, baselines):
    """Computes every bucket of a stream that starts with bucket 0 of a turn.

    buckets is a list of (s0, s1) in arrival order. Samples before the first
    and after the last bucket are taken as 0.
    """
    count = len(buckets)
    samples = []
    for s0, s1 in buckets:
        samples.append(check_signed(s0, SAMPLE_BITS, "s0"))
        samples.append(check_signed(s1, SAMPLE_BITS, "s1"))

    def sample(index):
        if 0 <= index < len(samples):
            return samples[index]
        return 0

    # Deconvolve and correlate each bucket
    first_offset = 1 - TAPS // 2
    results = []
    for bucket in range(count):
        index = bucket % BUCKETS
        window = [sample(2 * bucket + first_offset + j) for j in range(TAPS)]
        deconvolved = deconvolve(window, coefficients)
        c_minus, c_zero, c_plus = correlate(deconvolved, templates[index])

        # Fit and scale
        fit = parabolic_fit(c_minus, c_zero, c_plus)
        diff_raw, diff, charge_raw, charge = scale_charge(fit.amp, gains[index], baselines[index])
        results.append(BucketResult(
            deconvolved=deconvolved,
            correlation=(c_minus, c_zero, c_plus),
            num=fit.num,
            den=fit.den,
            n=fit.n,
            q=fit.q,
            phase=fit.phase,
            amp=fit.amp,
            diff_raw=diff_raw,
            diff=diff,
            charge_raw=charge_raw,
            charge=charge,
        ))
    return results


def contributions(results):
    return [(result.phase, result.charge) for result in results]


# Bank accumulation

def period_turns(first_turn, n):
    return range(first_turn, first_turn + (1 << min(n, MAX_PERIOD_LOG2)))


def accumulate(pairs, turns):
    """Sums (phase, charge) pairs, indexed turn * BUCKETS + bucket, over the given turns.

    Returns one (phase_sum, charge_sum) per bucket, each as the unsigned
    32-bit word that the bank holds.
    """
    phase_sums = [0] * BUCKETS
    charge_sums = [0] * BUCKETS
    for turn in turns:
        base = turn * BUCKETS
        for bucket in range(BUCKETS):
            phase, charge = pairs[base + bucket]
            phase_sums[bucket] = to_unsigned(phase_sums[bucket] + phase, SUM_BITS)
            charge_sums[bucket] = to_unsigned(charge_sums[bucket] + charge, SUM_BITS)
    return list(zip(phase_sums, charge_sums))


# Run control

IDLE = 0
FILL = 1
ACCUMULATE = 2
EMPTY = 3

# One record per arriving word: its bucket index (None while discarded), the run state it is
# processed in (None while the chip is unaligned), and the STATUS view after it
Step = namedtuple("Step", "index state aligned wraps mark_err broken")


class Period:
    """One period of ACCUMULATE in one bank."""

    def __init__(self, first, bank, n, restarted):
        self.first = first
        self.bank = bank
        self.n = n
        self.restarted = restarted
        self.marked = False
        self.wraps = 0
        self.complete = False
        self.words = []

    def __repr__(self):
        return (f"Period(first={self.first}, bank={self.bank}, n={self.n}, restarted={self.restarted}, "
                f"marked={self.marked}, complete={self.complete})")


def per_word(value, count):
    if isinstance(value, (bool, int)):
        return [value] * count
    if len(value) != count:
        raise ValueError(f"need {count} values, got {len(value)}")
    return list(value)


def run_control(marks, run=1, n=4, clear=0):
    """Follows alignment, marker errors, run states and periods over a stream of words.

    marks holds the marker bit of each word in arrival order. Before the first word the
    chip is aligned on bucket 255 and IDLE, so the first word is due to be bucket 0.
    run and n give CONTROL.RUN and CONTROL.N as seen at each word, or one value for all;
    clear marks the words before which MARK_ERR and BROKEN are written back to 0.
    Returns the steps and every period, the broken ones included.
    """
    count = len(marks)
    run = per_word(run, count)
    n = per_word(n, count)
    clear = per_word(clear, count)

    state = IDLE
    aligned = True
    index = BUCKETS - 1
    error_last = False
    error_this = False
    wraps = 0
    mark_err = False
    broken = False
    bank = 0
    restart_pending = False
    period = None
    periods = []
    steps = []

    for position, mark in enumerate(marks):
        realign = False
        if clear[position]:
            mark_err = False
            broken = False

        # Count and judge the marker
        if not aligned:
            if not mark:
                steps.append(Step(None, None, False, wraps, mark_err, broken))
                continue
            aligned = True
            realign = True
            index = 0
            error_last = False
            error_this = False
            error_now = False
        else:
            index = (index + 1) % BUCKETS
            error_now = bool(mark) != (index == 0)

        # A marker error in two turns in a row loses the alignment at that word
        if error_now:
            mark_err = True
            if index == 0:
                lost = error_this
            else:
                lost = error_last and not error_this
            if lost:
                aligned = False
                if state == ACCUMULATE:
                    broken = True
                    restart_pending = True
                    period = None
                state = IDLE if state == EMPTY else state
                steps.append(Step(None, None, False, wraps, mark_err, broken))
                continue
        if index == 0 and not realign:
            error_last = error_this
            error_this = error_now
        elif error_now:
            error_this = True

        # State change at a wrap
        if index == 0:
            wraps = (wraps + 1) % (1 << 16)
            start = False
            if realign:
                state = FILL if run[position] else IDLE
            elif state == IDLE:
                state = FILL if run[position] else IDLE
            elif state == FILL:
                state = ACCUMULATE if run[position] else IDLE
                start = state == ACCUMULATE
            elif state == ACCUMULATE:
                period.wraps += 1
                if period.wraps == 1 << period.n:
                    period.complete = True
                    bank ^= 1
                    period = None
                    start = bool(run[position])
                    state = ACCUMULATE if start else EMPTY
            else:
                state = IDLE
            if start:
                period = Period(position, bank, min(n[position], MAX_PERIOD_LOG2), restart_pending)
                restart_pending = False
                periods.append(period)

        # The word belongs to the period in progress
        if state == ACCUMULATE:
            period.words.append((position, index))
            if error_now:
                period.marked = True
        steps.append(Step(index, state, True, wraps, mark_err, broken))

    return steps, periods


def period_sums(period, pairs):
    """Bank contents of a period: (phase_sum, charge_sum) per bucket index, from pairs in arrival order."""
    phase_sums = [0] * BUCKETS
    charge_sums = [0] * BUCKETS
    for position, index in period.words:
        phase, charge = pairs[position]
        phase_sums[index] = to_unsigned(phase_sums[index] + phase, SUM_BITS)
        charge_sums[index] = to_unsigned(charge_sums[index] + charge, SUM_BITS)
    return list(zip(phase_sums, charge_sums))
