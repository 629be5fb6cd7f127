# =============================================================================
# test_pcr_model.py    unit tests of the toyon-PCR reference model
# =============================================================================

import math
import os
import random
import sys
import unittest

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases  # noqa: E402
import pcr_model as model  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def impulse_beats(position_a, position_b, value=4095):
    beats = [0] * model.POINTS
    row, col = position_a
    beats[model.make_index(row, col)] |= value
    row, col = position_b
    beats[model.make_index(row, col)] |= value << 12
    return beats


def ramp_spectrum(dx, dy, amplitude=32000):
    buf = [None] * model.POINTS
    for v in range(32):
        for u in range(32):
            us = u if u < 16 else u - 32
            vs = v if v < 16 else v - 32
            phase = -2.0 * math.pi * (us * dx + vs * dy) / 32.0
            buf[model.spectrum_index(u, v)] = (round(amplitude * math.cos(phase)),
                                              round(amplitude * math.sin(phase)))
    return buf


def shift_error(estimate, true):
    error = estimate / 256.0 - true
    return (error + 16.0) % 32.0 - 16.0


# -----------------------------------------------------------------------------
# Accuracy sets
# -----------------------------------------------------------------------------

# class: (seed base, shift kind, range in pixels, added noise in counts)
ACCURACY_CLASSES = {
    'integer':   (  1000, 'integer', 2,  0.0),
    'subpixel':  (  2000, 'real',    1,  0.0),
    'noisy':     (  3000, 'real',    1, 48.0),
    'shift4':    (  4000, 'real',    4, 16.0),
}
ACCURACY_TILES = 32

_accuracy_cache = {}


def accuracy_run(name):
    """Per tile and axis: errors after the fit, pass 1 and pass 2, plus the passes."""
    if name in _accuracy_cache:
        return _accuracy_cache[name]
    base, kind, span, noise = ACCURACY_CLASSES[name]
    rows = []
    for n in range(ACCURACY_TILES):
        rng = np.random.default_rng(base + n)
        if kind == 'integer':
            shift = (int(rng.integers(-span, span + 1)), int(rng.integers(-span, span + 1)))
        else:
            shift = (float(rng.uniform(-span, span)) + 1e-3, float(rng.uniform(-span, span)) + 1e-3)
        texture = {'smooth': float(rng.uniform(0.6, 1.6)),
                   'contrast': float(rng.uniform(150.0, 600.0)),
                   'mean': float(rng.uniform(800.0, 3200.0))}
        tile_a, tile_b = gen_cases.texture_pair(base + n, shift, noise, **texture)
        fields = model.process_pair(gen_cases.pair_beats(tile_a, tile_b))
        passes = fields['passes']
        estimates = {
            'fit':   (fields['dx0'], fields['dy0']),
            'pass1': (passes[0]['ex'], passes[0]['ey']),
            'pass2': (passes[1]['ex'], passes[1]['ey']),
        }
        rows.append({
            'errors': {stage: [shift_error(estimates[stage][axis], shift[axis]) for axis in (0, 1)]
                       for stage in estimates},
            'changed': estimates['pass1'] != estimates['pass2'],
            'flags': fields['flags'],
        })
    _accuracy_cache[name] = rows
    return rows


def rms_max(rows, stage):
    errors = np.array([row['errors'][stage] for row in rows]).ravel()
    return float(np.sqrt(np.mean(errors ** 2))), float(np.max(np.abs(errors)))


# =============================================================================
# Tables
# =============================================================================


