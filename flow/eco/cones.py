#!/usr/bin/env python3
"""Finds the registers whose fan-in cone differs between two synthesized netlists of a level, and writes
the gates that bring the new cones into the routed layout of the old one."""

import argparse
import gzip
import hashlib
import json
import os
import random
import re
import sys
import threading

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "scripts"))
from scan_chains import NetlistError, Parser  # noqa: E402

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
TIE = re.compile(r"^TIE(LO|HI)")
BUFFER = re.compile(r"^(BUF|HB\d)")
OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
CLOCK_PINS = {"CLK", "clk", "rclk", "wclk"}
SCAN_PINS = {"SE", "SI"}


class PatchError(Exception):
    pass


def db_name(name):
    # escaped names keep their brackets in the database, behind a backslash
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def base_name(name):
    # synthesis appends the kind of flop that it inferred, which can change with the logic in front of it
    return re.sub(r"\$_[A-Za-z0-9_]+$", "", name)


def function(master):
    # sizes and thresholds are the sizer's choice and change nothing in the logic
    return re.sub(r"x[0-9p]+f?_ASAP7_.*$", "", master)


def is_cell(master):
    return "_ASAP7_" in master


def is_output(master, pin):
    pin = pin.split("[")[0]
    return pin in OUTPUTS if is_cell(master) else pin.endswith("_out")


def pin_bits(pin, nets):
    if len(nets) == 1:
        return [(pin, nets[0])]
    return [(f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets)]


class Netlist:
    def __init__(self, path, top):
        modules = {}
        with open(path) as file:
            for module in Parser(file.read(), path).modules():
                modules[module.name] = module
        if top not in modules:
            raise PatchError(f"no module {top} in {path}")
        self.path = path
        self.module = module = modules[top]
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        for master, name, pins in module.instances:
            name = db_name("\\" + name) if any(c in name for c in "[].$") else name
            connections = {}
            for pin, nets in pins.items():
                for bit, net in pin_bits(pin, nets):
                    net = net if net.startswith("'") else module.find(net)
                    connections[bit] = net
                    if net.startswith("'"):
                        continue
                    if is_output(master, pin):
                        self.drivers[net] = (name, bit)
                    else:
                        self.loads.setdefault(net, []).append((name, bit))
            self.instances[name] = (master, connections)
        self.by_base = {base_name(name): name for name in self.instances if self.kind(name) == "state"}
        self.inputs = {module.find(bit) for port, way in module.direction.items() if way == "input"
                       for bit in module.bits(port)}
        self.outputs = [bit for port, way in module.direction.items() if way == "output" for bit in module.bits(port)]
        self.hashes = {}

    def kind(self, name):
        master = self.instances[name][0]
        if not is_cell(master) or SEQUENTIAL.match(master):
            return "state"
        if TIE.match(master):
            return "tie"
        return "gate"

    def net_hash(self, net):
        # the same hash means the same gates in the same order back to the same registers, ports and macros
        if net.startswith("'"):
            return "const" + net[1:]
        net = self.module.find(net)
        if net in self.hashes:
            return self.hashes[net]
        driver = self.drivers.get(net)
        if driver is None:
            value = ("port " if net in self.inputs else "undriven ") + net
        else:
            name, pin = driver
            master, connections = self.instances[name]
            kind = self.kind(name)
            if kind == "state":
                value = f"state {base_name(name)} {pin}"
            elif kind == "tie":
                value = "const" + ("0" if master.startswith("TIELO") else "1")
            elif BUFFER.match(master):
                value = self.net_hash(connections["A"])
            else:
                inputs = sorted((bit, self.net_hash(other)) for bit, other in connections.items()
                                if not is_output(master, bit))
                text = repr((function(master), pin, inputs))
                value = hashlib.sha1(text.encode()).hexdigest()
        self.hashes[net] = value
        return value


def read_function_texts(paths):
    """Liberty's function of each output pin, by cell."""
    texts = {}
    cell = pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell, pin = found.group(1), None
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if found and cell and pin:
                    texts.setdefault(cell, {})[pin] = found.group(1)
    return texts


