#!/usr/bin/env python3
"""Field-sync segments and equalizer convergence on a VSB transmitter's signal, in RTL simulation of the block."""

import argparse
import concurrent.futures
import json
import math
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[1]

SYMBOL_RATE_HZ = 10.76e6
SEGMENT_LENGTH = 832
SEGMENT_SYNC = (5, -5, -5, 5)
DATA_LEVELS = (-7, -5, -3, -1, 1, 3, 5, 7)
PILOT_LEVEL = 1.25
LSB_PER_LEVEL = 128
SAMPLE_HIGH = 2047
SAMPLE_LOW = -2048
CORDIC_GAIN = 1.64676
TAP_COUNTS = (84, 140)

# every record leaves 13 cycles after its symbol (the bench counts any that does not), so record n is symbol n's, and
# its decision is on the level sent as symbol n - 4, since tap 4 is the main tap
DECISION_LAG = 4

# ATSC Digital Television Standard, Part 2: RF/Transmission System Characteristics, section 5.3.2, as printed there
# (1 is +5, 0 is -5)
PN511_PRINTED = "0000000101111111110010101010111001100110"
PN63_PRINTED = "1110010010110111011001101010111111000001"
MODE_SYMBOLS_PRINTED = "0000 1010 0101 1111 0101 1010"

# field-sync segment positions
PN63_STARTS = (515, 578, 641)
RESERVED_START = 728
PRECODE_START = 820
PRECODE_LENGTH = 12
DETECTED_FROM = 67

# vsb stimulus
NYQUIST_SLOPE_HZ = 310e3
QUADRATURE_SPAN = 1023
SNR_DB = 35.0
DATA_POWER = 21.0
NOISE_LEVELS = math.sqrt(DATA_POWER / 10 ** (SNR_DB / 10))

# symbol records
RECORD_FIELDS = dict(soft=(32, 14), quad=(20, 12), error=(8, 12), level=(4, 4), known=(3, 1), segment_sync=(2, 1),
                     field_sync=(1, 1), locked=(0, 1))


# field sync, from the standard
def printed_bits(text):
    return [int(c) for c in text if c in "01"]


def pn511():
    # x^9 + x^7 + x^6 + x^4 + x^3 + x + 1, pre-load 010000000 in g[8:0]
    g = 0b010000000
    bits = []
    for _ in range(511):
        bits.append(g & 1)
        new = (g ^ g >> 1 ^ g >> 3 ^ g >> 4 ^ g >> 6 ^ g >> 7) & 1
        g = g >> 1 | new << 8
    return bits


def pn63():
    # x^6 + x + 1, pre-load 100111 in g[5:0]
    g = 0b100111
    bits = []
    for _ in range(63):
        bits.append(g & 1)
        new = (g ^ g >> 1) & 1
        g = g >> 1 | new << 5
    return bits


def field_sync_sequences():
    long_sequence = pn511()
    short_sequence = pn63()
    mode = printed_bits(MODE_SYMBOLS_PRINTED)
    printed_long = printed_bits(PN511_PRINTED)
    printed_short = printed_bits(PN63_PRINTED)
    if long_sequence[:len(printed_long)] != printed_long or short_sequence[:len(printed_short)] != printed_short:
        sys.exit("VSB INPUT FAIL: the PN generators do not give the bits printed in the standard")
    return long_sequence, short_sequence, mode


def bipolar(bits, invert=False):
    return [5 if bit ^ invert else -5 for bit in bits]


# the reserved symbols take a random fill, which the slicer must decide rather than assume
def field_sync_segment(field, rng, previous_data, sequences):
    long_sequence, short_sequence, mode = sequences
    levels = list(SEGMENT_SYNC) + bipolar(long_sequence)
    for index in range(3):
        levels += bipolar(short_sequence, invert=index == 1 and field % 2 == 1)
    levels += bipolar(mode)
    levels += bipolar(rng.integers(0, 2, PRECODE_START - RESERVED_START).tolist())
    levels += previous_data[-PRECODE_LENGTH:]
    assert len(levels) == SEGMENT_LENGTH
    return levels


def data_segment(rng):
    return list(SEGMENT_SYNC) + [DATA_LEVELS[k] for k in rng.integers(0, 8, SEGMENT_LENGTH - 4)]


