# Reference model self-checks
import unittest
from pathlib import Path
from unittest import mock

import numpy as np

from model import batis_model as model
from model import tables


SPECIFICATION = Path(__file__).resolve().parent.parent / "doc" / "specification.rst"


def say(text):
    print(f"  {text}", flush=True)


def section_tables(text, title):
    # Rows of each list-table in one section, cells as text
    lines = text.splitlines()

    def heading(index):
        underline = lines[index + 1] if index + 1 < len(lines) else ""
        return bool(lines[index]) and len(underline) >= 3 and len(set(underline)) == 1 and underline[0] in "=-~"

    start = next((index for index in range(len(lines)) if lines[index] == title and heading(index)), None)
    if start is None:
        return []
    found = []
    inside = False
    for index in range(start + 2, len(lines)):
        if heading(index):
            break
        line = lines[index]
        stripped = line.strip()
        if line.startswith(".. list-table::"):
            found.append([])
            inside = True
        elif inside and stripped.startswith("* - "):
            found[-1].append([stripped[4:]])
        elif inside and stripped.startswith("- ") and found[-1]:
            found[-1][-1].append(stripped[2:])
        elif inside and stripped and not line.startswith(" "):
            inside = False
    return found


def coefficient_mismatches(text):
    # Compare the specification's coefficient tables with the model's
    problems = []
    filters = section_tables(text, "Channel filter")
    rows = filters[0][1:] if filters else []
    if len(rows) != 16:
        problems.append(f"channel filter table has {len(rows)} rows, 16 expected")
    for k, row in enumerate(rows):
        expected = [tables.CHANNEL_FILTERS[n][k] for n in range(4)]
        if [int(cell) for cell in row] != [k] + expected:
            problems.append(f"h[{k}] row {row}, model {expected}")
    interpolator = section_tables(text, "Interpolator")
    rows = interpolator[0][1:] if interpolator else []
    if len(rows) != 6:
        problems.append(f"interpolator table has {len(rows)} rows, 6 expected")
    for j, row in enumerate(rows):
        expected = tables.INTERP_PROTOTYPE[3 * j:3 * j + 3]
        if [int(cell) for cell in row] != [j] + expected:
            problems.append(f"g[{3 * j}..{3 * j + 2}] row {row}, model {expected}")
    return problems


def rnd(value):
    return (value + 2**14) >> 15


def clip(value):
    return max(-32768, min(32767, value))