def read_functions(paths):
    """Logic functions of the kit's cells by family (size and threshold left out), from Liberty."""
    functions = {}
    for cell, pins in read_function_texts(paths).items():
        for pin, text in pins.items():
            text = text.replace("!", "~").replace("*", "&").replace("+", "|")
            functions.setdefault(function(cell), {})[pin] = compile(text, cell, "eval")
    return functions


class Simulator:
    """Values of every net under random values of the registers, ports and macro outputs, many patterns at once."""

    def __init__(self, netlist, functions, width=256):
        self.netlist = netlist
        self.functions = functions
        self.mask = (1 << width) - 1
        self.values = {}

    def leaf(self, name):
        return random.Random(name).getrandbits(self.mask.bit_length())

    def value(self, net):
        if net.startswith("'"):
            return self.mask if net[1:] == "1" else 0
        if net in self.values:
            return self.values[net]
        netlist = self.netlist
        driver = netlist.drivers.get(net)
        if driver is None:
            value = self.leaf("port " + net)
        else:
            name, pin = driver
            master, connections = netlist.instances[name]
            kind = netlist.kind(name)
            if kind == "state":
                value = self.leaf(f"state {base_name(name)} {pin}")
            elif kind == "tie":
                value = 0 if master.startswith("TIELO") else self.mask
            else:
                family = self.functions.get(function(master), {})
                if pin not in family:
                    raise PatchError(f"no logic function for {master}/{pin}")
                inputs = {bit: self.value(other) for bit, other in connections.items() if not is_output(master, bit)}
                value = eval(family[pin], {}, inputs) & self.mask
        self.values[net] = value
        return value