class TestTables(unittest.TestCase):

    def test_hann(self):
        for n, value in enumerate(model.HANN):
            self.assertLessEqual(abs(value - 65535 * math.sin(math.pi * n / 32) ** 2), 1.0)

    def test_twiddles(self):
        for e, (re, im) in enumerate(model.TWIDDLE):
            self.assertEqual(re, round(32767 * math.cos(2 * math.pi * e / 32)))
            self.assertEqual(im, round(-32767 * math.sin(2 * math.pi * e / 32)))

    def test_refine_tables(self):
        listed = (127, 126, 125, 122, 117, 112, 106, 98, 90, 81, 71, 60, 49, 37, 25, 12, 0, -12)
        self.assertEqual(model.REFINE_COS[:len(listed)], listed)
        for k in range(64):
            self.assertEqual(model.REFINE_COS[k], round(127 * math.cos(2 * math.pi * k / 64)))
            self.assertEqual(model.REFINE_SIN[k], round(127 * math.sin(2 * math.pi * k / 64)))

    def test_angle_table(self):
        for i, value in enumerate(model.ANGLE_TABLE):
            self.assertLessEqual(abs(value - math.atan(2.0 ** -i) * 65536 / (2 * math.pi)), 0.5)


# =============================================================================
# Banks and stage structure
# =============================================================================


class TestBanks(unittest.TestCase):

    def test_mapping_bijective(self):
        places = {(model.bank_of(idx), model.addr_of(idx)) for idx in range(model.POINTS)}
        self.assertEqual(len(places), model.POINTS)

    def test_butterfly_partners_in_different_banks(self):
        for inverse in (False, True):
            for stage in range(10):
                for top, bottom, exponent in model.stage_butterflies(stage, inverse):
                    self.assertNotEqual(model.bank_of(top), model.bank_of(bottom))

    def test_four_points_in_four_banks(self):
        for inverse in (False, True):
            for stage in range(10):
                for top, bottom, exponent in model.stage_butterflies(stage, inverse):
                    span_bit = (top ^ bottom).bit_length() - 1
                    second_bit = 8 if span_bit == 9 else 9
                    if top & (1 << second_bit):
                        continue
                    points = (top, bottom, top ^ (1 << second_bit), bottom ^ (1 << second_bit))
                    self.assertEqual(len({model.bank_of(idx) for idx in points}), 4)


class TestStages(unittest.TestCase):

    def test_stage_partitions_points(self):
        for inverse in (False, True):
            for stage in range(10):
                seen = []
                for top, bottom, exponent in model.stage_butterflies(stage, inverse):
                    seen.extend((top, bottom))
                self.assertEqual(sorted(seen), list(range(model.POINTS)))

    def test_butterfly_order_is_free(self):
        rng = random.Random(7)
        buf = [(rng.randrange(-20000, 20000), rng.randrange(-20000, 20000))
               for _ in range(model.POINTS)]
        for inverse in (False, True):
            for stage in range(10):
                reference = model.fft_stage(buf, stage, inverse)
                order = list(range(512))
                rng.shuffle(order)
                shuffled = model.fft_stage(buf, stage, inverse, order)
                self.assertEqual(shuffled, reference)


# =============================================================================
# Transforms against floating point
# =============================================================================


