#!/usr/bin/env python3
"""Compares the scan chains of the ECO netlist with those of the signed-off one: every scan flop must be on a
chain, and the chains must have grown by exactly the registers that the patch added."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("released", help="chains of the signed-off netlist, from scripts/scan_chains.py --json")
    parser.add_argument("changed", help="chains of the ECO netlist")
    parser.add_argument("patch", help="the patch from flow/eco/cones.py")
    arguments = parser.parse_args()

    try:
        with open(arguments.released) as file:
            released = json.load(file)
        with open(arguments.changed) as file:
            changed = json.load(file)
        with open(arguments.patch) as file:
            patch = json.load(file)
    except (OSError, ValueError) as error:
        sys.exit(f"eco chains: {error}")

    added = len(patch["added_registers"]) - len(patch["removed_registers"])
    before = {chain["index"]: chain["length"] for chain in released["chains"]}
    after = {chain["index"]: chain["length"] for chain in changed["chains"]}
    failures = []
    if sorted(before) != sorted(after):
        failures.append(f"chains {sorted(before)} became {sorted(after)}")
    for index in sorted(after):
        print(f"chain {index}: {before.get(index, 0)} flops, now {after[index]}")
    on_chains = sum(after.values())
    if on_chains != changed["scan_flops"]:
        failures.append(f"{changed['scan_flops'] - on_chains} scan flops are on no chain")
    if changed["plain_flops"]:
        failures.append(f"{changed['plain_flops']} flops without scan")
    if on_chains - sum(before.values()) != added:
        failures.append(f"the chains grew by {on_chains - sum(before.values())} flops, the patch adds {added}")
    for failure in failures:
        print(f"eco chains: {failure}")
    if failures:
        sys.exit(1)
    print(f"eco chains: {added} added registers on the chains, every scan flop on a chain")


if __name__ == "__main__":
    main()