class Patch:
    def __init__(self, old, new, routed, functions, width=256):
        self.old = old
        self.new = new
        self.routed = routed
        self.old_values = Simulator(old, functions, width)
        self.new_values = Simulator(new, functions, width)
        self.routed_values = Simulator(routed, functions, width)
        self.old_by_hash = {}
        for net in old.drivers:
            self.old_by_hash.setdefault(old.net_hash(net), []).append(net)
        self.refs = {}
        self.cells = []
        self.registers = []
        self.rewire = []
        self.ports = []
        self.reused = 0

    def routed_net(self, name, pin):
        found = self.routed.instances.get(self.routed.by_base.get(base_name(name), name))
        if found is None or pin not in found[1]:
            return None
        net = found[1][pin]
        return None if net.startswith("'") else net

    def port_net(self, port):
        # an input port reaches the core through its port buffer
        loads = self.routed.loads.get(port, [])
        if len(loads) == 1:
            name, _ = loads[0]
            master, connections = self.routed.instances[name]
            if master.startswith("BUF") and "Y" in connections:
                return connections["Y"]
        return port

    def existing(self, netlist, net):
        driver = netlist.drivers.get(net)
        if driver is None:
            return self.port_net(net) if net in netlist.inputs else None
        name, pin = driver
        if netlist.kind(name) == "tie":
            return None
        return self.routed_net(name, pin)

    def ref(self, net):
        if net.startswith("'"):
            return {"const": int(net[1:] == "1")}
        net = self.new.module.find(net)
        if net in self.refs:
            return self.refs[net]
        # A net of the layout is taken for a net of the new cone where synthesis built both alike and the layout's
        # net still carries the same values, since repair may have given a gate of the layout other inputs.
        for old_net in self.old_by_hash.get(self.new.net_hash(net), []):
            found = self.existing(self.old, old_net)
            if found is not None and self.routed_values.value(found) == self.new_values.value(net):
                self.reused += 1
                self.refs[net] = {"net": db_name(found)}
                return self.refs[net]
        driver = self.new.drivers.get(net)
        if driver is None:
            if net in self.new.inputs:
                self.refs[net] = {"net": db_name(self.port_net(net))}
                return self.refs[net]
            raise PatchError(f"net {net} of the new netlist has no driver")
        name, pin = driver
        master, connections = self.new.instances[name]
        kind = self.new.kind(name)
        if kind == "tie":
            return {"const": int(master.startswith("TIEHI"))}
        if kind == "state":
            found = self.routed_net(name, pin)
            if found is None:
                raise PatchError(f"{name}/{pin} drives the new cone but is neither in the layout nor added")
            self.refs[net] = {"net": db_name(found)}
            return self.refs[net]
        cell = {"name": f"eco_{len(self.cells)}", "master": master, "pins": {}, "source": name}
        self.cells.append(cell)
        for bit, other in connections.items():
            if is_output(master, bit):
                self.refs[other] = {"new": f"{cell['name']}_{bit}"}
                cell["pins"][bit] = self.refs[other]
        for bit, other in connections.items():
            if not is_output(master, bit):
                cell["pins"][bit] = self.ref(other)
        return self.refs[net]

    def differs(self, net, old_net):
        # A cone that synthesis merely rebuilt gives the same values under every random pattern, and is left as
        # it is in the layout. The equivalence check of the patched netlist covers what patterns could miss.
        if self.new.net_hash(net) == self.old.net_hash(old_net):
            return False
        return self.new_values.value(net) != self.old_values.value(old_net)

    def build(self):
        clock_loads = {}
        for name, (master, connections) in self.new.instances.items():
            if re.match(r"^DFF", master):
                for bit in connections:
                    if bit in CLOCK_PINS:
                        clock_loads.setdefault(connections[bit], []).append(name)

        for name, (master, connections) in self.new.instances.items():
            if self.new.kind(name) == "state" and base_name(name) not in self.old.by_base:
                for bit, net in connections.items():
                    if is_output(master, bit):
                        self.refs[net] = {"new": f"{name}_{bit}"}

        changed = []
        for name in sorted(self.new.instances):
            if self.new.kind(name) != "state":
                continue
            master, connections = self.new.instances[name]
            old_name = self.old.by_base.get(base_name(name))
            if old_name is None:
                if not SEQUENTIAL.match(master) or master.startswith("ICG"):
                    raise PatchError(f"{name} ({master}) is new, and only flops can be added")
                if base_name(name) in self.routed.by_base:
                    raise PatchError(f"{name} is new in synthesis but already in the layout")
                continue
            old_connections = self.old.instances[old_name][1]
            for bit, net in connections.items():
                if is_output(master, bit) or bit in SCAN_PINS:
                    continue
                if not self.differs(net, old_connections.get(bit, "'0")):
                    continue
                if bit in CLOCK_PINS:
                    raise PatchError(f"the clock of {name} changes, which the patch does not carry")
                routed_name = self.routed.by_base.get(base_name(name))
                if routed_name is None:
                    raise PatchError(f"{name} is not in the layout")
                changed.append(routed_name)
                self.rewire.append({"inst": routed_name, "pin": bit, "net": self.ref(net)})

        for name in sorted(self.new.instances):
            master, connections = self.new.instances[name]
            if self.new.kind(name) != "state" or base_name(name) in self.old.by_base:
                continue
            clock = next(net for bit, net in connections.items() if bit in CLOCK_PINS)
            siblings = [self.routed.by_base[base_name(other)] for other in clock_loads.get(clock, [])
                        if base_name(other) in self.routed.by_base]
            module = module_of(name)
            siblings.sort(key=lambda other: module_of(other) != module)
            if not siblings:
                raise PatchError(f"no register in the layout shares the clock of {name}")
            pins = {}
            for bit, net in connections.items():
                if is_output(master, bit):
                    pins[bit] = self.refs[net]
                elif bit not in CLOCK_PINS:
                    pins[bit] = self.ref(net)
            self.registers.append({"name": name, "master": master, "pins": pins, "siblings": siblings[:200]})
            changed.append(name)

        for bit in self.new.outputs:
            net = self.new.module.find(bit)
            old_net = self.old.module.find(bit)
            if self.differs(net, old_net):
                self.ports.append({"port": bit, "net": self.ref(net)})

        removed = sorted(self.routed.by_base.get(base_name(name), name) for name in self.old.instances
                         if self.old.kind(name) == "state" and base_name(name) not in self.new.by_base)
        return {
            "changed_registers": sorted(set(changed)),
            "added_registers": self.registers,
            "removed_registers": removed,
            "cells": self.cells,
            "rewire": self.rewire,
            "ports": self.ports,
            "reused_nets": self.reused,
        }


