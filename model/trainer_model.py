#!/usr/bin/env python3
"""Trainer reference model"""

import argparse
import os
import sys

os.environ.setdefault("OPENBLAS_NUM_THREADS", "2")
os.environ.setdefault("OMP_NUM_THREADS", "2")

import numpy as np

# Problem size
ECHO_TAPS = 168
NEXT_TAPS = 24
GUARD = 8
ORDER = ECHO_TAPS + 3 * NEXT_TAPS + 3 * GUARD
ENTRIES = ORDER + 1
WORDS = (ENTRIES + 1) // 2
CAPTURE = 512
CAPTURE_FIRST = 320
DELTA = 256

# Fixed-point formats (fraction bits)
F_A = 29
F_GAIN = 32
F_W = 24
F_ERR = 21
F_M = 21
F_PHI = 30
F_EF = 11
F_DEN = 29
F_RHO = 24
F_SIGMA = 21
F_E = 16
ONE_A = 1 << F_A

# Shifts of each operation, fixed by the formats above
SHIFT_A = F_GAIN + F_ERR - F_A
SHIFT_GAIN = F_A + F_PHI - F_GAIN
SHIFT_B = F_RHO
SHIFT_SPLIT = F_A
SHIFT_W = F_GAIN + F_E - F_W
SHIFT_EPS = F_M
SHIFT_ENERGY = 2 * F_ERR - F_EF
SHIFT_PHI = F_PHI - F_ERR + F_EF
SHIFT_DEN = F_GAIN + F_ERR - F_DEN
SHIFT_SIGMA = F_RHO + F_ERR - F_SIGMA
assert F_RHO + F_A == F_SIGMA + F_GAIN, "the three products of the B update must align"

# Windows this close to the order lose accuracy in the recursion
NEAR_ORDER = (248, 280)

# Schedule constants, shared with the RTL
PROLOGUE_CYCLES = 8
EPILOGUE_CYCLES = 4
SCALAR_CYCLES = 128
LOAD_CYCLES_PER_TAP = 8


def sat32(value):
    return max(-(1 << 31), min((1 << 31) - 1, value))


def rnd(value, shift):
    return sat32((value + (1 << (shift - 1))) >> shift)


def divide(numerator, divisor):
    """Signed quotient truncated toward zero and saturated to 32 bits"""
    quotient = abs(numerator) // divisor
    quotient = min(quotient, (1 << 31) - 1)
    return -quotient if numerator < 0 else quotient


def window_length(window):
    if window == 0 or window > 512:
        return 512
    return max(window, 64)


# Training sequence
def training_codes(count):
    state = 0x7FFF
    codes = []
    for _ in range(count):
        for _ in range(5):
            state = ((state << 1) & 0x7FFF) | (((state >> 14) ^ (state >> 13)) & 1)
        code = state & 31
        codes.append(code - 32 if code >= 16 else code)
    return np.array(codes, dtype=np.int64)


CODES = training_codes(CAPTURE_FIRST + CAPTURE + 8)


def amplitude(n):
    if n < 0:
        return 1
    return int(2 * CODES[n] + 1)


# Model channel
def echo_response():
    response = np.zeros(190)
    for delay in range(2, 190):
        response[delay] = 30 * 0.97 ** (delay - 2) * np.cos(0.13 * (delay - 2))
    return response


def next_response():
    response = np.zeros((3, 42))
    for j in range(3):
        for k in range(2, 42):
            response[j][k] = 8 * 0.91 ** (k - 2) * np.cos(0.4 * (k - 2) + 0.7 * (j + 1))
    return response


def next_offset(j, guard=GUARD):
    return ECHO_TAPS + guard + (NEXT_TAPS + guard) * j


def make_capture(seed=1, guard=GUARD, noise=2):
    """Receive samples of the pair under training for n = 320 to 831"""
    echo = echo_response()
    crosstalk = next_response()
    rng = np.random.default_rng(seed)
    samples = []
    for c in range(CAPTURE):
        n = CAPTURE_FIRST + c
        value = sum(echo[d] * amplitude(n - d) for d in range(len(echo)))
        for j in range(3):
            offset = next_offset(j, guard)
            value += sum(crosstalk[j][k] * amplitude(n - offset - k) for k in range(42))
        value = max(-8192, min(8191, int(np.floor(value + 0.5))))
        if noise:
            value += int(rng.integers(-noise, noise + 1))
        samples.append(max(-8192, min(8191, value)))
    return np.array(samples, dtype=np.int64)


