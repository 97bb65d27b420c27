#!/usr/bin/env python3
"""Writes the top's supply feed points for sign-off's IR analysis, as a [power] fragment of its configuration.

Usage: power_sources.py DEF OUTPUT [--pitch UM] [--pad UM]

Bumps stand on the M9 straps at a regular pitch, VDD and VSS in a checkerboard, so that each rail's bumps are
one pitch apart in both directions and the other rail's lie between them. M9 is thin, so a bump is not one
point: each gets feed points along the strap that it sits on, spread over the pad's width.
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


def feed_points(die, net_stripes, pitch, pad, column_phase, row_phase):
    """Bumps every second stripe of the net, rows one pitch apart, points along the stripe under each pad."""
    left, bottom, right, top = die
    columns = sorted(net_stripes)[column_phase::2]
    points = []
    half = pad / 2
    offsets = [-half + index * pad / 4 for index in range(5)]
    row = bottom + row_phase
    while row + half <= top:
        if row - half >= bottom:
            for x, low, high in columns:
                points.extend(["M9", round(x, 3), round(row + offset, 3)] for offset in offsets
                              if low <= row + offset <= high)
        row += pitch
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--pitch", type=float, default=43.2, help="bump pitch of each rail, um")
    parser.add_argument("--pad", type=float, default=16.0, help="width of a bump's pad, um")
    arguments = parser.parse_args()

    try:
        die, found = stripes(arguments.def_file, "M9")
    except (OSError, ValueError, AttributeError) as error:
        print(f"power_sources: {error}")
        return 2
    lines = [
        "# Written by flow/top/power_sources.py from the top's routed DEF; run it again after a change of the grid.",
        f"# Bumps of each rail every {arguments.pitch} um on the M9 straps, VDD and VSS in a checkerboard,",
        f"# each fed at five points along its strap over a {arguments.pad} um pad.",
        "[power]",
    ]
    for net, column_phase, row_phase in (("VDD", 0, arguments.pitch / 2), ("VSS", 1, arguments.pitch)):
        if net not in found:
            print(f"power_sources: no M9 stripes of {net}")
            return 1
        points = feed_points(die, found[net], arguments.pitch, arguments.pad, column_phase, row_phase)
        if not points:
            print(f"power_sources: no feed point of {net} fits the die")
            return 1
        body = ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in points)
        lines.append(f"sources.{net} = [{body}]")
        print(f"power_sources: {net} {len(points) // 5} bumps, {len(points)} points")
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
