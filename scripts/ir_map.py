#!/usr/bin/env python3
"""Picture of static IR drop maps, from the voltages that the solver writes
for each instance terminal (instance, terminal, layer, x, y, voltage). Each
net's map is drawn beside the one before, VDD counted down from the supply
and VSS up from 0 V.

A macro has one terminal, so it shows as a spot at its pin centre."""
import argparse
import csv
import struct
import sys
import zlib

import numpy


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def colour(share):
    """Blue through green and yellow to red."""
    stops = numpy.array([[0, 0, 160], [0, 160, 200], [60, 200, 60], [250, 220, 0], [230, 30, 30]], float)
    position = numpy.clip(share, 0, 1) * (len(stops) - 1)
    low = numpy.floor(position).astype(int).clip(0, len(stops) - 2)
    frac = (position - low)[..., None]
    return (stops[low] * (1 - frac) + stops[low + 1] * frac).astype(numpy.uint8)


def drop_map(path, supply, scale, width, height):
    worst = numpy.zeros((height, width))
    seen = numpy.zeros((height, width), bool)
    count = 0
    with open(path) as table:
        reader = csv.reader(table)
        header = next(reader)
        if header[3:6] != ["X location", "Y location", "Voltage"]:
            raise ValueError(f"unexpected header {header}")
        for row in reader:
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                raise ValueError(f"cannot read {row}")
            drop = abs(supply - volts) * 1e3
            column = min(int(x * scale), width - 1)
            line = height - 1 - min(int(y * scale), height - 1)
            worst[line, column] = max(worst[line, column], drop)
            seen[line, column] = True
            count += 1
    if count == 0:
        raise ValueError("no voltages")

    # Fill each empty pixel from the nearest terminal of its row, and each
    # empty row from the nearest row, so that rails read as bands.
    for line in range(height):
        filled = numpy.nonzero(seen[line])[0]
        if len(filled):
            nearest = filled[numpy.abs(numpy.arange(width)[:, None] - filled[None, :]).argmin(axis=1)]
            worst[line] = worst[line, nearest]
    rows = numpy.nonzero(seen.any(axis=1))[0]
    nearest_rows = rows[numpy.abs(numpy.arange(height)[:, None] - rows[None, :]).argmin(axis=1)]
    return worst[nearest_rows], count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("png")
    parser.add_argument("maps", nargs="+", metavar="CSV:SUPPLY", help="voltage file and the net's ideal voltage")
    parser.add_argument("--full-scale", type=float, required=True, help="drop in mV drawn red")
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--scale", type=float, default=2.0, help="pixels per micron")
    args = parser.parse_args()

    width = int(args.die[0] * args.scale) + 1
    height = int(args.die[1] * args.scale) + 1
    pictures = []
    for entry in args.maps:
        path, _, supply = entry.rpartition(":")
        try:
            worst, count = drop_map(path, float(supply), args.scale, width, height)
        except (OSError, ValueError) as error:
            print(f"FAIL: {entry}: {error}")
            return 1
        print(f"{path}: {count} terminals, worst {worst.max():.1f} mV")
        pictures.append(colour(worst / args.full_scale))
        pictures.append(numpy.full((height, 6, 3), 255, numpy.uint8))
    write_png(args.png, numpy.concatenate(pictures[:-1], axis=1))
    print(f"{args.png}: red at {args.full_scale:.0f} mV")
    return 0


if __name__ == "__main__":
    sys.exit(main())
