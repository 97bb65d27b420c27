#!/usr/bin/env python3
"""Traces the scan chains of a netlist from each scan_in bit to the scan_out bit that it reaches."""

import argparse
import json
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[^\s]")
SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.parent = {}
        self.instances = []
        self.loads = None

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right


class Parser:
    def __init__(self, text, path):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.path = path

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"{self.path}: expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise NetlistError(f"{self.path}: expected a number, found {token!r}")
        return int(token)

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def modules(self):
        while self.peek() is not None:
            token = self.take()
            if token == "module":
                yield self.module()

    def module(self):
        module = Module(self.take())
        self.take("(")
        while self.peek() != ")":
            token = self.take()
            if token in ("input", "output", "inout"):
                self.declaration(module, token, header=True)
            elif token != ",":
                module.ports.append(token)
        self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout"):
                self.declaration(module, token)
            elif token in ("wire", "reg", "tri", "supply0", "supply1"):
                self.declaration(module, None)
            elif token == "assign":
                self.assignments(module)
            else:
                self.instance(module, token)

    def declaration(self, module, direction, header=False):
        while self.peek() in ("wire", "reg", "signed"):
            self.take()
        span = self.range()
        while True:
            name = self.take()
            if span:
                module.ranges[name] = span
            if direction:
                module.direction[name] = direction
                if header:
                    module.ports.append(name)
            if self.peek() == "=":
                self.take("=")
                right = self.expression(module)
                self.connect(module, module.bits(name), right)
            if self.peek() != ",":
                break
            if header and self.peek(1) in ("input", "output", "inout"):
                return
            self.take(",")
            if header and self.peek() in ("input", "output", "inout"):
                return
        if not header:
            self.take(";")

    def assignments(self, module):
        while True:
            left = self.expression(module)
            self.take("=")
            right = self.expression(module)
            self.connect(module, left, right)
            if self.take() == ";":
                return

    def connect(self, module, left, right):
        if len(left) != len(right):
            raise NetlistError(f"{self.path}: assignment of {len(right)} bits to {len(left)} in {module.name}")
        for target, source in zip(left, right):
            if not source.startswith("'"):
                module.join(target, source)

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take("#")
            self.skip_group()
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name.lstrip("\\"), pins))

    def skip_group(self):
        depth = 0
        while True:
            token = self.take()
            depth += token == "("
            depth -= token == ")"
            if depth == 0:
                return

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                if self.peek(1) == "{" and self.peek().isdigit():
                    count = self.number()
                    self.take("{")
                    inner = self.expression(module)
                    self.take("}")
                    bits.extend(inner * count)
                else:
                    bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        if token.isdigit():
            return constant_bits(f"32'd{token}")
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{token}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{token}[{high}]"]
        return module.bits(token)


