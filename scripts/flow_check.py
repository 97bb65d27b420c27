#!/usr/bin/env python3
"""Holds the last stage that the flow reached for a level to the landing rules.

Usage: flow_check.py LEVEL [--build DIR] [--pending FILE]

Each stage of the flow writes build/LEVEL/reports/STAGE.checks.json. The last stage present is read, and
every figure below must be clean unless signoff/pending lists it under LEVEL_flow_NAME. A missing file, a
missing key or the value "error" fails. A pending row of this script's that no failure needs fails too.
"""
import argparse
import json
import os
import sys

STAGES = ["floorplan", "macros", "pins", "taps", "grid", "scan", "global", "place", "cts", "repair", "groute", "route", "fill", "final"]

RULES = [
    ("unconstrained_endpoints", "unconstrained endpoints", lambda value: value == 0),
    ("unmatched_constraints", "constraints that match nothing", lambda value: value == 0),
    ("illegal_macros", "illegal macros", lambda value: value == 0),
    ("unconnected_supplies", "unconnected supply pins", lambda value: value == 0),
    ("unrouted_nets", "unrouted nets", lambda value: value == 0),
    ("router_drc", "router DRC violations", lambda value: value == 0),
    ("overflow", "global route overflow", lambda value: value == 0),
    ("setup_wns_ps", "worst setup slack at SS (ps)", lambda value: value >= 0),
    ("hold_wns_ps", "worst hold slack at FF (ps)", lambda value: value >= 0),
]


def read_pending(path):
    rows = {}
    if not os.path.exists(path):
        return rows
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key, _, reason = line.partition(" ")
            rows[key] = reason.strip()
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    arguments = parser.parse_args()

    reports = os.path.join(arguments.build, arguments.level, "reports")
    reached = [stage for stage in STAGES if os.path.exists(os.path.join(reports, f"{stage}.checks.json"))]
    if not reached:
        print(f"FAIL {arguments.level}: no stage summary under {reports}")
        return 1
    stage = reached[-1]
    path = os.path.join(reports, f"{stage}.checks.json")
    try:
        with open(path) as handle:
            figures = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"FAIL {arguments.level}: {path} can't be read ({error})")
        return 1

    pending = read_pending(arguments.pending)
    failures = 0
    listed_and_used = set()
    for key, name, good in RULES:
        pending_key = f"{arguments.level}_flow_{key}"
        if key not in figures:
            print(f"FAIL {arguments.level} {stage}: {name}: missing from {path}")
            failures += 1
            continue
        value = figures[key]
        if value is None:
            print(f"n/a  {arguments.level} {stage}: {name}: not measured at this stage")
            continue
        if value == "error" or not isinstance(value, (int, float)):
            print(f"FAIL {arguments.level} {stage}: {name}: could not be measured ({value!r})")
            failures += 1
            continue
        if good(value):
            print(f"PASS {arguments.level} {stage}: {name}: {value}")
        elif pending_key in pending:
            listed_and_used.add(pending_key)
            print(f"OPEN {arguments.level} {stage}: {name}: {value} (pending: {pending[pending_key]})")
        else:
            print(f"FAIL {arguments.level} {stage}: {name}: {value}")
            failures += 1

    for key in pending:
        if key.startswith(f"{arguments.level}_flow_") and key not in listed_and_used:
            print(f"FAIL {arguments.level}: pending row {key} covers nothing that fails, so it must be removed")
            failures += 1

    print(f"{arguments.level} flow at {stage}: {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