def transmission(kinds, rng, sequences=None):
    levels = []
    previous = data_segment(rng)
    field = 0
    for kind in kinds:
        if kind == "field":
            levels += field_sync_segment(field, rng, previous, sequences)
            field += 1
        else:
            previous = data_segment(rng)
            levels += previous
    return np.array(levels, dtype=np.int64)


# vsb transmitter
def quadrature_shape(f):
    # odd part of the scaled vsb filter, H(f) - H(-f): raised-cosine slopes at the pilot and at the band edge
    slope = NYQUIST_SLOPE_HZ / SYMBOL_RATE_HZ
    size = np.abs(f)
    shape = np.ones_like(size)
    shape[size < slope] = np.sin(np.pi * size[size < slope] / (2 * slope))
    edge = size > 0.5 - slope
    shape[edge] = np.sin(np.pi * (0.5 - size[edge]) / (2 * slope))
    return np.sign(f) * shape


def quadrature_taps():
    points = 1 << 20
    taps = np.real(np.fft.ifft(-1j * quadrature_shape(np.fft.fftfreq(points))))
    taps = np.concatenate((taps[-QUADRATURE_SPAN:], taps[:QUADRATURE_SPAN + 1]))

    # the cut filter must still give the response it was cut from
    n = np.arange(-QUADRATURE_SPAN, QUADRATURE_SPAN + 1)
    frequencies = np.linspace(-0.5, 0.5, 1001)
    response = np.exp(-2j * np.pi * np.outer(frequencies, n)) @ taps
    worst = np.max(np.abs(response + 1j * quadrature_shape(frequencies)))
    if worst > 1e-3:
        sys.exit(f"VSB INPUT FAIL: the quadrature filter is {worst:.2e} from its response")
    return taps


def quadrature(levels):
    taps = quadrature_taps()
    size = 1 << math.ceil(math.log2(len(levels) + len(taps)))
    full = np.fft.irfft(np.fft.rfft(levels.astype(float), size) * np.fft.rfft(taps, size), size)
    return full[QUADRATURE_SPAN:QUADRATURE_SPAN + len(levels)]


def quantize(values):
    return np.clip(np.floor(values * LSB_PER_LEVEL + 0.5), SAMPLE_LOW, SAMPLE_HIGH).astype(np.int64)


