#!/usr/bin/env python3
# Canceller model checks

import argparse
import math
import os
import subprocess
import sys
import time

import numpy as np

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, MODEL_DIR)

import channel  # noqa: E402
import ec_model as model  # noqa: E402

SYMBOL_CYCLES = 112
LMS_FRAMES = 20000
WINDOW = 1000
TRAINER_TIMEOUT = 3600

results = []


def record(name, figure, passed):
    verdict = "pass" if passed else "FAIL"
    print(f"  {verdict}: {name}: {figure}", flush=True)
    results.append((name, figure, passed))


def progress(text):
    print(text, flush=True)


def error_deadline(delay):
    return SYMBOL_CYCLES * (delay - 1) - 12


def to_db(ratio):
    return 10.0 * math.log10(max(ratio, 1e-30))


# Straightforward double-precision frame, tap by tap

def reference_frames(codes, coefficients, settings, errors, errors_ok, restarts):
    coefficient = [float(value) for value in coefficients]
    replicas = []
    since_restart = 0

    def amplitude(tap, frame):
        if tap < model.ECHO_TAPS:
            return 2.0 * codes[frame - tap][0] + 1.0
        segment, delay = divmod(tap - model.ECHO_TAPS, model.NEXT_TAPS)
        return 2.0 * codes[frame - delay][segment + 1] + 1.0

    for frame in range(len(codes)):
        if frame in restarts:
            since_restart = 0
        delay, mu_echo, mu_next, adapt = settings[frame]
        complete = since_restart >= model.HISTORY_FRAMES

        replica = 0
        if complete:
            total = 0.0
            for tap in range(model.TAPS):
                total += amplitude(tap, frame) * coefficient[tap]
            replica = math.floor((total + 2.0**19) / 2.0**20)
            replica = min(max(replica, -32768), 32767)
        replicas.append(int(replica))

        if complete and adapt and errors_ok[frame]:
            for tap in range(model.TAPS):
                mu = mu_echo if tap < model.ECHO_TAPS else mu_next
                rounding = 2.0**(mu - 1) if mu > 0 else 0.0
                product = float(errors[frame]) * amplitude(tap, frame - delay) * 256.0
                delta = math.floor((product + rounding) / 2.0**mu)
                coefficient[tap] = min(max(coefficient[tap] + delta, -2.0**31), 2.0**31 - 1)
        since_restart += 1

    return replicas, [int(value) for value in coefficient]


def frame_stimulus(rng, frames, coefficient_scale, extreme):
    codes = rng.integers(-16, 16, size=(frames, model.PAIRS))
    if extreme:
        signs = rng.choice([-1, 1], size=model.TAPS)
        coefficients = signs * (2**31 - rng.integers(1, 2**22, size=model.TAPS))
        coefficients = np.clip(coefficients, -2**31, 2**31 - 1)
    else:
        coefficients = rng.integers(-coefficient_scale, coefficient_scale, size=model.TAPS)
    settings = []
    delay, mu_echo, mu_next, adapt = 2, 12, 12, True
    for frame in range(frames):
        if frame % 41 == 0:
            delay = int(rng.integers(2, 5))
        if frame % 37 == 0:
            mu_echo = int(rng.integers(0, 25)) if not extreme else int(rng.integers(0, 3))
            mu_next = int(rng.integers(0, 25)) if not extreme else int(rng.integers(0, 3))
        if frame % 97 == 0:
            adapt = bool(rng.random() < 0.75)
        settings.append((delay, mu_echo, mu_next, adapt))
    errors = rng.integers(-8192, 8192, size=frames)
    errors_ok = rng.random(frames) < 0.85
    return codes, coefficients, settings, errors, errors_ok


