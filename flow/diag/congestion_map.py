#!/usr/bin/env python3
# ============================================================================
# congestion_map.py
# Small PNG of a global routing congestion report
# ============================================================================
#
# Usage: congestion_map.py REPORT DIE_WIDTH DIE_HEIGHT OUT.png [BIN_UM]
# Reads the router's congestion report (one entry per congested gcell,
# with its direction, overflow and box), sums the overflow over square bins
# and draws horizontal overflow in red and vertical overflow in blue, each
# on a logarithmic scale up to its largest bin, on a white die. The router writes only the
# first 20,000 entries, so a full report shows where those lie, not the
# whole overflow. Prints the entry count and the overflow drawn.

import math
import re
import struct
import sys
import zlib

ENTRY = re.compile(r"violation type: (\w+) congestion.*?overflow:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\)", re.S)


def png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: congestion_map.py REPORT DIE_WIDTH DIE_HEIGHT OUT.png [BIN_UM]")
    report, die_width, die_height, out = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4]
    bin_um = float(sys.argv[5]) if len(sys.argv) > 5 else 4.0
    entries = ENTRY.findall(open(report).read())
    if not entries:
        sys.exit(f"congestion_map: no congestion entries in {report}")
    columns, rows = int(die_width / bin_um) + 1, int(die_height / bin_um) + 1
    bins = {"Horizontal": [0] * (columns * rows), "Vertical": [0] * (columns * rows)}
    for kind, overflow, x, y in entries:
        if kind not in bins:
            sys.exit(f"congestion_map: unknown congestion type {kind}")
        column, row = int(float(x) / bin_um), int(float(y) / bin_um)
        bins[kind][(rows - 1 - row) * columns + column] += int(overflow)
    peak = {kind: max(max(values), 1) for kind, values in bins.items()}
    pixels = []
    for index in range(columns * rows):
        red = math.log1p(bins["Horizontal"][index]) / math.log1p(peak["Horizontal"])
        blue = math.log1p(bins["Vertical"][index]) / math.log1p(peak["Vertical"])
        pixels += [int(255 * (1 - blue)), int(255 * (1 - max(red, blue))), int(255 * (1 - red))]
    png(out, columns, rows, pixels)
    print(f"congestion_map: {len(entries)} entries, horizontal {sum(bins['Horizontal'])}, "
          f"vertical {sum(bins['Vertical'])}, bins of {bin_um} um, peaks {peak['Horizontal']} and {peak['Vertical']}")


if __name__ == "__main__":
    main()
