#!/usr/bin/env python3
# =============================================================================
# gen_vectors.py    re-estimator unit bench vectors from the reference model
# =============================================================================

import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, 'model'))

import pcr_model  # noqa: E402

# pairs of tests/cases taken through the model up to buffer 2
PAIRS = (0, 5, 8, 11, 12, 13)


def package_constant(name):
    with open(os.path.join(ROOT, 'rtl', 'pcr_pkg.sv')) as handle:
        for line in handle:
            fields = line.replace(';', ' ').split()
            if fields[:3] == ['localparam', 'int', name]:
                return int(fields[4])
    raise KeyError(name)


# The vectors follow the constants that the RTL is built with, and a
# separate check holds those to the model.
KEEP_T = package_constant('KEEP_T')
NMIN = package_constant('NMIN')


# -----------------------------------------------------------------------------
# Constructed buffers
# -----------------------------------------------------------------------------

def signed_frequency(value):
    return value - 32 if value >= 16 else value


def ramp(dx, dy, magnitude=32767):
    """Cross-power of a pure shift by (dx, dy) pixels."""
    buf = [(0, 0)] * pcr_model.POINTS
    for v in range(32):
        for u in range(32):
            phase = -2 * math.pi * (signed_frequency(u) * dx + signed_frequency(v) * dy) / 32
            point = (round(magnitude * math.cos(phase)), round(magnitude * math.sin(phase)))
            buf[pcr_model.spectrum_index(u, v)] = point
    return buf


def noisy_ramp(dx, dy, fraction, seed):
    """Ramp with a share of its points replaced by random phases."""
    rng = random.Random(seed)
    buf = ramp(dx, dy)
    for idx in range(pcr_model.POINTS):
        if rng.random() < fraction:
            phase = rng.uniform(-math.pi, math.pi)
            buf[idx] = (round(32767 * math.cos(phase)), round(32767 * math.sin(phase)))
    return buf


def full_magnitude(seed):
    """Random phases at the largest magnitude that the cross-power gives."""
    rng = random.Random(seed)
    buf = []
    for _ in range(pcr_model.POINTS):
        phase = rng.uniform(-math.pi, math.pi)
        buf.append((int(32002 * math.cos(phase)), int(32002 * math.sin(phase))))
    return buf


def point_run(count, dx):
    """count x products in rows 0 to 3, whose y partners in rows 4 to 7 are zero."""
    buf = [(0, 0)] * pcr_model.POINTS
    v = 0
    left = count
    while left > 0:
        points = min(left + 4, 32)
        for position in range(points):
            us = position - 16
            phase = -2 * math.pi * us * dx / 32
            point = (round(32767 * math.cos(phase)), round(32767 * math.sin(phase)))
            buf[pcr_model.spectrum_index(us & 31, v)] = point
        left -= points - 4
        v += 1
    return buf


def threshold_pair():
    """Table entry k and product (pr, pi) with pr C[k] - pi S[k] = KEEP_T."""
    for k in range(1, 16):
        cos, sin = pcr_model.REFINE_COS[k], pcr_model.REFINE_SIN[k]
        for pi in range(1, 4096):
            if (KEEP_T + sin * pi) % cos == 0:
                pr = (KEEP_T + sin * pi) // cos
                if pr < 32768:
                    return k, pr, pi
    raise ValueError('no product meets KEEP_T exactly')