def run_frame_model(codes, coefficients, settings, errors, errors_ok, restarts):
    pair = model.PairFrame()
    pair.load_coefficients(coefficients)
    replicas = []
    for frame in range(len(codes)):
        delay, mu_echo, mu_next, adapt = settings[frame]
        pair.load_write(model.ADDRESS_DELAY, delay)
        pair.load_write(model.ADDRESS_MU_ECHO, mu_echo)
        pair.load_write(model.ADDRESS_MU_NEXT, mu_next)
        pair.load_write(model.ADDRESS_CTRL, int(adapt) | (2 if frame in restarts else 0))
        bc_sym = model.pack_symbols(codes[frame])
        replicas.append(pair.frame(bc_sym, int(errors[frame]), bool(errors_ok[frame])))
    return replicas, [int(value) for value in pair.coefficients]


def check_frame_model():
    progress("frame model against the double-precision reference")
    rng = np.random.default_rng(20240)
    cases = [
        ("moderate coefficients", 900, 2**27, False, {0, 520}),
        ("coefficients near full scale", 320, 0, True, {0}),
    ]
    for label, frames, scale, extreme, restarts in cases:
        stimulus = frame_stimulus(rng, frames, scale, extreme)
        started = time.time()
        expected_replicas, expected_coefficients = reference_frames(*stimulus, restarts)
        replicas, coefficients = run_frame_model(*stimulus, restarts)
        replica_mismatches = sum(a != b for a, b in zip(replicas, expected_replicas))
        coefficient_mismatches = sum(a != b for a, b in zip(coefficients, expected_coefficients))
        saturated = sum(abs(value) >= 32767 for value in expected_replicas)
        at_limit = sum(value in (-2**31, 2**31 - 1) for value in expected_coefficients)
        zero_frames = sum(value == 0 for value in expected_replicas)
        figure = (f"{frames} frames, {replica_mismatches} replica and {coefficient_mismatches} "
                  f"coefficient mismatches, {saturated} saturated replicas, "
                  f"{at_limit} coefficients at the 32-bit limit, {zero_frames} zero replicas "
                  f"({time.time() - started:.1f} s)")
        record(f"frame model, {label}", figure, replica_mismatches == 0 and coefficient_mismatches == 0)

    # Check the 256-frame history rule after each restart
    stimulus = frame_stimulus(rng, 600, 2**27, False)
    replicas, _ = run_frame_model(*stimulus, {0, 300})
    early = [frame for frame in range(600) if replicas[frame] != 0 and (frame < 256 or 300 <= frame < 556)]
    late_zero = sum(replicas[frame] == 0 for frame in list(range(256, 300)) + list(range(556, 600)))
    record("history rule", f"{len(early)} nonzero replicas before 256 frames, "
           f"{late_zero} zero replicas after", not early and late_zero < 3)

    # Check the lane step counts and frame lengths
    lengths = {delay: model.frame_length(delay) for delay in (2, 3, 4)}
    steps = {delay: [len(lane) for lane in model.lane_schedule(delay)] for delay in (2, 3, 4)}
    steps_ok = all(steps[d] == [84 + d, 84 + d, 72 + 3 * d] for d in steps)
    lengths_ok = all(lengths[d] == 90 + d and lengths[d] <= 96 for d in lengths)
    record("frame length", f"{lengths} cycles, lane steps {steps}", steps_ok and lengths_ok)


