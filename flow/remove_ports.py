#!/usr/bin/env python3
"""Copies a flat Verilog netlist with some output ports of its top module taken off.

The nets stay as internal wires, so whatever drove a port still has its load of nothing.
Usage: remove_ports.py TOP IN.v OUT.v PORT...
"""
import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    top, source, target, *ports = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    match = re.search(r"\bmodule\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not match:
        sys.exit(f"{source}: no module {top}")
    names = [name.strip() for name in match.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"{source}: {top} has no port {', '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    body_start = match.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        body, count = re.subn(r"\boutput(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), r"wire\g<1>%s;" % port, body)
        if count != 1:
            sys.exit(f"{source}: {port} is not declared once as an output of {top}")
    with open(target, "w") as handle:
        handle.write(text[:match.start()] + f"module {top} (\n    {kept});" + body + text[body_end:])
    print(f"{target}: {top} without {' '.join(ports)}")


if __name__ == "__main__":
    main()
