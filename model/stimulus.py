import cmath
import dataclasses
import math
import random

SEGMENT_LENGTH = 832
BLOCK_LENGTH = 256
SYNC_PATTERN = (5, -5, -5, 5)
DATA_LEVELS = (-7, -5, -3, -1, 1, 3, 5, 7)
PILOT_LEVEL = 1.25
LSB_PER_LEVEL = 128
SAMPLE_BITS = 12
MODE_WORD = 0x0A5F5A
HILBERT_SPAN = 31

# field-sync segment positions
PN511_START = 4
PN63_STARTS = (515, 578, 641)
MODE_START = 704
RESERVED_START = 728
RESERVED_LENGTH = 92
PRECODE_START = 820
PRECODE_LENGTH = 12


# ATSC A/53 Part 2, section 5.3.2
def pn511():
    state = 0b010000000
    bits = []
    for _ in range(511):
        bits.append(state & 1)
        feedback = state ^ (state >> 1) ^ (state >> 3) ^ (state >> 4) ^ (state >> 6) ^ (state >> 7)
        state = (state >> 1) | ((feedback & 1) << 8)
    return bits


def pn63():
    state = 0b100111
    bits = []
    for _ in range(63):
        bits.append(state & 1)
        feedback = state ^ (state >> 1)
        state = (state >> 1) | ((feedback & 1) << 5)
    return bits


def level(bit):
    return 5 if bit else -5


def field_sync_segment(field, reserved_bits, previous_data):
    symbols = list(SYNC_PATTERN)
    symbols += [level(bit) for bit in pn511()]
    for index in range(3):
        inverted = index == 1 and field % 2 == 1
        symbols += [level(bit ^ inverted) for bit in pn63()]
    symbols += [level(MODE_WORD >> (23 - k) & 1) for k in range(24)]
    symbols += [level(bit) for bit in reserved_bits]

    # the precode symbols repeat the end of the previous data segment
    symbols += list(previous_data[-PRECODE_LENGTH:])
    assert len(symbols) == SEGMENT_LENGTH
    return symbols


@dataclasses.dataclass
class Transmission:
    levels: list
    positions: list
    kinds: list


# plan lists segment kinds ("data" or "field"); data_overrides maps a stream index to a data symbol's level
def transmission(plan, rng, reserved_bits=None, start=0, data_overrides=None, first_field=0):
    overrides = data_overrides or {}
    if reserved_bits is None:
        reserved_bits = [rng.getrandbits(1) for _ in range(RESERVED_LENGTH)]
    levels = []
    positions = []
    kinds = []
    field = first_field
    previous_data = [rng.choice(DATA_LEVELS) for _ in range(PRECODE_LENGTH)]
    index = -start
    for kind in plan:
        if kind == "field":
            segment = field_sync_segment(field, reserved_bits, previous_data)
            field += 1
            names = ["sync"] * 4 + ["field"] * (SEGMENT_LENGTH - 4 - PRECODE_LENGTH) + ["precode"] * PRECODE_LENGTH
        else:
            segment = list(SYNC_PATTERN)
            for k in range(4, SEGMENT_LENGTH):
                segment.append(overrides.get(index + k, rng.choice(DATA_LEVELS)))
            previous_data = segment[4:]
            names = ["sync"] * 4 + ["data"] * (SEGMENT_LENGTH - 4)
        for k in range(SEGMENT_LENGTH):
            if index + k >= 0:
                levels.append(segment[k])
                positions.append(k)
                kinds.append(names[k])
        index += SEGMENT_LENGTH
    return Transmission(levels, positions, kinds)


@dataclasses.dataclass
class Channel:
    # delays in symbols, complex gains, compression per level squared
    gain: float = 1.0
    compression: float = 0.0
    transmit_filter: tuple = ((0, 1.0),)
    echoes: tuple = ()
    carrier: float = 0.0
    phase: float = 0.0
    block_phase: float = 0.0
    noise: float = 0.0


def hilbert_taps():
    taps = {}
    for n in range(-HILBERT_SPAN, HILBERT_SPAN + 1):
        if n % 2:
            window = 0.54 + 0.46 * math.cos(math.pi * n / (HILBERT_SPAN + 1))
            taps[n] = 2.0 / (math.pi * n) * window
    return taps


# the pilot rides on the in-phase part, and the quadrature part is the Hilbert transform of the data
def vsb(levels):
    taps = hilbert_taps()
    count = len(levels)
    signal = []
    for n in range(count):
        quadrature = 0.0
        for k, tap in taps.items():
            if 0 <= n - k < count:
                quadrature += tap * levels[n - k]
        signal.append(complex(levels[n] + PILOT_LEVEL, quadrature))
    return signal


def propagate(signal, channel, rng):
    count = len(signal)
    filtered = []
    for n in range(count):
        value = 0j
        for delay, gain in channel.transmit_filter:
            if 0 <= n - delay < count:
                value += gain * signal[n - delay]
        filtered.append(value)

    received = []
    for n in range(count):
        value = filtered[n]
        for delay, gain in channel.echoes:
            if n - delay >= 0:
                value += gain * filtered[n - delay]
        received.append(value)

    block_phases = [rng.gauss(0.0, channel.block_phase) for _ in range(count // BLOCK_LENGTH + 1)]
    output = []
    for n, value in enumerate(received):
        value *= channel.gain * (1.0 - channel.compression * abs(value) ** 2)
        angle = 2.0 * math.pi * channel.carrier * n + channel.phase + block_phases[n // BLOCK_LENGTH]
        value *= cmath.exp(1j * angle)
        value += complex(rng.gauss(0.0, channel.noise), rng.gauss(0.0, channel.noise))
        output.append(value)
    return output


def quantize(value):
    high = (1 << (SAMPLE_BITS - 1)) - 1
    scaled = math.floor(value * LSB_PER_LEVEL + 0.5)
    return max(-high - 1, min(high, scaled))


def samples(levels, channel, seed):
    rng = random.Random(seed)
    received = propagate(vsb(levels), channel, rng)
    return [(quantize(value.real), quantize(value.imag)) for value in received]
