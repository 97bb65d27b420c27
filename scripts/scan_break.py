#!/usr/bin/env python3
"""Writes a copy of a netlist with two chains crossed (--cross A B) or one SI tied low (--tie C)."""

import argparse
import re
import sys

from scan_chains import Design, NetlistError, Parser


def si_span(text, instance):
    match = re.search(r"(?:^|\s)\\?" + re.escape(instance) + r"\s+\(", text, flags=re.M)
    if not match:
        raise NetlistError(f"no instance {instance}")
    end_of_statement = text.index(";", match.end())
    pin = re.compile(r"\.SI\s*\(\s*").search(text, match.end(), end_of_statement)
    if not pin:
        raise NetlistError(f"{instance} has no SI connection")
    start = pin.end()
    if text[start] == "\\":
        end = start + re.match(r"\S+", text[start:]).end()
    else:
        end = text.index(")", start)
    return start, end


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--top", required=True)
    group = parser.add_mutually_exclusive_group(required=True)
    group.add_argument("--cross", nargs=2, type=int, metavar="CHAIN")
    group.add_argument("--tie", type=int, metavar="CHAIN")
    arguments = parser.parse_args()

    with open(arguments.netlist) as file:
        text = file.read()
    try:
        modules = {module.name: module for module in Parser(text, arguments.netlist).modules()}
        design = Design(modules, "scan_in", "scan_out")
        chains = arguments.cross if arguments.cross else [arguments.tie]
        walks = [design.walk(arguments.top, f"scan_in[{chain}]") for chain in chains]
        position = min(walk[0] for walk in walks) // 2
        flops = [walk[3][position] for walk in walks]
        if any("/" in flop for flop in flops):
            raise NetlistError(f"the middle flops {flops} lie in a lower module")

        # Two chains crossed at the same place keep their lengths, so the trace passes and only the shift
        # shows that each scan_in now ends on the other chain's scan_out.
        spans = sorted((si_span(text, flop), flop) for flop in flops)
        if arguments.cross:
            (first, first_flop), (second, second_flop) = spans
            first_net = text[first[0]:first[1]]
            second_net = text[second[0]:second[1]]
            text = (text[:first[0]] + second_net + text[first[1]:second[0]] + first_net + text[second[1]:])
            change = f"swapped the SI nets of {first_flop} ({first_net.strip()}) and {second_flop} ({second_net.strip()})"
        else:
            (span, flop), = spans
            text = text[:span[0]] + "1'b0" + text[span[1]:]
            change = f"tied the SI of {flop} low"
    except NetlistError as error:
        sys.exit(f"scan break: {error}")

    with open(arguments.copy, "w") as file:
        file.write(f"// copy of {arguments.netlist}: {change} (scripts/scan_break.py)\n")
        file.write(text)
    print(f"{arguments.copy}: {change}, at flop {position + 1} of " + " and ".join(f"chain {chain}" for chain in chains))


if __name__ == "__main__":
    main()
