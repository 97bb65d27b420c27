#!/usr/bin/env python3
"""Writes a copy of an RTL file in which one register loses its reset value.

    scripts/xcheck_break.py SOURCE.v REGISTER COPY.v
"""

import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip())
    source, register, copy = sys.argv[1:]
    with open(source) as file:
        lines = file.readlines()

    # The reset is the one line that gives the register a constant. Any other count is refused, so that an
    # edited source cannot leave the copy intact.
    reset = re.compile(rf"^\s*{re.escape(register)}\s*<=\s*\d*'[bdhBDH][0-9a-fA-F_]+\s*;\s*$")
    found = [number for number, line in enumerate(lines) if reset.match(line)]
    if len(found) != 1:
        sys.exit(f"xcheck break: {len(found)} reset lines of {register} in {source}, expected 1")

    removed = lines.pop(found[0])
    with open(copy, "w") as file:
        file.write(f"// copy of {source} with the reset of {register} removed by scripts/xcheck_break.py\n")
        file.writelines(lines)
    print(f"{copy}: removed line {found[0] + 1} of {source}: {removed.strip()}")


if __name__ == "__main__":
    main()
