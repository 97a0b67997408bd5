#!/usr/bin/env python3
"""Takes M6 out of the tile abstract's obstruction, once the routed tile shows no signal wire on M6.

The tile routes its signals on M5 and below; M6 holds only the supply straps,
which the abstract already gives as the VDD and VSS pins. OpenROAD's abstract
writer still obstructs all of M6, and the top's global router blocks the layer
above a block's highest obstruction, which would close M7 over every tile.

usage: abstract_lef.py FINAL.def ABSTRACT.lef   (the LEF is rewritten in place)
"""
import re
import sys

LAYER = "M6"


def signal_wires_on(def_text, layer):
    match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", def_text, re.S | re.M)
    if not match:
        sys.exit("abstract_lef: FAIL: no NETS section in the tile's DEF")
    found = []
    for net in match.group(1).split(";\n"):
        name = net.split()[1] if net.strip().startswith("-") else None
        if name and re.search(rf"(ROUTED|NEW) {layer} ", net):
            found.append(name)
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    def_file, lef_file = sys.argv[1:]
    wires = signal_wires_on(open(def_file).read(), LAYER)
    if wires:
        sys.exit(f"abstract_lef: FAIL: {len(wires)} signal nets have wires on {LAYER}, such as {wires[:3]}")
    text = open(lef_file).read()
    obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    if not obs:
        sys.exit(f"abstract_lef: FAIL: no OBS section in {lef_file}")
    body, removed = re.subn(rf"^    LAYER {LAYER} ;\n(?:\s+(?:RECT|POLYGON)[^\n]*\n)*", "", obs.group(1), flags=re.M)
    if removed != 1:
        sys.exit(f"abstract_lef: FAIL: expected one {LAYER} entry in the obstruction, found {removed}")
    text = text[:obs.start(1)] + body + text[obs.end(1):]
    with open(lef_file, "w") as out:
        out.write(text)
    print(f"abstract_lef: no signal wire on {LAYER}; {LAYER} taken out of the obstruction of {lef_file}")


if __name__ == "__main__":
    main()
