#!/usr/bin/env python3
"""Copies the partitions' views for the top's clock tree, with the latest clock tree latency set to the earliest.

Usage: cts_views.py VIEWS OUTPUT

A view gives the earliest and the latest register inside the partition (min_ and max_clock_tree_path), and the
tree builder balances the partition's clock pin by the latest. The port registers stand next to the clock pin,
at the port corner, and are among the earliest, so the tree is built against the earliest.
"""
import os
import re
import shutil
import sys

views, output = sys.argv[1], sys.argv[2]
os.makedirs(output, exist_ok=True)

TABLE = r'(timing_type : {kind}_clock_tree_path;(?:(?!timing_type).)*?cell_{edge}\(\w+\) \{{\s*(?:index_1\([^)]*\);\s*)?values\(")([^"]+)(")'

for cell in ("wgs_bank", "wgs_dispatch"):
    shutil.copyfile(os.path.join(views, f"{cell}.lef"), os.path.join(output, f"{cell}.lef"))
    for corner in ("ss", "ff"):
        with open(os.path.join(views, f"{cell}_{corner}.lib")) as handle:
            text = handle.read()
        for edge in ("rise", "fall"):
            found = {}
            for kind in ("min", "max"):
                match = re.search(TABLE.format(kind=kind, edge=edge), text, re.S)
                if match is None:
                    sys.exit(f"cts_views: no {kind}_clock_tree_path ({edge}) in {cell}_{corner}.lib")
                found[kind] = [float(value) for value in match.group(2).split(",")]
            if len(found["min"]) != len(found["max"]):
                sys.exit(f"cts_views: the clock tree tables of {cell}_{corner}.lib differ in size")
            earliest = ",".join(f"{value:.3f}" for value in found["min"])
            text = re.sub(TABLE.format(kind="max", edge=edge), lambda match: match.group(1) + earliest + match.group(3),
                          text, count=1, flags=re.S)
            print(f"cts_views: {cell} {corner} {edge}: {found['min'][0]:.1f} to {found['max'][0]:.1f} ps, built against {found['min'][0]:.1f} ps")
        with open(os.path.join(output, f"{cell}_{corner}.lib"), "w") as handle:
            handle.write(text)