def scalar_fft(x):
    # Follow the specification's flow graph one butterfly at a time
    x = [(int(a), int(b)) for a, b in x]
    for pair in range(4):
        size = 512 >> (2 * pair)
        for offset in range(0, 512, size):
            for n in range(size // 2):
                a, c = x[offset + n], x[offset + n + size // 2]
                x[offset + n] = ((a[0] + c[0]) >> 1, (a[1] + c[1]) >> 1)
                x[offset + n + size // 2] = ((a[0] - c[0]) >> 1, (a[1] - c[1]) >> 1)
            for half in range(2):
                for n in range(size // 4):
                    top = offset + half * size // 2 + n
                    a, c = x[top], x[top + size // 4]
                    if half == 1:
                        c = (c[1], -c[0])
                    x[top] = ((a[0] + c[0]) >> 1, (a[1] + c[1]) >> 1)
                    x[top + size // 4] = ((a[0] - c[0]) >> 1, (a[1] - c[1]) >> 1)
            for quarter in range(4):
                for n in range(size // 4):
                    k = n * (0, 2, 1, 3)[quarter] * (512 // size)
                    w_re, w_im = tables.TWIDDLE[k]
                    a = x[offset + quarter * size // 4 + n]
                    x[offset + quarter * size // 4 + n] = (clip(rnd(a[0] * w_re - a[1] * w_im)),
                                                           clip(rnd(a[0] * w_im + a[1] * w_re)))
    for m in range(256):
        a, c = x[2 * m], x[2 * m + 1]
        x[2 * m], x[2 * m + 1] = ((a[0] + c[0]) >> 1, (a[1] + c[1]) >> 1), ((a[0] - c[0]) >> 1, (a[1] - c[1]) >> 1)
    out = [None] * 512
    for i in range(512):
        out[int(format(i, "09b")[::-1], 2)] = x[i]
    return out


def scalar_path(samples, filters, gains, freqs):
    # Follow the specification's carrier path equations sample by sample
    x = [(int(a), int(b)) for a, b in samples]
    y = []
    for n in range(len(x)):
        h = tables.CHANNEL_FILTERS[filters[n]]
        y.append(tuple(clip(rnd(sum(h[k] * x[n - k][part] for k in range(31) if n - k >= 0)))
                       for part in range(2)))
    g = tables.INTERP_PROTOTYPE
    out, phase = [], 0
    for n in range(len(x)):
        for p in range(3):
            z = [clip(rnd(sum(g[3 * j + p] * y[n - j][part] for j in range(6) if n - j >= 0))) for part in range(2)]
            quadrant, index = phase >> 30, (phase >> 22) & 0xFF
            table = [tables.SINE[index], tables.SINE[255 - index], -tables.SINE[index], -tables.SINE[255 - index]]
            sin, cos = table[quadrant], table[(quadrant + 1) % 4]
            u = (clip(rnd(z[0] * cos - z[1] * sin)), clip(rnd(z[0] * sin + z[1] * cos)))
            out.append([clip(rnd(u[0] * gains[n])), clip(rnd(u[1] * gains[n]))])
            phase = (phase + freqs[n]) % 2**32
    return out


class Arithmetic(unittest.TestCase):
    def test_round15_and_sat16(self):
        values = [-2**14 - 1, -2**14, -1, 2**14 - 1, 2**14, 3 * 2**14]
        self.assertEqual(model.round15(values).tolist(), [-1, 0, 0, 0, 1, 2])
        self.assertEqual(model.sat16([-40000, -32768, 32767, 40000]).tolist(), [-32768, -32768, 32767, 32767])
        say("round15 and sat16 match the specification's definitions")


class ChannelFilter(unittest.TestCase):
    def test_filter_dc_gain(self):
        passed, detail = model.check_filter_dc_gain()
        say(f"filter DC gain: {detail}")
        self.assertTrue(passed, detail)

    def test_filter_dc_gain_check_rejects_wrong_taps(self):
        wrong = model.FILTER_SETS.copy()
        wrong[2, 7] += 100
        with mock.patch.object(model, "FILTER_SETS", wrong):
            passed, detail = model.check_filter_dc_gain()
        say(f"filter DC gain with a wrong tap in set 2: {detail}")
        self.assertFalse(passed, "the DC gain check passed a set whose taps do not sum to 32768")

    def test_filter_impulse_response_is_the_table(self):
        x = np.zeros(40, dtype=np.int64)
        x[0] = 32767
        for index, taps in enumerate(tables.CHANNEL_FILTERS):
            y_i, _ = model.channel_filter(x, x, index)
            expected = model.sat16(model.round15(np.array(taps) * 32767))
            self.assertEqual(y_i[:31].tolist(), expected.tolist())
        say("impulse response of each set is its table")

    def test_filter_set_changes_at_a_sample_instant(self):
        rng = np.random.default_rng(1)
        x = rng.integers(-30000, 30000, 64)
        sets = np.array([0] * 20 + [3] * 44)
        y_mixed, _ = model.channel_filter(x, x, sets)
        y_0, _ = model.channel_filter(x, x, 0)
        y_3, _ = model.channel_filter(x, x, 3)
        self.assertEqual(y_mixed[:20].tolist(), y_0[:20].tolist())
        self.assertEqual(y_mixed[20:].tolist(), y_3[20:].tolist())
        say("a filter change at instant 20 applies to output 20 and later, whole history")


class CoefficientTables(unittest.TestCase):
    def test_specification_tables_match_the_model(self):
        problems = coefficient_mismatches(SPECIFICATION.read_text())
        say(f"specification, Channel filter and Interpolator: {len(problems)} values differ from model.tables")
        self.assertEqual(problems, [])

    def test_table_check_rejects_a_wrong_value(self):
        text = SPECIFICATION.read_text()
        wrong = text.replace("     - 13782\n", "     - 13783\n", 1)
        self.assertNotEqual(wrong, text, "h[15] of set 0 not found in the specification")
        problems = coefficient_mismatches(wrong)
        say(f"h[15] of set 0 changed in the text: {problems}")
        self.assertEqual(len(problems), 1)

    def test_prototype_is_symmetric(self):
        g = tables.INTERP_PROTOTYPE
        self.assertEqual([g[17 - k] for k in range(18)], g)
        self.assertEqual([sum(g[p::3]) for p in range(3)], [32768] * 3)
        say("g[17-k] = g[k], and each phase sums to 32768")


class Interpolator(unittest.TestCase):
    def test_interp_dc_gain(self):
        z = model.interp3(np.full(20, -12345))
        self.assertTrue(np.all(z[18:] == -12345))
        say("interpolator passes DC on all three phases")


class Nco(unittest.TestCase):
    def test_nco_tone(self):
        passed, detail = model.check_nco_tone(2**32 // 4096 * 333, 333)
        say(f"NCO tone: {detail}")
        self.assertTrue(passed, detail)
        passed, detail = model.check_nco_tone(-(2**32 // 4096 * 50), -50)
        say(f"NCO negative tone: {detail}")
        self.assertTrue(passed, detail)

    def test_nco_check_rejects_wrong_frequency(self):
        passed, detail = model.check_nco_tone(2**32 // 4096 * 334, 333)
        say(f"NCO tone one bin off: {detail}")
        self.assertFalse(passed, "the NCO check passed a tone one bin away")

    def test_nco_quadrants(self):
        freq = 2**30
        sin, cos, phase = model.nco(np.full(4, freq))
        self.assertEqual(phase.tolist(), [0, 2**30, 2**31, 3 * 2**30])
        self.assertEqual(sin.tolist(), [tables.SINE[0], tables.SINE[255], -tables.SINE[0], -tables.SINE[255]])
        self.assertEqual(cos.tolist(), [tables.SINE[255], -tables.SINE[0], -tables.SINE[255], tables.SINE[0]])
        say("NCO quadrants follow the quarter-wave table")

    def test_frequency_change_takes_effect_after_the_instant_sample(self):
        settings = {"filter": 0, "gain": 32768, "freq": np.array([1000, 1000, 5000])}
        state = model.PathState()
        model.carrier_path(np.zeros((3, 2)), settings, state)
        self.assertEqual(state.phase, 6 * 1000 + 3 * 5000)
        _, _, phase = model.nco(np.repeat(settings["freq"], 3))
        self.assertEqual(phase.tolist(), [0, 1000, 2000, 3000, 4000, 5000, 6000, 11000, 16000])
        say("frequency of instant n steps the phase from output 3n on")


class CarrierPath(unittest.TestCase):
    def test_path_matches_scalar_equations(self):
        rng = np.random.default_rng(2)
        x = rng.integers(-32768, 32768, (60, 2))
        filters = rng.integers(0, 4, 60)
        gains = rng.integers(0, 65536, 60)
        freqs = rng.integers(0, 2**32, 60)
        x[10:14] = [[32767, 32767], [-32768, -32768], [32767, -32768], [-32768, 32767]]
        expected = scalar_path(x, filters, gains, freqs)
        result = model.carrier_path(x, {"filter": filters, "gain": gains, "freq": freqs})
        self.assertEqual(result.tolist(), expected)
        say("carrier path equals the equations evaluated one sample at a time")

    def test_path_state_carries_across_calls(self):
        rng = np.random.default_rng(3)
        x = rng.integers(-32768, 32768, (90, 2))
        settings = {"filter": rng.integers(0, 4, 90), "gain": rng.integers(0, 65536, 90),
                    "freq": rng.integers(0, 2**32, 90)}
        whole = model.carrier_path(x, settings)
        state = model.PathState()
        parts = [model.carrier_path(x[a:b], {k: v[a:b] for k, v in settings.items()}, state)
                 for a, b in ((0, 7), (7, 8), (8, 90))]
        self.assertTrue(np.array_equal(whole, np.concatenate(parts)))
        say("path run in three calls equals one run")

    def test_disabled_path_holds_state(self):
        rng = np.random.default_rng(4)
        x = rng.integers(-20000, 20000, (40, 1, 2))
        enable = np.array([1] * 10 + [0] * 7 + [1] * 23)
        inputs = [row for row in x]
        out = model.dac_stream(inputs, [{"freq": 123456789, "enable": enable}], num_carriers=1)
        alone = model.carrier_path(x[enable == 1, 0], {"freq": 123456789})
        self.assertTrue(np.all(out[30:51] == 0))
        self.assertTrue(np.array_equal(out[np.repeat(enable == 1, 3)], model.sat16(alone)))
        say("disabled instants give zeros and the path resumes from its state")

    def test_second_carrier_disabled_alone(self):
        rng = np.random.default_rng(6)
        x = rng.integers(-12000, 12000, (40, 2, 2))
        enable = np.array([1] * 12 + [0] * 9 + [1] * 19)
        settings = [{"freq": 123456789, "gain": 30000}, {"freq": -98765432, "filter": 2, "enable": enable}]
        out = model.dac_stream([row for row in x], settings, num_carriers=2)
        first = model.carrier_path(x[:, 0], {"freq": 123456789, "gain": 30000})
        second = model.carrier_path(x[enable == 1, 1], {"freq": -98765432, "filter": 2})
        span = np.repeat(enable == 0, 3)
        self.assertTrue(np.array_equal(out[span], model.sat16(first[span])))
        both = model.combine([first[~span], second])
        self.assertTrue(np.array_equal(out[~span], both))
        say("two carriers: carrier 1 disabled adds zero, carrier 0 runs on, carrier 1 resumes from its state")

    def test_starved_instants_take_zero(self):
        inputs = [None, [[1000, 0], [0, 0]], None, [[1000, 0], [0, 0]]]
        out = model.dac_stream(inputs, [{}, {}])
        alone = model.carrier_path([[0, 0], [1000, 0], [0, 0], [1000, 0]], {})
        self.assertTrue(np.array_equal(out, alone))
        say("starved instants enter the path as zero samples")

    def test_combiner_saturates(self):
        a = np.array([[30000, -30000], [100, 0]])
        self.assertEqual(model.combine([a, a]).tolist(), [[32767, -32768], [200, 0]])
        words = model.pack_iq([[-1, 2], [32767, -32768]])
        self.assertEqual([int(w) for w in words], [0x0002FFFF, 0x80007FFF])
        self.assertEqual(model.unpack_iq(words).tolist(), [[-1, 2], [32767, -32768]])
        say("combiner saturates and packs Q in 31:16, I in 15:0")


class ThreeCarriers(unittest.TestCase):
    settings = [{"freq": 0x1B6AAAAB, "gain": 50000, "filter": 1},
                {"freq": 0xE9EAAAAA, "gain": 40000, "filter": 2},
                {"freq": 0x552AAAAB, "gain": 45000, "filter": 3}]

    def test_stream_adds_three_paths(self):
        rng = np.random.default_rng(21)
        x = rng.integers(-32768, 32768, (50, 3, 2))
        out = model.dac_stream([row for row in x], self.settings, num_carriers=3)
        paths = [model.carrier_path(x[:, c], self.settings[c]) for c in range(3)]
        self.assertTrue(np.array_equal(out, model.combine(paths)))
        self.assertTrue(np.any(np.abs(sum(paths)) > 32767), "no sample of the three paths saturates")
        say("three carriers: composite sample m is the saturated sum of output m of each path")

    def test_combiner_saturates_the_three_path_sum(self):
        a = np.array([[15000, -15000], [-32768, 32767]])
        self.assertEqual(model.combine([a, a]).tolist(), [[30000, -30000], [-32768, 32767]])
        self.assertEqual(model.combine([a, a, a]).tolist(), [[32767, -32768], [-32768, 32767]])
        self.assertEqual(model.combine([a, a, -a]).tolist(), [[15000, -15000], [-32768, 32767]])
        say("a sum of two in range and of three out of range saturates, -98304 and 98301 included")

    def test_carrier_two_disabled_alone(self):
        rng = np.random.default_rng(22)
        x = rng.integers(-9000, 9000, (45, 3, 2))
        enable = np.array([1] * 10 + [0] * 13 + [1] * 22)
        settings = [dict(s) for s in self.settings]
        settings[2]["enable"] = enable
        out = model.dac_stream([row for row in x], settings, num_carriers=3)
        first_two = [model.carrier_path(x[:, c], self.settings[c]) for c in range(2)]
        third = model.carrier_path(x[enable == 1, 2], self.settings[2])
        span = np.repeat(enable == 0, 3)
        self.assertTrue(np.array_equal(out[span], model.combine([p[span] for p in first_two])))
        self.assertTrue(np.array_equal(out[~span], model.combine([p[~span] for p in first_two] + [third])))
        say("three carriers: carrier 2 disabled adds zero, carriers 0 and 1 run on, carrier 2 resumes from its state")

    def test_carrier_never_enabled_adds_zero(self):
        rng = np.random.default_rng(25)
        x = rng.integers(-9000, 9000, (20, 3, 2))
        settings = [dict(s) for s in self.settings]
        settings[1]["enable"] = 0
        out = model.dac_stream([row for row in x], settings, num_carriers=3)
        paths = [model.carrier_path(x[:, c], self.settings[c]) for c in (0, 2)]
        self.assertTrue(np.array_equal(out, model.combine(paths)))
        say("a carrier disabled throughout adds zero to every composite sample")

    def test_beat_layout(self):
        instant = [[1, -1], [2, -2], [3, -3]]
        one = model.carrier_beats(instant[:1], 1, unused=0x1234)
        two = model.carrier_beats(instant[:2], 2)
        three = model.carrier_beats(instant, 3, unused=0xCAFEF00D)
        self.assertEqual(one, [(0x1234_FFFF_0001, True)])
        self.assertEqual(two, [(0xFFFE_0002_FFFF_0001, True)])
        self.assertEqual(three, [(0xFFFE_0002_FFFF_0001, False), (0xCAFE_F00D_FFFD_0003, True)])
        say("beat 0 holds carriers 0 and 1, beat 1 carrier 2 in bits 31:0 with tlast")

    def test_unused_half_is_ignored(self):
        rng = np.random.default_rng(23)
        instants = rng.integers(-32768, 32768, (6, 3, 2))
        results = []
        for unused in (0, 0xFFFFFFFF, 0x5A5AA5A5):
            events = [("beat", d, l) for row in instants for d, l in model.carrier_beats(row, 3, unused)]
            results.append(model.ingress_run(events, 3))
        for taken, framing in results:
            self.assertEqual(framing, 0)
            self.assertEqual(np.asarray(taken).tolist(), instants.tolist())
        say("bits 63:32 of beat 1 change no instant")

    def test_ingress_rules(self):
        passed, detail = model.check_ingress_rules()
        say(f"carrier framing: {detail}")
        self.assertTrue(passed, detail)

    def test_ingress_check_rejects_a_flagged_held_beat(self):
        class FlagsHeldBeat(model.CarrierIngress):
            def reset(self):
                super().reset()
                self.aligning = False
        passed, detail = model.check_ingress_rules(FlagsHeldBeat)
        say(f"ingress that flags the beat held across a core reset: {detail}")
        self.assertFalse(passed, "the ingress check passed a held last beat that sets carrier_framing")

    def test_ingress_check_rejects_a_beat_taken_as_an_instant(self):
        class TakesHeldBeat(model.CarrierIngress):
            def beat(self, tdata, tlast):
                if self.aligning and tlast and self.beat_index == 0 and self.beats == 2:
                    self.aligning = False
                    return model.unpack_iq([0, 0, int(tdata) & 0xFFFFFFFF]), False
                return super().beat(tdata, tlast)
        passed, detail = model.check_ingress_rules(TakesHeldBeat)
        say(f"ingress that completes an instant with the held beat: {detail}")
        self.assertFalse(passed, "the ingress check passed a held last beat taken as an instant")

    def test_nine_band_sums_and_results(self):
        bank = np.zeros(512, dtype=np.int64)
        bank[96:161] = 1000
        bank[200] = 100
        bank[300:353] = 5000
        bank[460] = model.ACC_MAX
        bank[500] = 2**20
        bands = [((96, 160), (32, 95), (161, 224)), ((288, 352), (224, 287), (353, 416)),
                 ((448, 479), (417, 447), (480, 511))]
        sums = model.carrier_band_sums(bank, bands)
        self.assertEqual(sums, [(65000, 0, 100), (265000, 0, 0), (model.ACC_MAX, 0, 2**20)])
        self.assertEqual(model.judge(sums, [1, 1, 1], 530), 0b101)
        self.assertEqual(model.judge(sums, [1, 1, 0], 530), 0b001)
        say("nine band sums, results 101 with every carrier enabled and 001 with carrier 2 disabled")

    def test_loop_run_with_carrier_two_disabled(self):
        rng = np.random.default_rng(24)
        samples = rng.integers(-2000, 2000, (256 * 20, 2))
        bands = [(0, 100), (101, 200), (201, 300)]
        carriers = [{"filter": 0, "gain": 20000, "bands": bands},
                    {"filter": 2, "gain": 30000, "bands": [(101, 200), (0, 100), (301, 400)]},
                    {"filter": 1, "gain": 25000, "bands": bands, "enable": False}]
        records = model.loop_run(samples, model.hann_window(), 2, carriers, 530, 1024, 8192, 32768,
                                 settle_cycles=1024, latency=665)
        self.assertGreater(len(records), 2)
        for record in records:
            self.assertFalse(record["fails"][2])
            self.assertEqual(record["settings"][2], (1, 25000))
            self.assertEqual(record["sums"][2], record["sums"][0])
        self.assertTrue(records[0]["fails"][0])
        self.assertNotEqual(records[0]["settings"][0], (0, 20000))
        say(f"{len(records)} averages: carrier 2 disabled is never judged nor stepped, its sums still formed")


class Fft(unittest.TestCase):
    def test_fft_matches_float_fft(self):
        rng = np.random.default_rng(5)
        for scale in (32768, 4096, 300):
            passed, detail = model.check_fft(rng.integers(-scale, scale, (16, 512, 2)))
            say(f"fft512 of 16 random segments, amplitude {scale}: {detail}")
            self.assertTrue(passed, detail)

    def test_fft_matches_flow_graph(self):
        rng = np.random.default_rng(12)
        for x in (rng.integers(-32768, 32768, (512, 2)), np.full((512, 2), -32768), np.full((512, 2), 32767)):
            self.assertEqual(model.fft512(x).tolist(), [list(v) for v in scalar_fft(x)])
        say("fft512 equals the flow graph evaluated one butterfly at a time, full scale included")

    def test_fft_check_rejects_wrong_input(self):
        rng = np.random.default_rng(6)
        x = rng.integers(-8000, 8000, (512, 2))
        wrong = x.copy()
        wrong[100, 0] += 8000
        passed, detail = model.check_fft(x, model.fft512(wrong))
        say(f"fft512 of a segment with one sample changed: {detail}")
        self.assertFalse(passed, "the FFT check passed the spectrum of a different input")

    def test_pipeline_order_is_bit_reversed(self):
        rng = np.random.default_rng(7)
        x = rng.integers(-8000, 8000, (512, 2))
        ordered = model.fft512(x)
        pipeline = model.fft512(x, pipeline_order=True)
        self.assertTrue(np.array_equal(pipeline, ordered[model.bitrev9(np.arange(512))]))
        self.assertEqual(model.bitrev9([1, 2, 256]).tolist(), [256, 128, 1])
        say("pipeline output n is bin bitrev9(n)")

    def test_power_extreme(self):
        self.assertEqual(int(model.power(np.array([[-32768, -32768]]))[0]), 2**31)
        say("power of (-32768, -32768) is 2**31, one bit more than 31")


class Window(unittest.TestCase):
    def test_window_symmetry(self):
        passed, detail = model.check_window(model.hann_window())
        say(f"Hann window: {detail}")
        self.assertTrue(passed, detail)

    def test_window_check_rejects_wrong_window(self):
        wrong = model.hann_window()
        wrong[10] += 1
        passed, detail = model.check_window(wrong)
        say(f"Hann window with w[10] one high: {detail}")
        self.assertFalse(passed, "the window check passed an asymmetric window")

    def test_table_window_matches_the_formula(self):
        say("tables.HANN against the exact formula")
        self.assertEqual(list(tables.HANN), model.hann_window().tolist())

    def test_apply_window_rounding(self):
        x = np.array([[32767, -32768], [-1, 1]])
        w = np.zeros(512, dtype=np.int64)
        w[:2] = [65535, 32768]
        self.assertEqual(model.apply_window(np.vstack([x, np.zeros((510, 2))]), w)[:2].tolist(),
                         [[32767, -32767], [0, 1]])
        say("window product rounds as (x w + 2**15) >> 16")


class Welch(unittest.TestCase):
    def test_segments_and_saturation(self):
        samples = np.full((256 * 13, 2), -32768, dtype=np.int64)
        result = model.welch_spectra(samples, np.full(512, 65535), 3, hold=[False, True, False, False])
        self.assertEqual(result["segment_power"].shape, (12, 512))
        bank = result["banks"][0]
        self.assertEqual(int(bank[0]), model.ACC_MAX)
        self.assertTrue(np.all(bank[1:] == 0))
        self.assertEqual(result["avg_count"], [1, 1, 2, 3])
        self.assertIs(result["idle_banks"][1], result["banks"][0])
        say("full-scale DC saturates bin 0 at 2**32-1, hold keeps the idle bank")

    def test_first_segment_writes(self):
        rng = np.random.default_rng(8)
        samples = rng.integers(-3000, 3000, (256 * 7, 2))
        result = model.welch_spectra(samples, model.hann_window(), 3)
        powers = result["segment_power"]
        self.assertTrue(np.array_equal(result["banks"][1], powers[3] + powers[4] + powers[5]))
        words = model.bank_words(result["banks"][1])
        self.assertEqual(words[5] & 0xFFFFFFFF, int(result["banks"][1][5]))
        self.assertEqual(words[5] >> 32, int(result["banks"][1][261]))
        say("second average is segments 3 to 5, bank words hold bins k and k+256")

    def test_band_sums(self):
        bank = np.full(512, model.ACC_MAX, dtype=np.int64)
        self.assertEqual(model.band_sums(bank, [(0, 511), (1, 0), (7, 7)]),
                         [512 * model.ACC_MAX, 0, model.ACC_MAX])
        say("band sums reach 512 * (2**32-1) within 41 bits, empty band is 0")

    def test_release_timing(self):
        self.assertEqual(model.release_cycle(np.arange(9)).tolist(), [0, 1, 2, 3, 9, 10, 11, 12, 18])
        self.assertEqual(int(model.release_cycle(256)), 576)
        say("released samples enter four every nine cycles, 576 cycles a hop")


class Loop(unittest.TestCase):
    def test_aclr_at_41_bit_extremes(self):
        passed, detail = model.check_aclr()
        say(f"ACLR comparison: {detail}")
        self.assertTrue(passed, detail)

    def test_aclr_check_rejects_int64_comparison(self):
        def wrapped(chan, lower, upper, limit):
            shift = np.int64(24)
            with np.errstate(over="ignore"):
                threshold = np.int64(chan) * np.int64(limit)
                return bool((np.int64(lower) << shift) > threshold or (np.int64(upper) << shift) > threshold)
        passed, detail = model.check_aclr(wrapped)
        say(f"ACLR comparison in wrapping 64-bit integers: {detail}")
        self.assertFalse(passed, "the ACLR check passed a comparison that overflows")

    def test_loop_step_saturation(self):
        passed, detail = model.check_loop_saturation()
        say(f"loop step at GAIN_MIN and GAIN_MAX: {detail}")
        self.assertTrue(passed, detail)

    def test_loop_step_check_rejects_unclamped_step(self):
        def unclamped(filter_set, gain, fails, step, low, high):
            if fails:
                return (filter_set + 1, gain, True) if filter_set < 3 else (filter_set, gain - step, True)
            return filter_set, gain + step, True
        passed, detail = model.check_loop_saturation(unclamped)
        say(f"loop step without clamps: {detail}")
        self.assertFalse(passed, "the loop step check passed a step that ignores GAIN_MIN and GAIN_MAX")

    def test_gain_outside_limits_is_not_pulled_back(self):
        self.assertEqual(model.loop_step(3, 4000, True, 1024, 8192, 32768), (3, 4000, False))
        self.assertEqual(model.loop_step(0, 40000, False, 1024, 8192, 32768), (0, 40000, False))
        say("a gain already beyond a limit takes no step towards it")

    def test_loop_run_settling(self):
        rng = np.random.default_rng(9)
        samples = rng.integers(-2000, 2000, (256 * 30, 2))
        carriers = [{"filter": 3, "gain": 20000, "bands": [(0, 100), (101, 200), (201, 300)]}]
        records = model.loop_run(samples, model.hann_window(), 2, carriers, 530, 1024, 8192, 32768,
                                 settle_cycles=1024, latency=620)
        first = records[0]
        self.assertTrue(first["fails"][0])
        self.assertEqual(first["settings"], [(3, 18976)])
        effect = int(model.release_cycle(256 * 1 + 511)) + 620
        self.assertEqual(first["effect_cycle"], effect)
        start = first["next_segment"]
        self.assertGreaterEqual(576 * start, effect + 1024)
        self.assertLess(576 * (start - 1), effect + 1024)
        say(f"step effective at cycle {effect}, next average starts at segment {start}")


class Lanes(unittest.TestCase):
    def test_8b10b_round_trip(self):
        passed, detail = model.check_8b10b_round_trip()
        say(f"8b/10b round trip: {detail}")
        self.assertTrue(passed, detail)

    def test_8b10b_check_rejects_corrupt_symbols(self):
        passed, detail = model.check_8b10b_round_trip(corrupt=lambda symbol: symbol ^ 0x001)
        say(f"8b/10b round trip with bit a flipped: {detail}")
        self.assertFalse(passed, "the round trip passed corrupted symbols")

    def test_8b10b_known_codes(self):
        # abcdei fghj, a sent first and held in bit 0
        def code(text):
            return int(text.replace(" ", "")[::-1], 2)
        cases = [
            (0xBC, True, -1, "001111 1010"), (0xBC, True, 1, "110000 0101"),
            (0x1C, True, -1, "001111 0100"), (0x7C, True, -1, "001111 0011"),
            (0xFC, True, -1, "001111 1000"), (0xF7, True, -1, "111010 1000"),
            (0x00, False, -1, "100111 0100"), (0xB5, False, 1, "101010 1010"),
            (0xF1, False, -1, "100011 0111"), (0xEB, False, 1, "110100 1000"),
            (0xFF, False, -1, "101011 0001"),
        ]
        for octet, control, disparity, text in cases:
            self.assertEqual(model.encode_8b10b(octet, control, disparity)[0], code(text), hex(octet))
        say(f"{len(cases)} codes match the standard's table")

    def test_8b10b_stream_rules(self):
        rng = np.random.default_rng(10)
        disparity, bits = -1, ""
        for octet in rng.integers(0, 256, 4000):
            symbol, disparity = model.encode_8b10b(int(octet), False, disparity)
            bits += "".join(str((symbol >> k) & 1) for k in range(10))
        longest = max(len(run) for run in bits.replace("01", "0 1").replace("10", "1 0").split())
        self.assertLessEqual(longest, 5)
        self.assertNotIn("0011111", bits)
        self.assertNotIn("1100000", bits)
        running = np.cumsum([1 if b == "1" else -1 for b in bits]) - 1
        self.assertLessEqual(int(np.max(np.abs(running))), 3)
        say("random data stream: runs of 5 at most, no comma, bounded disparity")

    def test_wrong_disparity_is_a_code_error(self):
        symbol, _ = model.encode_8b10b(0x00, False, -1)
        octet, control, _, error = model.decode_8b10b(symbol, 1)
        self.assertEqual((octet, control, error), (0x00, False, True))
        self.assertEqual(model.decode_8b10b(0, -1)[0], None)
        say("a symbol of the other disparity decodes with a code error")

    def test_k28_5_of_the_wrong_disparity_keeps_its_value(self):
        symbol, _ = model.encode_8b10b(model.K28_5, True, -1)
        octet, control, disparity, error = model.decode_8b10b(symbol, 1)
        self.assertEqual((octet, control, error), (model.K28_5, True, True))
        self.assertEqual(disparity, model.decode_8b10b(symbol, -1)[2])
        say("K28.5 of the wrong disparity: K28.5 with a code error, disparity from its sub-blocks")

    def test_lane_round_trip_and_marker(self):
        rng = np.random.default_rng(11)
        samples = rng.integers(-32768, 32768, (4 * 64, 2))
        samples[4 * 31 + 2, 1] = 0x7CAB
        samples[4 * 30 + 1, 1] = 0x7C00
        passed, detail = model.check_lanes(samples)
        say(f"lane round trip: {detail}")
        self.assertTrue(passed, detail)
        octets = model.lane_octets(samples)
        start = 4 + 4 * 32
        self.assertEqual(octets[2][start + 31][3], (0x7C, True))
        self.assertEqual(octets[1][start + 30][3], (0x7C, False))
        self.assertEqual(octets[0][4][0], (model.K28_0, True))
        self.assertEqual(octets[0][4 + 31][3], (model.K28_3, True))
        say("0x7C in the last octet of a multiframe goes as K28.3, elsewhere as data")

    def test_lane_check_rejects_corrupt_word(self):
        samples = np.arange(4 * 40 * 2).reshape(-1, 2) * 97
        lanes = model.lane_symbols(samples)
        lanes[3][150] ^= 1 << 13
        decoded = model.lane_decode(lanes[3])
        errors = sum(1 for octet, _, error in decoded if error)
        say(f"lane 3 with one bit flipped in word 150: {errors} code errors")
        self.assertGreater(errors, 0)


class Flags(unittest.TestCase):
    def test_refused_word_sets_dropped_flag(self):
        lane2 = model.lane_flag(model.FLAG_LANE_DROPPED, 2)
        flags = 0
        for level in range(18):
            full = level >= 16
            event = lane2 if model.lane_word_dropped(True, True, full) else 0
            flags = model.flags_after(flags, event)
            self.assertEqual(flags, lane2 if full else 0, f"after word {level}")
        say("lane 2 buffer filled to 16: word 17 refused, FLAGS bit 22 set")

    def test_flag_rules(self):
        passed, detail = model.check_flag_rules()
        say(f"drop rule and FLAGS update: {detail}")
        self.assertTrue(passed, detail)

    def test_flag_check_rejects_the_idle_only_rule(self):
        def idle_only(in_data, buffer_running, buffer_full):
            return in_data and not buffer_running
        passed, detail = model.check_flag_rules(dropped=idle_only)
        say(f"drops flagged only while the buffer is idle: {detail}")
        self.assertFalse(passed, "the flag check passed a rule that ignores a full buffer")

    def test_flag_check_rejects_a_clear_that_wins(self):
        def clear_wins(flags, events, clear=0, released=True):
            if not released:
                events &= ~model.LANE_DROPPED_MASK
            return (flags | events) & ~clear & model.FLAGS_MASK
        passed, detail = model.check_flag_rules(update=clear_wins)
        say(f"RW1C clear taking priority over a new event: {detail}")
        self.assertFalse(passed, "the flag check passed a clear that loses an event")

    def test_flag_check_rejects_drops_flagged_without_a_release(self):
        def any_time(flags, events, clear=0, released=True):
            return ((flags & ~clear) | events) & model.FLAGS_MASK
        passed, detail = model.check_flag_rules(update=any_time)
        say(f"drop events flagged whether or not a release runs: {detail}")
        self.assertFalse(passed, "the flag check passed drop flags set while no release runs")


class ReleaseGate(unittest.TestCase):
    lane2 = model.lane_flag(model.FLAG_LANE_DROPPED, 2)
    break_flag = 0x08
    sysref_phase = 0x10

    def test_event_at_each_edge_of_released(self):
        released = [0, 0, 1, 1, 1, 1, 0, 0, 0]
        names = ["before the rise", "before the rise", "of the rise", "after the rise", "in the release",
                 "before the fall", "of the fall", "after the fall", "after the fall"]
        for at, name in enumerate(names):
            cycles = [(self.lane2 if n == at else 0, 0, released[n]) for n in range(len(released))]
            flags = model.flags_over(0, cycles)
            self.assertEqual(flags, self.lane2 if released[at] else 0, f"drop event in the cycle {name}")
        say("drop event set its flag exactly in the cycles with released at 1")

    def test_clear_in_the_cycle_of_an_event(self):
        self.assertEqual(model.flags_after(self.lane2, self.lane2, self.lane2, released=True), self.lane2)
        self.assertEqual(model.flags_after(self.lane2, self.lane2, self.lane2, released=False), 0)
        say("clear with an event: the event wins during a release, the clear wins without one")

    def test_release_break_flags_only_the_lane_that_lost_a_word(self):
        lanes = [model.lane_flag(model.FLAG_LANE_DROPPED, lane) for lane in range(4)]
        cycles = [(0, 0, 1)] * 20 + [(self.lane2, 0, 1)] + [(0, 0, 1)] * 130
        cycles += [(0, 0, 0), (self.break_flag, 0, 0)]
        for n in range(400):
            cycles.append((lanes[n % 4] if n % 9 == 0 else 0, 0, 0))
        cycles += [(0, 0, 1)] * 50
        flags = model.flags_over(0, cycles)
        say(f"lane 2 overflow, break 131 cycles later, realignment with refused words: FLAGS {flags:08x}")
        self.assertEqual(flags, self.lane2 | self.break_flag)

    def test_lane_reset_sets_no_flag(self):
        lane1 = model.lane_flag(model.FLAG_LANE_DROPPED, 1)
        cycles = [(0, 0, 1)] * 4 + [(0, 0, 0), (self.break_flag, 0, 0)]
        cycles += [(lane1 | (self.lane2 if n % 2 else 0), 0, 0) for n in range(200)]
        cycles += [(0, 0, 1)] * 20
        flags = model.flags_over(0, cycles)
        self.assertEqual(flags, self.break_flag)
        say(f"lane 1 reset with words refused on lanes 1 and 2 until the release: FLAGS {flags:08x}")

    def test_rephase_inside_and_outside_the_band(self):
        every_lane = model.LANE_DROPPED_MASK
        outside = [(0, 0, 1), (self.sysref_phase, 0, 0), (self.break_flag, 0, 0)]
        outside += [(every_lane, 0, 0)] * 300
        inside = outside[:3] + [(0, 0, 0)] * 80 + [(0, 0, 1)] * 5 + [(every_lane, 0, 1)] + [(0, 0, 1)] * 10
        self.assertEqual(model.flags_over(0, outside), self.sysref_phase | self.break_flag)
        self.assertEqual(model.flags_over(0, inside), self.sysref_phase | self.break_flag | every_lane)
        say("SYSREF re-phase: no drop flag while no release runs, every lane's once the release restarts deep")


class CommandLine(unittest.TestCase):
    def test_selftest(self):
        say("running the command-line selftest")
        self.assertTrue(model.selftest())


if __name__ == "__main__":
    unittest.main(verbosity=2)
