# Model channel

import numpy as np

ECHO_TAPS = 168
NEXT_TAPS = 24
NEXT_SEGMENTS = 3
PAIRS = 4
BULK_DELAY = 2
ECHO_SPAN = 190
NEXT_SPAN = 42
COEFFICIENT_SCALE = 4 * 2**20
RECEIVE_MIN = -(2**13)
RECEIVE_MAX = 2**13 - 1


def echo_response():
    delay = np.arange(ECHO_SPAN)
    shifted = delay - BULK_DELAY
    response = 30.0 * 0.97**shifted * np.cos(0.13 * shifted)
    return np.where(delay >= BULK_DELAY, response, 0.0)


def next_response():
    delay = np.arange(NEXT_SPAN)
    shifted = delay - BULK_DELAY
    rows = []
    for segment in range(NEXT_SEGMENTS):
        response = 8.0 * 0.91**shifted * np.cos(0.4 * shifted + 0.7 * (segment + 1))
        rows.append(np.where(delay >= BULK_DELAY, response, 0.0))
    return np.array(rows)


def round_nearest(value):
    return np.floor(np.asarray(value) + 0.5).astype(np.int64)


def ideal_coefficients():
    coefficients = np.zeros(ECHO_TAPS + NEXT_SEGMENTS * NEXT_TAPS, dtype=np.int64)
    coefficients[:ECHO_TAPS] = round_nearest(COEFFICIENT_SCALE * echo_response()[:ECHO_TAPS])
    crosstalk = next_response()
    for segment in range(NEXT_SEGMENTS):
        start = ECHO_TAPS + NEXT_TAPS * segment
        coefficients[start:start + NEXT_TAPS] = round_nearest(
            COEFFICIENT_SCALE * crosstalk[segment, :NEXT_TAPS])
    return coefficients


def tail_power():
    # Power per unit amplitude variance that no tap can reach
    echo = echo_response()[ECHO_TAPS:]
    crosstalk = next_response()[:, NEXT_TAPS:]
    return float(np.sum(echo**2) + np.sum(crosstalk**2))


def line_power():
    return float(np.sum(echo_response()**2) + np.sum(next_response()**2))


def line_signal(amplitudes, idle_code=0, tails_only=False):
    # Pad the start with the idle code, which the converter sends before the link starts
    amplitudes = np.asarray(amplitudes, dtype=np.float64)
    frames = amplitudes.shape[0]
    idle = np.full((ECHO_SPAN, PAIRS), 2.0 * idle_code + 1.0)
    padded = np.vstack([idle, amplitudes])
    echo = echo_response()
    crosstalk = next_response()

    # Keep only the part of each response that no tap reaches
    if tails_only:
        echo[:ECHO_TAPS] = 0.0
        crosstalk[:, :NEXT_TAPS] = 0.0
    signal = np.zeros((frames, PAIRS))
    for pair in range(PAIRS):
        total = np.convolve(padded[:, pair], echo)
        for segment in range(NEXT_SEGMENTS):
            source = (pair + 1 + segment) % PAIRS
            contribution = np.convolve(padded[:, source], crosstalk[segment])
            total[:contribution.size] += contribution
        signal[:, pair] = total[ECHO_SPAN:ECHO_SPAN + frames]
    return signal


def receive(amplitudes, far_end=None, noise_rms=0.0, rng=None, idle_code=0):
    signal = line_signal(amplitudes, idle_code)
    if far_end is not None:
        signal = signal + np.asarray(far_end, dtype=np.float64)
    if noise_rms > 0.0:
        rng = rng if rng is not None else np.random.default_rng(0)
        signal = signal + rng.normal(0.0, noise_rms, signal.shape)
    return np.clip(round_nearest(signal), RECEIVE_MIN, RECEIVE_MAX)
