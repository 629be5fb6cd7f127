#!/usr/bin/env python3
# =============================================================================
# pcr_model.py    bit-accurate reference model of toyon-PCR
# =============================================================================

import os
import sys

# -----------------------------------------------------------------------------
# Algorithm constants (copied into pcr_pkg)
# -----------------------------------------------------------------------------

XP_FLOOR_BITS = 6
PEAK_MIN      = 3000
KEEP_T        = 3437000
NMIN          = 16

# -----------------------------------------------------------------------------
# Record flags
# -----------------------------------------------------------------------------

FLAG_FRAME  = 1 << 0
FLAG_NOPEAK = 1 << 1
FLAG_LIMIT  = 1 << 2
FLAG_FIT    = 1 << 3
FLAG_WEAK   = 1 << 5

POINTS = 1024

# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

HANN = (
        0,   630,  2494,  5522,  9597, 14563, 20228, 26375,
    32768, 39160, 45307, 50972, 55938, 60013, 63041, 64905,
    65535, 64905, 63041, 60013, 55938, 50972, 45307, 39160,
    32768, 26375, 20228, 14563,  9597,  5522,  2494,   630,
)

TWIDDLE = (
    ( 32767,      0), ( 32137,  -6393), ( 30273, -12539), ( 27245, -18204),
    ( 23170, -23170), ( 18204, -27245), ( 12539, -30273), (  6393, -32137),
    (     0, -32767), ( -6393, -32137), (-12539, -30273), (-18204, -27245),
    (-23170, -23170), (-27245, -18204), (-30273, -12539), (-32137,  -6393),
)

XP_CORDIC_ITERATIONS = 14
XP_CORDIC_A0         = 19432

# round(127 cos(2 pi k / 64))
REFINE_COS = (
     127,  126,  125,  122,  117,  112,  106,   98,
      90,   81,   71,   60,   49,   37,   25,   12,
       0,  -12,  -25,  -37,  -49,  -60,  -71,  -81,
     -90,  -98, -106, -112, -117, -122, -125, -126,
    -127, -126, -125, -122, -117, -112, -106,  -98,
     -90,  -81,  -71,  -60,  -49,  -37,  -25,  -12,
       0,   12,   25,   37,   49,   60,   71,   81,
      90,   98,  106,  112,  117,  122,  125,  126,
)
REFINE_SIN = tuple(REFINE_COS[(k + 48) % 64] for k in range(64))

ANGLE_TABLE = (8192, 4836, 2555, 1297, 651, 326, 163, 81,
               41, 20, 10, 5, 3, 1, 1, 0)

REFINE_SPACING = 4
REFINE_ROWS    = range(-2, 14)

# -----------------------------------------------------------------------------
# Integer arithmetic
# -----------------------------------------------------------------------------


class WidthError(ArithmeticError):
    pass


# The RTL keeps the low 16 bits here with an assertion, so a value out of
# range is an error of the number plan and never a clamp.
def fit16(value, where):
    if not -32768 <= value <= 32767:
        raise WidthError('{}: {} does not fit in 16 bits'.format(where, value))
    return value


def wrap13(value):
    return ((value + 4096) % 8192) - 4096


def wrap_signed(value, bits):
    half = 1 << (bits - 1)
    return ((value + half) % (1 << bits)) - half


def bitrev5(value):
    return int('{:05b}'.format(value & 31)[::-1], 2)


def bit_length_signed(value):
    return (value if value >= 0 else ~value).bit_length()


def cmul(xr, xi, yr, yi, conj):
    if conj:
        return xr * yr + xi * yi, xi * yr - xr * yi
    return xr * yr - xi * yi, xr * yi + xi * yr


def pack_word(re, im):
    return ((re & 0xFFFF) << 16) | (im & 0xFFFF)


def unpack_word(word):
    return wrap_signed(word >> 16, 16), wrap_signed(word & 0xFFFF, 16)


def make_index(row, col):
    return ((row & 31) << 5) | (col & 31)


# -----------------------------------------------------------------------------
# Bank mapping
# -----------------------------------------------------------------------------


def bank_of(idx):
    parity = bin(idx & 0x3FF).count('1') & 1
    return (((idx >> 9) & 1) << 1) | parity


def addr_of(idx):
    return (idx >> 1) & 0xFF


# -----------------------------------------------------------------------------
# Window
# -----------------------------------------------------------------------------


