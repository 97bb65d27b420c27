#!/usr/bin/env python3
"""Holds an ECO block's abstract to the released one: the same outline and the same pins, shape for shape.

Usage: abstract_match.py RELEASED.lef CHANGED.lef
Exit 0 when they match, 1 when they differ, 2 when a file can't be read.
"""
import re
import sys


def read_abstract(path):
    try:
        text = open(path).read()
    except OSError as error:
        print(f"abstract match: cannot read {path}: {error}")
        sys.exit(2)
    macros = re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M)
    if len(macros) != 1:
        print(f"abstract match: {path} holds {len(macros)} macros, not one")
        sys.exit(2)
    name, body = macros[0]
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        print(f"abstract match: {path} gives no SIZE")
        sys.exit(2)
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.S | re.M):
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(float(value) for value in words[1:5])))
            elif words[:1] == ["DIRECTION"]:
                shapes.append(("direction", words[1]))
        pins[pin] = sorted(shapes, key=str)
    if not pins:
        print(f"abstract match: {path} gives no pins")
        sys.exit(2)
    return name, (float(size.group(1)), float(size.group(2))), pins


released_name, released_size, released_pins = read_abstract(sys.argv[1])
changed_name, changed_size, changed_pins = read_abstract(sys.argv[2])
failures = []
if released_name != changed_name:
    failures.append(f"macro {changed_name} against {released_name}")
if released_size != changed_size:
    failures.append(f"outline {changed_size} against {released_size}")
missing = sorted(set(released_pins) - set(changed_pins))
added = sorted(set(changed_pins) - set(released_pins))
if missing:
    failures.append(f"{len(missing)} pins missing, {missing[0]} first")
if added:
    failures.append(f"{len(added)} pins added, {added[0]} first")
moved = sorted(pin for pin in set(released_pins) & set(changed_pins) if released_pins[pin] != changed_pins[pin])
if moved:
    failures.append(f"{len(moved)} pins changed shape, layer or direction, {moved[0]} first")
for failure in failures:
    print(f"FAIL abstract match: {failure}")
shapes = sum(len(shapes) for shapes in released_pins.values())
print(f"abstract match: {changed_name} {changed_size[0]} x {changed_size[1]} um, {len(released_pins)} pins and {shapes} shapes "
      f"of the released abstract, {len(failures)} differences")
sys.exit(1 if failures else 0)
