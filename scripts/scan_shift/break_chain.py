#!/usr/bin/env python3
"""Copy of a netlist with one fault in the middle of a scan chain, a bad input for sim_scan_shift."""

import argparse
import re
import sys

from chains import Design
from liberty import kit_cells
from netlist import read_netlists


def statement(text, name):
    """Start and end of the instance statement of the raw instance name."""
    found = re.search(r"\s" + re.escape(name) + r"\s*\(", text)
    if not found:
        sys.exit(f"no instance {name}")
    return found.start(), text.index(");", found.end()) + 2


def connect(text, name, pin, net):
    start, end = statement(text, name)
    body, count = re.subn(r"\." + pin + r"\s*\([^()]*\)", f".{pin}({net})", text[start:end])
    if count != 1:
        sys.exit(f"{name} has no pin {pin}")
    return text[:start] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("module")
    parser.add_argument("output")
    parser.add_argument("fault", choices=["cut", "skip", "clock"],
                        help="cut: SI left open; skip: SI taken from the previous flip-flop's SI, one stage "
                             "short; clock: the clock pin tied low")
    parser.add_argument("--chain", type=int, default=0)
    args = parser.parse_args()

    modules = read_netlists([args.netlist])
    masters = {instance.master for instance in modules[args.module].instances}
    cells, _ = kit_cells(masters)
    path = Design(modules, cells).trace(args.module, f"scan_out[{args.chain}]")
    if path.error or len(path.flops) < 3:
        sys.exit(f"chain {args.chain} cannot be traced: {path.error}")
    middle = len(path.flops) // 2
    victim = path.flops[middle][0]
    previous = path.flops[middle - 1][0]
    instances = {instance.name: instance for instance in modules[args.module].instances}

    with open(args.netlist) as handle:
        text = handle.read()
    if args.fault == "cut":
        text = connect(text, victim, "SI", "")
    elif args.fault == "skip":
        text = connect(text, victim, "SI", instances[previous].pins["SI"][0])
    else:
        text = connect(text, victim, "CLK", "1'b0")
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"chain {args.chain}, position {middle} of {len(path.flops)}: {args.fault} at {victim}")


if __name__ == "__main__":
    main()
