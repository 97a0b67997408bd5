#!/usr/bin/env python3
"""Copies the tile's abstract with each signal pin one M4 wire wide, for routing the top."""
import re
import sys

# ASAP7's M4 takes widths of 0.024, 0.12 and 0.216 um only. The router finds no
# access point on the first 0.048 um pin of the abstract, so each is cut down to
# the wire on its track, which lies inside the tile's own pin metal.
WIRE = 0.024
WRONG = 0.048


def narrowed(match):
    x0, y0, x1, y1 = (float(value) for value in match.group(2, 3, 4, 5))
    if abs(y1 - y0 - WRONG) < 1e-6 and x1 - x0 > y1 - y0:
        middle = (y0 + y1) / 2
        y0, y1 = middle - WIRE / 2, middle + WIRE / 2
    elif abs(x1 - x0 - WRONG) < 1e-6 and y1 - y0 > x1 - x0:
        middle = (x0 + x1) / 2
        x0, x1 = middle - WIRE / 2, middle + WIRE / 2
    return f"{match.group(1)}RECT  {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: tile_lef.py ABSTRACT.lef COPY.lef")
    text = open(sys.argv[1]).read()
    pins = list(re.finditer(r"  PIN (\S+)\n(.*?)  END \1\n", text, re.S))
    if not pins:
        sys.exit(f"{sys.argv[1]}: no pins")
    output = []
    position = 0
    count = 0
    for pin in pins:
        output.append(text[position:pin.start()])
        block = pin.group(0)
        if "USE SIGNAL" in block and "LAYER M4 ;" in block:
            block, changed = re.subn(r"(\s+)RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", narrowed, block)
            count += changed
        output.append(block)
        position = pin.end()
    output.append(text[position:])
    with open(sys.argv[2], "w") as out:
        out.write(f"# Copy of {sys.argv[1]} with pins one M4 wire wide, written by flow/pda_top/tile_lef.py\n")
        out.write("".join(output))
    print(f"{sys.argv[2]}: {count} pin shapes narrowed")


if __name__ == "__main__":
    main()
