#!/usr/bin/env python3
"""Writes a copy of an SRAM's Liberty view without its own power, for power analysis.

Sign-off adds a power estimate for each SRAM instance. The kit's view also carries internal power of its own,
which would count the SRAM twice, so its internal_power and leakage_power groups are dropped and
cell_leakage_power is written as 0. Timing, pins and every other group stay as they are.

Usage: sram_power.py KIT.lib OUT.lib
"""
import re
import sys

DROPPED = ("internal_power", "leakage_power")


def strip(text):
    """Removes each DROPPED group, its braces matched, and returns the text and the count removed."""
    out = []
    removed = 0
    position = 0
    pattern = re.compile(r"^[ \t]*(%s)\s*\([^)]*\)\s*\{" % "|".join(DROPPED), re.M)
    while True:
        match = pattern.search(text, position)
        if not match:
            out.append(text[position:])
            break
        out.append(text[position:match.start()])
        depth = 0
        index = match.end() - 1
        while True:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
            if index >= len(text):
                raise ValueError(f"unbalanced braces after line {text.count(chr(10), 0, match.start()) + 1}")
        end = index + 1
        if end < len(text) and text[end] == "\n":
            end += 1
        position = end
        removed += 1
    return "".join(out), removed


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, target = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    text, removed = strip(text)
    text, zeroed = re.subn(r"(cell_leakage_power\s*:\s*)[-0-9.eE+]+", r"\g<1>0", text)
    if removed == 0:
        sys.exit(f"{source}: no internal or leakage power found, so nothing to strip")
    if re.search(r"\b(%s)\s*\(" % "|".join(DROPPED), text):
        sys.exit(f"{source}: power groups are left after stripping")
    with open(target, "w") as handle:
        handle.write(f"/* {source} without internal and leakage power, written by flow/sram_power.py */\n")
        handle.write(text)
    print(f"{target}: {removed} power groups removed, {zeroed} cell leakage values set to 0")


if __name__ == "__main__":
    main()
