#!/usr/bin/env python3
# Batis-DUC reference model
import sys
from pathlib import Path

import numpy as np

if __package__ in (None, ""):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import tables

NUM_CARRIERS = 2
FILTER_SETS = np.array(tables.CHANNEL_FILTERS, dtype=np.int64)
INTERP = np.array(tables.INTERP_PROTOTYPE, dtype=np.int64)
SINE = np.array(tables.SINE, dtype=np.int64)
TWIDDLE_RE = np.array([t[0] for t in tables.TWIDDLE], dtype=np.int64)
TWIDDLE_IM = np.array([t[1] for t in tables.TWIDDLE], dtype=np.int64)

FFT_POINTS = 512
HOP = 256
ACC_MAX = 2**32 - 1
BAND_SUM_BITS = 41
RATIO_SHIFT = 24
CYCLES_PER_HOP = 576
SETTLE_CYCLES = 1024

K28_0 = 0x1C
K28_3 = 0x7C
K28_5 = 0xBC
CONTROL_CODES = (0x1C, 0x3C, 0x5C, 0x7C, 0x9C, 0xBC, 0xDC, 0xFC, 0xF7, 0xFB, 0xFD, 0xFE)


# Arithmetic primitives

def round15(x):
    return np.right_shift(np.asarray(x, dtype=np.int64) + 2**14, 15)


def sat16(x):
    return np.clip(np.asarray(x, dtype=np.int64), -32768, 32767)


def _per_sample(value, count):
    array = np.asarray(value, dtype=np.int64)
    if array.ndim == 0:
        return np.full(count, int(array), dtype=np.int64)
    if array.shape[0] != count:
        raise ValueError(f"expected {count} per-sample values, got {array.shape[0]}")
    return array


def _history(x, taps):
    padded = np.concatenate([np.zeros(taps - 1, dtype=np.int64), np.asarray(x, dtype=np.int64)])
    return np.lib.stride_tricks.sliding_window_view(padded, taps)[:, ::-1]


# Channel filter

def channel_filter(x_i, x_q, filter_sets_per_sample=0):
    """y[n] = sat16(round15(sum h[k] x[n-k])) with the set in force at instant n."""
    x_i = np.asarray(x_i, dtype=np.int64)
    x_q = np.asarray(x_q, dtype=np.int64)
    sets = _per_sample(filter_sets_per_sample, len(x_i))
    coefficients = FILTER_SETS[sets]
    y_i = sat16(round15(np.sum(_history(x_i, tables.FILTER_TAPS) * coefficients, axis=1)))
    y_q = sat16(round15(np.sum(_history(x_q, tables.FILTER_TAPS) * coefficients, axis=1)))
    return y_i, y_q


# Interpolator

