#!/usr/bin/env python3
"""Static IR drop map of the block as a PNG picture.

Reads the node voltages that the sign-off run's static IR analysis writes
(one CSV per rail: instance, terminal, layer, x, y, voltage) and draws the
worst drop in each 8 x 8 um tile, VDD on top and VSS below, on one colour
scale from no drop (dark blue) to the worst drop of either rail (red).
Tiles without a cell stay black. The figures go to standard output.

    ir_map.py VDD.voltage.csv VSS.voltage.csv NOMINAL_V OUT.png
"""

import csv
import struct
import sys
import zlib

import numpy as np

TILE_UM = 8.0


def read_rail(path):
    xs, ys, vs = [], [], []
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or header[3:6] != ["X location", "Y location", "Voltage"]:
            raise SystemExit(f"{path}: unexpected header {header}")
        for row in reader:
            if len(row) != 6:
                raise SystemExit(f"{path}: unparsed line {row}")
            xs.append(float(row[3]))
            ys.append(float(row[4]))
            vs.append(float(row[5]))
    if not vs:
        raise SystemExit(f"{path}: no node")
    return np.array(xs), np.array(ys), np.array(vs)


def tile_max(xs, ys, drops, width, height):
    grid = np.full((height, width), np.nan)
    cols = np.clip((xs / TILE_UM).astype(int), 0, width - 1)
    rows = np.clip((ys / TILE_UM).astype(int), 0, height - 1)
    for row, col, drop in zip(rows, cols, drops):
        if np.isnan(grid[row, col]) or drop > grid[row, col]:
            grid[row, col] = drop
    return grid[::-1]  # north at the top


def colour(grid, worst):
    image = np.zeros(grid.shape + (3,), dtype=np.uint8)
    level = np.clip(np.nan_to_num(grid / worst), 0.0, 1.0)
    # dark blue -> cyan -> yellow -> red
    stops = np.array([[0, 0, 96], [0, 192, 255], [255, 230, 0], [230, 0, 0]], dtype=float)
    position = level * (len(stops) - 1)
    low = np.minimum(position.astype(int), len(stops) - 2)
    frac = (position - low)[..., None]
    image[:] = (stops[low] * (1 - frac) + stops[low + 1] * frac).astype(np.uint8)
    image[np.isnan(grid)] = 0
    return image


def write_png(path, image, scale):
    image = np.repeat(np.repeat(image, scale, axis=0), scale, axis=1)
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 5:
        raise SystemExit(__doc__)
    vdd_path, vss_path, nominal, out = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
    vdd_x, vdd_y, vdd_v = read_rail(vdd_path)
    vss_x, vss_y, vss_v = read_rail(vss_path)
    vdd_drop = nominal - vdd_v
    vss_drop = vss_v
    if vdd_drop.min() < -1e-6 or vss_drop.min() < -1e-6:
        raise SystemExit("a node lies beyond its rail's supply: wrong nominal voltage or rail order")
    width = int(max(vdd_x.max(), vss_x.max()) / TILE_UM) + 1
    height = int(max(vdd_y.max(), vss_y.max()) / TILE_UM) + 1
    worst = max(vdd_drop.max(), vss_drop.max())
    gap = np.full((2, width), np.nan)
    grid = np.vstack([tile_max(vdd_x, vdd_y, vdd_drop, width, height), gap,
                      tile_max(vss_x, vss_y, vss_drop, width, height)])
    write_png(out, colour(grid, worst), 2)
    print(f"VDD worst drop {vdd_drop.max() * 1e3:.2f} mV ({vdd_drop.max() / nominal * 100:.3f}%) over {len(vdd_v)} nodes")
    print(f"VSS worst drop {vss_drop.max() * 1e3:.2f} mV ({vss_drop.max() / nominal * 100:.3f}%) over {len(vss_v)} nodes")
    print(f"colour scale 0 to {worst * 1e3:.2f} mV, tiles of {TILE_UM:g} um, picture {out}")


if __name__ == "__main__":
    main()