def window(beats):
    if len(beats) != POINTS:
        raise ValueError('a pair has exactly 1024 beats')
    buf0 = []
    buf1 = []
    for k, data in enumerate(beats):
        row = k >> 5
        col = k & 31
        c2 = (HANN[row] * HANN[col] + 32768) >> 16
        pa = data & 0xFFF
        pb = (data >> 12) & 0xFFF
        buf0.append((fit16((pa * c2 + 4096) >> 13, 'window'), 0))
        buf1.append((fit16((pb * c2 + 4096) >> 13, 'window'), 0))
    return buf0, buf1


# -----------------------------------------------------------------------------
# FFT stages
# -----------------------------------------------------------------------------

_butterfly_cache = {}


def stage_butterflies(stage, inverse):
    """Butterflies of one stage as (idx_top, idx_bottom, twiddle exponent)."""
    key = (stage, bool(inverse))
    if key in _butterfly_cache:
        return _butterfly_cache[key]
    q = stage % 5
    butterflies = []
    for other in range(32):
        for j in range(32):
            if inverse:
                span = 1 << q
                if j & span:
                    continue
                exponent = (j % span) << (4 - q)
            else:
                span = 16 >> q
                if j & span:
                    continue
                exponent = (j % span) << q
            if stage < 5:
                top = make_index(other, j)
                bottom = make_index(other, j + span)
            else:
                top = make_index(j, other)
                bottom = make_index(j + span, other)
            butterflies.append((top, bottom, exponent))
    _butterfly_cache[key] = butterflies
    return butterflies


def butterfly_forward(a, b, exponent):
    ar, ai = a
    br, bi = b

    # the rounded mean of two 16-bit values always fits
    top = ((ar + br + 1) >> 1, (ai + bi + 1) >> 1)

    wr, wi = TWIDDLE[exponent]
    pr, pi = cmul(ar - br, ai - bi, wr, wi, 0)
    bottom = (fit16((pr + 32768) >> 16, 'forward'), fit16((pi + 32768) >> 16, 'forward'))
    return top, bottom


def butterfly_inverse(a, b, exponent):
    ar, ai = a
    br, bi = b
    wr, wi = TWIDDLE[exponent]
    tr, ti = cmul(br, bi, wr, wi, 1)
    top = (fit16(((ar << 15) + tr + 32768) >> 16, 'inverse'),
           fit16(((ai << 15) + ti + 32768) >> 16, 'inverse'))
    bottom = (fit16(((ar << 15) - tr + 32768) >> 16, 'inverse'),
              fit16(((ai << 15) - ti + 32768) >> 16, 'inverse'))
    return top, bottom


def fft_stage(buf, stage, inverse, order=None):
    """One stage read from buf and written to a new buffer; order permutes the butterflies."""
    butterflies = stage_butterflies(stage, inverse)
    if order is not None:
        butterflies = [butterflies[n] for n in order]
    kernel = butterfly_inverse if inverse else butterfly_forward
    out = [None] * POINTS
    for top, bottom, exponent in butterflies:
        out[top], out[bottom] = kernel(buf[top], buf[bottom], exponent)
    return out


def fft2d(buf, inverse=False, stages=None):
    for stage in range(10):
        buf = fft_stage(buf, stage, inverse)
        if stages is not None:
            stages.append(buf)
    return buf


def forward(buf, stages=None):
    return fft2d(buf, False, stages)


def spectrum_index(u, v):
    """Buffer position of frequency (u, v) after the forward transform."""
    return make_index(bitrev5(v), bitrev5(u))


# -----------------------------------------------------------------------------
# Cross-power
# -----------------------------------------------------------------------------


def xpower_point(a, b, floor_bits=None):
    if floor_bits is None:
        floor_bits = XP_FLOOR_BITS
    xr, xi = cmul(b[0], b[1], a[0], a[1], 1)
    nb = max(bit_length_signed(xr), bit_length_signed(xi))
    if nb <= floor_bits:
        return 0, 0
    k = nb - 15
    if k > 0:
        xr >>= k
        xi >>= k
    else:
        xr <<= -k
        xi <<= -k

    # vectoring on x, rotation of the unit vector u
    if xr < 0:
        xr, xi = -xr, -xi
        ur, ui = -XP_CORDIC_A0, 0
    else:
        ur, ui = XP_CORDIC_A0, 0
    for i in range(XP_CORDIC_ITERATIONS):
        if xi >= 0:
            xr, xi = xr + (xi >> i), xi - (xr >> i)
            ur, ui = ur - (ui >> i), ui + (ur >> i)
        else:
            xr, xi = xr - (xi >> i), xi + (xr >> i)
            ur, ui = ur + (ui >> i), ui - (ur >> i)

    return fit16(ur, 'cross-power'), fit16(ui, 'cross-power')