class TestTransforms(unittest.TestCase):

    def test_forward_matches_numpy(self):
        rng = np.random.default_rng(11)
        tile = rng.integers(0, 4096, size=(32, 32))
        buf0, buf1 = model.window(gen_cases.pair_beats(tile, tile))
        spectrum = model.forward(buf0)
        windowed = np.array([re for re, im in buf0], dtype=float).reshape(32, 32)
        reference = np.fft.fft2(windowed) / model.POINTS
        errors = np.array([abs(complex(*spectrum[model.spectrum_index(u, v)]) - reference[v, u])
                           for v in range(32) for u in range(32)])
        self.assertLess(errors.max(), 4.0)
        self.assertLess(np.sqrt(np.mean(errors ** 2)), 1.2)

    def test_inverse_matches_numpy(self):
        rng = np.random.default_rng(12)
        values = rng.integers(-16000, 16000, size=(model.POINTS, 2))
        buf = [(int(re), int(im)) for re, im in values]
        surface, peak = model.inverse(buf)
        spectrum = np.zeros((32, 32), dtype=complex)
        for v in range(32):
            for u in range(32):
                re, im = buf[model.spectrum_index(u, v)]
                spectrum[v, u] = complex(re, im)
        reference = np.fft.ifft2(spectrum)
        errors = np.array([abs(complex(*surface[idx]) - reference[idx >> 5, idx & 31])
                           for idx in range(model.POINTS)])
        self.assertLess(errors.max(), 4.0)
        self.assertLess(np.sqrt(np.mean(errors ** 2)), 1.2)

    def test_impulse_spectrum_is_flat(self):
        buf = [(0, 0)] * model.POINTS
        buf[0] = (32000, 0)
        spectrum = model.forward(buf)
        for re, im in spectrum:
            self.assertLessEqual(abs(re - 31.25), 1.0)
            self.assertLessEqual(abs(im), 1)

    def test_xpower_unit_magnitude(self):
        rng = np.random.default_rng(13)
        for _ in range(500):
            a = (int(rng.integers(-3000, 3000)), int(rng.integers(-3000, 3000)))
            b = (int(rng.integers(-3000, 3000)), int(rng.integers(-3000, 3000)))
            cross = complex(*b) * complex(*a).conjugate()
            value = model.xpower_point(a, b)
            if max(model.bit_length_signed(int(cross.real)),
                   model.bit_length_signed(int(cross.imag))) <= model.XP_FLOOR_BITS:
                self.assertEqual(value, (0, 0))
                continue
            self.assertLess(abs(abs(complex(*value)) - 32000), 40)
            residual = math.remainder(math.atan2(value[1], value[0]) - math.atan2(cross.imag, cross.real),
                                      2 * math.pi)
            self.assertLess(abs(residual), 0.005)
        self.assertEqual(model.xpower_point((0, 0), (5, 5)), (0, 0))

    def test_ang13(self):
        for turn in range(-4095, 4096, 97):
            angle = 2 * math.pi * turn / 8192
            result = model.ang13(round(1e7 * math.cos(angle)), round(1e7 * math.sin(angle)))
            self.assertLessEqual(abs(model.wrap13(result - turn)), 1)


# =============================================================================
# Number plan
# =============================================================================


class TestWidths(unittest.TestCase):

    def test_fit16_limits(self):
        self.assertEqual(model.fit16(32767, 'test'), 32767)
        self.assertEqual(model.fit16(-32768, 'test'), -32768)
        with self.assertRaises(model.WidthError):
            model.fit16(32768, 'test')
        with self.assertRaises(model.WidthError):
            model.fit16(-32769, 'test')

    def test_unreachable_values_raise(self):
        with self.assertRaises(model.WidthError):
            model.butterfly_forward((32767, 32767), (-32768, -32768), 4)
        with self.assertRaises(model.WidthError):
            model.butterfly_inverse((32767, 32767), (32767, 32767), 4)
        with self.assertRaises(model.WidthError):
            model.product_scale((1 << 31, 0))

    def test_full_scale_tiles_fit(self):
        rng = np.random.default_rng(14)
        checker = np.indices((32, 32)).sum(axis=0) % 2 * 4095
        stripes = np.indices((32, 32))[1] % 2 * 4095
        bright = np.full((32, 32), 4095)
        binary = rng.integers(0, 2, size=(32, 32)) * 4095
        dark = np.zeros((32, 32), dtype=np.int64)
        spot = dark.copy()
        spot[16, 16] = 4095
        for tile_a, tile_b in ((bright, bright), (checker, checker), (checker, 4095 - checker),
                               (stripes, bright), (binary, np.roll(binary, 3, axis=1)),
                               (spot, bright), (bright, spot)):
            fields = model.process_pair(gen_cases.pair_beats(tile_a, tile_b))
            self.assertEqual(fields['flags'] & 0xD0, 0)


# =============================================================================
# Known answers
# =============================================================================