def check_load_port():
    progress("load-port map")
    pair = model.PairFrame()
    failures = []
    pair.load_write(0x000, 0x78)
    pair.load_write(0x001, 0x56)
    pair.load_write(0x002, 0x34)
    if pair.coefficients[0] != 0:
        failures.append("a held byte stored early")
    pair.load_write(0x003, 0x92)
    if pair.coefficients[0] != model.signed(0x92345678, 32):
        failures.append("word not stored on byte 3")
    if [pair.load_read(address) for address in range(4)] != [0x78, 0x56, 0x34, 0x92]:
        failures.append("read-back differs")
    pair.load_write(model.ADDRESS_CTRL, 1)
    pair.load_write(0x007, 0x11)
    if pair.coefficients[1] != 0 or not pair.load_read(model.ADDRESS_STATUS) & model.STATUS_LOAD_DROPPED:
        failures.append("write under adapt not dropped")
    pair.load_write(model.ADDRESS_STATUS, model.STATUS_LOAD_DROPPED)
    if pair.load_read(model.ADDRESS_STATUS) & model.STATUS_LOAD_DROPPED:
        failures.append("status bit 1 not cleared")
    for value in (1, 5, 0xFF):
        pair.load_write(model.ADDRESS_DELAY, value)
    if pair.load_read(model.ADDRESS_DELAY) != 2:
        failures.append("DELAY outside 2 to 4 not ignored")
    pair.load_write(model.ADDRESS_MU_ECHO, 0xE7)
    if pair.load_read(model.ADDRESS_MU_ECHO) != 0x07:
        failures.append("MU_ECHO not 5 bits")
    if pair.load_read(0x3C0) != 0 or pair.load_read(0x406) != 0:
        failures.append("unmapped address reads nonzero")
    record("load-port map", "no faults" if not failures else "; ".join(failures), not failures)


# LMS on the model channel

def lms_run(delay, mu, on_time=True, pairs_up=(0,), frames=LMS_FRAMES, seed=11):
    rng = np.random.default_rng(seed)
    codes = rng.integers(-16, 16, size=(frames, model.PAIRS))
    received = channel.receive(model.amplitude(codes), noise_rms=1.0, rng=rng)
    tails = channel.line_signal(model.amplitude(codes), tails_only=True)

    top = model.TopFrame()
    for pair in pairs_up:
        top.up[pair] = True
        partition = top.pairs[pair]
        partition.load_write(model.ADDRESS_DELAY, delay)
        partition.load_write(model.ADDRESS_MU_ECHO, mu)
        partition.load_write(model.ADDRESS_MU_NEXT, mu)
        partition.load_write(model.ADDRESS_CTRL, 0x3)

    # Model the equalizer's answer time against the deadline of the interface
    latency = error_deadline(delay) - 10 if on_time else error_deadline(delay) + 20
    arrives_in_time = latency < error_deadline(delay)

    errors = np.zeros((frames, model.PAIRS), dtype=np.int64)
    outputs = np.zeros((frames, model.PAIRS), dtype=np.int64)
    late_count = 0
    for frame in range(frames):
        source = frame - delay
        if source >= 0:
            frame_errors = errors[source]
            errors_ok = [arrives_in_time] * model.PAIRS
            late_count += 0 if arrives_in_time else 1
        else:
            frame_errors = None
            errors_ok = None
        replicas = top.frame(codes[frame], frame_errors, errors_ok)
        outputs[frame] = top.output(received[frame], replicas)
        errors[frame] = model.saturate((outputs[frame] + 2) >> 2, 14)

    def residual_db(pair, end, signal=None):
        window = slice(end - WINDOW, end)
        signal = outputs[:, pair] / 4.0 if signal is None else signal[:, pair]
        cancelled = np.mean(signal[window]**2)
        line = np.mean(received[window, pair].astype(np.float64)**2)
        return to_db(cancelled / line)

    ideal = channel.ideal_coefficients()
    summary = {"late": late_count, "pairs": {}}
    for pair in pairs_up:
        partition = top.pairs[pair]
        error = partition.coefficients - ideal
        summary["pairs"][pair] = {
            "at_5000": residual_db(pair, 5000),
            "at_20000": residual_db(pair, frames),
            "floor": residual_db(pair, frames, tails),
            "coefficient_error": to_db(float(np.sum(error.astype(np.float64)**2))
                                       / float(np.sum(ideal.astype(np.float64)**2))),
            "updates": partition.updates,
            "coefficients": partition.coefficients.copy(),
        }
    down = [pair for pair in range(model.PAIRS) if pair not in pairs_up]
    summary["down_lane_nonzero"] = int(np.count_nonzero(outputs[:, down])) if down else 0
    return summary


