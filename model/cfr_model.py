"""Bit-exact reference model of Belluno-CFR."""

from dataclasses import dataclass, field

K_Q17 = 215844
INV_K2_Q17 = 48334
THRESHOLD_OFF = 0xFFFF
CORDIC_STEPS = 16
WORD_BITS = 20
SLOT_CYCLES = 8


def rne(value, shift):
    """Divide by 2**shift, rounding half to even."""
    if shift == 0:
        return value
    quotient = value >> shift
    remainder = value - (quotient << shift)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def sat16(value):
    return max(-32768, min(32767, value))


def to_signed16(word):
    word &= 0xFFFF
    return word - 0x10000 if word & 0x8000 else word


def pack(sample):
    in_phase, quadrature = sample
    return ((quadrature & 0xFFFF) << 16) | (in_phase & 0xFFFF)


def unpack(word):
    return to_signed16(word), to_signed16(word >> 16)


def latency(taps):
    return 66 + 8 * taps


def iteration_latency(taps):
    return 36 + 8 * ((taps - 1) // 2)


def compare_cycle(cycle, iteration_number, taps):
    """Cycle in which a sample presented on s_axis in cycle reaches the compare.

    The input port register and clipper stages 1 to 9 come first, and the
    compare feeds stage 10.
    """
    return cycle + 10 + (iteration_number - 1) * iteration_latency(taps)


def kt(threshold):
    return rne(threshold * K_Q17, 15)


def _check_word(value, bits, what):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise OverflowError(f"{what} = {value} does not fit {bits} bits")


# Clipper

def cordic_vector(x, y):
    directions = []
    for step in range(CORDIC_STEPS):
        if y >= 0:
            directions.append(1)
            x, y = x + (y >> step), y - (x >> step)
        else:
            directions.append(0)
            x, y = x - (y >> step), y + (x >> step)
        _check_word(x, WORD_BITS, "vectoring x")
        _check_word(y, WORD_BITS, "vectoring y")
    return x, directions


def cordic_rotate(excess, directions):
    x, y = excess, 0
    for step, direction in enumerate(directions):
        if direction:
            x, y = x - (y >> step), y + (x >> step)
        else:
            x, y = x + (y >> step), y - (x >> step)
        _check_word(x, WORD_BITS, "rotation x")
        _check_word(y, WORD_BITS, "rotation y")
    return x, y


def clip(sample, kt_value):
    """Clipping noise (nI, nQ) in Q2.10 of one Q1.15 sample."""
    in_phase, quadrature = sample
    fold = in_phase < 0
    if fold:
        in_phase, quadrature = -in_phase, -quadrature

    magnitude, directions = cordic_vector(in_phase * 4, quadrature * 4)

    excess = magnitude - kt_value if magnitude > kt_value else 0

    x, y = cordic_rotate(excess, directions)

    noise_i = rne(x * INV_K2_Q17, 24)
    noise_q = rne(y * INV_K2_Q17, 24)
    if fold:
        noise_i, noise_q = -noise_i, -noise_q
    _check_word(noise_i, 12, "noise I")
    _check_word(noise_q, 12, "noise Q")
    return noise_i, noise_q


def cordic_magnitude(sample):
    """The vectoring result K*r in Q3.17 that the compare sees."""
    in_phase, quadrature = sample
    if in_phase < 0:
        in_phase, quadrature = -in_phase, -quadrature
    return cordic_vector(in_phase * 4, quadrature * 4)[0]


# Filters

def filter_window(taps_line, coefficients, taps):
    """Filtered noise (fI, fQ) in units of 2**-25.

    taps_line[p] is the noise at tap p, newest first. coefficients holds
    (a, b) for k = 0 .. M.
    """
    middle = (taps - 1) // 2
    sum_i = sum_q = 0
    for pair in range(middle + 1):
        if pair < middle:
            near, far = taps_line[pair], taps_line[taps - 1 - pair]
            s_i, s_q = near[0] + far[0], near[1] + far[1]
            d_i, d_q = near[0] - far[0], near[1] - far[1]
        else:
            s_i, s_q = taps_line[middle]
            d_i = d_q = 0
        a, b = coefficients[pair]
        sum_i += a * s_i - b * d_q
        sum_q += a * s_q + b * d_i
    _check_word(sum_i, 34, "filter I")
    _check_word(sum_q, 34, "filter Q")
    return sum_i, sum_q


def impulse_response(coefficients, taps):
    """Complex h[k], k = 0 .. TAPS-1, as the filter sees it."""
    middle = (taps - 1) // 2
    response = []
    for k in range(taps):
        if k <= middle:
            a, b = coefficients[k]
            response.append((a, 0 if k == middle else b))
        else:
            a, b = coefficients[taps - 1 - k]
            response.append((a, -b))
    return response


@dataclass
class Settings:
    thresh1: int = THRESHOLD_OFF
    thresh2: int = THRESHOLD_OFF
    profile0: int = 0
    profile1: int = 0

    @property
    def profile_word(self):
        return (self.profile1 << 4) | self.profile0


class CoefficientMemory:
    """Four SRAMs of 16 profiles; SRAM s = 2 * iteration + carrier."""

    def __init__(self, taps=31):
        self.taps = taps
        self.middle = (taps - 1) // 2
        self.profiles = {}

    def write(self, sram, profile, coefficients):
        if len(coefficients) < self.middle + 1:
            raise ValueError("profile too short")
        self.profiles[(sram, profile)] = list(coefficients)

    def read(self, sram, profile):
        return self.profiles[(sram, profile)][: self.middle + 1]


@dataclass
class IterationStats:
    clipped: int = 0
    saturated: int = 0


def iteration(slots, kt_value, coefficients0, coefficients1, taps, stats=None):
    """One clip-and-filter iteration over a sequence of slots.

    Slots are (I, Q) samples, zero for an empty slot; slots beyond the end
    are empty. kt_value is one KT for all slots or a list with one per slot.
    The output list is aligned with the input.
    """
    middle = (taps - 1) // 2
    if isinstance(kt_value, int):
        kt_value = [kt_value] * len(slots)
    noise = [clip(sample, value) for sample, value in zip(slots, kt_value, strict=True)]
    if stats is not None:
        stats.clipped += sum(1 for value in noise if value != (0, 0))

    def noise_at(index):
        if 0 <= index < len(noise):
            return noise[index]
        return (0, 0)

    outputs = []
    for centre, sample in enumerate(slots):
        taps_line = [noise_at(centre + middle - p) for p in range(taps)]
        f0 = filter_window(taps_line, coefficients0, taps)
        f1 = filter_window(taps_line, coefficients1, taps)
        y_i = sample[0] - rne(f0[0] + f1[0], 10)
        y_q = sample[1] - rne(f0[1] + f1[1], 10)
        if stats is not None and (sat16(y_i) != y_i or sat16(y_q) != y_q):
            stats.saturated += 1
        outputs.append((sat16(y_i), sat16(y_q)))
    return outputs


def run_slots(slots, valid, settings, memory, taps, stats=None, thresholds=None):
    """Both iterations; returns the block output of every slot.

    Each iteration masks the sample of an empty slot to zero at its input, so
    an empty slot enters iteration 2 as a zero sample. thresholds, if given,
    holds (thresh1, thresh2) for each slot in place of those of settings.
    """
    middle = (taps - 1) // 2
    padding = 2 * middle + 2
    padded = list(slots) + [(0, 0)] * padding
    padded_valid = list(valid) + [False] * padding
    padded = [sample if flag else (0, 0) for sample, flag in zip(padded, padded_valid)]
    if thresholds is None:
        kt1, kt2 = kt(settings.thresh1), kt(settings.thresh2)
    else:
        if len(thresholds) != len(slots):
            raise ValueError("one pair of thresholds per slot")
        # padding slots are empty, so their threshold changes nothing
        kt1 = [kt(first) for first, _ in thresholds] + [0] * padding
        kt2 = [kt(second) for _, second in thresholds] + [0] * padding

    stats1 = stats[0] if stats else None
    stats2 = stats[1] if stats else None
    first = iteration(padded, kt1,
                      memory.read(0, settings.profile0),
                      memory.read(1, settings.profile1), taps, stats1)
    first = [sample if flag else (0, 0) for sample, flag in zip(first, padded_valid)]
    second = iteration(first, kt2,
                       memory.read(2, settings.profile0),
                       memory.read(3, settings.profile1), taps, stats2)
    return second[: len(slots)]


# Slot grid

AMBIGUOUS_EMPTY = range(-2, 2)


@dataclass
class GridResult:
    accepted: list = field(default_factory=list)
    dropped: list = field(default_factory=list)
    ignored: list = field(default_factory=list)
    grid_error: bool = False


def accept_inputs(events, taps, ready_cycle=None):
    """Apply the accept rule to (cycle, word) events in cycle order.

    Cycles are those in which s_axis presents the valid. The block is empty
    for a valid presented at t when the last accepted sample came out at
    t or earlier. The model refuses a valid within two cycles of that edge,
    because the specification leaves the exact cycle open.
    """
    result = GridResult()
    grid_origin = None
    last_accept = None
    lat = latency(taps)
    previous = None
    for cycle, word in events:
        if previous is not None and cycle <= previous:
            raise ValueError("events must be in strictly increasing cycles")
        previous = cycle

        if ready_cycle is not None and cycle < ready_cycle:
            result.ignored.append((cycle, word))
            continue

        if last_accept is None:
            empty = True
        else:
            distance = cycle - (last_accept + lat)
            if distance in AMBIGUOUS_EMPTY:
                raise ValueError(f"valid at {cycle} is too close to the block emptying")
            empty = distance >= 0

        if empty:
            grid_origin = cycle
            result.accepted.append((cycle, word))
            last_accept = cycle
        elif (cycle - grid_origin) % SLOT_CYCLES == 0:
            result.accepted.append((cycle, word))
            last_accept = cycle
        else:
            result.dropped.append((cycle, word))
            result.grid_error = True
    return result


def slot_sequence(accepted):
    """Slots from accepted (cycle, word) pairs: samples, valid bits, indices."""
    slots, valid, indices = [], [], []
    previous = None
    for cycle, word in accepted:
        if previous is not None:
            # At a re-alignment the slot in progress is cut short, so every
            # old-grid slot start before the new valid still counts.
            gap = -(-(cycle - previous) // SLOT_CYCLES)
            for _ in range(gap - 1):
                slots.append((0, 0))
                valid.append(False)
        indices.append(len(slots))
        slots.append(unpack(word))
        valid.append(True)
        previous = cycle
    return slots, valid, indices


@dataclass
class StreamResult:
    grid: GridResult
    outputs: list
    stats: tuple


def take_thresholds(accepted, indices, slot_count, settings, take, taps):
    """(thresh1, thresh2) of every slot when the set of take = (cycle, settings) is taken.

    A threshold applies from the first sample whose compare comes after the
    cycle of the take. An empty slot keeps the pair of the sample before it.
    """
    take_cycle, later = take
    if (later.profile0, later.profile1) != (settings.profile0, settings.profile1):
        raise ValueError("a take in mid-stream may change the thresholds only")
    thresholds = []
    pair = (settings.thresh1, settings.thresh2)
    starts = dict(zip(indices, (cycle for cycle, _ in accepted)))
    for index in range(slot_count):
        if index in starts:
            cycle = starts[index]
            pair = (later.thresh1 if compare_cycle(cycle, 1, taps) > take_cycle else settings.thresh1,
                    later.thresh2 if compare_cycle(cycle, 2, taps) > take_cycle else settings.thresh2)
        thresholds.append(pair)
    return thresholds


def run_stream(events, settings, memory, taps=31, ready_cycle=None, take=None):
    """Expected outputs as (input cycle, output cycle, word) for (cycle, word) events.

    take = (cycle, settings) gives a set taken in that cycle, in the cycles
    of the events.
    """
    grid = accept_inputs(events, taps, ready_cycle)
    slots, valid, indices = slot_sequence(grid.accepted)
    thresholds = None
    if take is not None:
        thresholds = take_thresholds(grid.accepted, indices, len(slots), settings, take, taps)
    stats = (IterationStats(), IterationStats())
    block = run_slots(slots, valid, settings, memory, taps, stats, thresholds)
    lat = latency(taps)
    outputs = [(cycle, cycle + lat, pack(block[index]))
               for (cycle, _), index in zip(grid.accepted, indices)]
    return StreamResult(grid, outputs, stats)