# Regressor
def first_step(length):
    return 249 - length


def regressor_source(length):
    """Amplitude u(t) of capture index t, zero before the first step"""
    start = first_step(length)
    table = {}

    def u(t):
        if t < start:
            return 0
        if t not in table:
            table[t] = amplitude(CAPTURE_FIRST + t)
        return table[t]

    return u


def regressor(u, t, size=ENTRIES):
    return np.array([u(t - i) for i in range(size)], dtype=np.int64)


# Tap mapping
def composite_index(tap):
    if tap < ECHO_TAPS:
        return tap
    j, k = divmod(tap - ECHO_TAPS, NEXT_TAPS)
    return next_offset(j) + k


def true_taps():
    echo = echo_response()
    crosstalk = next_response()
    taps = np.zeros(240)
    taps[:ECHO_TAPS] = echo[:ECHO_TAPS]
    for j in range(3):
        taps[ECHO_TAPS + 24 * j:ECHO_TAPS + 24 * (j + 1)] = crosstalk[j][:24]
    return taps


# Fixed-point solve
def _update(init, init_shift, terms, shift):
    total = np.array([int(v) << init_shift for v in init], dtype=object) if init is not None else 0
    for vector, scalar in terms:
        total = total + vector * scalar
    return np.array([rnd(int(v), shift) for v in total], dtype=object)


def _inner(vector, stream):
    return int(np.dot(np.array(vector, dtype=np.int64), stream))