# step: from symbol step[0] on, the carrier phase is step[1] degrees larger; loss: the signal is absent (noise
# alone) over symbols loss[0] to loss[1] - 1
def vsb_samples(count, carrier, phase_degrees, with_quadrature, seed, step=None, loss=None):
    rng = np.random.default_rng(seed)

    # whole segments from before symbol 0, so that the quadrature of the first symbols is that of a running
    # transmitter
    lead = -(-QUADRATURE_SPAN // SEGMENT_LENGTH) * SEGMENT_LENGTH
    segments = -(-(lead + count + QUADRATURE_SPAN) // SEGMENT_LENGTH)
    levels = transmission(["data"] * segments, rng)
    stream = levels[lead:lead + count]
    q = quadrature(levels)[lead:lead + count] if with_quadrature else np.zeros(count)

    n = np.arange(count)
    angle = math.radians(phase_degrees) + 2 * math.pi * carrier * n
    if step is not None:
        angle = angle + np.where(n >= step[0], math.radians(step[1]), 0.0)
    signal = (stream + PILOT_LEVEL + 1j * q) * np.exp(1j * angle)
    if loss is not None:
        signal[loss[0]:loss[1]] = 0.0
    noise = rng.normal(0.0, NOISE_LEVELS, (2, count))
    return quantize(signal.real + noise[0]), quantize(signal.imag + noise[1]), stream


def field_sync_samples(kinds, seed):
    rng = np.random.default_rng(seed)
    stream = transmission(kinds, rng, field_sync_sequences())
    in_i = LSB_PER_LEVEL * stream + round(LSB_PER_LEVEL * PILOT_LEVEL)
    in_q = np.round(rng.normal(0.0, 2.0, len(stream))).astype(np.int64)
    return in_i, in_q, stream


# rtl
def build(taps, work):
    folder = work / f"taps{taps}"
    folder.mkdir(parents=True, exist_ok=True)
    design = json.loads((ROOT / "design.json").read_text())
    if "PDK_ROOT" not in os.environ:
        return None
    kit = pathlib.Path(os.environ["PDK_ROOT"]) / "sky130A" / "libs.ref" / "sky130_sram_macros" / "verilog"
    models = [ROOT / "tests" / "models" / "sky130_fd_sc_hd__sdlclkp_1.sv"]
    for macro in design["macros"]:
        text = (kit / f"{macro}.v").read_text().replace("parameter VERBOSE = 1", "parameter VERBOSE = 0")
        path = work / f"{macro}.v"
        path.write_text(text)
        models.append(path)
    files = [str(path) for path in models] + [str(ROOT / name) for name in design["files"]]
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-TIMESCALEMOD", "--timescale", "1ns/1ps", "-DFUNCTIONAL", "-DUNIT_DELAY=", "-O3",
               "--top-module", "vma_vsb_input_tb", f"-GDFE_TAPS={taps}", "-j", "4", "--Mdir", str(folder / "obj"),
               "-o", "bench", *files, str(ROOT / "tb" / "vma_vsb_input_tb.sv")]
    with open(folder / "build.log", "w") as log:
        if subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            return None
    return folder / "obj" / "bench"


def simulate(bench, taps, folder, in_i, in_q, read_every=0):
    folder.mkdir(parents=True, exist_ok=True)
    symbols = folder / "symbols.hex"
    symbols.write_text("".join(f"{i & 0xFFF:03x}{q & 0xFFF:03x}\n" for i, q in zip(in_i.tolist(), in_q.tolist())))
    records = folder / "records.hex"
    command = [str(bench), f"+symbols={symbols}", f"+count={len(in_i)}", f"+records={records}",
               f"+read_every={read_every}"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (folder / "run.log").write_text(result.stdout + result.stderr)
    done = [line for line in result.stdout.splitlines() if line.startswith("VSB BENCH DONE")]
    if result.returncode != 0 or not done:
        return None, f"the simulation did not finish, see {folder / 'run.log'}"
    sent, seen, late, errors, built = (int(word) for word in re.findall(r"\d+", done[0].replace(" 13 cycles", "")))
    if sent != len(in_i) or seen != len(in_i) or late or errors or built != taps:
        return None, done[0]
    fields = {name: [] for name in RECORD_FIELDS}
    for line in records.read_text().split():
        word = int(line, 16)
        for name, (low, width) in RECORD_FIELDS.items():
            value = word >> low & ((1 << width) - 1)
            if width > 1 and value >> (width - 1):
                value -= 1 << width
            fields[name].append(value)
    records = {name: np.array(values) for name, values in fields.items()}
    reads = []
    for line in result.stdout.splitlines():
        if line.startswith("READ "):
            symbol, pilot, complete, block, main_tap = (int(word) for word in line.split()[1:])
            reads.append(dict(symbol=symbol, pilot=pilot, complete=complete, block=block, main_tap=main_tap))
    return dict(records=records, reads=reads), None


# field sync
FIELD_PLAN = ["data"] * 3 + ["field", "data", "data"] * 4
FIELD_SEED = 25


def expected_field_flags(kind, position):
    # known, field_sync of the record whose decision is the symbol at this position, once the segment sync is locked
    if position < 4:
        return 1, 0
    if kind == "data" or position < DETECTED_FROM:
        return 0, 0
    sliced = PN63_STARTS[1] <= position < PN63_STARTS[2] or position >= RESERVED_START
    return int(not sliced), 1


def check_field_sync(taps, bench, work):
    in_i, in_q, stream = field_sync_samples(FIELD_PLAN, FIELD_SEED)
    result, problem = simulate(bench, taps, work / f"field_sync_{taps}", in_i, in_q)
    if problem:
        return False, [f"FAIL field sync, {taps} taps: {problem}"]
    records = result["records"]
    locked = np.nonzero(records["locked"])[0]
    first_field = FIELD_PLAN.index("field") * SEGMENT_LENGTH + DECISION_LAG
    lines = []
    if len(locked) == 0 or locked[0] >= first_field:
        return False, [f"FAIL field sync, {taps} taps: segment sync not locked before the first field-sync segment"]

    # every record from the lock on, against the symbol sent DECISION_LAG symbols before
    wrong = dict(level=0, known=0, field_sync=0, segment_sync=0, locked=0)
    first = None
    detected = 0
    fields = 0
    for n in range(locked[0], len(stream)):
        sent = n - DECISION_LAG
        segment, position = divmod(sent, SEGMENT_LENGTH)
        kind = FIELD_PLAN[segment]
        known, field_sync = expected_field_flags(kind, position)
        expected = dict(level=stream[sent], known=known, field_sync=field_sync, segment_sync=int(position < 4),
                        locked=1)
        got = {name: int(records[name][n]) for name in expected}
        if kind == "field" and position == DETECTED_FROM:
            fields += 1
            detected += got["field_sync"]
        for name, value in expected.items():
            if got[name] != value:
                wrong[name] += 1
                if first is None:
                    first = (n, segment, position, name, got[name], value)
    checked = len(stream) - locked[0]
    passed = first is None and detected == fields
    verdict = "pass" if passed else "FAIL"
    lines.append(f"{verdict} field sync, {taps} taps: locked from symbol {locked[0]}, {detected} of {fields} "
                 f"field-sync segments detected, {checked} records checked, wrong: " +
                 ", ".join(f"{name} {count}" for name, count in wrong.items()))
    if first is not None:
        n, segment, position, name, got, value = first
        lines.append(f"  first wrong record: symbol {n} (position {position} of segment {segment} as sent), {name} "
                     f"{got}, expected {value}")
    lines.append(f"FIGURE field_sync_detected_{taps} {detected}")
    lines.append(f"FIGURE field_sync_wrong_records_{taps} {sum(wrong.values())}")
    return passed, lines


# equalizer
START_PHASES = (0, 30, 60, 90, 120, 130, 150, 180, 210, 240, 270, 300, 330)
FAST_OFFSET = 2000.0 / SYMBOL_RATE_HZ
FAST_SYMBOLS = 24000
SLOW_OFFSET = 1e-5
SLOW_PHASE = 20.0
SLOW_SYMBOLS = 720000
READ_EVERY = 10000
VSB_SEED = 11
CONVERGED_FROM = 12000

# the reset loop gains leave about 3.2 degrees rms of phase jitter, which turns the quadrature (4.4 levels rms) into
# about 62 LSB rms of in-phase error, so a converged equalizer still decides 0.2 to 0.4% of these symbols wrong
# (1.0 to 1.2% for the derotated in-phase alone at the right gain) and one that has left its solution 65 to 75%
WRONG_WITH_QUADRATURE = 0.01

# without quadrature the converged error is 22.5 LSB rms, and a wrong decision needs 256 LSB
WRONG_WITHOUT_QUADRATURE = 0.0

# a main tap of 2/K in 2^-14 maps the input's 128 K LSB per level onto the output's 256 LSB
MAIN_TAP_NOMINAL = round(2 * 2 ** 14 / CORDIC_GAIN)

# the main tap scatters by 15 to 30 LSB rms, and 2% of its nominal value (398 LSB) also leaves room for a settled
# offset of about 1%
MAIN_TAP_FROM = 20000
MAIN_TAP_BAND = 0.02

# p is a first-order loop of 256 symbols on e_i, so it scatters by about sqrt(128) times the error rms, which is about
# 1% of the pilot at 66 LSB rms, and 5% is about five times that
PILOT_NOMINAL = round(PILOT_LEVEL * 256 * 256)
PILOT_FROM = 30000
PILOT_EVERY = 30000
PILOT_BAND = 0.05

# the rms of 30,000 symbols scatters by about 0.4%, so a rise of 10% (0.8 dB of reported error) is a change of state
ERROR_WINDOW = 30000
ERROR_RISE = 0.10


def decisions(records, stream, start, end):
    got = records["level"][start:end]
    sent = stream[start - DECISION_LAG:end - DECISION_LAG]
    return int(np.count_nonzero(got != sent)), int(np.count_nonzero(records["locked"][start:end] == 0))


def rms(values):
    return float(np.sqrt(np.mean(values.astype(float) ** 2)))


def check_start_phase(taps, bench, work, phase):
    in_i, in_q, stream = vsb_samples(FAST_SYMBOLS, FAST_OFFSET, phase, True, VSB_SEED)
    result, problem = simulate(bench, taps, work / f"start_phase_{taps}_{phase}", in_i, in_q)
    if problem:
        return False, [f"FAIL start phase {phase}, {taps} taps: {problem}"]
    records = result["records"]
    wrong, unlocked = decisions(records, stream, CONVERGED_FROM, FAST_SYMBOLS)
    error = rms(records["error"][CONVERGED_FROM:])
    span = FAST_SYMBOLS - CONVERGED_FROM
    passed = wrong <= WRONG_WITH_QUADRATURE * span and unlocked == 0
    verdict = "pass" if passed else "FAIL"
    return passed, [f"{verdict} start phase {phase:3d} degrees, {taps} taps: symbols {CONVERGED_FROM} to "
                    f"{FAST_SYMBOLS - 1}, {wrong} of {span} decisions wrong (at most "
                    f"{WRONG_WITH_QUADRATURE * span:.0f}), {unlocked} unlocked, error {error:.1f} LSB rms",
                    f"FIGURE start_phase_wrong_{taps}_{phase} {wrong}"]


# a change of the carrier phase once the equalizer has converged, as at a switch of the transmitter's exciter, alone
# or after a loss of the signal; the equalizer must be converged and locked before it and again from
# STEP_CONVERGED_FROM on, as from reset
STEP_SYMBOLS = 72000
STEP_AT = 30000
STEP_BEFORE = 18000
STEP_CONVERGED_FROM = 60000
STEP_PHASE = 20.0
LOSS_BLOCKS = 2
STEPS = ((FAST_OFFSET, 120, False), (FAST_OFFSET, 152, False), (FAST_OFFSET, 189, False), (FAST_OFFSET, 240, False),
         (FAST_OFFSET, 300, False), (0.0, 180, False), (FAST_OFFSET, 152, True))


def check_phase_step(taps, bench, work, offset, step, with_loss):
    loss = (STEP_AT - 256 * LOSS_BLOCKS, STEP_AT) if with_loss else None
    offset_hz = offset * SYMBOL_RATE_HZ
    name = f"phase step {step} degrees at {offset_hz:.0f} Hz"
    if with_loss:
        name += f" after a loss of {LOSS_BLOCKS} blocks"
    in_i, in_q, stream = vsb_samples(STEP_SYMBOLS, offset, STEP_PHASE, True, VSB_SEED, (STEP_AT, step), loss)
    label = f"phase_step_{taps}_{offset_hz:.0f}_{step}" + ("_loss" if with_loss else "")
    result, problem = simulate(bench, taps, work / label, in_i, in_q)
    if problem:
        return False, [f"FAIL {name}, {taps} taps: {problem}"]
    records = result["records"]
    before_end = loss[0] if with_loss else STEP_AT
    before, before_unlocked = decisions(records, stream, STEP_BEFORE, before_end)
    after, after_unlocked = decisions(records, stream, STEP_CONVERGED_FROM, STEP_SYMBOLS)
    span_before = before_end - STEP_BEFORE
    span_after = STEP_SYMBOLS - STEP_CONVERGED_FROM
    passed = (before <= WRONG_WITH_QUADRATURE * span_before and before_unlocked == 0
              and after <= WRONG_WITH_QUADRATURE * span_after and after_unlocked == 0)
    verdict = "pass" if passed else "FAIL"
    allowed = WRONG_WITH_QUADRATURE * span_after
    error = rms(records["error"][STEP_CONVERGED_FROM:])
    return passed, [f"{verdict} {name}, {taps} taps: symbols {STEP_BEFORE} to {before_end - 1} {before} of "
                    f"{span_before} wrong, {before_unlocked} unlocked; symbols {STEP_CONVERGED_FROM} to "
                    f"{STEP_SYMBOLS - 1} {after} of {span_after} wrong, {after_unlocked} unlocked (at most "
                    f"{allowed:.0f} wrong and none unlocked in each), error {error:.1f} LSB rms",
                    f"FIGURE {label}_wrong {after}"]


# the sweep, run only when named: steps of 0 to 345 degrees at 0 and 2 kHz, and steps after losses of 1 to 5 blocks
SWEEP_STEPS = [(offset, step, 0) for offset in (0.0, FAST_OFFSET) for step in range(0, 360, 15)]
SWEEP_STEPS += [(FAST_OFFSET, step, blocks) for blocks in (1, 2, 3, 5) for step in (0, 60, 120, 152, 180, 240, 300)]


def check_sweep_step(taps, bench, work, offset, step, blocks):
    loss = (STEP_AT - 256 * blocks, STEP_AT) if blocks else None
    in_i, in_q, stream = vsb_samples(STEP_SYMBOLS, offset, STEP_PHASE, True, VSB_SEED, (STEP_AT, step), loss)
    label = f"sweep_{taps}_{offset * SYMBOL_RATE_HZ:.0f}_{step}_{blocks}"
    result, problem = simulate(bench, taps, work / label, in_i, in_q)
    if problem:
        return False, [f"FAIL sweep {label}: {problem}"]
    after, unlocked = decisions(result["records"], stream, STEP_CONVERGED_FROM, STEP_SYMBOLS)
    passed = after <= WRONG_WITH_QUADRATURE * (STEP_SYMBOLS - STEP_CONVERGED_FROM) and unlocked == 0
    return passed, [f"{'pass' if passed else 'FAIL'} sweep, {taps} taps, {offset * SYMBOL_RATE_HZ:.0f} Hz, step {step} "
                    f"degrees, loss of {blocks} blocks before it: symbols {STEP_CONVERGED_FROM} to {STEP_SYMBOLS - 1} "
                    f"{after} wrong, {unlocked} unlocked"]


def check_long_run(taps, bench, work, with_quadrature):
    name = "long run" if with_quadrature else "long run, no quadrature"
    label = "quadrature" if with_quadrature else "no_quadrature"
    in_i, in_q, stream = vsb_samples(SLOW_SYMBOLS, SLOW_OFFSET, SLOW_PHASE, with_quadrature, VSB_SEED)
    result, problem = simulate(bench, taps, work / f"long_run_{label}_{taps}", in_i, in_q, READ_EVERY)
    if problem:
        return False, [f"FAIL {name}, {taps} taps: {problem}"]
    records = result["records"]
    reads = result["reads"]
    lines = []
    passed = True

    wrong, unlocked = decisions(records, stream, CONVERGED_FROM, SLOW_SYMBOLS)
    span = SLOW_SYMBOLS - CONVERGED_FROM
    allowed = (WRONG_WITH_QUADRATURE if with_quadrature else WRONG_WITHOUT_QUADRATURE) * span
    ok = wrong <= allowed and unlocked == 0
    passed &= ok
    lines.append(f"{'pass' if ok else 'FAIL'} {name}, {taps} taps: symbols {CONVERGED_FROM} to {SLOW_SYMBOLS - 1}, "
                 f"{wrong} of {span} decisions wrong (at most {allowed:.0f}), {unlocked} unlocked")

    # a read sequence starts after every READ_EVERY symbols and takes about two symbols to reach PILOT, and the
    # snapshot that it reads must be of one of the last two blocks
    scheduled = [READ_EVERY * (k + 1) for k in range(SLOW_SYMBOLS // READ_EVERY)]
    if len(reads) != len(scheduled) or any(read["complete"] != 1 or not 0 <= read["symbol"] - at <= 4
                                           or not 0 <= at - 256 * (read["block"] + 1) < 512
                                           for read, at in zip(reads, scheduled)):
        return False, lines + [f"FAIL {name}, {taps} taps: {len(reads)} register reads of {len(scheduled)}, late, or "
                               f"from an incomplete or old snapshot"]
    for read, at in zip(reads, scheduled):
        read["at"] = at
    table = " ".join(f"{read['at']}:{read['main_tap']}/{read['pilot']}" for read in reads)
    lines.append(f"  symbol:main tap/PILOT {table}")

    if with_quadrature:
        low = round(MAIN_TAP_NOMINAL * (1 - MAIN_TAP_BAND))
        high = round(MAIN_TAP_NOMINAL * (1 + MAIN_TAP_BAND))
        checked = [read for read in reads if read["at"] >= MAIN_TAP_FROM]
        outside = [read for read in checked if not low <= read["main_tap"] <= high]
        ok = not outside
        passed &= ok
        detail = f", first outside at {outside[0]['at']}: {outside[0]['main_tap']}" if outside else ""
        lines.append(f"{'pass' if ok else 'FAIL'} {name}, {taps} taps: main tap from {MAIN_TAP_FROM} on "
                     f"{min(r['main_tap'] for r in checked)} to {max(r['main_tap'] for r in checked)} "
                     f"(from {low} to {high}){detail}")
        lines.append(f"FIGURE long_run_main_tap_{taps}_{SLOW_SYMBOLS} {reads[-1]['main_tap']}")

    low = round(PILOT_NOMINAL * (1 - PILOT_BAND))
    high = round(PILOT_NOMINAL * (1 + PILOT_BAND))
    checked = [read for read in reads if read["at"] >= PILOT_FROM and read["at"] % PILOT_EVERY == 0]
    outside = [read for read in checked if not low <= read["pilot"] <= high]
    ok = not outside
    passed &= ok
    detail = f", first outside at {outside[0]['at']}: {outside[0]['pilot']}" if outside else ""
    lines.append(f"{'pass' if ok else 'FAIL'} {name}, {taps} taps: PILOT every {PILOT_EVERY} from {PILOT_FROM} "
                 + " ".join(str(read["pilot"]) for read in checked) + f" (from {low} to {high}){detail}")
    lines.append(f"FIGURE long_run_{label}_pilot_{taps}_{SLOW_SYMBOLS} {reads[-1]['pilot']}")

    if not with_quadrature:
        converged = rms(records["error"][CONVERGED_FROM:ERROR_WINDOW])
        windows = [rms(records["error"][start:start + ERROR_WINDOW])
                   for start in range(ERROR_WINDOW, SLOW_SYMBOLS, ERROR_WINDOW)]
        ok = max(windows) <= converged * (1 + ERROR_RISE)
        passed &= ok
        lines.append(f"{'pass' if ok else 'FAIL'} {name}, {taps} taps: error {converged:.1f} LSB rms over symbols "
                     f"{CONVERGED_FROM} to {ERROR_WINDOW - 1}, then per {ERROR_WINDOW} " +
                     " ".join(f"{value:.1f}" for value in windows) + f" (at most {converged * (1 + ERROR_RISE):.1f})")
        lines.append(f"FIGURE long_run_no_quadrature_error_{taps} {max(windows):.2f}")
    return passed, lines


CASES = ("field_sync", "start_phase", "phase_step", "long_run", "no_quadrature")
EXTRA_CASES = ("step_sweep",)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default="build/vsb_input", help="folder for the builds, stimuli and logs")
    parser.add_argument("--taps", type=int, nargs="+", default=list(TAP_COUNTS))
    parser.add_argument("--case", nargs="+", choices=CASES + EXTRA_CASES, default=list(CASES))
    parser.add_argument("--jobs", type=int, default=8)
    arguments = parser.parse_args()

    start = time.time()
    work = pathlib.Path(arguments.work)
    if not work.is_absolute():
        work = ROOT / work
    work.mkdir(parents=True, exist_ok=True)
    if shutil.which("verilator") is None:
        sys.exit("VSB INPUT FAIL: verilator not found")

    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        benches = dict(zip(arguments.taps, pool.map(lambda taps: build(taps, work), arguments.taps)))
        for taps, bench in benches.items():
            if bench is None:
                sys.exit(f"VSB INPUT FAIL: the bench does not build at {taps} taps, see "
                         f"{work / f'taps{taps}' / 'build.log'}")
        built = time.time()

        runs = []
        for taps, bench in benches.items():
            if "long_run" in arguments.case:
                runs.append(pool.submit(check_long_run, taps, bench, work, True))
            if "no_quadrature" in arguments.case:
                runs.append(pool.submit(check_long_run, taps, bench, work, False))
            if "field_sync" in arguments.case:
                runs.append(pool.submit(check_field_sync, taps, bench, work))
            if "start_phase" in arguments.case:
                runs.extend(pool.submit(check_start_phase, taps, bench, work, phase) for phase in START_PHASES)
            if "phase_step" in arguments.case:
                runs.extend(pool.submit(check_phase_step, taps, bench, work, *step) for step in STEPS)
            if "step_sweep" in arguments.case:
                runs.extend(pool.submit(check_sweep_step, taps, bench, work, *step) for step in SWEEP_STEPS)
        results = [run.result() for run in runs]

    status = 0
    for passed, lines in results:
        status |= not passed
        print("\n".join(lines))
    print(f"FIGURE vsb_input_build_seconds {built - start:.0f}")
    print(f"FIGURE vsb_input_seconds {time.time() - start:.0f}")
    print("VSB INPUT PASS" if status == 0 else "VSB INPUT FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
