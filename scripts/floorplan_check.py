#!/usr/bin/env python3
"""Holds a placed or routed DEF to the floorplan and scan targets of its level.

Usage: floorplan_check.py LEVEL DEF [--stage place|route] [--lef FILE ...] [--pending FILE]
Exit 0 when every check passes, 1 when one fails, 2 when the input can't be read.

Utilization must lie from target/1.25 to target+1 at placement, and from target-2 to the target itself once
routed. A routed miss stays open instead of failing when the pending list (signoff/pending under the project
root, or --pending FILE) holds the row LEVEL_utilization whose reason states the measured figure as printed
here, one decimal and a percent sign (65.5%). A row whose figure differs fails, and so does a row for a level
whose routed figure is met. The pending list is read at the routed stage only; one that can't be read, or a
row of this check's without a reason or listed twice, is an input failure.
"""
import argparse
import glob
import os
import re
import sys

KIT_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")

TARGETS = {
    "wgs_bank": {
        "square": True,
        "utilization_pct": 60.0,
        "macros": {"fakeram_256x128": {"N": 4, "FN": 4}, "fakeregfile_128x64": None},
        "macro_count": {"fakeram_256x128": 8, "fakeregfile_128x64": 4},
        "pin_sides": [(r".*", "E")],
        "chains": 4,
        "top_layer": 6,
    },
    "wgs_dispatch": {
        "square": True,
        "utilization_pct": 64.0,
        "macros": {"fakeram_256x64": {"N": 1, "FN": 1}},
        "macro_count": {"fakeram_256x64": 2},
        "pin_sides": [(r"(launch|completion)\d.*", "S"), (r".*", "N")],
        "chains": 2,
        "top_layer": 5,
    },
    "wgs_top": {
        "square": False,
        "utilization_pct": None,
        "instances": {"u_bank0": "N", "u_bank1": "FN", "u_bank2": "FS", "u_bank3": "S", "u_dispatch": None},
        "pin_sides": [(r"(launch|completion)\d.*", "S"), (r"pressure.*", "W"), (r".*", "N")],
        "chains": 2,
        "chain_ports": [18, 19],
        "channel_um": 12.0,
        "keepout_um": 40.0,
        "keepout_layers": 7,
        "top_layer": 7,
    },
}

PENDING_LIST = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "signoff", "pending")

FILL_PREFIXES = ("FILLER", "DECAP")
TAP_PREFIXES = ("TAPCELL",)


class InputError(Exception):
    pass


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_pending_row(path, key):
    """The reason of the row KEY in the pending list, or None when the list has no such row."""
    found = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split(None, 1)
            if not words or words[0].startswith("#") or words[0] != key:
                continue
            reason = words[1].strip() if len(words) > 1 else ""
            if not reason:
                raise InputError(f"pending row {key} at {path}:{number} gives no reason")
            found.append((number, reason))
    if len(found) > 1:
        raise InputError(f"pending row {key} is listed {len(found)} times in {path} (lines {', '.join(str(number) for number, _ in found)})")
    return found[0][1] if found else None


def sections(text):
    found = {}
    for match in re.finditer(r"^\s*(COMPONENTS|PINS|NETS|BLOCKAGES|SPECIALNETS)\s+\d+\s*;(.*?)^\s*END\s+\1", text, re.S | re.M):
        found[match.group(1)] = match.group(2)
    return found


def statements(body):
    return [part.strip() for part in body.split(";") if part.strip().startswith("-")]