def solve_fixed(capture, window=512, trace=None):
    """Run the fixed-point recursion; returns the weight vector (F_W) and stats"""
    length = window_length(window)
    u = regressor_source(length)
    start = first_step(length)
    zero = np.zeros(ENTRIES, dtype=object)

    # Initial vectors, written by the first pass
    a_vec = zero.copy()
    a_vec[0] = ONE_A
    b_vec = zero.copy()
    b_vec[ORDER] = ONE_A
    k_vec = zero.copy()
    g_vec = zero.copy()
    w_vec = zero.copy()
    energy = DELTA << F_EF
    scalars = dict(eta1=0, eta2=0, phi1=0, phi2=0, rho=1 << F_RHO, sigma1=0, sigma2=0,
                   kappa1=0, kappa2=0, e1=0, e2=0)
    stats = dict(saturated=0, energy_min=energy, steps=0)

    # Only the samples of the final window carry data
    def sample(t):
        return int(capture[t]) if t >= CAPTURE - length else 0

    for c in range(start - 1, CAPTURE):
        s = scalars
        ks = np.concatenate([[0], k_vec[:-1]])
        gs = np.concatenate([[0], g_vec[:-1]])
        a_new = _update(a_vec, SHIFT_A, [(ks, -s["eta1"]), (gs, s["eta2"])], SHIFT_A)
        big_k = _update(ks, SHIFT_GAIN, [(a_new, s["phi1"])], SHIFT_GAIN)
        big_g = _update(gs, SHIFT_GAIN, [(a_new, s["phi2"])], SHIFT_GAIN)
        b_new = _update(None, 0, [(b_vec, s["rho"]), (big_k, -s["sigma1"]), (big_g, s["sigma2"])],
                        SHIFT_B)
        b_new[ORDER] = ONE_A
        k_new = _update(big_k, SHIFT_SPLIT, [(b_new, -s["kappa1"])], SHIFT_SPLIT)
        g_new = _update(big_g, SHIFT_SPLIT, [(b_new, -s["kappa2"])], SHIFT_SPLIT)
        k_new[ORDER] = 0
        g_new[ORDER] = 0
        w_new = _update(w_vec, SHIFT_W, [(k_new, s["e1"]), (g_new, -s["e2"])], SHIFT_W)
        w_new[ORDER] = 0
        for vec in (a_new, big_k, big_g, b_new, k_new, g_new, w_new):
            stats["saturated"] += sum(1 for v in vec if v in ((1 << 31) - 1, -(1 << 31)))
        a_vec, b_vec, k_vec, g_vec, w_vec = a_new, b_new, k_new, g_new, w_new

        # Inner products for the next step
        x_new = regressor(u, c + 1)
        x_old = regressor(u, c + 1 - length)
        x_now = regressor(u, c)
        x_gone = regressor(u, c - length)
        sums = dict(eta1=_inner(a_vec, x_new), eta2=_inner(a_vec, x_old),
                    zeta1=_inner(b_vec, x_new), zeta2=_inner(b_vec, x_old),
                    m11=_inner(k_vec, x_now), m12=_inner(g_vec, x_now), m22=_inner(g_vec, x_gone),
                    y1=_inner(w_vec, x_new), y2=_inner(w_vec, x_old))
        if c == CAPTURE - 1:
            break
        stats["steps"] += 1
        if trace is not None:
            trace.append(dict(c=c, sums=dict(sums)))

        # Scalar phase of step c + 1
        step = c + 1
        eta1 = rnd(sums["eta1"], F_A - F_ERR)
        eta2 = rnd(sums["eta2"], F_A - F_ERR)
        zeta1 = rnd(sums["zeta1"], F_A - F_ERR)
        zeta2 = rnd(sums["zeta2"], F_A - F_ERR)
        m11 = rnd(sums["m11"], F_GAIN - F_M)
        m12 = rnd(sums["m12"], F_GAIN - F_M)
        m22 = rnd(sums["m22"], F_GAIN - F_M)
        e1 = rnd((sample(step) << F_W) - sums["y1"], F_W - F_E)
        e2 = rnd(-sums["y2"], F_W - F_E)
        eps1 = rnd((eta1 << SHIFT_EPS) - m11 * eta1 + m12 * eta2, SHIFT_EPS)
        eps2 = rnd((eta2 << SHIFT_EPS) + m22 * eta2 - m12 * eta1, SHIFT_EPS)
        energy = max(1, rnd((energy << SHIFT_ENERGY) + eta1 * eps1 - eta2 * eps2, SHIFT_ENERGY))
        phi1 = divide(eps1 << SHIFT_PHI, energy)
        phi2 = divide(eps2 << SHIFT_PHI, energy)
        last_a = rnd((int(a_vec[ORDER]) << SHIFT_A) - int(k_vec[ORDER - 1]) * eta1
                     + int(g_vec[ORDER - 1]) * eta2, SHIFT_A)
        kappa1 = rnd((int(k_vec[ORDER - 1]) << SHIFT_GAIN) + last_a * phi1, SHIFT_GAIN)
        kappa2 = rnd((int(g_vec[ORDER - 1]) << SHIFT_GAIN) + last_a * phi2, SHIFT_GAIN)
        den = max(1, rnd((1 << (F_GAIN + F_ERR)) - kappa1 * zeta1 + kappa2 * zeta2, SHIFT_DEN))
        rho = divide(1 << (F_RHO + F_DEN), den)
        sigma1 = rnd(rho * zeta1, SHIFT_SIGMA)
        sigma2 = rnd(rho * zeta2, SHIFT_SIGMA)
        scalars = dict(eta1=eta1, eta2=eta2, phi1=phi1, phi2=phi2, rho=rho, sigma1=sigma1,
                       sigma2=sigma2, kappa1=kappa1, kappa2=kappa2, e1=e1, e2=e2)
        stats["energy_min"] = min(stats["energy_min"], energy)
        if trace is not None:
            trace[-1]["scalars"] = dict(scalars, energy=energy, eps1=eps1, eps2=eps2, den=den)
    return np.array([int(v) for v in w_vec[:ORDER]], dtype=np.int64), stats