def interp3(y):
    """z[3n+p] = sat16(round15(sum g[3j+p] y[n-j])) for one real stream."""
    history = _history(y, tables.INTERP_TAPS // 3)
    z = np.empty(3 * len(history), dtype=np.int64)
    for phase in range(3):
        z[phase::3] = sat16(round15(history @ INTERP[phase::3]))
    return z


# NCO and mixer

def nco(frequency_per_output_sample, start_phase=0):
    """Return (sin, cos, phase) for each output sample.

    frequency_per_output_sample[m] is the increment from p[m] to p[m+1].
    """
    freq = np.asarray(frequency_per_output_sample, dtype=np.int64) & 0xFFFFFFFF
    phase = np.empty(len(freq), dtype=np.int64)
    if len(freq):
        phase[0] = start_phase & 0xFFFFFFFF
        phase[1:] = (start_phase + np.cumsum(freq[:-1] % 2**32)) & 0xFFFFFFFF
    quadrant = phase >> 30
    index = (phase >> 22) & 0xFF

    def sine_of(q):
        q = q & 3
        magnitude = np.where(q & 1, SINE[255 - index], SINE[index])
        return np.where(q & 2, -magnitude, magnitude)

    return sine_of(quadrant), sine_of(quadrant + 1), phase


def next_phase(phase, frequency_per_output_sample):
    return (int(phase) + int(np.sum(np.asarray(frequency_per_output_sample, dtype=np.int64) % 2**32))) & 0xFFFFFFFF


def mix(z_i, z_q, sin, cos):
    z_i = np.asarray(z_i, dtype=np.int64)
    z_q = np.asarray(z_q, dtype=np.int64)
    u_i = sat16(round15(z_i * cos - z_q * sin))
    u_q = sat16(round15(z_i * sin + z_q * cos))
    return u_i, u_q


def apply_gain(u, gain):
    return sat16(round15(np.asarray(u, dtype=np.int64) * np.asarray(gain, dtype=np.int64)))


# Carrier path

class PathState:
    """Delay lines and NCO phase of one carrier path (zero after reset)."""

    def __init__(self):
        self.x_i = np.zeros(0, dtype=np.int64)
        self.x_q = np.zeros(0, dtype=np.int64)
        self.y_i = np.zeros(0, dtype=np.int64)
        self.y_q = np.zeros(0, dtype=np.int64)
        self.phase = 0


def carrier_path(samples, settings_per_instant, state=None):
    """Run one path over the samples it takes, one per sample instant.

    samples: (N, 2) I/Q taken at N instants (zero for a starved instant).
    settings_per_instant: dict with 'filter', 'gain' and 'freq', each a scalar
    or N values, the setting in force at each instant. Returns (3N, 2) outputs.
    Pass a PathState to carry the path's history across calls.
    """
    samples = np.asarray(samples, dtype=np.int64).reshape(-1, 2)
    count = len(samples)
    filters = _per_sample(settings_per_instant.get("filter", 0), count)
    gains = _per_sample(settings_per_instant.get("gain", 32768), count)
    freqs = _per_sample(settings_per_instant.get("freq", 0), count)
    if state is None:
        state = PathState()
    if count == 0:
        return np.zeros((0, 2), dtype=np.int64)

    # Filter with the earlier inputs as history
    keep_x = tables.FILTER_TAPS - 1
    x_i = np.concatenate([state.x_i, samples[:, 0]])
    x_q = np.concatenate([state.x_q, samples[:, 1]])
    lead = len(state.x_i)
    sets = np.concatenate([np.zeros(lead, dtype=np.int64), filters])
    y_i, y_q = channel_filter(x_i, x_q, sets)
    y_i, y_q = y_i[lead:], y_q[lead:]

    # Interpolate with the earlier filter outputs as history
    keep_y = tables.INTERP_TAPS // 3 - 1
    lead_y = len(state.y_i)
    z_i = interp3(np.concatenate([state.y_i, y_i]))[3 * lead_y:]
    z_q = interp3(np.concatenate([state.y_q, y_q]))[3 * lead_y:]

    # Mix and scale
    freq_out = np.repeat(freqs, 3)
    sin, cos, _ = nco(freq_out, state.phase)
    u_i, u_q = mix(z_i, z_q, sin, cos)
    gain_out = np.repeat(gains, 3)
    v = np.stack([apply_gain(u_i, gain_out), apply_gain(u_q, gain_out)], axis=1)

    # Save history for the next call
    state.x_i = x_i[-keep_x:] if len(x_i) >= keep_x else np.concatenate([np.zeros(keep_x - len(x_i), dtype=np.int64), x_i])
    state.x_q = x_q[-keep_x:] if len(x_q) >= keep_x else np.concatenate([np.zeros(keep_x - len(x_q), dtype=np.int64), x_q])
    all_y_i = np.concatenate([state.y_i, y_i])
    all_y_q = np.concatenate([state.y_q, y_q])
    state.y_i = all_y_i[-keep_y:] if len(all_y_i) >= keep_y else np.concatenate([np.zeros(keep_y - len(all_y_i), dtype=np.int64), all_y_i])
    state.y_q = all_y_q[-keep_y:] if len(all_y_q) >= keep_y else np.concatenate([np.zeros(keep_y - len(all_y_q), dtype=np.int64), all_y_q])
    state.phase = next_phase(state.phase, freq_out)
    return v


# Combiner and DAC stream

def combine(paths):
    """Saturated sum of (M, 2) path outputs, sample by sample."""
    total = np.sum(np.stack([np.asarray(p, dtype=np.int64) for p in paths]), axis=0)
    return sat16(total)


def pack_iq(samples):
    samples = np.asarray(samples, dtype=np.int64).reshape(-1, 2)
    return (samples[:, 0] & 0xFFFF) | ((samples[:, 1] & 0xFFFF) << 16)


def unpack_iq(words):
    words = np.asarray(words, dtype=np.int64)
    i = ((words & 0xFFFF) ^ 0x8000) - 0x8000
    q = (((words >> 16) & 0xFFFF) ^ 0x8000) - 0x8000
    return np.stack([i, q], axis=-1)


# Carrier ingress

def beats_per_instant(num_carriers=NUM_CARRIERS):
    return (num_carriers + 1) // 2


def carrier_beats(instant, num_carriers=NUM_CARRIERS, unused=0):
    """Beats of one sample instant as (tdata, tlast), tlast on the last beat.

    instant holds num_carriers (I, Q) pairs. Beat b carries carrier 2b in bits
    31:0 and carrier 2b+1 in bits 63:32. unused fills a slot that no carrier
    has (bits 63:32 of the last beat at an odd count), which the ingress ignores.
    """
    words = [int(w) for w in pack_iq(np.asarray(instant, dtype=np.int64).reshape(num_carriers, 2))]
    beats = []
    count = beats_per_instant(num_carriers)
    for beat in range(count):
        low = words[2 * beat]
        high = words[2 * beat + 1] if 2 * beat + 1 < num_carriers else int(unused) & 0xFFFFFFFF
        beats.append((low | (high << 32), beat == count - 1))
    return beats


class CarrierIngress:
    """Framing of the carrier stream, beat by beat, with the core reset.

    The ingress's store, its s_carrier_tready and the sample instants are not
    modelled: beat() takes each accepted beat and returns the instant that it
    completes, or None, and whether it sets carrier_framing.
    """

    def __init__(self, num_carriers=NUM_CARRIERS):
        self.num_carriers = num_carriers
        self.beats = beats_per_instant(num_carriers)
        self.reset()

    def reset(self):
        """Core reset: the next beat is beat 0, and no instant has completed."""
        self.beat_index = 0
        self.partial = []
        self.aligning = True

    def beat(self, tdata, tlast):
        last = self.beat_index == self.beats - 1
        if bool(tlast) != last:
            # A last beat where beat 0 is expected, before the first complete
            # instant after a reset, is the tail of an instant that the reset cut
            framing = not (self.aligning and tlast and self.beat_index == 0)
            self.beat_index = 0
            self.partial = []
            return None, framing
        self.partial.append(int(tdata))
        if not last:
            self.beat_index += 1
            return None, False
        slots = []
        for carrier in range(self.num_carriers):
            word = self.partial[carrier // 2] >> (32 * (carrier % 2))
            slots.append(word & 0xFFFFFFFF)
        self.beat_index = 0
        self.partial = []
        self.aligning = False
        return unpack_iq(slots), False


def ingress_run(events, num_carriers=NUM_CARRIERS):
    """Instants and framing events of a run of accepted beats and core resets.

    events: ('beat', tdata, tlast) or ('reset',). Returns (instants, framing),
    the complete instants in order and the count of framing events.
    """
    ingress = CarrierIngress(num_carriers)
    instants, framing = [], 0
    for event in events:
        if event[0] == "reset":
            ingress.reset()
            continue
        instant, flagged = ingress.beat(event[1], event[2])
        framing += flagged
        if instant is not None:
            instants.append(instant)
    return instants, framing


def dac_stream(carrier_inputs, settings, num_carriers=NUM_CARRIERS):
    """Composite samples for T sample instants after a core reset.

    carrier_inputs: T entries, each None for a starved instant, or the taken
    instant as num_carriers (I, Q) pairs. settings: one dict per carrier with
    'filter', 'gain', 'freq' and 'enable', each a scalar or T values.
    Returns (3T, 2) composite I/Q, sample m of instant n at m = 3n..3n+2.
    """
    count = len(carrier_inputs)
    taken = np.zeros((count, num_carriers, 2), dtype=np.int64)
    for n, instant in enumerate(carrier_inputs):
        if instant is not None:
            taken[n] = np.asarray(instant, dtype=np.int64).reshape(num_carriers, 2)

    outputs = []
    for carrier in range(num_carriers):
        path_settings = settings[carrier]
        enable = _per_sample(path_settings.get("enable", 1), count).astype(bool)
        active = {key: _per_sample(path_settings.get(key, default), count)[enable]
                  for key, default in (("filter", 0), ("gain", 32768), ("freq", 0))}
        v = carrier_path(taken[enable, carrier], active)

        # Disabled instants give zero and leave the path's state alone
        full = np.zeros((count, 3, 2), dtype=np.int64)
        full[enable] = v.reshape(-1, 3, 2)
        outputs.append(full.reshape(-1, 2))
    return combine(outputs)


# Window and FFT

def hann_window():
    # Set cos to exactly 0 at n = 128 and 384, where w is exactly 32767.5 and
    # a float cos would round the two halves differently.
    n = np.arange(FFT_POINTS)
    cos = np.cos(2 * np.pi * n / FFT_POINTS)
    cos[n % (FFT_POINTS // 2) == FFT_POINTS // 4] = 0.0
    return np.floor(65535 * 0.5 * (1 - cos) + 0.5).astype(np.int64)


def apply_window(x, window):
    """xw[n] = (x[n] w[n] + 2**15) >> 16 on I and Q; x is (..., 512, 2)."""
    x = np.asarray(x, dtype=np.int64)
    w = np.asarray(window, dtype=np.int64)[:, None]
    return np.right_shift(x * w + 2**15, 16)


def _cmul(a_re, a_im, w_re, w_im):
    return (sat16(round15(a_re * w_re - a_im * w_im)),
            sat16(round15(a_re * w_im + a_im * w_re)))


def _butterfly(a_re, a_im, c_re, c_im):
    return ((a_re + c_re) >> 1, (a_im + c_im) >> 1, (a_re - c_re) >> 1, (a_im - c_im) >> 1)


def bitrev9(i):
    i = np.asarray(i, dtype=np.int64)
    out = np.zeros_like(i)
    for bit in range(9):
        out |= ((i >> bit) & 1) << (8 - bit)
    return out


def fft512(x, pipeline_order=False):
    """Fixed-point radix-2 squared DIF FFT, scaled by 1/512.

    x is (..., 512, 2) integer I/Q. Returns (..., 512, 2) in bin order, or in
    the pipeline's bit-reversed output order when pipeline_order is set.
    """
    x = np.asarray(x, dtype=np.int64)
    lead = x.shape[:-2]
    re = x[..., 0].reshape(-1, FFT_POINTS).copy()
    im = x[..., 1].reshape(-1, FFT_POINTS).copy()
    batch = re.shape[0]

    for pair in range(4):
        size = FFT_POINTS >> (2 * pair)
        quarter = size // 4
        re = re.reshape(batch, -1, 4, quarter)
        im = im.reshape(batch, -1, 4, quarter)

        # BF2I, span M/2
        a_re, a_im = re[:, :, 0:2], im[:, :, 0:2]
        c_re, c_im = re[:, :, 2:4], im[:, :, 2:4]
        s_re, s_im, d_re, d_im = _butterfly(a_re, a_im, c_re, c_im)
        re = np.concatenate([s_re, d_re], axis=2)
        im = np.concatenate([s_im, d_im], axis=2)

        # BF2II, span M/4, -j on the second half
        a_re, a_im = re[:, :, 0::2], im[:, :, 0::2]
        c_re, c_im = re[:, :, 1::2].copy(), im[:, :, 1::2].copy()
        c_re[:, :, 1], c_im[:, :, 1] = im[:, :, 3], -re[:, :, 3]
        s_re, s_im, d_re, d_im = _butterfly(a_re, a_im, c_re, c_im)
        re = np.stack([s_re, d_re], axis=3).reshape(batch, -1, 4, quarter)
        im = np.stack([s_im, d_im], axis=3).reshape(batch, -1, 4, quarter)

        # Twiddles, every one multiplied
        n = np.arange(quarter)
        k = (n[None, :] * np.array([0, 2, 1, 3])[:, None] * (FFT_POINTS // size)) % FFT_POINTS
        re, im = _cmul(re, im, TWIDDLE_RE[k], TWIDDLE_IM[k])
        re = re.reshape(batch, FFT_POINTS)
        im = im.reshape(batch, FFT_POINTS)

    # Stage 9, span 1
    s_re, s_im, d_re, d_im = _butterfly(re[:, 0::2], im[:, 0::2], re[:, 1::2], im[:, 1::2])
    re = np.stack([s_re, d_re], axis=2).reshape(batch, FFT_POINTS)
    im = np.stack([s_im, d_im], axis=2).reshape(batch, FFT_POINTS)

    out = np.stack([re, im], axis=-1)
    if not pipeline_order:
        ordered = np.empty_like(out)
        ordered[:, bitrev9(np.arange(FFT_POINTS))] = out
        out = ordered
    return out.reshape(lead + (FFT_POINTS, 2))


def power(spectrum):
    """P[k] = X_i**2 + X_q**2 for (..., 512, 2) bins."""
    spectrum = np.asarray(spectrum, dtype=np.int64)
    return spectrum[..., 0] ** 2 + spectrum[..., 1] ** 2


# 8b/10b tables, abcdei and fghj as written, a sent first

_CODE_5B6B = {
    0: ("100111", "011000"), 1: ("011101", "100010"), 2: ("101101", "010010"), 3: ("110001", "110001"),
    4: ("110101", "001010"), 5: ("101001", "101001"), 6: ("011001", "011001"), 7: ("111000", "000111"),
    8: ("111001", "000110"), 9: ("100101", "100101"), 10: ("010101", "010101"), 11: ("110100", "110100"),
    12: ("001101", "001101"), 13: ("101100", "101100"), 14: ("011100", "011100"), 15: ("010111", "101000"),
    16: ("011011", "100100"), 17: ("100011", "100011"), 18: ("010011", "010011"), 19: ("110010", "110010"),
    20: ("001011", "001011"), 21: ("101010", "101010"), 22: ("011010", "011010"), 23: ("111010", "000101"),
    24: ("110011", "001100"), 25: ("100110", "100110"), 26: ("010110", "010110"), 27: ("110110", "001001"),
    28: ("001110", "001110"), 29: ("101110", "010001"), 30: ("011110", "100001"), 31: ("101011", "010100"),
}
_K28_6B = ("001111", "110000")
_DATA_3B4B = {
    0: ("1011", "0100"), 1: ("1001", "1001"), 2: ("0101", "0101"), 3: ("1100", "0011"),
    4: ("1101", "0010"), 5: ("1010", "1010"), 6: ("0110", "0110"), 7: ("1110", "0001"),
}
_A7 = ("0111", "1000")
_CONTROL_3B4B = {
    0: ("1011", "0100"), 1: ("0110", "1001"), 2: ("1010", "0101"), 3: ("1100", "0011"),
    4: ("1101", "0010"), 5: ("0101", "1010"), 6: ("1001", "0110"), 7: ("0111", "1000"),
}


def _block_disparity(bits, running_disparity):
    ones = bits.count("1")
    zeros = len(bits) - ones
    if ones > zeros or bits in ("000111", "0011"):
        return 1
    if zeros > ones or bits in ("111000", "1100"):
        return -1
    return running_disparity


def _symbol_value(bits):
    # Put a (the first bit sent) in bit 0 and j in bit 9
    return sum(1 << position for position, bit in enumerate(bits) if bit == "1")


def encode_8b10b(octet, is_control=False, running_disparity=-1):
    """Return (symbol, new running disparity); symbol bit 0 is a, bit 9 is j."""
    if is_control and octet not in CONTROL_CODES:
        raise ValueError(f"0x{octet:02X} is not a control code")
    low = octet & 0x1F
    high = octet >> 5
    column = 0 if running_disparity < 0 else 1
    six = _K28_6B[column] if is_control and low == 28 else _CODE_5B6B[low][column]
    middle = _block_disparity(six, running_disparity)
    column = 0 if middle < 0 else 1
    if is_control:
        four = _CONTROL_3B4B[high][column]
    elif high == 7 and ((middle < 0 and low in (17, 18, 20)) or (middle > 0 and low in (11, 13, 14))):
        four = _A7[column]
    else:
        four = _DATA_3B4B[high][column]
    return _symbol_value(six + four), _block_disparity(four, middle)


def _decode_table():
    table = {}
    for disparity in (-1, 1):
        for octet in range(256):
            symbol, _ = encode_8b10b(octet, False, disparity)
            table[(symbol, disparity)] = (octet, False)
        for octet in CONTROL_CODES:
            symbol, _ = encode_8b10b(octet, True, disparity)
            table[(symbol, disparity)] = (octet, True)
    return table




def symbol_disparity(symbol, running_disparity):
    """Running disparity after a received symbol, taken from its sub-blocks."""
    bits = "".join("1" if (symbol >> position) & 1 else "0" for position in range(10))
    return _block_disparity(bits[6:], _block_disparity(bits[:6], running_disparity))


_DECODE = _decode_table()
_ENCODE = {(octet, control, disparity): (symbol, symbol_disparity(symbol, disparity))
           for (symbol, disparity), (octet, control) in _DECODE.items()}


def decode_8b10b(symbol, running_disparity=-1):
    """Return (octet, is_control, new running disparity, code error).

    A code valid only in the other disparity decodes to its value and is a
    code error. A code valid in neither gives octet None.
    """
    new_disparity = symbol_disparity(symbol, running_disparity)
    entry = _DECODE.get((symbol, running_disparity))
    if entry is not None:
        return entry[0], entry[1], new_disparity, False
    entry = _DECODE.get((symbol, -running_disparity))
    if entry is not None:
        return entry[0], entry[1], new_disparity, True
    return None, False, new_disparity, True


# Lane transmitter

def lane_octets(samples, lanes=4, sync_words=4, ilas_fill=None):
    """Octet and control flags of every lane word, before encoding.

    Returns a list per lane of words, each a list of four (octet, is_control).
    """
    samples = np.asarray(samples, dtype=np.int64).reshape(-1, 2)
    if len(samples) % lanes:
        raise ValueError("sample count must be a multiple of the lane count")
    per_lane = len(samples) // lanes
    streams = []
    for lane in range(lanes):
        words = [[(K28_5, True)] * 4 for _ in range(sync_words)]

        # Alignment multiframes
        for frame in range(4):
            for word in range(32):
                octets = []
                for position in range(4):
                    value = (4 * word + position) & 0xFF if ilas_fill is None else ilas_fill
                    octets.append((value, False))
                if word == 0:
                    octets[0] = (K28_0, True)
                if word == 31:
                    octets[3] = (K28_3, True)
                words.append(octets)

        # Data words, the multiframe marker where the last octet is 0x7C
        for n in range(per_lane):
            i, q = (int(v) & 0xFFFF for v in samples[lanes * n + lane])
            octets = [(i & 0xFF, False), (i >> 8, False), (q & 0xFF, False), (q >> 8, False)]
            if n % 32 == 31 and octets[3][0] == K28_3:
                octets[3] = (K28_3, True)
            words.append(octets)
        streams.append(words)
    return streams


def lane_symbols(samples, lanes=4, sync_words=4, ilas_fill=None, running_disparity=-1):
    """40-bit words of each lane, symbol 0 in bits 9:0.

    Each lane sends sync_words words of K28.5, four alignment multiframes and
    then its data, lane k carrying samples 4n+k from multiframe word 0.
    """
    result = []
    for words in lane_octets(samples, lanes, sync_words, ilas_fill):
        disparity = running_disparity
        encoded = []
        for octets in words:
            value = 0
            for position, (octet, control) in enumerate(octets):
                symbol, disparity = _ENCODE[(octet, control, disparity)]
                value |= symbol << (10 * position)
            encoded.append(value)
        result.append(encoded)
    return result


def lane_decode(words, running_disparity=-1):
    """Decode 40-bit lane words into (octet, is_control, code error) per symbol."""
    disparity = running_disparity
    decoded = []
    for value in words:
        for position in range(4):
            octet, control, disparity, error = decode_8b10b((value >> (10 * position)) & 0x3FF, disparity)
            decoded.append((octet, control, error))
    return decoded


# Lane word drops and sticky flags

FLAGS_MASK = 0x00FFFF1F
FLAG_LANE_DROPPED = 20
LANE_DROPPED_MASK = 0xF << FLAG_LANE_DROPPED


def lane_flag(first_bit, lane):
    """FLAGS bit of one lane in a four-bit lane field."""
    return 1 << (first_bit + lane)


def lane_word_dropped(in_data, buffer_running, buffer_full):
    """True when a data word that the lane decodes is lost and flips its drop toggle.

    buffer_running and buffer_full are the lane buffer as its write side sees it.
    The event sets the lane's dropped flag only while a release runs (flags_after).
    """
    return bool(in_data) and (not buffer_running or bool(buffer_full))


def flags_after(flags, events, clear=0, released=True):
    """FLAGS after one core cycle with the cycle's events and RW1C clear mask.

    released is STATUS bit 0 in the cycle in which the events reach the register
    file. A lane word dropped event counts only while it is 1 and is discarded,
    not held, otherwise. An event that counts sets its bit in the cycle of a
    clear, so a clear never loses it.
    """
    events = int(events)
    if not released:
        events &= ~LANE_DROPPED_MASK
    return ((int(flags) & ~int(clear)) | events) & FLAGS_MASK


def flags_over(flags, cycles):
    """FLAGS after a run of core cycles, each given as (events, clear, released)."""
    for events, clear, released in cycles:
        flags = flags_after(flags, events, clear, released)
    return flags


# Welch estimator

def release_cycle(n):
    """Core cycle at which released sample n enters, sample 0 at cycle 0."""
    n = np.asarray(n, dtype=np.int64)
    return 9 * (n // 4) + n % 4


def segment_count(sample_count):
    return max(0, (sample_count - FFT_POINTS) // HOP + 1)


def segment_power(samples, window, first=0, count=None):
    """Power of every bin for segments first.. of the released samples."""
    samples = np.asarray(samples, dtype=np.int64).reshape(-1, 2)
    total = segment_count(len(samples))
    if count is None:
        count = total - first
    if first + count > total:
        raise ValueError(f"segments {first}..{first + count - 1} need more than {len(samples)} samples")
    starts = HOP * np.arange(first, first + count)
    segments = samples[starts[:, None] + np.arange(FFT_POINTS)[None, :]]
    return power(fft512(apply_window(segments, window)))


def accumulate(powers):
    """Bank after an average: the first segment writes, the rest add with saturation."""
    powers = np.asarray(powers, dtype=np.int64)
    bank = powers[0].copy()
    for row in powers[1:]:
        bank = np.minimum(bank + row, ACC_MAX)
    return bank


def bank_words(bank):
    """64-bit bank words, bin k in bits 31:0 and bin k+256 in bits 63:32."""
    return [int(bank[k]) | (int(bank[k + 256]) << 32) for k in range(256)]


def welch_spectra(samples, window, avg_segments, hold=False):
    """Segments and averages of a released stream starting at sample 0.

    hold is one flag, or one flag per average (HOLD when that average ends).
    Returns a dict: 'segment_power' (S, 512), 'banks' (one 512-bin bank per
    finished average), 'idle_banks' (the bank software reads after each
    average) and 'avg_count' (AVG_COUNT after each average).
    """
    powers = segment_power(samples, window)
    averages = len(powers) // avg_segments
    holds = [bool(hold)] * averages if np.ndim(hold) == 0 else [bool(h) for h in hold]
    banks, idle_banks, counts = [], [], []
    idle = None
    swaps = 0
    for average in range(averages):
        bank = accumulate(powers[average * avg_segments:(average + 1) * avg_segments])
        banks.append(bank)
        if not holds[average]:
            idle = bank
            swaps += 1
        idle_banks.append(idle)
        counts.append(swaps & 0xFFFF)
    return {"segment_power": powers, "banks": banks, "idle_banks": idle_banks, "avg_count": counts}


def band_sums(bank, bands):
    """41-bit sums of the inclusive bin ranges (lo, hi); empty when lo > hi."""
    sums = []
    for lo, hi in bands:
        total = sum(int(v) for v in bank[lo:hi + 1]) if lo <= hi else 0
        sums.append(total & (2**BAND_SUM_BITS - 1))
    return sums


def carrier_band_sums(bank, carriers_bands):
    """(chan, lower, upper) of each carrier, 3 * N sums in register order."""
    return [tuple(band_sums(bank, bands)) for bands in carriers_bands]


# Loop controller

def aclr_fails(chan, lower, upper, limit):
    """L * 2**24 > C * limit or U * 2**24 > C * limit, in exact integers."""
    threshold = int(chan) * int(limit)
    return (int(lower) << RATIO_SHIFT) > threshold or (int(upper) << RATIO_SHIFT) > threshold


def loop_step(filter, gain, fails, gain_step, gain_min, gain_max):
    """Return (filter, gain, changed) after one judgement of a carrier.

    A gain already outside GAIN_MIN..GAIN_MAX is never moved against the
    step's direction: a fail never raises it and a pass never lowers it.
    """
    if fails:
        if filter < 3:
            new_filter, new_gain = filter + 1, gain
        else:
            new_filter, new_gain = filter, max(gain - gain_step, min(gain, gain_min))
    else:
        new_filter, new_gain = filter, min(gain + gain_step, max(gain, gain_max))
    return new_filter, new_gain, (new_filter, new_gain) != (filter, gain)


def judge(sums, enables, limit):
    """LOOP_STATUS result bits: bit c is 1 when enabled carrier c fails."""
    result = 0
    for carrier, ((chan, lower, upper), enabled) in enumerate(zip(sums, enables)):
        if enabled and aclr_fails(chan, lower, upper, limit):
            result |= 1 << carrier
    return result


def loop_run(samples, window, avg_segments, carriers, limit, gain_step, gain_min, gain_max,
             settle_cycles, latency):
    """Follow the loop over a released stream, one judgement per average.

    carriers: one dict per carrier with 'filter', 'gain', 'enable' and 'bands'
    (the channel, lower and upper (lo, hi) ranges). latency: cycles from the
    release of an average's last sample to the sample instant at which its
    step took effect, a scalar or one value per step. Returns a list of
    averages, each a dict with its first and last segment, the band sums,
    the results, the settings after the step and whether anything changed.
    """
    samples = np.asarray(samples, dtype=np.int64).reshape(-1, 2)
    total = segment_count(len(samples))
    powers = segment_power(samples, window)
    settings = [(int(c["filter"]), int(c["gain"])) for c in carriers]
    records = []
    steps = 0
    start = 0
    while start + avg_segments <= total:
        last = start + avg_segments - 1
        bank = accumulate(powers[start:last + 1])
        sums, results = [], []
        changed = False
        for index, carrier in enumerate(carriers):
            chan, lower, upper = band_sums(bank, carrier["bands"])
            sums.append((chan, lower, upper))
            if not carrier.get("enable", True):
                results.append(False)
                continue
            fails = aclr_fails(chan, lower, upper, limit)
            results.append(fails)
            filter_set, gain, moved = loop_step(*settings[index], fails, gain_step, gain_min, gain_max)
            settings[index] = (filter_set, gain)
            changed |= moved
        record = {"first_segment": start, "last_segment": last, "sums": sums, "fails": results,
                  "settings": list(settings), "changed": changed, "bank": bank}

        # Find the first settled segment after a step
        if changed:
            delay = latency if np.ndim(latency) == 0 else latency[steps]
            effect = int(release_cycle(HOP * last + FFT_POINTS - 1)) + int(delay)
            steps += 1
            start = max(last + 1, -(-(effect + settle_cycles) // CYCLES_PER_HOP))
            record["effect_cycle"] = effect
        else:
            start = last + 1
        record["next_segment"] = start
        records.append(record)
    return records


# Self-checks, each returning (passed, detail)

FFT_TOLERANCE = 8.0


def check_fft(x, spectrum=None):
    """Compare the fixed-point FFT with a float FFT of the same input over 512."""
    x = np.asarray(x, dtype=np.int64)
    if spectrum is None:
        spectrum = fft512(x)
    spectrum = np.asarray(spectrum)
    reference = np.fft.fft(x[..., 0] + 1j * x[..., 1]) / FFT_POINTS
    error = float(np.max(np.abs(spectrum[..., 0] + 1j * spectrum[..., 1] - reference)))
    return error <= FFT_TOLERANCE, f"largest bin error {error:.2f} LSB (limit {FFT_TOLERANCE})"


def check_filter_dc_gain(level=20000):
    """Each set must pass a constant input unchanged once its delay line is full."""
    x = np.full(2 * tables.FILTER_TAPS, level, dtype=np.int64)
    outputs = []
    for index in range(len(FILTER_SETS)):
        y_i, y_q = channel_filter(x, -x, index)
        outputs.append((int(y_i[-1]), int(y_q[-1])))
    passed = all(pair == (level, -level) for pair in outputs)
    return passed, f"outputs for {level}: {outputs}"


def check_nco_tone(freq, expected_bin, length=4096):
    """The NCO's cos + j sin must peak at the bin that freq gives."""
    sin, cos, _ = nco(np.full(length, freq))
    spectrum = np.abs(np.fft.fft(cos + 1j * sin))
    peak = int(np.argmax(spectrum))
    return peak == expected_bin % length, f"peak at bin {peak}, expected {expected_bin % length} of {length}"


def check_window(window):
    window = np.asarray(window, dtype=np.int64)
    symmetric = bool(np.all(window[1:] == window[1:][::-1]))
    ends = int(window[0]) == 0 and int(window[FFT_POINTS // 2]) == 65535
    return symmetric and ends, f"symmetric {symmetric}, w[0]={int(window[0])}, w[256]={int(window[256])}"


def check_8b10b_round_trip(corrupt=None):
    """Encode and decode every data octet and control code in both disparities.

    corrupt, if given, is applied to each symbol before decoding.
    """
    failures = []
    for disparity in (-1, 1):
        codes = [(octet, False) for octet in range(256)] + [(octet, True) for octet in CONTROL_CODES]
        for octet, control in codes:
            symbol, after = encode_8b10b(octet, control, disparity)
            received = corrupt(symbol) if corrupt else symbol
            ones = bin(symbol).count("1")
            result = decode_8b10b(received, disparity)
            if result != (octet, control, after, False) or ones not in (4, 5, 6):
                failures.append((octet, control, disparity))
    return not failures, f"{2 * (256 + len(CONTROL_CODES))} codes, {len(failures)} failed"


def check_aclr(function=None):
    """Compare an ACLR test with exact cases at the 41-bit extremes."""
    function = function or aclr_fails
    top = 2**BAND_SUM_BITS - 1
    cases = [
        (top, 0, 0, 0, False),
        (top, 1, 0, 0, True),
        (0, 0, 0, 65535, False),
        (0, 0, 1, 65535, True),
        (top, top, top, 65535, True),
        (top, top // 2**9, 0, 65535, False),
        (top, top // 2**8, 0, 65535, True),
        (2**24 * 65535, 65535**2, 0, 65535, False),
        (2**24 * 65535, 65535**2 + 1, 0, 65535, True),
        (top, 0, (top * 65535) >> 24, 65535, False),
        (top, 0, ((top * 65535) >> 24) + 1, 65535, True),
    ]
    wrong = [case for case in cases if bool(function(*case[:4])) != case[4]]
    return not wrong, f"{len(cases)} cases, wrong: {wrong}"


def check_loop_saturation(function=None):
    """Steps at GAIN_MIN and GAIN_MAX with the default register values."""
    function = function or loop_step
    cases = [
        ((3, 8192 + 1000, True), (3, 8192)),
        ((3, 8192, True), (3, 8192)),
        ((3, 9216, True), (3, 8192)),
        ((3, 9217, True), (3, 8193)),
        ((1, 8192, True), (2, 8192)),
        ((0, 32768 - 1000, False), (0, 32768)),
        ((0, 32768, False), (0, 32768)),
        ((2, 31744, False), (2, 32768)),
        ((2, 31743, False), (2, 32767)),
    ]
    wrong = []
    for (filter_set, gain, fails), expected in cases:
        result = function(filter_set, gain, fails, 1024, 8192, 32768)
        if tuple(result[:2]) != expected:
            wrong.append(((filter_set, gain, fails), tuple(result[:2]), expected))
    return not wrong, f"{len(cases)} cases, wrong: {wrong}"


def check_flag_rules(dropped=None, update=None):
    """Compare the drop rule and the FLAGS update with the specification's cases."""
    dropped = dropped or lane_word_dropped
    update = update or flags_after
    lane2 = lane_flag(FLAG_LANE_DROPPED, 2)
    drop_cases = [
        ((True, True, False), False),
        ((True, True, True), True),
        ((True, False, False), True),
        ((True, False, True), True),
        ((False, True, True), False),
        ((False, False, False), False),
    ]
    update_cases = [
        ((0, lane2, 0), lane2),
        ((lane2, 0, 0xFFFFFFFF), 0),
        ((lane2, lane2, 0xFFFFFFFF), lane2),
        ((lane2 | 0x08, 0, 0x08), lane2),
        ((0x08, lane2, lane2), 0x08 | lane2),
        ((FLAGS_MASK, 0, 0), FLAGS_MASK),
        ((0, lane2, 0, True), lane2),
        ((0, lane2, 0, False), 0),
        ((0, LANE_DROPPED_MASK | 0x08, 0, False), 0x08),
        ((0, 0x000FFF10, 0, False), 0x000FFF10),
        ((lane2, lane2, lane2, True), lane2),
        ((lane2, lane2, lane2, False), 0),
        ((lane2, 0, 0, False), lane2),
    ]
    wrong = [(case, expected) for case, expected in drop_cases if bool(dropped(*case)) != expected]
    wrong += [(case, expected) for case, expected in update_cases if update(*case) != expected]
    return not wrong, f"{len(drop_cases) + len(update_cases)} cases, wrong: {wrong}"


def check_ingress_rules(ingress=None):
    """Framing at one to three carriers, a core reset between the beats included.

    ingress, if given, replaces CarrierIngress (a class taking num_carriers).
    """
    ingress = ingress or CarrierIngress
    a, b, c = [[100, -100], [200, -200], [300, -300]], [[1, 2], [3, 4], [5, 6]], [[-7, 8], [9, -10], [11, 12]]

    def beats(instant, count):
        return [("beat", data, last) for data, last in carrier_beats(instant[:count], count, unused=0xDEADBEEF)]

    def run(events, count):
        model = ingress(count)
        instants, framing = [], 0
        for event in events:
            if event[0] == "reset":
                model.reset()
                continue
            instant, flagged = model.beat(event[1], event[2])
            framing += flagged
            if instant is not None:
                instants.append(np.asarray(instant).tolist())
        return instants, framing

    held = beats(a, 3)
    cases = [
        ("three carriers, two instants", beats(a, 3) + beats(b, 3), 3, [a, b], 0),
        ("beat 1 held across a reset", held[:1] + [("reset",)] + held[1:] + beats(b, 3), 3, [b], 0),
        ("last beat as beat 0 after a complete instant", beats(a, 3) + held[1:] + beats(b, 3), 3, [a, b], 1),
        ("beat 1 without tlast", beats(a, 3) + [("beat", 0, False)] * 2 + beats(c, 3), 3, [a, c], 1),
        ("two held last beats after a reset", [("reset",)] + held[1:] * 2 + beats(c, 3), 3, [c], 0),
        ("two carriers, a beat without tlast", beats(a, 2) + [("beat", 0, False)] + beats(b, 2), 2, [a[:2], b[:2]], 1),
        ("two carriers, a held beat is an instant", beats(a, 2) + [("reset",)] + beats(b, 2), 2, [a[:2], b[:2]], 0),
        ("one carrier", beats(a, 1) + beats(c, 1), 1, [a[:1], c[:1]], 0),
    ]
    wrong = []
    for name, events, count, instants, framing in cases:
        result = run(events, count)
        if result != (instants, framing):
            wrong.append(name)
    return not wrong, f"{len(cases)} cases, wrong: {wrong}"


def check_lanes(samples):
    """Send samples through the lane transmitter and decode them back."""
    samples = np.asarray(samples, dtype=np.int64).reshape(-1, 2)
    lanes = lane_symbols(samples)
    recovered = np.zeros_like(samples)
    errors = 0
    for lane, words in enumerate(lanes):
        decoded = lane_decode(words)
        data = decoded[4 * (4 + 4 * 32):]
        errors += sum(1 for octet, _, error in decoded if error or octet is None)
        for n in range(len(data) // 4):
            octets = [data[4 * n + k][0] for k in range(4)]
            i = octets[0] | (octets[1] << 8)
            q = octets[2] | (octets[3] << 8)
            recovered[4 * n + lane] = [(i ^ 0x8000) - 0x8000, (q ^ 0x8000) - 0x8000]
    same = bool(np.array_equal(recovered, samples))
    return same and errors == 0, f"{len(samples)} samples, equal {same}, code errors {errors}"


def selftest():
    rng = np.random.default_rng(2024)
    tone = np.arange(FFT_POINTS)
    checks = [
        ("fft512 against float FFT", check_fft(rng.integers(-32768, 32768, (4, FFT_POINTS, 2)))),
        ("fft512 tone", check_fft(np.stack([np.round(30000 * np.cos(2 * np.pi * 37 * tone / 512)),
                                            np.round(30000 * np.sin(2 * np.pi * 37 * tone / 512))], -1))),
        ("filter DC gain", check_filter_dc_gain()),
        ("NCO tone", check_nco_tone(2**32 // 4096 * 100, 100)),
        ("Hann window", check_window(hann_window())),
        ("8b/10b round trip", check_8b10b_round_trip()),
        ("ACLR at 41-bit extremes", check_aclr()),
        ("loop step saturation", check_loop_saturation()),
        ("lane round trip", check_lanes(rng.integers(-32768, 32768, (512, 2)))),
        ("lane word drops, the release gate and FLAGS clear", check_flag_rules()),
        ("carrier framing at one to three carriers", check_ingress_rules()),
    ]
    failed = 0
    for name, (passed, detail) in checks:
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        failed += not passed
    print("selftest PASS" if not failed else f"selftest FAIL ({failed} of {len(checks)})")
    return failed == 0


if __name__ == "__main__":
    if sys.argv[1:] == ["selftest"]:
        sys.exit(0 if selftest() else 1)
    print("usage: batis_model.py selftest", file=sys.stderr)
    sys.exit(2)
