#!/usr/bin/env python3
"""Holds every SRAM view that the layout, the GDS merge and the sign-off read to the kit's own file.

Usage: macro_view_check.py KIT_LEF_DIR --level LEVEL LEF ... [--level LEVEL LEF ...] CONFIG.toml ...

Each --level names the LEF files that the Makefile gives a level's placement, routing and GDS merge. Each
configuration's [[macro]] tables are read for a lef entry of a macro that the kit holds. A view passes only if it is the kit's file of that
name in KIT_LEF_DIR, unchanged. A missing file, a view elsewhere and a configuration that can't be read fail.
"""
import filecmp
import os
import sys
import tomllib


def check_view(kit_dir, owner, path, failures):
    name = os.path.basename(path)
    kit_view = os.path.join(kit_dir, name)
    if not os.path.isfile(path):
        failures.append(f"{owner}: {path} does not exist")
    elif not os.path.isfile(kit_view):
        failures.append(f"{owner}: {path} is no view of the kit, which has no {name}")
    elif os.path.realpath(path) != os.path.realpath(kit_view):
        same = filecmp.cmp(path, kit_view, shallow=False)
        failures.append(f"{owner}: {path} is read instead of the kit's {kit_view}" + ("" if same else ", and differs from it"))


def main():
    arguments = sys.argv[1:]
    if len(arguments) < 2 or arguments[0].startswith("-"):
        sys.exit(__doc__)
    kit_dir = arguments.pop(0)
    failures = []
    views = 0
    level = None
    configurations = []
    while arguments:
        word = arguments.pop(0)
        if word == "--level":
            if not arguments:
                sys.exit("--level needs a name")
            level = arguments.pop(0)
        elif word.endswith(".toml"):
            configurations.append(word)
        elif level is None:
            sys.exit(f"{word}: a LEF before any --level")
        else:
            check_view(kit_dir, f"layout of {level}", word, failures)
            views += 1

    for path in configurations:
        try:
            with open(path, "rb") as handle:
                configuration = tomllib.load(handle)
        except (OSError, tomllib.TOMLDecodeError) as error:
            failures.append(f"{path}: can't be read ({error})")
            continue
        # a hardened partition's own abstract is no kit view; a kit macro without a lef entry is read from the kit
        for macro in configuration.get("macro", []):
            name = macro.get("name", "")
            if "lef" in macro and os.path.isfile(os.path.join(kit_dir, f"{name}.lef")):
                check_view(kit_dir, f"{path} macro {name}", os.path.expandvars(macro["lef"]), failures)
                views += 1

    if views == 0 and not failures:
        failures.append("no view was named, so nothing was checked")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print(f"PASS {views} SRAM views in {len(configurations)} configurations and the layout are the kit's own")
    return 0


if __name__ == "__main__":
    sys.exit(main())