def block_rows(first, second):
    """Rows 0 to 3 in blocks of four points, so every x product pairs the two."""
    buf = [(0, 0)] * pcr_model.POINTS
    for v in range(4):
        for position in range(32):
            point = first if (position // 4) % 2 == 0 else second
            buf[pcr_model.spectrum_index((position - 16) & 31, v)] = point
    return buf


# With A = (-32768, 0) four bins from q = (-pr, -pi) the x products are
# exactly (pr, pi) and (pr, -pi), one on the threshold and one above it.
def threshold_rows():
    k, pr, pi = threshold_pair()
    return block_rows((-32768, 0), (-pr, -pi)), 32 * k


# Between (32000, 0) and (31936, 64) every product component is an odd
# multiple of 2^14, exactly half way between two rounded values.
def half_rounding_rows():
    return block_rows((32000, 0), (31936, 64))


def alternating_x(dy):
    """Every x product points away from the estimate, y follows a ramp."""
    buf = ramp(0.0, dy)
    for v in range(32):
        for u in range(32):
            idx = pcr_model.spectrum_index(u, v)
            if (signed_frequency(u) >> 2) & 1:
                buf[idx] = (-buf[idx][0], -buf[idx][1])
    return buf


def estimate(shift):
    return pcr_model.wrap13(round(shift * 256))


# -----------------------------------------------------------------------------
# Case list
# -----------------------------------------------------------------------------

def model_pair(index):
    pairs = pcr_model.read_pairs(os.path.join(ROOT, 'tests', 'cases', 'pairs.hex'))
    buf0, buf1 = pcr_model.window(pairs[index])
    spec_a = pcr_model.forward(buf0)
    spec_b = pcr_model.forward(buf1)
    buf2 = pcr_model.xpower(spec_a, spec_b)
    surface, peak = pcr_model.inverse(buf2)
    dx0, dy0, _, _ = pcr_model.peak_fit(surface, peak)
    return buf2, dx0, dy0


def build_cases():
    cases = []
    for index in PAIRS:
        buf2, dx0, dy0 = model_pair(index)
        cases.append(('pair_{}'.format(index), buf2, dx0, dy0))

    cases.append(('ramp_3p30_m7p10', ramp(3.30, -7.10), estimate(3.55), estimate(-6.80)))
    cases.append(('ramp_zero', ramp(0.0, 0.0), 0, 0))
    cases.append(('ramp_m0p45_0p80', ramp(-0.45, 0.80), estimate(-0.20), estimate(1.10)))
    cases.append(('ramp_15p60_m15p90', ramp(15.60, -15.90), estimate(15.40), estimate(-15.70)))
    cases.append(('ramp_m16p00_15p99', ramp(-16.00, 15.99), estimate(-15.80), estimate(15.90)))
    cases.append(('ramp_15p95_m16p00', ramp(15.95, -16.00), -4096, 4095))
    cases.append(('all_zero', [(0, 0)] * pcr_model.POINTS, 1234, -987))
    cases.append(('noisy_2p30_1p10', noisy_ramp(2.30, 1.10, 0.45, 7), estimate(1.55), estimate(0.45)))
    cases.append(('noisy_m5p70_4p20', noisy_ramp(-5.70, 4.20, 0.55, 8), estimate(-6.40), estimate(4.90)))
    cases.append(('noisy_0p60_m9p40', noisy_ramp(0.60, -9.40, 0.50, 9), estimate(1.40), estimate(-8.40)))
    cases.append(('full_magnitude', full_magnitude(10), 300, -2000))
    cases.append(('nmin_exact', point_run(NMIN, 1.70), estimate(1.40), 0))
    cases.append(('nmin_short', point_run(NMIN - 1, 1.70), estimate(1.40), 0))
    buf, dx0 = threshold_rows()
    cases.append(('keep_threshold', buf, dx0, 0))
    cases.append(('weak_x_only', alternating_x(-2.60), 0, estimate(-2.20)))
    cases.append(('half_rounding', half_rounding_rows(), 0, 0))
    cases.append(('k_boundary', noisy_ramp(1.80, -2.70, 0.50, 11), 16 + 32 * 14, -16 - 32 * 21))
    cases.append(('ramp_offset_0p60', ramp(5.20, -3.10), estimate(5.80), estimate(-3.70)))
    return cases


# -----------------------------------------------------------------------------
# Output
# -----------------------------------------------------------------------------

def word(value, bits=32):
    return '{:08x}'.format(value & ((1 << bits) - 1))


def coverage(name, buf, passes, trace):
    """The special cases must exercise what they are named for."""
    if name.startswith('noisy'):
        first = [entry[6] for entry in trace[0]]
        second = [entry[6] for entry in trace[1]]
        assert first != second, name + ': both passes keep the same products'
    if name == 'full_magnitude':
        largest = max(max(abs(entry[3]), abs(entry[4])) for entry in trace[0])
        assert largest > 31000, name + ': products too small'
    if name == 'nmin_exact':
        assert passes[0]['nx'] == NMIN and not passes[0]['weak_x']
    if name == 'nmin_short':
        assert passes[0]['nx'] == NMIN - 1 and passes[0]['weak_x']
    if name == 'keep_threshold':
        assert any(entry[5] == KEEP_T for entry in trace[0]), name
    if name == 'half_rounding':
        assert passes[0]['nx'] == 4 * 28, name
    if name == 'k_boundary':
        below = pcr_model.refine(buf, passes[0]['kx'] * 32 - 17, passes[0]['ky'] * 32 - 17,
                                 KEEP_T, NMIN)[3][0]
        assert below['sx'] != passes[0]['sx'] and below['sy'] != passes[0]['sy'], name
    if name == 'weak_x_only':
        assert passes[0]['weak_x'] and not passes[0]['weak_y'], name


def check_constants():
    wrong = [name for name in ('KEEP_T', 'NMIN')
             if package_constant(name) != getattr(pcr_model, name)]
    for name in wrong:
        print('{}: rtl/pcr_pkg.sv {}, model {}'.format(
            name, package_constant(name), getattr(pcr_model, name)))
    return not wrong


def main(outdir):
    os.makedirs(outdir, exist_ok=True)
    lines = []
    names = []
    for name, buf, dx0, dy0 in build_cases():
        trace = []
        dx, dy, weak, passes = pcr_model.refine(buf, dx0, dy0, KEEP_T, NMIN, products=trace)
        coverage(name, buf, passes, trace)
        lines.extend(word(pcr_model.pack_word(*point)) for point in buf)
        first = passes[0]
        lines.append(word(dx0, 13))
        lines.append(word(dy0, 13))
        lines.append(word(first['ex'], 13))
        lines.append(word(first['ey'], 13))
        lines.append(word(int(first['weak_x'] or first['weak_y'])))
        lines.append(word(dx, 13))
        lines.append(word(dy, 13))
        lines.append(word(int(weak)))
        for detail in passes:
            lines.append(word(detail['nx']))
            lines.append(word(detail['ny']))
            lines.extend(word(value, 28) for value in detail['sx'] + detail['sy'])
        names.append('{} {} {} {} {} {} {} {}'.format(
            name, dx0, dy0, dx, dy, int(weak),
            ' '.join(str(detail['nx']) for detail in passes),
            ' '.join(str(detail['ny']) for detail in passes)))

    with open(os.path.join(outdir, 'refine_vectors.hex'), 'w') as handle:
        handle.write('// generated by gen_vectors.py\n')
        handle.write('\n'.join(lines) + '\n')
    with open(os.path.join(outdir, 'refine_cases.txt'), 'w') as handle:
        handle.write('// name dx0 dy0 dx dy weak nx(pass 1, 2) ny(pass 1, 2)\n')
        handle.write('\n'.join(names) + '\n')
    print(len(names))


if __name__ == '__main__':
    if sys.argv[1] == 'constants':
        sys.exit(0 if check_constants() else 1)
    main(sys.argv[1])