def constant_bits(token):
    width, _, value = token.partition("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value.lstrip("sS")[1:].replace("_", "")
    if base == "b":
        bits = digits
    else:
        try:
            bits = format(int(digits, {"d": 10, "h": 16, "o": 8}[base]), "b")
        except ValueError:
            bits = "x" * len(digits)
    width = int(width) if width else max(len(bits), 1)
    bits = bits.rjust(width, "0")[-width:]
    return ["'" + bit for bit in bits]


class Design:
    def __init__(self, modules, scan_in, scan_out):
        self.modules = modules
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.walks = {}

    def loads(self, module):
        if module.loads is not None:
            return module.loads
        loads = defaultdict(list)
        for index, (cell, _, pins) in enumerate(module.instances):
            if cell in self.modules:
                sub = self.modules[cell]
                if self.scan_in in pins and sub.direction.get(self.scan_in) == "input":
                    for bit, net in zip(sub.bits(self.scan_in), pins[self.scan_in]):
                        loads[module.find(net)].append((index, bit))
            elif SCAN_FLOP.match(cell) and pins.get("SI"):
                loads[module.find(pins["SI"][0])].append((index, "SI"))
            elif (BUFFER.match(cell) or INVERTER.match(cell)) and pins.get("A"):
                loads[module.find(pins["A"][0])].append((index, "A"))
        for bit in module.bits(self.scan_out) if module.direction.get(self.scan_out) == "output" else []:
            loads[module.find(bit)].append((None, bit))
        module.loads = loads
        return loads

    def ends(self, module, net, inverted):
        # SI pins, scan_in pins of lower modules and scan_out bits, through buffers and inverters
        loads = self.loads(module)
        found = []
        stack = [(module.find(net), inverted)]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for index, pin in loads.get(net, []):
                if index is None:
                    found.append(("port", pin, inverted))
                    continue
                cell, name, pins = module.instances[index]
                if pin == "A":
                    output = pins.get("Y")
                    if output:
                        stack.append((module.find(output[0]), inverted ^ bool(INVERTER.match(cell))))
                else:
                    found.append(("cell", index, pin, inverted))
        return found

    def walk(self, module_name, bit):
        # one chain from a scan_in bit of a module: (length, inverted, scan_out bit, flops)
        key = (module_name, bit)
        if key in self.walks:
            return self.walks[key]
        module = self.modules[module_name]
        net = bit
        inverted = False
        flops = []
        seen = set()
        while True:
            found = self.ends(module, net, inverted)
            where = flops[-1] if flops else f"{module_name}/{bit}"
            if not found:
                raise NetlistError(f"the chain from {module_name}/{bit} stops after {where}")
            if len(found) > 1:
                names = [describe(module, end) for end in found]
                raise NetlistError(f"the chain from {module_name}/{bit} forks after {where}: {', '.join(names)}")
            end = found[0]
            if end[0] == "port":
                result = (len(flops), end[2], end[1], flops)
                self.walks[key] = result
                return result
            _, index, pin, inverted = end
            if index in seen:
                raise NetlistError(f"the chain from {module_name}/{bit} loops at {describe(module, end)}")
            seen.add(index)
            cell, name, pins = module.instances[index]
            if pin == "SI":
                flops.append(name)
                inverted = not inverted
                output = pins.get("QN")
                if not output:
                    raise NetlistError(f"scan flop {name} drives no net")
                net = output[0]
            else:
                _, sub_inverted, exit_bit, sub_flops = self.walk(cell, pin)
                flops.extend(f"{name}/{flop}" for flop in sub_flops)
                inverted ^= sub_inverted
                position = self.modules[cell].bits(self.scan_out).index(exit_bit)
                outputs = pins.get(self.scan_out, [])
                if position >= len(outputs) or outputs[position].startswith("'"):
                    raise NetlistError(f"{name}/{exit_bit} is not connected")
                net = outputs[position]

    def count_flops(self, module_name, counts=None):
        counts = counts if counts is not None else defaultdict(int)
        for cell, _, _ in self.modules[module_name].instances:
            if cell in self.modules:
                self.count_flops(cell, counts)
            elif SCAN_FLOP.match(cell):
                counts["scan"] += 1
            elif re.match(r"^(DFF|DHL|DLL)", cell):
                counts["plain"] += 1
        return counts


def describe(module, end):
    if end[0] == "port":
        return end[1]
    cell, name, _ = module.instances[end[1]]
    return f"{name}/{end[2]} ({cell})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--top", required=True)
    parser.add_argument("--json")
    parser.add_argument("--include")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    arguments = parser.parse_args()

    modules = {}
    try:
        for path in arguments.netlists:
            with open(path) as file:
                for module in Parser(file.read(), path).modules():
                    modules[module.name] = module
    except (OSError, NetlistError) as error:
        sys.exit(f"scan chains: {error}")
    if arguments.top not in modules:
        sys.exit(f"scan chains: no module {arguments.top} in {' '.join(arguments.netlists)}")

    design = Design(modules, arguments.scan_in, arguments.scan_out)
    top = modules[arguments.top]
    inputs = sorted(top.bits(arguments.scan_in), key=lambda bit: int(re.sub(r"\D", "", bit) or 0))
    if top.direction.get(arguments.scan_in) != "input":
        sys.exit(f"scan chains: {arguments.top} has no input {arguments.scan_in}")

    chains = []
    failed = False
    for bit in inputs:
        index = int(re.search(r"\[(\d+)\]$", bit).group(1)) if "[" in bit else 0
        try:
            length, inverted, exit_bit, flops = design.walk(arguments.top, bit)
        except NetlistError as error:
            print(f"scan chains: {error}", file=sys.stderr)
            failed = True
            continue
        chains.append({"index": index, "scan_in": bit, "scan_out": exit_bit, "length": length,
                       "inverted": bool(inverted), "first": flops[0] if flops else None,
                       "last": flops[-1] if flops else None})
        note = "" if exit_bit == f"{arguments.scan_out}[{index}]" else " (not its own scan_out)"
        print(f"{bit}: {length} flops, {'inverting' if inverted else 'not inverting'}, ends on {exit_bit}{note}")
    if failed:
        sys.exit(1)

    chains.sort(key=lambda chain: chain["index"])
    if [chain["index"] for chain in chains] != list(range(len(chains))):
        sys.exit(f"scan chains: {arguments.scan_in} bits are not numbered from 0")
    counts = design.count_flops(arguments.top)
    on_chains = sum(chain["length"] for chain in chains)
    print(f"{on_chains} of {counts['scan']} scan flops on chains, {counts['plain']} flops without scan")

    if arguments.json:
        with open(arguments.json, "w") as file:
            json.dump({"top": arguments.top, "netlists": arguments.netlists, "chains": chains,
                       "scan_flops": counts["scan"], "plain_flops": counts["plain"]}, file, indent=2)
    if arguments.include:
        lengths = ", ".join(str(chain["length"]) for chain in chains)
        inversions = ", ".join("1'b1" if chain["inverted"] else "1'b0" for chain in chains)
        with open(arguments.include, "w") as file:
            file.write(f"// generated by scripts/scan_chains.py from {' '.join(arguments.netlists)}\n")
            file.write(f"localparam int CHAIN_COUNT = {len(chains)};\n")
            file.write(f"localparam int CHAIN_LENGTH [CHAIN_COUNT] = '{{{lengths}}};\n")
            file.write(f"localparam bit CHAIN_INVERTED [CHAIN_COUNT] = '{{{inversions}}};\n")


if __name__ == "__main__":
    main()
