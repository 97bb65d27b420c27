#!/usr/bin/env python3
"""Copies the partitions' views for the top's clock tree, with the latest clock tree latency set to that of the
port registers.

Usage: cts_views.py VIEWS OUTPUT

A view gives the earliest and the latest register inside the partition (min_ and max_clock_tree_path), and the
tree builder balances the partition's clock pin by the latest. The registers that meet the top's are the port
registers, so the tree is built against their mean latency behind the clock pin, which the partition's own
reports give (reports/port_skew_CORNER.txt under PARTITIONS, build by default). The table keeps the shape of the
earliest register's, moved to that latency.
"""
import os
import re
import shutil
import sys

views, output = sys.argv[1], sys.argv[2]
partitions = os.environ.get("PARTITIONS", "build")
os.makedirs(output, exist_ok=True)

TABLE = r'(timing_type : {kind}_clock_tree_path;(?:(?!timing_type).)*?cell_{edge}\(\w+\) \{{\s*(?:index_1\([^)]*\);\s*)?values\(")([^"]+)(")'
PORTS = re.compile(r"^\w+: port registers ([-0-9.]+) ps behind the clock pin$", re.M)


def port_latency(cell, corner):
    report = os.path.join(partitions, cell, "reports", f"port_skew_{corner}.txt")
    view = os.path.join(partitions, cell, "views", f"{cell}_{corner}.lib")
    for path in (report, view):
        if not os.path.exists(path):
            sys.exit(f"cts_views: missing {path}")
    with open(report) as handle:
        found = PORTS.findall(handle.read())
    if len(found) != 1:
        sys.exit(f"cts_views: {report} gives {len(found)} port register latencies, not one")
    return float(found[0])


for cell in ("wgs_bank", "wgs_dispatch"):
    shutil.copyfile(os.path.join(views, f"{cell}.lef"), os.path.join(output, f"{cell}.lef"))
    for corner in ("ss", "ff"):
        ports = port_latency(cell, corner)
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
            shift = ports - found["min"][0] if edge == "rise" else shift
            table = ",".join(f"{value + shift:.3f}" for value in found["min"])
            text = re.sub(TABLE.format(kind="max", edge=edge), lambda match: match.group(1) + table + match.group(3),
                          text, count=1, flags=re.S)
            print(f"cts_views: {cell} {corner} {edge}: {found['min'][0]:.1f} to {found['max'][0]:.1f} ps, "
                  f"built against the port registers at {found['min'][0] + shift:.1f} ps")
        with open(os.path.join(output, f"{cell}_{corner}.lib"), "w") as handle:
            handle.write(text)