# Double-precision references
def solve_double(capture, window=512, delta=DELTA):
    """Same recursion in double precision"""
    length = window_length(window)
    u = regressor_source(length)
    start = first_step(length)
    a_vec = np.zeros(ENTRIES)
    a_vec[0] = 1
    b_vec = np.zeros(ENTRIES)
    b_vec[ORDER] = 1
    k_vec = np.zeros(ORDER)
    g_vec = np.zeros(ORDER)
    w_vec = np.zeros(ORDER)
    energy = float(delta)
    m11 = m12 = m22 = 0.0
    for c in range(start, CAPTURE):
        x1 = regressor(u, c).astype(float)
        x2 = regressor(u, c - length).astype(float)
        d1 = capture[c] if c >= CAPTURE - length else 0
        d2 = 0
        eta1, eta2 = a_vec @ x1, a_vec @ x2
        zeta1, zeta2 = b_vec @ x1, b_vec @ x2
        eps1 = eta1 - m11 * eta1 + m12 * eta2
        eps2 = eta2 - m12 * eta1 + m22 * eta2
        energy += eta1 * eps1 - eta2 * eps2
        ks = np.concatenate([[0], k_vec])
        gs = np.concatenate([[0], g_vec])
        a_vec = a_vec - ks * eta1 + gs * eta2
        big_k = ks + a_vec * eps1 / energy
        big_g = gs + a_vec * eps2 / energy
        den = 1 - big_k[ORDER] * zeta1 + big_g[ORDER] * zeta2
        b_vec = (b_vec - big_k * zeta1 + big_g * zeta2) / den
        b_vec[ORDER] = 1
        e1 = d1 - w_vec @ x1[:ORDER]
        e2 = d2 - w_vec @ x2[:ORDER]
        k_vec = (big_k - b_vec * big_k[ORDER])[:ORDER]
        g_vec = (big_g - b_vec * big_g[ORDER])[:ORDER]
        w_vec = w_vec + k_vec * e1 - g_vec * e2
        m11 = k_vec @ x1[:ORDER]
        m12 = g_vec @ x1[:ORDER]
        m22 = g_vec @ x2[:ORDER]
    return w_vec


def solve_direct(capture, window=512, delta=DELTA, order=ORDER, offsets=None):
    """Regularized least squares over the window, solved directly"""
    length = window_length(window)
    rows = []
    for t in range(CAPTURE - length, CAPTURE):
        n = CAPTURE_FIRST + t
        rows.append([amplitude(n - m) for m in range(order)])
    x = np.array(rows, dtype=float)
    d = np.array(capture[CAPTURE - length:], dtype=float)
    return np.linalg.solve(delta * np.eye(order) + x.T @ x, x.T @ d)


# Loaded coefficients
def coefficient(weight):
    """Coefficient word from a weight in F_W: round(4 w 2^20), saturated"""
    return rnd(int(weight), F_W - 22)


def coefficients(capture, window=512):
    """The 240 coefficient words loaded for a capture"""
    weights, _ = solve_fixed(capture, window)
    return [coefficient(weights[composite_index(tap)]) for tap in range(240)]


def load_bytes(words):
    data = []
    for word in words:
        value = word & 0xFFFFFFFF
        data.extend((value >> (8 * b)) & 0xFF for b in range(4))
    return data


# Memory map and schedule
MEMORY_MAP = [
    ("forward predictor A", 0, 0, WORDS),
    ("weights w, words 0 to 66", 0, WORDS, 67),
    ("backward predictor B", 1, 0, WORDS),
    ("weights w, words 67 to 132", 1, WORDS, WORDS - 67),
    ("update gain k", 2, 0, WORDS),
    ("capture words 0 to 63", 2, 0xC0, 64),
    ("downdate gain g", 3, 0, WORDS),
    ("capture words 64 to 127", 3, 0xC0, 64),
]


def check_memory_map():
    used = [[0] * 256 for _ in range(4)]
    for _, sram, base, size in MEMORY_MAP:
        for address in range(base, base + size):
            if address > 255:
                return False
            used[sram][address] += 1
    return all(count <= 1 for bank in used for count in bank)


def groups(columns):
    return (WORDS + columns - 1) // columns


def step_cycles(columns):
    """Cycles of one capture symbol: scalar phase and one fused pass"""
    return SCALAR_CYCLES + pass_cycles(columns)


def pass_accesses(columns):
    """Largest number of accesses to one SRAM in one group"""
    return 4 * columns


def group_cycles(columns):
    """Group period; three columns need one more cycle to load g for the next group"""
    return 31 if columns == 3 else 30


def pass_cycles(columns):
    return PROLOGUE_CYCLES + groups(columns) * group_cycles(columns) + EPILOGUE_CYCLES


def solve_cycles(columns, window=512):
    """Cycles from start to the last coefficient byte, with ld_ready held at 1"""
    length = window_length(window)
    steps = CAPTURE - first_step(length)
    setup = (570 - length) + length
    load = 240 * LOAD_CYCLES_PER_TAP + 1
    return setup + pass_cycles(columns) + steps * (step_cycles(columns) + 1) + load


