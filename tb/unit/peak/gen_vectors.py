#!/usr/bin/env python3
# =============================================================================
# gen_vectors.py    peak unit bench vectors from the model
# =============================================================================

import os
import random
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, 'model'))

import pcr_model  # noqa: E402

POINTS = 1024
IDLE_CYCLES = 32
WIDTHS = (2, 4)
PAIRS = (0, 1, 5, 6, 7, 8, 9, 10, 13, 15)


def package_constant(name):
    path = os.environ.get('PCR_PKG', os.path.join(ROOT, 'rtl', 'pcr_pkg.sv'))
    with open(path) as handle:
        match = re.search(r'localparam\s+int\s+{}\s*=\s*(-?\d+)'.format(name), handle.read())
    return int(match.group(1))


def read_buffer(path):
    with open(path) as handle:
        words = [int(line, 16) for line in handle if line.strip()]
    return [pcr_model.unpack_word(word) for word in words]


def at(px, py):
    return pcr_model.make_index(py, px)


# -----------------------------------------------------------------------------
# Synthetic surfaces
# -----------------------------------------------------------------------------

def noise(rng, low, high):
    return [(rng.randint(low, high), rng.randint(-32768, 32767)) for _ in range(POINTS)]


def constant(value):
    return [(value, 0)] * POINTS


# A peak with chosen neighbours on a quiet background. A neighbour equal to
# the peak takes it over when its index is lower, so flat and +-128 cases
# put that neighbour across the wrap or to the right.
def shaped(rng, px, py, f0, fa, fc, ga, gc, background=(-2000, 2000)):
    surface = noise(rng, *background)
    for x, y, value in ((px, py, f0), (px - 1, py, fa), (px + 1, py, fc),
                        (px, py - 1, ga), (px, py + 1, gc)):
        surface[at(x, y)] = (value, rng.randint(-32768, 32767))
    return surface


# The maximum value at several places, the lowest index must win.
def ties(rng):
    surface = noise(rng, -3000, 2999)
    places = rng.sample(range(POINTS), 6)
    for idx in places:
        surface[idx] = (3000, surface[idx][1])
    return surface


def synthetic(rng, peak_min):
    sets = [
        ('uniform', noise(rng, -32768, 32767)),
        ('small ties', noise(rng, -3, 3)),
        ('ties', ties(rng)),
        ('ties 2', ties(rng)),
        ('all minimum', constant(-32768)),
        ('all maximum', constant(32767)),
        ('all zero', constant(0)),
        ('limit x y', shaped(rng, 16, 16, 20000, 12000, 9000, 15000, 4000)),
        ('limit x', shaped(rng, 16, 3, 20000, 12000, 9000, 15000, 4000)),
        ('edge wrap', shaped(rng, 31, 0, 20000, 19000, 100, 5000, 19999)),
        ('delta +128', shaped(rng, 5, 7, 20000, 1000, 20000, 7000, 7000)),
        ('delta -128', shaped(rng, 0, 9, 20000, 20000, 1000, 7000, 7000)),
        ('full scale', shaped(rng, 9, 21, 32767, -32768, -32768, -32768, -32768,
                              background=(-32768, -32768))),
        ('full slope', shaped(rng, 20, 11, 32767, -32768, 32766, 32766, -32768,
                              background=(-32768, -32768))),
        ('flat x', shaped(rng, 0, 4, 9000, 9000, 9000, 100, 200)),
        ('flat y', shaped(rng, 12, 0, 9000, 100, 200, 9000, 9000)),
        ('at peak_min', shaped(rng, 7, 2, peak_min, peak_min - 5, peak_min - 9,
                               peak_min - 1, peak_min - 2, background=(-32768, peak_min - 10))),
        ('above peak_min', shaped(rng, 7, 2, peak_min + 1, peak_min - 5, peak_min - 9,
                                  peak_min - 1, peak_min - 2, background=(-32768, peak_min - 10))),
    ]
    for number in range(14):
        px = rng.randint(0, 31)
        py = rng.randint(0, 31)
        f0 = rng.randint(2500, 32767)
        values = [rng.randint(-32768, f0) for _ in range(4)]
        sets.append(('random {}'.format(number), shaped(rng, px, py, f0, *values,
                                                      background=(-32768, 2400))))
    return sets


# -----------------------------------------------------------------------------
# Write order
# -----------------------------------------------------------------------------

# A random order with idle slots, the first and last slots always writing.
def write_order(rng, width):
    slots = list(range(POINTS)) + [None] * (IDLE_CYCLES * width)
    rng.shuffle(slots)
    for end in (0, len(slots) - 1):
        if slots[end] is None:
            swap = next(n for n in range(1, len(slots) - 1) if slots[n] is not None)
            slots[end], slots[swap] = slots[swap], slots[end]
    return slots


def expected_word(surface, peak_min):
    peak = pcr_model.peak_search([point[0] for point in surface])
    dx0, dy0, height, flags = pcr_model.peak_fit(surface, peak, peak_min)
    nopeak = int(bool(flags & pcr_model.FLAG_NOPEAK))
    limit = int(bool(flags & pcr_model.FLAG_LIMIT))
    fit = int(bool(flags & pcr_model.FLAG_FIT))
    word = ((dx0 & 0x1FFF) << 32) | ((dy0 & 0x1FFF) << 19) | ((height & 0xFFFF) << 3)
    return word | (nopeak << 2) | (limit << 1) | fit, (dx0, dy0, height, nopeak, limit, fit)


def check_constants():
    peak_min = package_constant('PEAK_MIN')
    if peak_min != pcr_model.PEAK_MIN:
        print('FAIL pcr_pkg PEAK_MIN = {}, model {}'.format(peak_min, pcr_model.PEAK_MIN))
        return 1
    print('PASS PEAK_MIN = {}'.format(peak_min))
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

    # the bench checks the RTL at the package value of PEAK_MIN
    peak_min = package_constant('PEAK_MIN')

    # correlation surfaces of real pairs, taken from the model dump
    sets = []
    for pair in PAIRS:
        dump_dir = os.path.join(outdir, 'pair{}'.format(pair))
        pcr_model.dump(pair, dump_dir)
        sets.append(('pair {}'.format(pair), read_buffer(os.path.join(dump_dir, 'inv_s9.hex'))))
    sets += synthetic(rng, peak_min)

    orders = {width: open(os.path.join(outdir, 'pk_order_p{}.hex'.format(width)), 'w')
              for width in WIDTHS}
    with open(os.path.join(outdir, 'pk_surface.hex'), 'w') as file_surface, \
            open(os.path.join(outdir, 'pk_expect.hex'), 'w') as file_expect, \
            open(os.path.join(outdir, 'sets.txt'), 'w') as listing:
        for number, (name, surface) in enumerate(sets):
            for re_part, im_part in surface:
                file_surface.write('{:08x}\n'.format(pcr_model.pack_word(re_part, im_part)))
            word, fields = expected_word(surface, peak_min)
            file_expect.write('{:012x}\n'.format(word))
            listing.write('{:2d} {:15s} dx0 {:6d} dy0 {:6d} height {:6d} nopeak {} limit {} fit {}\n'.format(
                number, name, *fields))
            for width, handle in orders.items():
                for slot in write_order(rng, width):
                    handle.write('{:03x}\n'.format(0 if slot is None else 0x400 | slot))
    for handle in orders.values():
        handle.close()
    print(len(sets))
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv))