def parse_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die:
        raise InputError("no UNITS or DIEAREA")
    scale = float(units.group(1))
    box = [int(value) / scale for value in die.groups()]
    rows = [(int(x) / scale, int(y) / scale, int(count) * int(step) / scale)
            for x, y, count, step in re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)", text, re.M)]
    if not rows:
        raise InputError("no ROW statements")
    heights = sorted({round(b[1] - a[1], 4) for a, b in zip(sorted(rows, key=lambda row: row[1]), sorted(rows, key=lambda row: row[1])[1:]) if b[1] > a[1]})
    row_height = heights[0] if heights else 0.27
    core = [min(row[0] for row in rows), min(row[1] for row in rows), max(row[0] + row[2] for row in rows), max(row[1] for row in rows) + row_height]
    found = sections(text)
    for needed in ("COMPONENTS", "PINS", "NETS"):
        if needed not in found:
            raise InputError(f"no {needed} section")

    components = {}
    for statement in statements(found["COMPONENTS"]):
        words = statement.split()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", statement)
        if place is None:
            components[words[1]] = (words[2], None, None, None)
            continue
        components[words[1]] = (words[2], int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4))

    pins = {}
    for statement in statements(found["PINS"]):
        words = statement.split()
        if re.search(r"\+\s+USE\s+(POWER|GROUND)", statement) or re.search(r"\+\s+SPECIAL", statement):
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if not layer or not place:
            raise InputError(f"pin {words[1]} is not placed")
        pins[words[1]] = (layer.group(1), int(place.group(2)) / scale, int(place.group(3)) / scale)

    nets = {}
    for statement in statements(found["NETS"]):
        name = statement.split()[1]
        nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])

    blockages = []
    for statement in statements(found.get("BLOCKAGES", "")):
        kind = "placement" if statement.split()[1] == "PLACEMENT" else "routing"
        layer = re.search(r"LAYER\s+(\S+)", statement)
        rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        if rect:
            blockages.append((kind, layer.group(1) if layer else None, [int(value) / scale for value in rect.groups()]))
    routed_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", found["NETS"]))
    return box, core, components, pins, nets, blockages, routed_layers


def side_of(box, x, y):
    distances = {"W": x - box[0], "E": box[2] - x, "S": y - box[1], "N": box[3] - y}
    return min(distances, key=distances.get)


REPEATERS = ("BUF", "HB", "INV")


def next_scan_input(net, nets, pin_net, components, depth=0):
    """The flop whose SI the net reaches, through repeaters."""
    for instance, pin in nets[net]:
        if pin == "SI" and instance != "PIN":
            return instance
    if depth > 8:
        return None
    for instance, pin in nets[net]:
        if instance != "PIN" and pin == "A" and components[instance][0].startswith(REPEATERS):
            output = pin_net.get((instance, "Y"))
            if output is not None:
                found = next_scan_input(output, nets, pin_net, components, depth + 1)
                if found:
                    return found
    return None