def xpower(buf0, buf1, floor_bits=None):
    return [xpower_point(a, b, floor_bits) for a, b in zip(buf0, buf1)]


# -----------------------------------------------------------------------------
# Inverse and peak search
# -----------------------------------------------------------------------------


def peak_search(values):
    """Maximum of the stage 9 real parts, lower idx on equal values."""
    best_idx = 0
    best = values[0]
    for idx in range(1, POINTS):
        if values[idx] > best:
            best = values[idx]
            best_idx = idx
    return best_idx, best


def inverse(buf2, stages=None):
    """Returns (buf1, (peak idx, f0))."""
    buf1 = fft2d(buf2, True, stages)
    peak = peak_search([point[0] for point in buf1])
    return buf1, peak


# -----------------------------------------------------------------------------
# Parabola fit
# -----------------------------------------------------------------------------


def fit_axis(f0, fa, fc):
    d = 2 * f0 - fa - fc
    n = fc - fa
    if d <= 0:
        return 0, d, n, True
    delta = (128 * abs(n)) // d
    if n < 0:
        delta = -delta
    return delta, d, n, False


def peak_fit(buf1, peak, peak_min=None, detail=None):
    """Returns (dx0, dy0, height, flags) with NOPEAK, LIMIT and FIT."""
    if peak_min is None:
        peak_min = PEAK_MIN
    idx, f0 = peak
    px = idx & 31
    py = idx >> 5
    fa = buf1[make_index(py, px - 1)][0]
    fc = buf1[make_index(py, px + 1)][0]
    ga = buf1[make_index(py - 1, px)][0]
    gc = buf1[make_index(py + 1, px)][0]
    sx = px if px < 16 else px - 32
    sy = py if py < 16 else py - 32

    delta_x, dx_den, dx_num, fit_x = fit_axis(f0, fa, fc)
    delta_y, dy_den, dy_num, fit_y = fit_axis(f0, ga, gc)
    dx0 = wrap13(sx * 256 + delta_x)
    dy0 = wrap13(sy * 256 + delta_y)

    flags = 0
    if f0 <= peak_min:
        flags |= FLAG_NOPEAK
    if sx == -16 or sy == -16:
        flags |= FLAG_LIMIT
    if fit_x or fit_y:
        flags |= FLAG_FIT

    if detail is not None:
        detail.update(px=px, py=py, f0=f0, fa=fa, fc=fc, ga=ga, gc=gc,
                      sx=sx, sy=sy, dx_den=dx_den, dx_num=dx_num,
                      dy_den=dy_den, dy_num=dy_num, delta_x=delta_x,
                      delta_y=delta_y, dx0=dx0, dy0=dy0, flags=flags)
    return dx0, dy0, f0, flags


# -----------------------------------------------------------------------------
# Re-estimator
# -----------------------------------------------------------------------------