def check_lms():
    floor = to_db(channel.tail_power() / channel.line_power())
    progress(f"LMS on the model channel, mean tail floor {floor:.1f} dB")
    table = []
    runs = [(2, 4, (0,)), (2, 6, (0, 1, 2)), (2, 8, (0,)),
            (4, 4, (0,)), (4, 6, (0,)), (4, 8, (0,))]
    for delay, mu, pairs_up in runs:
        started = time.time()
        progress(f"  running D = {delay}, MU = {mu}, pairs up {list(pairs_up)}")
        summary = lms_run(delay, mu, pairs_up=pairs_up)
        for pair, figures in summary["pairs"].items():
            falls = (figures["at_5000"] < -3.0 and figures["at_20000"] <= figures["at_5000"] + 0.5
                     and figures["at_20000"] < -10.0)
            reaches_floor = mu > 6 or figures["at_20000"] < figures["floor"] + 1.0
            expected_updates = LMS_FRAMES - model.HISTORY_FRAMES
            passed = falls and reaches_floor and figures["updates"] == expected_updates
            table.append((delay, mu, pair, figures["at_5000"], figures["at_20000"],
                          figures["floor"], figures["coefficient_error"]))
            record(f"LMS D = {delay} MU = {mu} pair {pair}",
                   f"residual {figures['at_5000']:.1f} dB at 5,000 and "
                   f"{figures['at_20000']:.1f} dB at 20,000 symbols (tail floor "
                   f"{figures['floor']:.1f} dB), coefficient error "
                   f"{figures['coefficient_error']:.1f} dB, {figures['updates']} updates "
                   f"({time.time() - started:.1f} s)", passed)
        if len(pairs_up) < model.PAIRS:
            record(f"LMS D = {delay} MU = {mu} down lanes",
                   f"{summary['down_lane_nonzero']} nonzero samples on down lanes",
                   summary["down_lane_nonzero"] == 0)

    # Show the reset step size from zero, as a figure only
    progress("  running D = 2, MU = 12 (reset value), figure only")
    figures = lms_run(2, 12)["pairs"][0]
    table.append((2, 12, 0, figures["at_5000"], figures["at_20000"],
                  figures["floor"], figures["coefficient_error"]))

    progress("  running D = 2, MU = 6 with every error late")
    summary = lms_run(2, 6, on_time=False)
    figures = summary["pairs"][0]
    unchanged = not np.any(figures["coefficients"]) and figures["updates"] == 0
    flat = abs(figures["at_5000"]) < 0.1 and abs(figures["at_20000"]) < 0.1
    record("LMS with late errors",
           f"{summary['late']} late errors, {figures['updates']} updates, residual "
           f"{figures['at_5000']:.2f} dB at 5,000 and {figures['at_20000']:.2f} dB at 20,000 symbols",
           unchanged and flat and summary["late"] == LMS_FRAMES - 2)
    return floor, table


def check_trainer():
    path = os.path.join(MODEL_DIR, "trainer_model.py")
    if not os.path.exists(path):
        progress("trainer model: model/trainer_model.py not present, not run")
        return
    progress("trainer model: running model/trainer_model.py")
    started = time.time()
    try:
        completed = subprocess.run([sys.executable, path], timeout=TRAINER_TIMEOUT)
        code = completed.returncode
    except subprocess.TimeoutExpired:
        code = "timeout"
    record("trainer model", f"exit {code} ({time.time() - started:.0f} s)", code == 0)


# Typed-in figures for a testbench

def lfsr_codes(seed, count):
    state = seed & 0x7FFF or 0x7FFF
    codes = []
    for _ in range(count):
        for _ in range(5):
            state = ((state << 1) & 0x7FFF) | (((state >> 14) ^ (state >> 13)) & 1)
        codes.append(model.signed(state & 0x1F, 5))
    return codes


