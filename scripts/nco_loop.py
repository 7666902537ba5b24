#!/usr/bin/env python3
"""Carrier loop jitter and static phase error of the NCO, in RTL simulation and in the reference model; with
--lock-starts, the lock time of the reference model over random start phases, data and noise."""

import argparse
import concurrent.futures
import math
import pathlib
import random
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import stimulus  # noqa: E402
from model.frontend import NCO_KI_RESET, NCO_KP_RESET, FrontEnd  # noqa: E402

SYMBOL_RATE_HZ = 10.76e6
CORDIC_GAIN = 1.64676
PILOT_LSB = stimulus.PILOT_LEVEL * stimulus.LSB_PER_LEVEL * CORDIC_GAIN
DATA_POWER = 21.0

# stimulus
OFFSET_HZ = 2000.0
SNR_DB = 35.0
START_PHASE_DEGREES = 130.0
SEED = 11
SYMBOLS = 80000

# windows: the loop locks at the reset gains, then software narrows it
RESET_WINDOW = (4000, 30000)
NARROW_AT = 30000
NARROW_WINDOW = (40000, SYMBOLS)
KP_NARROW = 4
KI_NARROW = 5

# bounds, in degrees: rms jitter at most, static error low and high
BOUNDS = {
    "reset": (4.0, -2.8, -1.8),
    "narrow": (1.2, 2.3, 3.2),
}


class Gains:

    def __init__(self, kp, ki):
        self.nco_loop = 1
        self.nco_kp = kp
        self.nco_ki = ki


