#!/usr/bin/env python3
"""Writes a copy of an SRAM's LEF with its M4 supply bars pulled back from the pin edge.

fakeregfile_128x64 has its signal pins three tracks apart on M4 at x = 0, and M4 supply bars that start
0.048 um from that edge. Every pin whose edge lines up with a bar's then meets the bar corner to corner, and
each wire into such a pin broke the corner and end-of-line spacing rules. The bars here start at START um,
beyond the pins' reach. Size, pins, obstructions and the rest of the bars stay as they are.

Usage: sram_lef.py KIT.lef OUT.lef START
"""
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, target, start = sys.argv[1], sys.argv[2], float(sys.argv[3])
    with open(source) as handle:
        lines = handle.read().split("\n")
    in_supply = False
    layer = None
    moved = 0
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["PIN"]:
            in_supply = False
        if words[:2] == ["USE", "POWER"] or words[:2] == ["USE", "GROUND"]:
            in_supply = True
        if words[:1] == ["LAYER"]:
            layer = words[1]
        if in_supply and layer == "M4" and words[:1] == ["RECT"]:
            x0, y0, x1, y1 = (float(value) for value in words[1:5])
            if x0 < start < x1:
                indent = line[:len(line) - len(line.lstrip())]
                lines[number] = f"{indent}RECT {start:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;"
                moved += 1
    if moved == 0:
        sys.exit(f"{source}: no M4 supply bar starts before {start} um")
    with open(target, "w") as handle:
        handle.write("\n".join(lines))
    print(f"{target}: {moved} supply bars start at {start} um")


if __name__ == "__main__":
    main()