def print_vectors(seed, frames=8):
    first = model.HISTORY_FRAMES
    total = first + frames
    flat = lfsr_codes(seed, model.PAIRS * total)
    codes = np.array(flat).reshape(total, model.PAIRS)
    received = channel.receive(model.amplitude(codes))
    ideal = channel.ideal_coefficients()

    top = model.TopFrame()
    for pair in range(model.PAIRS):
        top.up[pair] = True
        top.pairs[pair].load_coefficients(ideal)
        top.pairs[pair].load_write(model.ADDRESS_MU_ECHO, 8)
        top.pairs[pair].load_write(model.ADDRESS_MU_NEXT, 8)
        top.pairs[pair].load_write(model.ADDRESS_CTRL, 0x2)

    print(f"# seed 0x{seed & 0x7FFF:04x}: vector n holds s[4n + q] in pair q, "
          "s from the training LFSR started at the seed")
    print("# partitions loaded with the ideal coefficients, D = 2, MU_ECHO = MU_NEXT = 8, adapt 0")
    print("# receive from the model channel with no far-end signal or noise")
    for frame in range(4):
        print(f"SYMBOLS n={frame} codes={[int(code) for code in codes[frame]]} "
              f"bc_sym_pair0=0x{model.rotate_for_pair(codes[frame], 0):05x}")
    for tap in (2, 3, 4, 100, 167, 170, 171, 194, 218, 239):
        print(f"COEF tap={tap} value=0x{int(ideal[tap]) & 0xFFFFFFFF:08x} ({int(ideal[tap])})")

    # Run adapt off to the first complete frame, then adapt on with a fixed error
    for frame in range(total):
        if frame == first + frames // 2:
            for pair in range(model.PAIRS):
                top.pairs[pair].load_write(model.ADDRESS_CTRL, 0x1)
        errors = [100, -100, 1000, 0]
        replicas = top.frame(codes[frame], errors, [True] * model.PAIRS)
        if frame >= first:
            outputs = top.output(received[frame], replicas)
            for pair in range(model.PAIRS):
                print(f"FRAME n={frame} pair={pair} r={int(received[frame, pair])} "
                      f"replica={replicas[pair]} out={outputs[pair]}")
    print(f"# adapt set before frame {first + frames // 2}, errors {errors} on every frame")
    for pair in range(model.PAIRS):
        values = ", ".join(f"{tap}: {int(top.pairs[pair].coefficients[tap])}" for tap in (2, 100, 170, 239))
        print(f"COEF_AFTER pair={pair} {values}")


def print_table(floor, table):
    print()
    print(f"LMS residual in dB against the uncancelled line (mean tail floor {floor:.1f} dB)")
    print(f"{'D':>3} {'MU':>3} {'pair':>4} {'5,000':>8} {'20,000':>8} {'floor':>8} {'coef err':>9}")
    for delay, mu, pair, at_5000, at_20000, window_floor, coefficient_error in table:
        print(f"{delay:>3} {mu:>3} {pair:>4} {at_5000:>8.1f} {at_20000:>8.1f} "
              f"{window_floor:>8.1f} {coefficient_error:>9.1f}")
    print()
    print(f"{'check':<40} result")
    for name, _, passed in results:
        print(f"{name:<40} {'pass' if passed else 'FAIL'}")


def main():
    parser = argparse.ArgumentParser(description="Run the canceller model checks.")
    parser.add_argument("--vectors", type=lambda text: int(text, 0), metavar="SEED",
                        help="print testbench figures for this seed and stop")
    arguments = parser.parse_args()
    if arguments.vectors is not None:
        print_vectors(arguments.vectors)
        return 0

    check_frame_model()
    check_load_port()
    floor, table = check_lms()
    check_trainer()
    print_table(floor, table)

    failed = sum(not passed for _, _, passed in results)
    print(f"{len(results) - failed} passed, {failed} failed")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