def make_stimulus():
    rng = random.Random(SEED)
    segments = -(-SYMBOLS // stimulus.SEGMENT_LENGTH)
    levels = stimulus.transmission(["data"] * segments, rng).levels[:SYMBOLS]
    noise = math.sqrt(DATA_POWER / 10 ** (SNR_DB / 10))
    channel = stimulus.Channel(carrier=OFFSET_HZ / SYMBOL_RATE_HZ, phase=math.radians(START_PHASE_DEGREES),
                               noise=noise)
    return stimulus.samples(levels, channel, rng.getrandbits(32)), channel


def run_model(samples, kp, ki):
    gains = Gains(NCO_KP_RESET, NCO_KI_RESET)
    frontend = FrontEnd(gains)
    trace = []
    for n, (value_i, value_q) in enumerate(samples):
        if n == NARROW_AT:
            gains.nco_kp = kp
            gains.nco_ki = ki
        trace.append((frontend.phi, frontend.freq))
        frontend.step(value_i, value_q)
    return trace


def run_rtl(samples, work, kp, ki):
    work.mkdir(parents=True, exist_ok=True)
    hex_path = work / "symbols.hex"
    hex_path.write_text("".join(f"{value_i & 0xFFF:03x}{value_q & 0xFFF:03x}\n" for value_i, value_q in samples))

    if shutil.which("verilator") is None:
        sys.exit("NCO LOOP FAIL: verilator not found")
    build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module",
             "vma_nco_loop_tb", "--Mdir", str(work / "obj"), "-o", "nco_loop",
             "tb/vma_nco_loop_tb.sv", "rtl/vma_nco.sv", "rtl/vma_derotator.sv"]
    with open(work / "build.log", "w") as log:
        if subprocess.run(build, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit(f"NCO LOOP FAIL: the bench does not build, see {work / 'build.log'}")

    command = [str(work / "obj" / "nco_loop"), f"+symbols={hex_path}", f"+count={len(samples)}",
               f"+narrow_at={NARROW_AT}", f"+kp={NCO_KP_RESET}", f"+ki={NCO_KI_RESET}", f"+kp_narrow={kp}",
               f"+ki_narrow={ki}"]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    (work / "run.log").write_text(result.stdout + result.stderr)
    trace = []
    for line in result.stdout.splitlines():
        words = line.split()
        if words[:1] == ["PHI"]:
            trace.append((int(words[2]), int(words[3])))
    if result.returncode != 0 or "NCO LOOP DONE" not in result.stdout or len(trace) != len(samples):
        sys.exit(f"NCO LOOP FAIL: the simulation gave {len(trace)} of {len(samples)} phases, see {work / 'run.log'}")
    return trace


def phase_errors(trace, channel):
    errors = []
    for n, (phi, _) in enumerate(trace):
        carrier = 2 * math.pi * channel.carrier * n + channel.phase
        error = carrier - 2 * math.pi * phi / 65536
        errors.append(math.degrees(math.remainder(error, 2 * math.pi)))
    return errors


def statistics(errors, window):
    part = errors[window[0]:window[1]]
    mean = sum(part) / len(part)
    rms = math.sqrt(sum((e - mean) ** 2 for e in part) / len(part))
    return mean, rms


# lock time: the lock symbol is the first from which every 64-symbol window up to LOCK_END has a mean phase error
# within LOCK_BAND degrees, at the reset gains, on the kind of input that make_stimulus gives but with the start phase,
# the data and the noise drawn from a seed of their own; a longer run shows how often the mean leaves the band later
LOCK_WINDOW = 64
LOCK_BAND = 10.0
LOCK_END = 3000
LATER_END = 30000


def lock_run(seed, symbols):
    rng = random.Random(seed)
    phase = rng.uniform(0.0, 2 * math.pi)
    segments = -(-symbols // stimulus.SEGMENT_LENGTH)
    levels = stimulus.transmission(["data"] * segments, rng).levels[:symbols]
    noise = math.sqrt(DATA_POWER / 10 ** (SNR_DB / 10))
    channel = stimulus.Channel(carrier=OFFSET_HZ / SYMBOL_RATE_HZ, phase=phase, noise=noise)
    samples = stimulus.samples(levels, channel, rng.getrandbits(32))
    errors = phase_errors(run_model(samples, NCO_KP_RESET, NCO_KI_RESET), channel)
    means = [sum(errors[k:k + LOCK_WINDOW]) / LOCK_WINDOW for k in range(symbols - LOCK_WINDOW + 1)]
    outside = [k for k in range(LOCK_END - LOCK_WINDOW + 1) if abs(means[k]) > LOCK_BAND]
    lock = outside[-1] + 1 if outside else 0
    later = [k for k in range(LOCK_END - LOCK_WINDOW + 1, len(means)) if abs(means[k]) > LOCK_BAND]
    return lock, later


def lock_time(starts, later_starts, jobs):
    with concurrent.futures.ProcessPoolExecutor(max_workers=jobs) as pool:
        locks = [lock for lock, _ in pool.map(lock_run, range(1000, 1000 + starts), [LOCK_END] * starts)]
        later = list(pool.map(lock_run, range(1000, 1000 + later_starts), [LATER_END] * later_starts))
    locks.sort()
    print(f"lock time at {OFFSET_HZ:.0f} Hz, SNR {SNR_DB:.0f} dB, reset gains, {starts} starts (seeds 1000 on): "
          f"every {LOCK_WINDOW}-symbol mean within {LOCK_BAND:.0f} degrees up to symbol {LOCK_END}")
    for share in (0.5, 0.9, 0.99):
        print(f"  {share:.0%} of starts lock by symbol {locks[math.ceil(share * starts) - 1]}")
    unlocked = sum(1 for lock in locks if lock > LOCK_END - LOCK_WINDOW)
    print(f"  {unlocked} starts have a window outside the band at the end, symbols {LOCK_END - LOCK_WINDOW} to "
          f"{LOCK_END - 1}, and so no lock symbol")
    leaving = [seed for seed, (_, outside) in enumerate(later) if outside]
    print(f"over symbols {LOCK_END - LOCK_WINDOW + 1} to {LATER_END - 1} of {later_starts} starts, the "
          f"{LOCK_WINDOW}-symbol mean leaves the band in {len(leaving)}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lock-starts", type=int, default=0, help="measure the model's lock time over so many starts")
    parser.add_argument("--later-starts", type=int, default=200, help="starts run to symbol 30,000 for the later band")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--work", default="build/nco_loop", help="folder for the stimulus, the bench and its log")
    parser.add_argument("--kp-narrow", type=int, default=KP_NARROW)
    parser.add_argument("--ki-narrow", type=int, default=KI_NARROW)
    arguments = parser.parse_args()
    if arguments.lock_starts:
        return lock_time(arguments.lock_starts, arguments.later_starts, arguments.jobs)

    samples, channel = make_stimulus()
    work = pathlib.Path(arguments.work)
    if not work.is_absolute():
        work = ROOT / work
    model_trace = run_model(samples, arguments.kp_narrow, arguments.ki_narrow)
    rtl_trace = run_rtl(samples, work, arguments.kp_narrow, arguments.ki_narrow)

    print(f"carrier offset {OFFSET_HZ:.0f} Hz ({channel.carrier:.4e} cycles per symbol), SNR {SNR_DB:.0f} dB, "
          f"start phase {START_PHASE_DEGREES:.0f} degrees, {SYMBOLS} symbols, seed {SEED}")
    status = 0
    differ = [n for n in range(len(samples)) if model_trace[n] != rtl_trace[n]]
    if differ:
        n = differ[0]
        print(f"FAIL rtl and model differ in {len(differ)} symbols, first {n}: phase and frequency "
              f"{rtl_trace[n]} against {model_trace[n]}")
        status = 1
    else:
        print(f"rtl and model agree in phase and frequency for all {len(samples)} symbols")

    rtl_errors = phase_errors(rtl_trace, channel)
    model_errors = phase_errors(model_trace, channel)
    windows = {"reset": (NCO_KP_RESET, NCO_KI_RESET, RESET_WINDOW),
               "narrow": (arguments.kp_narrow, arguments.ki_narrow, NARROW_WINDOW)}
    for name, (kp, ki, window) in windows.items():
        rtl_mean, rtl_rms = statistics(rtl_errors, window)
        model_mean, model_rms = statistics(model_errors, window)
        rounding = math.degrees(math.asin((2 ** ki - 1) / 2 / PILOT_LSB))
        limit, low, high = BOUNDS[name]
        verdict = "pass" if rtl_rms <= limit and low <= rtl_mean <= high else "FAIL"
        if verdict == "FAIL":
            status = 1
        print(f"{verdict} KP {kp} KI {ki}, symbols {window[0]} to {window[1] - 1}: jitter {rtl_rms:.2f} degrees rms "
              f"(model {model_rms:.2f}, at most {limit}), static error {rtl_mean:+.2f} degrees (model "
              f"{model_mean:+.2f}, from {low} to {high}; rounding alone {rounding:+.2f})")
        print(f"FIGURE nco_jitter_{name}_degrees {rtl_rms:.3f}")
        print(f"FIGURE nco_static_error_{name}_degrees {rtl_mean:.3f}")

    print("NCO LOOP PASS" if status == 0 else "NCO LOOP FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