class TestKnownAnswers(unittest.TestCase):

    def test_impulse_pair_integer_shift(self):
        fields = model.process_pair(impulse_beats((16, 16), (14, 19)))
        self.assertEqual((fields['dx0'], fields['dy0']), (3 * 256, -2 * 256))
        self.assertEqual((fields['dx'], fields['dy']), (3 * 256, -2 * 256))
        self.assertEqual(fields['flags'], 0)

    def test_identical_impulses_give_zero(self):
        fields = model.process_pair(impulse_beats((16, 16), (16, 16)))
        self.assertEqual(fields['peak'][0], 0)
        self.assertEqual((fields['dx0'], fields['dy0'], fields['dx'], fields['dy']), (0, 0, 0, 0))
        self.assertEqual(fields['flags'], 0)

    def test_textured_integer_shift_peak(self):
        for shift in ((0, 0), (-1, -1), (2, -3), (-4, 1)):
            tile_a, tile_b = gen_cases.texture_pair(40, shift)
            fields = model.process_pair(gen_cases.pair_beats(tile_a, tile_b))
            idx = fields['peak'][0]
            self.assertEqual(((idx & 31) - shift[0]) % 32, 0)
            self.assertEqual(((idx >> 5) - shift[1]) % 32, 0)
        tile_a, tile_b = gen_cases.texture_pair(40, (0, 0))
        fields = model.process_pair(gen_cases.pair_beats(tile_a, tile_b))
        self.assertEqual((fields['dx0'], fields['dy0'], fields['dx'], fields['dy']), (0, 0, 0, 0))

    def test_refine_on_pure_ramp(self):
        for shift in ((0.3, -0.7), (2.45, 1.1), (-5.8, 3.3), (15.4, -0.6), (15.9, -15.8)):
            buf2 = ramp_spectrum(*shift)
            start = (model.wrap13(round(shift[0]) * 256), model.wrap13(round(shift[1]) * 256))
            dx, dy, weak, passes = model.refine(buf2, *start)
            self.assertFalse(weak)
            self.assertLessEqual(abs(shift_error(dx, shift[0])), 1.5 / 256)
            self.assertLessEqual(abs(shift_error(dy, shift[1])), 1.5 / 256)
            self.assertEqual((passes[0]['nx'], passes[0]['ny']), (448, 448))

    def test_unwrap_near_range_end(self):
        # estimate, angle of the sum (1/8192 turn), new estimate worked by hand
        cases = (
            ( 4032,  102,  4070),
            ( 4090,  -51, -4083),
            (-4080, -154, -4058),
            (-4090,   51,  4083),
        )
        for estimate, angle, expected in cases:
            total = (round(1e7 * math.cos(2 * math.pi * angle / 8192)),
                     round(1e7 * math.sin(2 * math.pi * angle / 8192)))
            self.assertEqual(model.ang13(*total), angle)
            self.assertEqual(model.refine_angle(estimate, total), expected)

        # across +16 pixels on a ramp, from both sides of the wrap
        for shift, start in ((16.05, 4090), (-15.95, 4090), (15.95, -4090)):
            dx, dy, weak, passes = model.refine(ramp_spectrum(shift, 0.0), start, 0)
            self.assertLessEqual(abs(shift_error(dx, shift)), 1.5 / 256)
            if shift > 16:
                self.assertLess(dx, 0)

    def test_refine_read_order(self):
        buf2 = [(idx + 1, -idx - 1) for idx in range(model.POINTS)]

        def point(u, v):
            return buf2[model.spectrum_index(u & 31, v & 31)]

        expected = []
        for vs in range(-2, 14):
            for us in range(-16, 16):
                if us >= -12:
                    expected.append(('x', us, vs, point(us, vs), point(us - 4, vs)))
                if vs <= 11:
                    expected.append(('y', us, vs, point(us, vs + 4), point(us, vs)))
        reads = model.refine_reads(buf2)
        self.assertEqual(reads, expected)
        self.assertEqual(sum(1 for read in reads if read[0] == 'x'), 448)
        self.assertEqual(sum(1 for read in reads if read[0] == 'y'), 448)

    def test_history_cleared_per_row(self):
        buf2 = [(idx + 1, -idx - 1) for idx in range(model.POINTS)]
        history = []
        model.refine_reads(buf2, history)
        self.assertEqual(len(history), 16)
        for row in history:
            self.assertEqual(row, [(0, 0)] * 4)

    def test_sign_convention(self):
        tile_a, tile_b = gen_cases.texture_pair(41, (2.5, -1.5))
        fields = model.process_pair(gen_cases.pair_beats(tile_a, tile_b))
        self.assertGreater(fields['dx0'], 0)
        self.assertLess(fields['dy0'], 0)

    def test_zero_pair_flags(self):
        fields = model.process_pair([0] * model.POINTS)
        self.assertEqual(fields['flags'], model.FLAG_NOPEAK | model.FLAG_FIT | model.FLAG_WEAK)
        self.assertEqual(fields['height'], 0)

    def test_peak_tie_keeps_lower_index(self):
        values = [0] * model.POINTS
        values[700] = 5000
        values[300] = 5000
        values[900] = 5000
        self.assertEqual(model.peak_search(values), (300, 5000))

    def test_limit_flag(self):
        buf1 = [(0, 0)] * model.POINTS
        buf1[model.make_index(3, 16)] = (9000, 0)
        dx0, dy0, height, flags = model.peak_fit(buf1, (model.make_index(3, 16), 9000))
        self.assertEqual(dx0, -16 * 256)
        self.assertEqual(dy0, 3 * 256)
        self.assertEqual(flags, model.FLAG_LIMIT)

    def test_fit_neighbours_wrap(self):
        buf1 = [(0, 0)] * model.POINTS
        buf1[model.make_index(0, 0)] = (10000, 0)
        buf1[model.make_index(0, 31)] = (6000, 0)
        buf1[model.make_index(31, 0)] = (2000, 0)
        buf1[model.make_index(1, 0)] = (6000, 0)
        dx0, dy0, height, flags = model.peak_fit(buf1, (0, 10000))
        self.assertEqual(dx0, -((128 * 6000) // 14000))
        self.assertEqual(dy0, (128 * 4000) // 12000)
        self.assertEqual(flags, 0)

    def test_record_packing(self):
        word = model.record(-3, 4095, -2, 0x5A, 0x21)
        self.assertEqual(word, 0xFFFD0FFFFFFE5A21)
        self.assertEqual(model.unpack_record(word),
                         {'dx': -3, 'dy': 4095, 'height': -2, 'seq': 0x5A, 'flags': 0x21})


# =============================================================================
# Accuracy
# =============================================================================


class TestAccuracy(unittest.TestCase):

    def test_fit_accuracy(self):
        # measured 0.045/0.129, 0.043/0.130, 0.053/0.108, 0.098/0.253 pixel (RMS/max)
        bars = {'integer': (0.050, 0.14), 'subpixel': (0.050, 0.14),
                'noisy': (0.060, 0.12), 'shift4': (0.110, 0.28)}
        for name, (rms_bar, max_bar) in bars.items():
            rms, worst = rms_max(accuracy_run(name), 'fit')
            self.assertLessEqual(rms, rms_bar, name)
            self.assertLessEqual(worst, max_bar, name)

    def test_refine_accuracy(self):
        # measured 0.058/0.160, 0.022/0.061, 0.048/0.128, 0.107/0.301 pixel (RMS/max)
        bars = {'integer': (0.065, 0.18), 'subpixel': (0.025, 0.07),
                'noisy': (0.055, 0.14), 'shift4': (0.120, 0.33)}
        for name, (rms_bar, max_bar) in bars.items():
            rms, worst = rms_max(accuracy_run(name), 'pass2')
            self.assertLessEqual(rms, rms_bar, name)
            self.assertLessEqual(worst, max_bar, name)

    def test_refine_improves_on_fit(self):
        # Pass 2 over fit RMS, measured 0.51 and 0.91. On integer shifts and
        # shifts up to 4 pixels pass 2 is worse than the fit (1.29 and 1.10).
        bars = {'subpixel': 0.60, 'noisy': 0.95}
        for name, bar in bars.items():
            rows = accuracy_run(name)
            self.assertLessEqual(rms_max(rows, 'pass2')[0], bar * rms_max(rows, 'fit')[0], name)

    def test_second_pass_changes_noisy_estimates(self):
        # measured 11 of 32
        rows = accuracy_run('noisy')
        changed = sum(row['changed'] for row in rows)
        self.assertGreaterEqual(changed, 4)

    def test_no_flags_on_valid_tiles(self):
        for name in ACCURACY_CLASSES:
            for row in accuracy_run(name):
                self.assertEqual(row['flags'], 0, name)


# =============================================================================
# Framing
# =============================================================================


class TestFraming(unittest.TestCase):

    def setUp(self):
        self.pair = impulse_beats((16, 16), (14, 19))
        self.word = model.process_pair(self.pair)['word']

    def stream(self, beats, last_at_end=True):
        return [(data, last_at_end and n == len(beats) - 1) for n, data in enumerate(beats)]

    def test_normal_pairs(self):
        records = model.frame_stream(self.stream(self.pair) * 2)
        self.assertEqual([record['seq'] for record in records], [0, 1])
        self.assertEqual(records[0]['word'], self.word)
        self.assertEqual(records[1]['word'], self.word | (1 << 8))

    def test_short_pair_sets_frame_on_next_record(self):
        stream = self.stream(self.pair) + self.stream(self.pair[:300]) + self.stream(self.pair) * 2
        records = model.frame_stream(stream)
        self.assertEqual(len(records), 3)
        self.assertEqual([record['seq'] for record in records], [0, 1, 2])
        self.assertEqual([record['flags'] & model.FLAG_FRAME for record in records],
                         [0, model.FLAG_FRAME, 0])
        self.assertEqual(records[1]['word'], self.word | (1 << 8) | model.FLAG_FRAME)

    def test_missing_last_processes_then_discards(self):
        stream = self.stream(self.pair, last_at_end=False)
        stream += [(0x123456, False)] * 40 + [(0x654321, True)]
        stream += self.stream(self.pair)
        records = model.frame_stream(stream)
        self.assertEqual(len(records), 2)
        self.assertEqual(records[0]['word'], self.word | model.FLAG_FRAME)
        self.assertEqual(records[1]['word'], self.word | (1 << 8))

    def test_sequence_wraps(self):
        stream = []
        for _ in range(257):
            stream += [(0, False)] * 1023 + [(0, True)]

        # stand-in for the datapath, to keep the run short
        def process(beats):
            return {'dx': 0, 'dy': 0, 'height': 0, 'flags': 0}

        records = model.frame_stream(stream, process)
        self.assertEqual(records[255]['seq'], 255)
        self.assertEqual(records[256]['seq'], 0)


# =============================================================================
# Generated cases
# =============================================================================


class TestCases(unittest.TestCase):

    def test_records_match_pairs(self):
        pairs = model.read_pairs(os.path.join(ROOT, 'tests', 'cases', 'pairs.hex'))
        with open(os.path.join(ROOT, 'tests', 'cases', 'records.hex')) as handle:
            records = [int(line, 16) for line in handle if not line.startswith('//')]
        self.assertEqual(len(pairs), len(gen_cases.CASES))
        self.assertEqual(len(records), len(pairs))
        for beats, word in zip(pairs, records):
            self.assertEqual(len(beats), model.POINTS)
            self.assertEqual(model.process_pair(beats)['word'], word)

    def test_reserved_flag_bits_clear(self):
        for case in gen_cases.CASES:
            fields = model.process_pair(gen_cases.pair_beats(*gen_cases.case_tiles(case)))
            self.assertEqual(fields['flags'] & 0xD0, 0, case[0])


if __name__ == '__main__':
    unittest.main()