def trace_chains(components, nets, pins, ports):
    pin_net = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net
    lengths = {}
    for port in ports:
        net = pin_net.get(("PIN", port))
        seen = set()
        length = 0
        while net is not None:
            instance = next_scan_input(net, nets, pin_net, components)
            if instance is None:
                break
            if instance in seen:
                raise InputError(f"chain from {port} loops at {instance}")
            seen.add(instance)
            length += 1
            net = pin_net.get((instance, "QN"))
        lengths[port] = length
    return lengths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("def_file")
    parser.add_argument("--stage", choices=["place", "route"], default="place")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--pending", default=PENDING_LIST, help="pending list read at the routed stage")
    arguments = parser.parse_args()
    target = TARGETS[arguments.level]
    pending_key = f"{arguments.level}_utilization"
    pending_reason = None
    if arguments.stage == "route":
        try:
            pending_reason = read_pending_row(arguments.pending, pending_key)
        except (OSError, UnicodeDecodeError, InputError) as error:
            print(f"FAIL input: pending list: {error}")
            return 2

    lef_files = sorted(glob.glob(os.path.join(KIT_LEF, "*.lef"))) + arguments.lef
    sizes = read_lef_sizes(lef_files)
    try:
        box, core, components, pins, nets, blockages, routed_layers = parse_def(arguments.def_file)
    except (OSError, InputError) as error:
        print(f"FAIL input: {error}")
        return 2

    failures = []
    carried = []

    def report(name, good, figure):
        print(f"{'PASS' if good else 'FAIL'} {name}: {figure}")
        if not good:
            failures.append(name)

    width = box[2] - box[0]
    height = box[3] - box[1]
    if target["square"]:
        report("outline square", abs(width - height) < 0.01, f"{width:.3f} x {height:.3f} um")

    unknown = sorted({master for master, *_ in components.values() if master not in sizes})
    if unknown:
        print(f"FAIL input: no LEF size for {', '.join(unknown[:5])}")
        return 2
    unplaced = [name for name, (_, x, _, _) in components.items() if x is None]
    report("every instance placed", not unplaced, f"{len(unplaced)} unplaced")

    if target["utilization_pct"] is not None:
        used = 0.0
        for master, *_ in components.values():
            if not master.startswith(FILL_PREFIXES):
                used += sizes[master][0] * sizes[master][1]
        utilization = 100.0 * used / ((core[2] - core[0]) * (core[3] - core[1]))
        low, high = (target["utilization_pct"] / 1.25, target["utilization_pct"] + 1.0) if arguments.stage == "place" else (target["utilization_pct"] - 2.0, target["utilization_pct"])
        measured = f"{utilization:.1f}%"
        figure = f"{measured} against {target['utilization_pct']:.0f}% (window {low:.1f} to {high:.1f} at {arguments.stage})"
        met = low <= utilization <= high
        if arguments.stage == "route" and pending_reason is not None:
            stated = re.findall(r"(?<![\d.])\d+\.\d%", pending_reason)
            if met:
                report("utilization", False, f"{figure}, met, but a pending row lists no miss: remove row {pending_key}")
            elif measured in stated:
                print(f"PENDING utilization: {figure}, carried by pending row {pending_key}")
                carried.append("utilization")
            else:
                report("utilization", False, f"{figure}; pending row {pending_key} states {', '.join(stated) if stated else 'no figure'}, not {measured}")
        elif arguments.stage == "route" and not met:
            report("utilization", False, f"{figure}; no pending row {pending_key}")
        else:
            report("utilization", met, figure)
    elif arguments.stage == "route" and pending_reason is not None:
        report("utilization", False, f"no target at {arguments.level}, but a pending row lists no miss: remove row {pending_key}")

    for master, orientations in target.get("macros", {}).items():
        placed = [orientation for name, (kind, _, _, orientation) in components.items() if kind == master]
        report(f"{master} count", len(placed) == target["macro_count"][master], f"{len(placed)}")
        if orientations:
            counts = {orientation: placed.count(orientation) for orientation in set(placed)}
            report(f"{master} orientation", counts == orientations, f"{counts}")

    for instance, orientation in target.get("instances", {}).items():
        found = components.get(instance)
        if found is None:
            report(f"{instance} present", False, "missing")
            continue
        if orientation:
            report(f"{instance} orientation", found[3] == orientation, found[3])

    wrong_side = []
    for name, (_, x, y) in pins.items():
        bare = re.sub(r"\[\d+\]$", "", name)
        for pattern, side in target["pin_sides"]:
            if re.fullmatch(pattern, bare):
                if side_of(box, x, y) != side:
                    wrong_side.append(f"{name} on {side_of(box, x, y)}")
                break
    report("pin sides", not wrong_side, f"{len(wrong_side)} of {len(pins)} off their side" + (f" ({', '.join(wrong_side[:4])})" if wrong_side else ""))

    top_layer = target["top_layer"]
    high_pins = [name for name, (layer, _, _) in pins.items() if int(layer[1:]) > top_layer]
    report("pin layers", not high_pins, f"{len(high_pins)} above M{top_layer}")
    if arguments.stage == "route":
        high_wires = sorted(layer for layer in routed_layers if int(layer[1:]) > top_layer)
        report("routing layers", not high_wires, f"signal wires on {high_wires or 'nothing'} above M{top_layer}")

    scan_ports = [f"scan_in[{index}]" for index in target.get("chain_ports", range(target["chains"]))]
    lengths = trace_chains(components, nets, pins, scan_ports)
    flops = sum(1 for master, *_ in components.values() if master.startswith("SDFH"))
    plain = sum(1 for master, *_ in components.values() if master.startswith(("DFFH", "DFFL", "DHL", "DLL")))
    stitched = sum(lengths.values())
    report("scan flops", plain == 0, f"{flops} scan flops, {plain} without scan")
    if arguments.level != "wgs_top":
        report("chains cover every scan flop", stitched == flops, f"{stitched} of {flops} in {len(lengths)} chains")
    report("chains balanced", all(lengths.values()) and max(lengths.values()) - min(lengths.values()) <= 1, f"lengths {sorted(lengths.values())}")

    if "keepout_um" in target:
        size = target["keepout_um"]
        corner = [box[2] - size, box[3] - size, box[2], box[3]]

        def covers(rect):
            return rect[0] <= corner[0] + 0.01 and rect[1] <= corner[1] + 0.01 and rect[2] >= corner[2] - 0.01 and rect[3] >= corner[3] - 0.01

        report("keep-out placement blockage", any(kind == "placement" and covers(rect) for kind, _, rect in blockages), f"{size:.0f} um square at the northeast corner")
        blocked = {layer for kind, layer, rect in blockages if kind == "routing" and covers(rect)}
        missing = [f"M{index}" for index in range(1, target["keepout_layers"] + 1) if f"M{index}" not in blocked]
        report("keep-out routing blockages", not missing, f"missing on {missing or 'no layer'}")
        inside = []
        for name, (master, x, y, orientation) in components.items():
            if x is None:
                continue
            cell_width, cell_height = sizes[master]
            if orientation in ("E", "W", "FE", "FW"):
                cell_width, cell_height = cell_height, cell_width
            if x < corner[2] and x + cell_width > corner[0] and y < corner[3] and y + cell_height > corner[1]:
                inside.append(name)
        report("keep-out clear of instances", not inside, f"{len(inside)} inside")

    if "channel_um" in target:
        rects = {}
        for name in target["instances"]:
            master, x, y, orientation = components[name]
            cell_width, cell_height = sizes[master]
            rects[name] = (x, y, x + cell_width, y + cell_height)
        gaps = []
        names = sorted(rects)
        for first in range(len(names)):
            for second in range(first + 1, len(names)):
                a, b = rects[names[first]], rects[names[second]]
                horizontal = max(b[0] - a[2], a[0] - b[2])
                vertical = max(b[1] - a[3], a[1] - b[3])
                if horizontal < 0 and vertical < 0:
                    gaps.append(f"{names[first]} overlaps {names[second]}")
                elif horizontal < 0 and 0 <= vertical < 30:
                    if vertical > target["channel_um"] + 0.01:
                        gaps.append(f"{names[first]}-{names[second]} {vertical:.2f} um")
                elif vertical < 0 and 0 <= horizontal < 30:
                    if horizontal > target["channel_um"] + 0.01:
                        gaps.append(f"{names[first]}-{names[second]} {horizontal:.2f} um")
        report("channels", not gaps, f"{len(gaps)} wider than {target['channel_um']:.0f} um" + (f" ({', '.join(gaps)})" if gaps else ""))

    slvt = sum(1 for master, *_ in components.values() if master.endswith("_SL") and not master.startswith(FILL_PREFIXES + TAP_PREFIXES))
    cells = sum(1 for master, *_ in components.values() if master.endswith(("_SL", "_L", "_R")) and not master.startswith(FILL_PREFIXES + TAP_PREFIXES))
    share = 100.0 * slvt / cells if cells else 0.0
    report("SLVT share", cells > 0 and share <= 28.0, f"{share:.1f}% of {cells} cells")

    print(f"{arguments.level} {arguments.stage}: {len(failures)} failed" + (f", {len(carried)} pending" if carried else ""))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