# Checks
def report(rows, header):
    widths = [max(len(str(r[i])) for r in rows + [header]) for i in range(len(header))]
    line = "  ".join(h.ljust(w) for h, w in zip(header, widths))
    print(line)
    print("  ".join("-" * w for w in widths))
    for row in rows:
        print("  ".join(str(v).ljust(w) for v, w in zip(row, widths)))


def write_vectors(directory, capture, window, columns):
    os.makedirs(directory, exist_ok=True)
    words = coefficients(capture, window)
    with open(os.path.join(directory, "capture.hex"), "w") as handle:
        for value in capture:
            handle.write(f"{int(value) & 0x3FFF:04x}\n")
    with open(os.path.join(directory, "bytes.hex"), "w") as handle:
        for value in load_bytes(words):
            handle.write(f"{value:02x}\n")
    trace = []
    solve_fixed(capture, window, trace)
    names = ("eta1", "eta2", "phi1", "phi2", "rho", "sigma1", "sigma2", "kappa1", "kappa2", "e1", "e2", "energy")
    with open(os.path.join(directory, "trace.txt"), "w") as handle:
        for entry in trace:
            values = " ".join(str(entry["scalars"][name]) for name in names if "scalars" in entry)
            if values:
                handle.write(f"{entry['c'] + 1} {values}\n")
    with open(os.path.join(directory, "params.txt"), "w") as handle:
        handle.write(f"{window_length(window)} {step_cycles(columns)}\n")
    print(f"wrote vectors for window {window_length(window)} and {columns} columns to {directory}")


