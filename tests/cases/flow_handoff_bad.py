#!/usr/bin/env python3
"""Bad hand-off folder for scripts/check_handoff, made from a good one."""

import argparse
import re
from pathlib import Path

EXPECTED = [
    "FAIL pda_top pin order south",
    "FAIL pda_top ports in fast Liberty",
    "FAIL tile abstract pda_tile.lef",
]


def swap_south_pins(text):
    lines = text.splitlines(keepends=True)
    places = []
    for index, line in enumerate(lines):
        found = re.match(r"place_pin -pin_name (\S+) .*-location \{(\S+) (\S+)\}", line)
        if found:
            places.append((float(found.group(3)), float(found.group(2)), index, found.group(1)))
    places.sort()
    (_, _, first, first_name), (_, _, second, second_name) = places[:2]
    lines[first] = lines[first].replace(f"-pin_name {first_name} ", f"-pin_name {second_name} ")
    lines[second] = lines[second].replace(f"-pin_name {second_name} ", f"-pin_name {first_name} ")
    return "".join(lines)


def drop_liberty_pin(text):
    cell = re.search(r"\bcell\s*\(", text)
    found = re.compile(r"^[ \t]*pin\s*\(\s*\"?[^\"()\[\]]+\"?\s*\)\s*\{", re.M).search(text, cell.end())
    depth = 0
    for end in range(found.start(), len(text)):
        if text[end] == "{":
            depth += 1
        elif text[end] == "}":
            depth -= 1
            if depth == 0:
                return text[:found.start()] + text[text.index("\n", end) + 1:]
    raise SystemExit("the first scalar pin of the Liberty cell is not closed")


def shift_tile_pin(text):
    found = re.search(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", text)
    x1, y1, x2, y2 = (float(value) for value in found.groups())
    moved = f"RECT  {x1:g} {y1 + 0.048:g} {x2:g} {y2 + 0.048:g} ;"
    return text[:found.start()] + moved + text[found.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tile_handoff", type=Path)
    parser.add_argument("top_handoff", type=Path)
    parser.add_argument("tile_abstract", type=Path)
    parser.add_argument("out", type=Path, help="writes pda_tile/, pda_top/, tile_abstract/ and expected_failures")
    args = parser.parse_args()

    changes = {
        ("pda_top", "pda_top.pins.tcl"): swap_south_pins,
        ("pda_top", "pda_top_fast.lib"): drop_liberty_pin,
        ("pda_tile", "pda_tile.lef"): shift_tile_pin,
    }
    sources = {"pda_tile": args.tile_handoff, "pda_top": args.top_handoff, "tile_abstract": args.tile_abstract}

    # Unchanged views linked, changed ones written
    for folder, source in sources.items():
        target = args.out / folder
        target.mkdir(parents=True, exist_ok=True)
        for path in sorted(source.iterdir()):
            if not path.is_file():
                continue
            copy = target / path.name
            if copy.is_symlink() or copy.exists():
                copy.unlink()
            change = changes.get((folder, path.name))
            if change:
                copy.write_text(change(path.read_text()))
            else:
                copy.symlink_to(path.resolve())

    (args.out / "expected_failures").write_text("".join(line + "\n" for line in EXPECTED))


if __name__ == "__main__":
    main()
