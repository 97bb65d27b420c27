#!/usr/bin/env python3
"""Writes the top's supply feed points for sign-off's IR analysis, as a [power] fragment of its configuration.

Usage: power_sources.py DEF OUTPUT [--pitch UM] [--pad UM] [--origin X Y]

Bumps stand at a regular pitch, VDD and VSS in a checkerboard, so that each rail's bumps are one pitch apart in
both directions and the other rail's lie at the centres between them. The bump array is the package's and does
not follow the grid. A pad joins every M9 strap of its net that runs under it, and M9 is thin, so each such strap
gets feed points along it over the pad's width.
"""
import argparse
import re
import sys


def stripes(def_file, layer):
    """Centre lines of each supply net's stripes on the layer: {net: [(x, y0, y1)]} in um, vertical ones only."""
    with open(def_file) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if section is None:
        raise ValueError("no SPECIALNETS section")
    found = {}
    for statement in section.group(1).split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if head is None:
            continue
        net = head.group(1)
        pattern = rf"{layer}\s+\d+\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)"
        for x0, y0, x1, y1 in re.findall(pattern, statement):
            if x1 not in ("*", x0):
                continue
            low, high = sorted((int(y0), int(y1 if y1 != "*" else y0)))
            found.setdefault(net, []).append((int(x0) / units, low / units, high / units))
    return die, found


def feed_points(die, net_stripes, pitch, pad, first_x, first_y):
    """Bumps from (first_x, first_y) on, one pitch apart; points on each strap of the net under each pad."""
    left, bottom, right, top = die
    half = pad / 2
    offsets = [-half + index * pad / 4 for index in range(5)]
    points = []
    bumps = 0
    row = first_y
    while row + half <= top:
        column = first_x
        while column + half <= right:
            if row - half >= bottom and column - half >= left:
                under = [stripe for stripe in net_stripes if abs(stripe[0] - column) <= half]
                if not under:
                    raise ValueError(f"no strap under the bump at ({column:.1f}, {row:.1f})")
                bumps += 1
                for x, low, high in under:
                    points.extend(["M9", round(x, 3), round(row + offset, 3)] for offset in offsets
                                  if low <= row + offset <= high)
            column += pitch
        row += pitch
    return bumps, points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--pitch", type=float, default=43.2, help="bump pitch of each rail, um")
    parser.add_argument("--pad", type=float, default=16.0, help="width of a bump's pad, um")
    parser.add_argument("--origin", type=float, nargs=2, default=(8.0, 21.6), metavar=("X", "Y"),
                        help="centre of the first VDD bump, um from the die's lower left corner")
    arguments = parser.parse_args()

    try:
        die, found = stripes(arguments.def_file, "M9")
    except (OSError, ValueError, AttributeError) as error:
        print(f"power_sources: {error}")
        return 2
    lines = [
        "# Written by flow/top/power_sources.py from the top's routed DEF; run it again after a change of the grid.",
        f"# Bumps of each rail every {arguments.pitch} um, VDD and VSS in a checkerboard, each feeding every M9",
        f"# strap of its net under its {arguments.pad} um pad at five points along the strap.",
        "[power]",
    ]
    x, y = die[0] + arguments.origin[0], die[1] + arguments.origin[1]
    half_pitch = arguments.pitch / 2
    for net, first_x, first_y in (("VDD", x, y), ("VSS", x + half_pitch, y + half_pitch)):
        if net not in found:
            print(f"power_sources: no M9 stripes of {net}")
            return 1
        try:
            bumps, points = feed_points(die, found[net], arguments.pitch, arguments.pad, first_x, first_y)
        except ValueError as error:
            print(f"power_sources: {net}: {error}")
            return 1
        if not points:
            print(f"power_sources: no feed point of {net} fits the die")
            return 1
        body = ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in points)
        lines.append(f"sources.{net} = [{body}]")
        print(f"power_sources: {net} {bumps} bumps, {len(points)} points")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
