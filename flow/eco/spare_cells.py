#!/usr/bin/env python3
"""Prints the cells that the mapping onto spares must not use: every cell of the given Liberty files but the
level's spare gates (spare_group and spare_suffix in its settings), its flops, clock gates and ties, and a
buffer, which the mapping needs and the patch takes for a wire. With --spares, prints the spare gates."""

import argparse
import gzip
import re
import sys

KEPT = re.compile(r"^(DFFHQN|DFFLQN|ICG|TIE)")


def read_settings(path, least, also=()):
    text = open(path).read()
    group = re.search(r"^set spare_group \{([^}]*)\}", text, re.M)
    suffix = re.search(r"^set spare_suffix (\S+)", text, re.M)
    if not group or not suffix:
        raise SystemExit(f"spare_cells: no spare_group or spare_suffix in {path}")
    words = group.group(1).split()
    return {name + suffix.group(1) for name, count in zip(words[0::2], words[1::2]) if int(count) >= least or name in also}


def read_cells(paths):
    cells = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            for line in file:
                found = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if found:
                    cells.add(found.group(1))
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True, help="the level's layout settings")
    parser.add_argument("--lib", nargs="+")
    parser.add_argument("--spares", action="store_true")
    # Types that a group holds only once are left to other changes: a cone mapped onto them found its spares
    # up to 45 um away, in other groups, and missed setup.
    parser.add_argument("--least", type=int, default=1, help="fewest spares of a type in a group")
    parser.add_argument("--also", nargs="*", default=[], help="types kept whatever their count")
    arguments = parser.parse_args()
    spares = read_settings(arguments.settings, arguments.least, arguments.also)
    if arguments.spares:
        print(" ".join(sorted(spares)))
        return
    if not arguments.lib:
        sys.exit("spare_cells: no Liberty files")
    cells = read_cells(arguments.lib)
    missing = sorted(spares - cells)
    if missing:
        sys.exit(f"spare_cells: no Liberty cell for {', '.join(missing)}")
    buffer = "BUFx2" + next(iter(spares))[next(iter(spares)).index("_ASAP7"):]
    print(" ".join(sorted(cell for cell in cells if cell not in spares | {buffer} and not KEPT.match(cell))))


if __name__ == "__main__":
    main()