def main():
    parser = argparse.ArgumentParser(description="trainer reference model")
    parser.add_argument("--write-vectors", metavar="DIR")
    parser.add_argument("--window", type=int, default=512)
    parser.add_argument("--columns", type=int, default=2)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--quick", action="store_true", help="skip the short windows")
    parser.add_argument("--noise", type=int, default=2, help="uniform noise from -N to N")
    args = parser.parse_args()

    capture = make_capture(seed=args.seed, noise=args.noise)
    if args.write_vectors:
        write_vectors(args.write_vectors, capture, args.window, args.columns)
        return 0

    failures = []

    def check(name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            failures.append(name)

    print(f"capture of {CAPTURE} samples, largest |r| = {np.abs(capture).max()}")

    # Accuracy at every window
    truth = true_taps()
    windows = [512] if args.quick else [512, 384, 320, 264, 200, 128, 64]
    rows = []
    for window in windows:
        print(f"solving window {window}")
        fixed, stats = solve_fixed(capture, window)
        direct = solve_direct(capture, window)
        error_direct = np.abs(fixed / 2.0 ** F_W - direct).max()
        exact = np.array([direct[composite_index(tap)] for tap in range(240)])
        loaded = np.array([coefficients_from(fixed, tap) for tap in range(240)]) / 2.0 ** 22
        error_exact = np.abs(exact - truth).max()
        error_truth = np.abs(loaded - truth)
        checked = not NEAR_ORDER[0] <= window <= NEAR_ORDER[1]
        rows.append([window, stats["steps"] + 1, f"{error_direct:.2e}", f"{error_exact:.3f}",
                     f"{error_truth[:ECHO_TAPS].max():.3f}", f"{error_truth[ECHO_TAPS:].max():.3f}",
                     stats["saturated"], "yes" if checked else "no"])
        check(f"window {window} no saturation", stats["saturated"] == 0,
              f"{stats['saturated']} saturated entries")
        if checked:
            check(f"window {window} against direct solution", error_direct <= 0.1 * error_exact,
                  f"largest weight error {error_direct:.2e}, a tenth of the exact solution's "
                  f"error is {0.1 * error_exact:.2e} receive LSB per unit amplitude")
        if window == 512:
            check("window 512 arithmetic error", error_direct < 2e-3, f"{error_direct:.2e}")
            double = solve_double(capture, window)
            check("double recursion against direct solution", np.abs(double - direct).max() < 1e-8,
                  f"{np.abs(double - direct).max():.2e}")
            bound, interference = error_bound(window, noise=2)
            worst = int(np.argmax(error_truth - bound))
            check("loaded taps against channel", bool(np.all(error_truth <= bound)),
                  f"tap {worst} error {error_truth[worst]:.3f} against bound {bound[worst]:.3f}, "
                  f"largest error {error_truth.max():.3f}, largest bound {bound.max():.3f}")
            print(f"interference outside the model: {interference:.0f} LSB^2")
            plain = solve_direct(capture, window, delta=1e-6)
            print(f"regularization shift at window 512: {np.abs(plain - direct).max():.3f}")
    report(rows, ["window", "steps", "fixed vs direct", "direct vs channel", "echo vs channel",
                  "NEXT vs channel", "saturated", "checked"])

    # Guard taps
    print("solving without guard taps")
    no_guard = make_capture(seed=args.seed, guard=0)
    plain = solve_direct(no_guard, 512, order=240)
    guarded = solve_direct(capture, 512)
    bound = error_bound(512)[0]
    plain_error = np.array([abs(plain[t] - truth[t]) for t in range(ECHO_TAPS, 240)])
    guarded_error = np.array([abs(guarded[composite_index(t)] - truth[t]) for t in range(ECHO_TAPS, 240)])
    plain_rms = float(np.sqrt(np.mean(plain_error ** 2)))
    guarded_rms = float(np.sqrt(np.mean(guarded_error ** 2)))
    outside = int(np.sum(plain_error > bound[ECHO_TAPS:]))
    check("NEXT taps wrong without guard taps", plain_rms > 1.5 * guarded_rms and outside > 0,
          f"NEXT error rms {plain_rms:.3f} and largest {plain_error.max():.3f} without guards, "
          f"rms {guarded_rms:.3f} and largest {guarded_error.max():.3f} with them, "
          f"{outside} taps outside the bound")

    # Memory and schedule
    check("memory map fits", check_memory_map(),
          f"{sum(size for *_, size in MEMORY_MAP)} of 1024 words")
    rows = []
    for columns in (1, 2, 3):
        limit = 8000 // columns
        cycles = step_cycles(columns)
        rows.append([columns, groups(columns), pass_accesses(columns), cycles, limit,
                     "meets" if cycles <= limit else "misses", solve_cycles(columns)])
    report(rows, ["columns", "groups", "accesses per SRAM", "cycles per symbol", "limit", "result",
                  "solve cycles at 512"])
    for row in rows:
        check(f"{row[0]} columns within limit", row[3] <= row[4], f"{row[3]} against {row[4]}")

    print(f"{len(failures)} failed")
    return 1 if failures else 0


def coefficients_from(weights, tap):
    return coefficient(weights[composite_index(tap)])


def composite_response(order=ORDER, guard=GUARD):
    """Response seen on each composite index, and the part past the order"""
    echo = echo_response()
    crosstalk = next_response()
    inside = np.zeros(order)
    outside = []
    inside[:len(echo)] += echo
    for j in range(3):
        for k in range(42):
            index = next_offset(j, guard) + k
            if index < order:
                inside[index] += crosstalk[j][k]
            else:
                outside.append(crosstalk[j][k])
    return inside, np.array(outside)


def error_bound(window=512, noise=2, sigmas=4.0, arithmetic=2e-3):
    """Largest expected error of each loaded tap against the channel"""
    length = window_length(window)
    inside, outside = composite_response()
    rows = [[amplitude(CAPTURE_FIRST + t - m) for m in range(ORDER)] for t in range(CAPTURE - length, CAPTURE)]
    x = np.array(rows, dtype=float)
    gram = x.T @ x
    inverse = np.linalg.inv(DELTA * np.eye(ORDER) + gram)
    ridge = inverse @ gram @ inside - inside
    power = float(np.mean(x[:, 0] ** 2))
    interference = power * float(np.sum(outside ** 2)) + (noise * (noise + 1) / 3.0) + 1 / 12
    spread = np.sqrt(interference * np.diag(inverse @ gram @ inverse))
    truth = true_taps()
    bound = np.zeros(240)
    for tap in range(240):
        m = composite_index(tap)
        bias = inside[m] - truth[tap] + ridge[m]
        bound[tap] = abs(bias) + sigmas * spread[m] + arithmetic
    return bound, interference


if __name__ == "__main__":
    sys.exit(main())
