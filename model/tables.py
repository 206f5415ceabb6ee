# Batis-DUC fixed tables
import math

import numpy as np

FILTER_TAPS = 31
FILTER_CUTOFFS = (0.42, 0.38, 0.345, 0.31)
FILTER_BETAS = (3.0, 5.0, 6.5, 8.0)
INTERP_TAPS = 18
SINE_ENTRIES = 256
FFT_POINTS = 512


def quantize_sum(taps, total):
    # Round to integers, then move the rounding error onto the centre taps
    values = [int(round(t)) for t in taps]
    error = total - sum(values)
    centre = len(values) // 2
    order = sorted(range(len(values)), key=lambda k: abs(k - centre + 0.5 * (len(values) % 2 == 0)))
    step = 1 if error > 0 else -1
    index = 0
    while error != 0:
        values[order[index % len(order)]] += step
        error -= step
        index += 1
    return values


def channel_filter_sets():
    sets = []
    for cutoff, beta in zip(FILTER_CUTOFFS, FILTER_BETAS):
        n = np.arange(FILTER_TAPS) - (FILTER_TAPS - 1) / 2
        ideal = cutoff * np.sinc(cutoff * n)
        taps = ideal * np.kaiser(FILTER_TAPS, beta)
        taps = taps / taps.sum() * 32768
        values = quantize_sum(list(taps), 32768)
        # keep exact symmetry
        for k in range(FILTER_TAPS // 2):
            values[FILTER_TAPS - 1 - k] = values[k]
        drift = 32768 - sum(values)
        values[FILTER_TAPS // 2] += drift
        sets.append(values)
    return sets


def interp_taps():
    n = np.arange(INTERP_TAPS) - (INTERP_TAPS - 1) / 2
    ideal = np.sinc(n / 3.0) / 3.0
    taps = ideal * np.kaiser(INTERP_TAPS, 4.0)
    values = []
    for phase in range(3):
        polyphase = taps[phase::3]
        polyphase = polyphase / polyphase.sum() * 32768
        values.append(quantize_sum(list(polyphase), 32768))
    prototype = [0] * INTERP_TAPS
    for phase in range(3):
        for j in range(INTERP_TAPS // 3):
            prototype[3 * j + phase] = values[phase][j]
    return prototype


def sine_table():
    return [int(round(32767 * math.sin(2 * math.pi * (i + 0.5) / (4 * SINE_ENTRIES)))) for i in range(SINE_ENTRIES)]


def twiddle_table():
    table = []
    for k in range(FFT_POINTS):
        real = int(round(32767 * math.cos(2 * math.pi * k / FFT_POINTS)))
        imag = int(round(-32767 * math.sin(2 * math.pi * k / FFT_POINTS)))
        table.append((real, imag))
    return table


def hann_window():
    # Round half up, with the cosine exact at the quarter points so the window stays symmetric
    window = []
    for n in range(FFT_POINTS):
        cosine = 0.0 if n % (FFT_POINTS // 2) == FFT_POINTS // 4 else math.cos(2 * math.pi * n / FFT_POINTS)
        window.append(math.floor(65535 * 0.5 * (1 - cosine) + 0.5))
    return window


CHANNEL_FILTERS = channel_filter_sets()
INTERP_PROTOTYPE = interp_taps()
SINE = sine_table()
TWIDDLE = twiddle_table()
HANN = hann_window()
