#!/usr/bin/env python3
# =============================================================================
# gen_vectors.py    cross-power unit bench vectors from the model
# =============================================================================

import os
import random
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, 'model'))

import pcr_model  # noqa: E402

POINTS = 1024
PAIRS = (0, 3, 5, 8, 10, 13)
CORNERS = (-32768, -32767, -16384, -1, 0, 1, 16383, 32767)


def package_constant(name):
    path = os.environ.get('PCR_PKG', os.path.join(ROOT, 'rtl', 'pcr_pkg.sv'))
    with open(path) as handle:
        match = re.search(r'localparam\s+int\s+{}\s*=\s*(-?\d+)'.format(name), handle.read())
    return int(match.group(1))


def read_buffer(path):
    with open(path) as handle:
        words = [int(line, 16) for line in handle if line.strip()]
    return [pcr_model.unpack_word(word) for word in words]


# -----------------------------------------------------------------------------
# Random sets
# -----------------------------------------------------------------------------

def uniform(rng):
    def point():
        return (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
    return [point() for _ in range(POINTS)], [point() for _ in range(POINTS)]


def corners(rng):
    def point():
        return (rng.choice(CORNERS), rng.choice(CORNERS))
    return [point() for _ in range(POINTS)], [point() for _ in range(POINTS)]


# Real operands of every size, so X takes every bit length from 0 to 32 with
# both signs, plus points around the floor and the zero product.
def lengths(rng):
    buf_a = []
    buf_b = []
    for n in range(POINTS):
        bits_a = rng.randint(0, 16)
        bits_b = rng.randint(0, 16)
        a = rng.randint(0, (1 << bits_a) - 1) if bits_a else 0
        b = rng.randint(0, (1 << bits_b) - 1) if bits_b else 0
        a = min(a, 32767) * rng.choice((1, -1))
        b = min(b, 32767) * rng.choice((1, -1))
        if n % 3 == 0:
            buf_a.append((a, 0))
            buf_b.append((b, 0))
        elif n % 3 == 1:
            buf_a.append((0, a))
            buf_b.append((b, rng.randint(-2, 2)))
        else:
            buf_a.append((rng.randint(-3, 3), rng.randint(-3, 3)))
            buf_b.append((rng.randint(-3, 3), rng.randint(-3, 3)))
    return buf_a, buf_b


# Inputs at which xi reaches its extremes in some iteration, from the
# rotator_bounds run. With A = 1, X = B and the normalization leaves x = B.
EXTREMES = (
    (0, -32768), (-32768, -32768), (-32768, 0), (-32768, 1), (-32768, -32767),
    (-32768, -20852), (-32768, 20853), (-32768, -27104), (-32768, 27105),
    (-32768, -30741), (-32768, -30740), (-32768, -32724), (-32768, -32722),
    (-32559, -32515), (-32558, 32515), (-32651, -30631), (-32652, 30633),
)


def extremes(rng):
    buf_b = []
    for re_part, im_part in EXTREMES:
        for step_re in (-1, 0, 1):
            for step_im in (-1, 0, 1):
                buf_b.append((max(-32768, min(32767, re_part + step_re)),
                              max(-32768, min(32767, im_part + step_im))))
    while len(buf_b) < POINTS:
        edge = rng.choice((-32768, 32767, rng.randint(-32768, -16385), rng.randint(16384, 32767)))
        other = rng.randint(-32768, 32767)
        buf_b.append((edge, other) if rng.random() < 0.5 else (other, edge))
    return [(1, 0)] * POINTS, buf_b


# B near -A, so X has a negative real part, with xi at and near zero.
def negative(rng):
    buf_a = []
    buf_b = []
    for _ in range(POINTS):
        ar = rng.randint(-32768, 32767)
        ai = rng.randint(-32768, 32767)
        noise = rng.choice((0, 0, 1, -1, rng.randint(-300, 300)))
        buf_a.append((ar, ai))
        buf_b.append((max(-32768, min(32767, -ar + noise)), max(-32768, min(32767, -ai))))
    return buf_a, buf_b


def write_words(handle, buf):
    for re_part, im_part in buf:
        handle.write('{:08x}\n'.format(pcr_model.pack_word(re_part, im_part)))


def check_constants():
    floor_bits = package_constant('XP_FLOOR_BITS')
    if floor_bits != pcr_model.XP_FLOOR_BITS:
        print('FAIL pcr_pkg XP_FLOOR_BITS = {}, model {}'.format(floor_bits, pcr_model.XP_FLOOR_BITS))
        return 1
    print('PASS XP_FLOOR_BITS = {}'.format(floor_bits))
    return 0


def main(argv):
    if len(argv) == 2 and argv[1] == 'constants':
        return check_constants()
    if len(argv) != 3:
        sys.stderr.write('usage: gen_vectors.py SEED OUTDIR | gen_vectors.py constants\n')
        return 2
    rng = random.Random(int(argv[1]))
    outdir = argv[2]
    os.makedirs(outdir, exist_ok=True)

    # the bench checks the RTL at the package value of the floor
    floor_bits = package_constant('XP_FLOOR_BITS')

    # spectra of real pairs, taken from the model dump
    sets = []
    for pair in PAIRS:
        dump_dir = os.path.join(outdir, 'pair{}'.format(pair))
        pcr_model.dump(pair, dump_dir)
        sets.append(('pair {}'.format(pair),
                     read_buffer(os.path.join(dump_dir, 'fwd_a_s9.hex')),
                     read_buffer(os.path.join(dump_dir, 'fwd_b_s9.hex'))))
    for name, maker in (('uniform', uniform), ('corners', corners),
                        ('lengths', lengths), ('negative', negative),
                        ('extremes', extremes)):
        buf_a, buf_b = maker(rng)
        sets.append((name, buf_a, buf_b))

    with open(os.path.join(outdir, 'xp_a.hex'), 'w') as file_a, \
            open(os.path.join(outdir, 'xp_b.hex'), 'w') as file_b, \
            open(os.path.join(outdir, 'xp_u.hex'), 'w') as file_u, \
            open(os.path.join(outdir, 'sets.txt'), 'w') as listing:
        for number, (name, buf_a, buf_b) in enumerate(sets):
            buf_u = pcr_model.xpower(buf_a, buf_b, floor_bits)
            write_words(file_a, buf_a)
            write_words(file_b, buf_b)
            write_words(file_u, buf_u)
            zeros = sum(1 for point in buf_u if point == (0, 0))
            listing.write('{:2d} {:10s} zero points {}\n'.format(number, name, zeros))
    print(len(sets))
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv))
