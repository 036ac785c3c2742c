#!/usr/bin/env python3
# ============================================================================
# ir_map.py    Static IR drop map from the sign-off command's voltage lists
# ============================================================================
# Reads <ir>/VDD.voltage.csv and <ir>/VSS.voltage.csv, written by the
# sign-off command's IR check (one line per cell supply pin: instance,
# terminal, layer, x, y, voltage), takes the drop of each pin (supply minus
# voltage on VDD, voltage on VSS), keeps the worst drop in each bin of a
# grid over the die, and writes one PNG with the VDD map on the left and
# the VSS map on the right, both on the same colour scale from the least
# drop of either rail (dark blue) to the worst (red), each bin drawn as
# --scale pixels square. Bins without a pin stay white (the keep-out, the
# macros' inside, the die edge).
#
# It fails, writing no picture, when a file is missing, a line does not
# parse, a rail has no pin, or a voltage lies outside 0 to the supply.
#
#   python3 scripts/ir_map.py --ir build/signoff/hakeon_iqc/ir \
#       --supply 1.08 --out runs/r36_ir_map.png [--bin 10] [--scale 3]
# ============================================================================
import argparse
import struct
import sys
import zlib

import numpy as np


def fail(msg):
    print(f"ir_map: FAIL {msg}")
    sys.exit(1)


def read_rail(path, rail, supply):
    xs, ys, drops = [], [], []
    try:
        f = open(path)
    except OSError as e:
        fail(f"{path}: {e.strerror}")
    with f:
        header = f.readline().strip()
        if header != "Instance,Terminal,Layer,X location,Y location,Voltage":
            fail(f"{path}: unexpected header '{header}'")
        for n, line in enumerate(f, start=2):
            parts = line.strip().split(",")
            if len(parts) != 6:
                fail(f"{path}:{n}: {len(parts)} fields, expected 6")
            try:
                x, y, v = float(parts[3]), float(parts[4]), float(parts[5])
            except ValueError:
                fail(f"{path}:{n}: unparsed number in '{line.strip()}'")
            if not 0.0 <= v <= supply * 1.0001:
                fail(f"{path}:{n}: voltage {v} outside 0 to {supply}")
            xs.append(x)
            ys.append(y)
            drops.append(supply - v if rail == "VDD" else v)
    if not drops:
        fail(f"{path}: no pin")
    return np.array(xs), np.array(ys), np.array(drops)


def colour(t):
    # dark blue, cyan, green, yellow, red
    stops = [(0.0, (0, 0, 140)), (0.25, (0, 170, 255)), (0.5, (0, 200, 0)),
             (0.75, (255, 220, 0)), (1.0, (220, 0, 0))]
    for (t0, c0), (t1, c1) in zip(stops, stops[1:]):
        if t <= t1:
            a = (t - t0) / (t1 - t0) if t1 > t0 else 0.0
            return tuple(int(round(c0[i] + a * (c1[i] - c0[i]))) for i in range(3))
    return stops[-1][1]


def write_png(path, pixels):
    h, w = len(pixels), len(pixels[0])
    raw = b"".join(b"\x00" + bytes(v for px in row for v in px) for row in pixels)

    def chunk(kind, data):
        c = struct.pack(">I", len(data)) + kind + data
        return c + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as f:
        f.write(b"\x89PNG\r\n\x1a\n")
        f.write(chunk(b"IHDR", struct.pack(">IIBBBBB", w, h, 8, 2, 0, 0, 0)))
        f.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        f.write(chunk(b"IEND", b""))


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument("--ir", required=True)
    ap.add_argument("--supply", type=float, required=True)
    ap.add_argument("--out", required=True)
    ap.add_argument("--bin", type=float, default=10.0)
    ap.add_argument("--scale", type=int, default=3)
    args = ap.parse_args()

    rails = {r: read_rail(f"{args.ir}/{r}.voltage.csv", r, args.supply)
             for r in ("VDD", "VSS")}
    xmax = max(r[0].max() for r in rails.values())
    ymax = max(r[1].max() for r in rails.values())
    nx = int(xmax // args.bin) + 1
    ny = int(ymax // args.bin) + 1
    worst = max(r[2].max() for r in rails.values())
    least = min(r[2].min() for r in rails.values())
    if worst <= least:
        fail("no spread of drop on either rail")

    gap = 8
    pixels = [[(255, 255, 255)] * (2 * nx + gap) for _ in range(ny)]
    for k, (rail, (xs, ys, drops)) in enumerate(rails.items()):
        grid = np.full((ny, nx), -1.0)
        ix = (xs // args.bin).astype(int)
        iy = (ys // args.bin).astype(int)
        np.maximum.at(grid, (iy, ix), drops)
        for j in range(ny):
            row = pixels[ny - 1 - j]
            for i in range(nx):
                if grid[j, i] >= 0:
                    row[k * (nx + gap) + i] = colour((grid[j, i] - least) / (worst - least))
        at = int(np.argmax(drops))
        print(f"ir_map: {rail} {len(drops)} pins, worst drop {drops[at] * 1000:.1f} mV "
              f"({100 * drops[at] / args.supply:.2f}% of {args.supply} V) at "
              f"{xs[at]:.1f}, {ys[at]:.1f} um; mean {drops.mean() * 1000:.1f} mV")
    m = args.scale
    pixels = [[px for px in row for _ in range(m)] for row in pixels for _ in range(m)]
    write_png(args.out, pixels)
    print(f"ir_map: wrote {args.out} ({len(pixels[0])} x {len(pixels)} pixels, {args.bin} um bins, "
          f"VDD left, VSS right, blue {least * 1000:.1f} mV to red {worst * 1000:.1f} mV)")


if __name__ == "__main__":
    main()