def ang13(sum_r, sum_i):
    x, y = sum_r, sum_i
    if x < 0:
        x, y = -x, -y
        z = 32768
    else:
        z = 0
    for i in range(16):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ANGLE_TABLE[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ANGLE_TABLE[i]
    z16 = wrap_signed(z, 16)
    return wrap13((z16 + 4) >> 3)


def product_scale(p):
    return (fit16((p[0] + 16384) >> 15, 'refine product'),
            fit16((p[1] + 16384) >> 15, 'refine product'))


def refine_reads(buf2, history=None):
    """Products of one pass in issue order as (axis, us, vs, x, y) for x * conj(y).

    The four-deep row history is cleared to zero at the start of every row, as
    in the RTL. When history is a list, its contents at each row start are
    appended for the unit bench.
    """
    reads = []
    for vs in REFINE_ROWS:
        v = vs & 31
        row = [(0, 0)] * REFINE_SPACING
        if history is not None:
            history.append(list(row))
        for us in range(-16, 16):
            u = us & 31
            current = buf2[spectrum_index(u, v)]
            if us >= REFINE_SPACING - 16:
                reads.append(('x', us, vs, current, row[-1]))
            if vs <= 15 - REFINE_SPACING:
                above = buf2[spectrum_index(u, v + REFINE_SPACING)]
                reads.append(('y', us, vs, above, current))
            row = [current] + row[:-1]
    return reads


def refine_angle(estimate, total):
    """New estimate from the angle of a product sum, unwrapped with the old one."""
    predicted = wrap13(-REFINE_SPACING * estimate)
    difference = wrap13(ang13(*total) - predicted)
    return wrap13(estimate - ((difference + 2) >> 2))


def refine_pass(buf2, ex, ey, keep_t, nmin, products=None, history=None):
    kx = ((ex + 16) >> 5) & 63
    ky = ((ey + 16) >> 5) & 63
    rotation = {'x': (REFINE_COS[kx], REFINE_SIN[kx]),
                'y': (REFINE_COS[ky], REFINE_SIN[ky])}
    sums = {'x': [0, 0], 'y': [0, 0]}
    kept = {'x': 0, 'y': 0}

    for axis, us, vs, x, y in refine_reads(buf2, history):
        pr, pi = product_scale(cmul(x[0], x[1], y[0], y[1], 1))
        c, s = rotation[axis]
        t = pr * c - pi * s
        keep = t >= keep_t
        if keep:
            sums[axis][0] += pr
            sums[axis][1] += pi
            kept[axis] += 1
        if products is not None:
            products.append((axis, us, vs, pr, pi, t, keep))

    weak_x = kept['x'] < nmin
    weak_y = kept['y'] < nmin
    return {
        'kx': kx, 'ky': ky,
        'nx': kept['x'], 'ny': kept['y'],
        'sx': tuple(sums['x']), 'sy': tuple(sums['y']),
        'weak_x': weak_x, 'weak_y': weak_y,
        'ex': ex if weak_x else refine_angle(ex, sums['x']),
        'ey': ey if weak_y else refine_angle(ey, sums['y']),
    }


def refine(buf2, dx0, dy0, keep_t=None, nmin=None, products=None):
    """Returns (dx, dy, weak, list of pass details)."""
    if keep_t is None:
        keep_t = KEEP_T
    if nmin is None:
        nmin = NMIN
    ex, ey = dx0, dy0
    weak = False
    passes = []
    for _ in range(2):
        trace = [] if products is not None else None
        detail = refine_pass(buf2, ex, ey, keep_t, nmin, trace)
        if products is not None:
            products.append(trace)
        passes.append(detail)
        ex, ey = detail['ex'], detail['ey']
        weak = weak or detail['weak_x'] or detail['weak_y']
    return ex, ey, weak, passes


# -----------------------------------------------------------------------------
# Record
# -----------------------------------------------------------------------------


def record(dx, dy, height, seq, flags):
    return (((dx & 0xFFFF) << 48) | ((dy & 0xFFFF) << 32)
            | ((height & 0xFFFF) << 16) | ((seq & 0xFF) << 8) | (flags & 0xFF))


def unpack_record(word):
    return {
        'dx': wrap_signed(word >> 48, 16),
        'dy': wrap_signed(word >> 32, 16),
        'height': wrap_signed(word >> 16, 16),
        'seq': (word >> 8) & 0xFF,
        'flags': word & 0xFF,
    }


def process_pair(beats, floor_bits=None, peak_min=None, keep_t=None, nmin=None):
    """Record fields of one pair (sequence number 0, FRAME 0)."""
    buf0, buf1 = window(beats)
    spec_a = forward(buf0)
    spec_b = forward(buf1)
    buf2 = xpower(spec_a, spec_b, floor_bits)
    surface, peak = inverse(buf2)
    dx0, dy0, height, flags = peak_fit(surface, peak, peak_min)
    dx, dy, weak, passes = refine(buf2, dx0, dy0, keep_t, nmin)
    if weak:
        flags |= FLAG_WEAK
    return {
        'dx': dx, 'dy': dy, 'height': height, 'flags': flags,
        'dx0': dx0, 'dy0': dy0, 'peak': peak, 'passes': passes,
        'word': record(dx, dy, height, 0, flags),
    }


# -----------------------------------------------------------------------------
# Framing
# -----------------------------------------------------------------------------


def frame_stream(stream, process=process_pair):
    """Records of a beat stream of (px_data, px_last), in order.

    FRAME of a discarded short pair goes to the next pair that completes, since
    pcr_result latches it with that pair's last beat.
    """
    records = []
    beats = []
    discarding = False
    frame_pending = False
    seq = 0
    for data, last in stream:
        if discarding:
            if last:
                discarding = False
            continue
        beats.append(data)
        if len(beats) < POINTS:
            if last:
                beats = []
                frame_pending = True
            continue
        frame = frame_pending or not last
        frame_pending = False
        discarding = not last
        fields = process(beats)
        flags = fields['flags'] | (FLAG_FRAME if frame else 0)
        records.append({
            'seq': seq, 'flags': flags, 'dx': fields['dx'], 'dy': fields['dy'],
            'height': fields['height'],
            'word': record(fields['dx'], fields['dy'], fields['height'], seq, flags),
        })
        seq = (seq + 1) & 0xFF
        beats = []
    return records


# -----------------------------------------------------------------------------
# Dump for unit benches
# -----------------------------------------------------------------------------


def read_pairs(path):
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split('//')[0].strip()
            if text:
                values.append(int(text, 16))
    return [values[n:n + POINTS] for n in range(0, len(values), POINTS)]


def write_buffer(path, buf):
    with open(path, 'w') as handle:
        for re, im in buf:
            handle.write('{:08x}\n'.format(pack_word(re, im)))


def write_fields(path, fields):
    with open(path, 'w') as handle:
        for key, value in fields:
            handle.write('{:<10} {}\n'.format(key, value))


def dump(pair_index, outdir):
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    pairs = read_pairs(os.path.join(root, 'tests', 'cases', 'pairs.hex'))
    beats = pairs[pair_index]
    os.makedirs(outdir, exist_ok=True)

    with open(os.path.join(outdir, 'pair.hex'), 'w') as handle:
        for data in beats:
            handle.write('{:06x}\n'.format(data))

    # window
    buf0, buf1 = window(beats)
    write_buffer(os.path.join(outdir, 'window_a.hex'), buf0)
    write_buffer(os.path.join(outdir, 'window_b.hex'), buf1)

    # forward stages
    spectra = []
    for name, buf in (('a', buf0), ('b', buf1)):
        stages = []
        spectra.append(forward(buf, stages))
        for stage, out in enumerate(stages):
            write_buffer(os.path.join(outdir, 'fwd_{}_s{}.hex'.format(name, stage)), out)

    # cross-power
    buf2 = xpower(spectra[0], spectra[1])
    write_buffer(os.path.join(outdir, 'xpower.hex'), buf2)

    # inverse stages
    stages = []
    surface, peak = inverse(buf2, stages)
    for stage, out in enumerate(stages):
        write_buffer(os.path.join(outdir, 'inv_s{}.hex'.format(stage)), out)

    # peak fit
    detail = {}
    dx0, dy0, height, flags = peak_fit(surface, peak, detail=detail)
    detail['peak_idx'] = peak[0]
    keys = ('peak_idx', 'px', 'py', 'f0', 'fa', 'fc', 'ga', 'gc', 'sx', 'sy',
            'dx_den', 'dx_num', 'dy_den', 'dy_num', 'delta_x', 'delta_y',
            'dx0', 'dy0', 'flags')
    write_fields(os.path.join(outdir, 'peak.txt'), [(key, detail[key]) for key in keys])

    # re-estimator
    products = []
    dx, dy, weak, passes = refine(buf2, dx0, dy0, products=products)
    lines = []
    for number, detail in enumerate(passes):
        for key in ('kx', 'ky', 'nx', 'ny'):
            lines.append(('p{}_{}'.format(number + 1, key), detail[key]))
        lines.append(('p{}_sx'.format(number + 1), '{} {}'.format(*detail['sx'])))
        lines.append(('p{}_sy'.format(number + 1), '{} {}'.format(*detail['sy'])))
        lines.append(('p{}_weak'.format(number + 1),
                      '{} {}'.format(int(detail['weak_x']), int(detail['weak_y']))))
        lines.append(('p{}_ex'.format(number + 1), detail['ex']))
        lines.append(('p{}_ey'.format(number + 1), detail['ey']))
    lines.append(('dx', dx))
    lines.append(('dy', dy))
    lines.append(('weak', int(weak)))
    write_fields(os.path.join(outdir, 'refine.txt'), lines)

    # products in issue order: pass axis us vs pr pi t keep
    with open(os.path.join(outdir, 'refine_products.txt'), 'w') as handle:
        for number, trace in enumerate(products):
            for axis, us, vs, pr, pi, t, keep in trace:
                handle.write('{} {} {:3d} {:2d} {:6d} {:6d} {:9d} {}\n'.format(
                    number + 1, axis, us, vs, pr, pi, t, int(keep)))

    # record
    if weak:
        flags |= FLAG_WEAK
    write_fields(os.path.join(outdir, 'record.txt'),
                 [('record', '{:016x}'.format(record(dx, dy, height, 0, flags)))])


def main(argv):
    if len(argv) == 4 and argv[1] == 'dump':
        dump(int(argv[2]), argv[3])
        return 0
    sys.stderr.write('usage: pcr_model.py dump PAIR_INDEX OUTDIR\n')
    return 2


if __name__ == '__main__':
    sys.exit(main(sys.argv))
