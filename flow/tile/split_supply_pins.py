#!/usr/bin/env python3
"""Cut the long supply strap pins of an abstract LEF into pieces, in place.

The tile's VDD and VSS pins are its M5 straps, 0.12 um wide and about 79 um
long. Each RECT of a supply pin that is longer than PIECE_UM is written as
abutting pieces of at most PIECE_UM that cover the same strap, so the pin's
shape, and so the layout, is unchanged. A tool that draws a hardened block's
current at the middle of each supply pin shape then spreads it along the
straps, as the tile's rows draw it, instead of at one point in each strap's
middle.

Usage: split_supply_pins.py LEF PIECE_UM
"""
import math
import re
import sys


def split(lef_text, piece):
    lines = lef_text.split("\n")
    out = []
    pin = None
    supply = False
    long_rects = 0
    pieces = 0
    for line in lines:
        match = re.match(r"\s*PIN\s+(\S+)", line)
        if match:
            pin = match.group(1)
            supply = False
        if pin and re.match(r"\s*USE\s+(POWER|GROUND)\s*;", line):
            supply = True
        if re.match(r"\s*END\s+(\S+)", line) and pin and line.split()[1] == pin:
            pin = None
            supply = False
        rect = re.match(r"(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$", line)
        if supply and rect:
            indent = rect.group(1)
            x0, y0, x1, y1 = (float(value) for value in rect.groups()[1:])
            vertical = (y1 - y0) >= (x1 - x0)
            length = (y1 - y0) if vertical else (x1 - x0)
            if length > piece:
                count = math.ceil(length / piece)
                long_rects += 1
                start = y0 if vertical else x0
                # Cut points on the 1 nm grid; the last piece ends exactly at the strap's end
                cuts = [round(start + length * index / count, 3) for index in range(count)] + \
                    [y1 if vertical else x1]
                for low, high in zip(cuts, cuts[1:]):
                    if vertical:
                        box = (x0, low, x1, high)
                    else:
                        box = (low, y0, high, y1)
                    out.append(indent + "RECT  " + " ".join(f"{value:.3f}" for value in box) + " ;")
                    pieces += 1
                continue
        out.append(line)
    return "\n".join(out), long_rects, pieces


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    path, piece = sys.argv[1], float(sys.argv[2])
    with open(path) as handle:
        text = handle.read()
    result, long_rects, pieces = split(text, piece)
    if not long_rects:
        sys.exit(f"{path}: no supply pin shape longer than {piece} um")
    with open(path, "w") as handle:
        handle.write(result)
    print(f"{path}: {long_rects} supply straps cut into {pieces} pieces of at most {piece} um")


if __name__ == "__main__":
    main()