def tcl_word(value):
    if isinstance(value, dict):
        (kind, name), = value.items()
        return "{" + f"{kind} {tcl_word(name)}" + "}"
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl_word(item) for item in value) + "}"
    text = str(value)
    if any(mark in text for mark in "{}"):
        raise PatchError(f"a name with braces cannot be passed on: {text}")
    return "{" + text + "}"


def write_tcl(patch, path):
    # the router's Tcl reads the patch as plain lists
    pins = lambda entry: [item for pair in entry["pins"].items() for item in pair]
    lists = {
        "added_registers": [[entry["name"], entry["master"], pins(entry), entry["siblings"]]
                            for entry in patch["added_registers"]],
        "cells": [[entry["name"], entry["master"], pins(entry)] for entry in patch["cells"]],
        "rewire": [[entry["inst"], entry["pin"], entry["net"]] for entry in patch["rewire"]],
        "ports": [[entry["port"], entry["net"]] for entry in patch["ports"]],
        "removed_registers": patch["removed_registers"],
        "changed_registers": patch["changed_registers"],
    }
    with open(path, "w") as file:
        file.write("# generated by flow/eco/cones.py\n")
        for key, value in lists.items():
            file.write(f"set {key} {tcl_word(value)}\n")


def module_of(name):
    return name.split(".")[0] if "." in name else ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--old", required=True, help="synthesized netlist of the routed layout")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed layout")
    parser.add_argument("--lib", nargs="+", required=True, help="Liberty files of the kit's cells")
    parser.add_argument("--out", required=True, help="the patch as JSON")
    parser.add_argument("--tcl", required=True, help="the patch as Tcl lists")
    # A change that only a rare input shows, such as a register write of one value to one address, needs far
    # more random patterns than a rebuilt key to be told from a cone that synthesis merely built anew.
    parser.add_argument("--patterns", type=int, default=256, help="random patterns for each net")
    arguments = parser.parse_args()

    try:
        old = Netlist(arguments.old, arguments.top)
        new = Netlist(arguments.new, arguments.top)
        routed = Netlist(arguments.routed, arguments.top)
        patch = Patch(old, new, routed, read_functions(arguments.lib), arguments.patterns).build()
    except (OSError, NetlistError, PatchError) as error:
        return f"eco cones: {error}"

    try:
        with open(arguments.out, "w") as file:
            json.dump(patch, file, indent=1)
        write_tcl(patch, arguments.tcl)
    except (OSError, PatchError) as error:
        return f"eco cones: {error}"
    print(f"eco cones: {len(patch['changed_registers'])} registers changed, {len(patch['added_registers'])} added, "
          f"{len(patch['removed_registers'])} removed; {len(patch['cells'])} gates copied, "
          f"{len(patch['rewire'])} pins rewired, {len(patch['ports'])} output ports, "
          f"{patch['reused_nets']} nets found in the layout")
    for name in patch["changed_registers"]:
        print(f"  {name}")
    if not patch["changed_registers"] and not patch["ports"]:
        return "eco cones: the netlists do not differ"
    return 0


if __name__ == "__main__":
    sys.setrecursionlimit(1000000)
    threading.stack_size(512 * 1024 * 1024)
    # the cones are walked by recursion, which needs a deep stack
    result = []
    worker = threading.Thread(target=lambda: result.append(main()))
    worker.start()
    worker.join()
    sys.exit(result[0] if result else "eco cones: stopped")
