#!/usr/bin/env python3
"""Copies the bump feed points that the floorplan wrote into the sign-off configuration."""
import sys
from pathlib import Path

MARKER = "# Bump feed points, copied from the floorplan by flow/pda_top/power_sources.py"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: power_sources.py BUMPS_TOML SIGNOFF_TOML")
    bumps = Path(sys.argv[1])
    config = Path(sys.argv[2])
    lines = bumps.read_text().splitlines()
    if not lines or "[power]" not in lines or not any(line.startswith("sources.") for line in lines):
        sys.exit(f"{bumps}: no [power] sources")

    # The block stays last in the file, so that no later key falls under [power].
    text = config.read_text()
    kept = text.split(MARKER)[0].rstrip("\n")
    block = [line for line in lines if not line.startswith("#")]
    updated = kept + "\n\n" + MARKER + "\n" + "\n".join(block) + "\n"
    if updated != text:
        config.write_text(updated)
        print(f"{config}: power sources updated from {bumps}")
    else:
        print(f"{config}: power sources already match {bumps}")
    points = sum(line.strip().startswith("[\"M9\"") for line in block)
    print(f"{points} feed points")


if __name__ == "__main__":
    main()
