#!/usr/bin/env python3
import argparse
import gzip
import json
import math
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

KIT = Path("/opt/pdk/asap7")
MODELS = KIT / "models/ngspice/7nm_TT.pm"
OSDI = KIT / "models/osdi/bsimcmg.osdi"
CELL_NETLISTS = {vt: KIT / f"netlist/asap7sc7p5t_28_{vt}.sp" for vt in ("R", "L", "SL")}
LIBERTY = Path("/opt/orfs/flow/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz")
REFERENCE = "INVx1_ASAP7_75t_R"
SUPPLY = 0.7
TEMPERATURE = 25
FREQUENCY = 1e6

# reference inverter limits
CHARGE_TOLERANCE = 0.10
LEAKAGE_FACTOR = 2.0


class Failure(Exception):
    pass


def read_components(path):
    design = None
    declared = None
    counts = Counter()
    with open(path) as handle:
        for line in handle:
            if line.startswith("DESIGN "):
                design = line.split()[1]
            if declared is None:
                match = re.match(r"COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match:
                counts[match.group(2)] += 1
    if declared is None:
        raise Failure(f"{path}: no COMPONENTS section")
    if sum(counts.values()) != declared:
        raise Failure(f"{path}: COMPONENTS declares {declared} components, {sum(counts.values())} were read")
    return design or Path(path).parent.name, counts


def read_subcircuits(path):
    lines = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("+") and lines:
                lines[-1] += " " + line[1:].strip()
            else:
                lines.append(line.rstrip("\n"))

    subcircuits = {}
    name = None
    for line in lines:
        words = line.split()
        if words and words[0].lower() == ".subckt":
            name = words[1]
            subcircuits[name] = []
        if name:
            subcircuits[name].append(line)
            if words and words[0].lower() == ".ends":
                name = None
    return subcircuits


# Transistors are renamed from M to N, because ngspice hands only elements whose name starts with N to the
# OSDI model. The BSIM-CMG model takes no W, and the extraction's $X and $Y locations are dropped.
def spice_line(line):
    line = re.sub(r"\s\$.*", "", line)
    if re.match(r"[Mm]\S*\s", line):
        line = "N" + re.sub(r"\s[Ww]=\S+", "", line[1:])
    return line


def cell_text(master, subcircuits):
    needed = [master]
    written = set()
    text = []
    while needed:
        name = needed.pop()
        if name in written:
            continue
        written.add(name)
        for line in subcircuits[name]:
            if line[:1].lower() == "x" and line.split()[-1] in subcircuits:
                needed.append(line.split()[-1])
            text.append(spice_line(line))
    return text


def cell_subcircuits(master, netlists):
    vt = master.rsplit("_", 1)[-1]
    if vt not in CELL_NETLISTS:
        raise Failure(f"{master}: no kit netlist for the threshold '{vt}'")
    if vt not in netlists:
        netlists[vt] = read_subcircuits(CELL_NETLISTS[vt])
    if master not in netlists[vt]:
        raise Failure(f"{master} has no subcircuit in {CELL_NETLISTS[vt]}")
    return netlists[vt]


def simulate(work, name, title, master, subcircuits, nets, sources, control, keys, options=""):
    ports = subcircuits[master][0].split()[2:]
    unconnected = [port for port in ports if port.upper() not in nets]
    if unconnected:
        raise Failure(f"{master}: no net for {' '.join(unconnected)}")
    deck = [f"* {title}",
            f".include {MODELS}",
            f".temp {TEMPERATURE}",
            f".options tnom={TEMPERATURE} {options}",
            *cell_text(master, subcircuits),
            "xcell " + " ".join(nets[port.upper()] for port in ports) + f" {master}",
            *sources,
            ".control", *control, *(f'echo "result {key} $&{key}"' for key in keys), ".endc",
            ".end"]
    (work / f"{name}.sp").write_text("\n".join(deck) + "\n")
    log = work / f"{name}.log"
    try:
        run = subprocess.run(["ngspice", "-b", f"{name}.sp"], cwd=work, capture_output=True, text=True,
                             timeout=120)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failure(f"{name}: ngspice did not run ({error})")
    log.write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        raise Failure(f"{name}: ngspice exited with {run.returncode}, see {log}")

    results = {}
    for key in keys:
        match = re.search(rf"^result {key} (\S+)\s*$", run.stdout, re.M)
        if not match:
            raise Failure(f"{name}: ngspice printed no {key}, see {log}")
        try:
            results[key] = float(match.group(1))
        except ValueError:
            raise Failure(f"{name}: ngspice printed '{match.group(1)}' for {key}, see {log}")
        if not math.isfinite(results[key]) or results[key] <= 0:
            raise Failure(f"{name}: {key} is {results[key]:g}, not a positive number, see {log}")
    return results


# The leakage is read where the cell returns it to VSS. The model gives the PMOS source and drain currents at
# 0.7 V in steps of about 0.2 pA per fin, as large as the gate leakage of a decap, while the currents at VSS
# come out exact. Those steps also keep the operating point of some decaps from converging at the default
# current tolerance of 1 pA, so it is raised to 100 pA, which leaves the results unchanged.
def supply_figures(work, master, subcircuits):
    control = ["op",
               "let leakage = i(vground)",
               f"ac lin 1 {FREQUENCY:g} {FREQUENCY:g}",
               f"let capacitance = imag(-i(vsupply)) / (2 * pi * {FREQUENCY:g})",
               "let leakage = op1.leakage"]
    results = simulate(work, master, f"{master} between VDD and VSS at {SUPPLY} V, TT {TEMPERATURE} C",
                       master, subcircuits, {"VDD": "vdd", "VSS": "vss"},
                       [f"vsupply vdd 0 dc {SUPPLY} ac 1", "vground vss 0 dc 0"], control,
                       ["leakage", "capacitance"], "abstol=1e-10")
    return results["capacitance"], results["leakage"] * SUPPLY


def reference_figures(work, subcircuits):
    nets = {"VDD": "vdd", "VSS": "0", "A": "a", "Y": "y"}
    figures = {}
    for state, level in (("low", 0), ("high", SUPPLY)):
        control = ["op",
                   "let leakage = -i(vsupply)",
                   f"ac lin 1 {FREQUENCY:g} {FREQUENCY:g}",
                   f"let capacitance = imag(-i(vinput)) / (2 * pi * {FREQUENCY:g})",
                   "let leakage = op1.leakage"]
        figures[state] = simulate(work, f"{REFERENCE}_A_{state}", f"{REFERENCE} pin A {state}, TT {TEMPERATURE} C",
                                  REFERENCE, subcircuits, nets,
                                  [f"vsupply vdd 0 dc {SUPPLY}", f"vinput a 0 dc {level} ac 1"],
                                  control, ["leakage", "capacitance"])

    # charge drawn by pin A over a 20 ps rise, the way the Liberty capacitance is characterized
    control = ["tran 0.1p 300p",
               "let current = -i(vinput)",
               "meas tran charge integ current from=0 to=300p"]
    swing = simulate(work, f"{REFERENCE}_A_swing", f"{REFERENCE} pin A rising, TT {TEMPERATURE} C",
                     REFERENCE, subcircuits, nets,
                     [f"vsupply vdd 0 dc {SUPPLY}", f"vinput a 0 pwl(0 0 10p 0 30p {SUPPLY})"],
                     control, ["charge"])
    small_signal = (figures["low"]["capacitance"] + figures["high"]["capacitance"]) / 2
    leakage = (figures["low"]["leakage"] + figures["high"]["leakage"]) / 2 * SUPPLY
    return swing["charge"] / SUPPLY, small_signal, leakage


def liberty_figures(path, cell):
    with gzip.open(path, "rt") as handle:
        text = handle.read()
    start = text.find(f"cell ({cell})")
    if start < 0:
        raise Failure(f"{path}: no cell {cell}")
    body = text[start:text.find("\n  cell (", start + 1)]
    pin = re.search(r"pin \(A\) \{[^}]*?\bcapacitance : (\S+);[^}]*?rise_capacitance_range \((\S+), (\S+)\);",
                    body)
    leakage = re.search(r"leakage_power \(\) \{\s*value : (\S+);\s*related_pg_pin : VDD;", body)
    if not pin or not leakage:
        raise Failure(f"{path}: {cell} has no pin A capacitance or state-free leakage")
    return float(pin.group(1)), float(pin.group(2)), float(pin.group(3)), float(leakage.group(1))


def power_figures(path):
    try:
        figures = json.loads(Path(path).read_text())["figures"]
        total, leakage = float(figures["power_mw"]), float(figures["leakage_power_mw"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Failure(f"{path}: no power figure ({error!r})")
    if not (total > 0 and leakage > 0):
        raise Failure(f"{path}: power {total} mW and leakage {leakage} mW are not both positive")
    return total, leakage


def size_order(master):
    match = re.match(r"DECAPx(\d+)(\w*?)_ASAP7_75t_(\w+)$", master)
    return (match.group(3), int(match.group(1)), match.group(2)) if match else (master, 0, "")


def figures_text(def_file, design, decaps, fillers, figures, power, power_file, reference):
    lines = [f"{design}: decap cells of {def_file}, TT {SUPPLY} V {TEMPERATURE} C", ""]
    capacitance = sum(decaps[master] * figures[master][0] for master in figures) * 1e12
    leakage = sum(decaps[master] * figures[master][1] for master in figures) * 1e6
    if decaps:
        lines.append(f"{'master':<24}{'cells':>8}{'fF each':>10}{'pW each':>10}{'pF':>10}{'uW':>10}")
        for master, (cell_capacitance, cell_leakage) in figures.items():
            count = decaps[master]
            lines.append(f"{master:<24}{count:>8}{cell_capacitance * 1e15:>10.3f}{cell_leakage * 1e12:>10.2f}"
                         f"{count * cell_capacitance * 1e12:>10.3f}{count * cell_leakage * 1e6:>10.4f}")
        lines.append(f"{'total':<24}{sum(decaps.values()):>8}{'':>20}{capacitance:>10.3f}{leakage:>10.4f}")
    else:
        lines.append("no decap cells")
    lines.append("")
    lines.append(f"plain filler cells: {sum(fillers.values())} ("
                 + ", ".join(f"{master} {count}" for master, count in sorted(fillers.items())) + ")")
    if power and decaps:
        lines.append(f"power figure: {power[0]:.3f} mW, {power[1] * 1e3:.3f} uW of it leakage ({power_file})")
        lines.append(f"decap leakage: {leakage / (power[0] * 1e3) * 100:.5f} % of the power figure, "
                     f"{leakage / (power[1] * 1e3) * 100:.3f} % of its leakage")
    charge, small_signal, inverter_leakage, liberty = reference
    lines.append(f"{REFERENCE} pin A: {charge * 1e15:.3f} fF over a rise and {small_signal * 1e15:.3f} fF "
                 f"small-signal, Liberty {liberty[0]:.3f} fF (range {liberty[1]:.3f} to {liberty[2]:.3f}); "
                 f"leakage {inverter_leakage * 1e12:.1f} pW, Liberty {liberty[3]:.1f} pW")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Count the decap and filler cells of a routed DEF and "
                                                 "simulate the capacitance and leakage of the decaps.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--out", help="also write the table to this file")
    parser.add_argument("--power", metavar="REPORT", help="the level's sign-off report.json")
    parser.add_argument("--work", default="build/decap_figures", help="folder for the decks and logs")
    parser.add_argument("--require-decaps", action="store_true", help="fail when the DEF has no decap cell")
    args = parser.parse_args()

    try:
        design, counts = read_components(args.def_file)
        decaps = {master: count for master, count in counts.items() if master.startswith("DECAP")}
        fillers = {master: count for master, count in counts.items() if master.startswith("FILLER")}
        if args.require_decaps and not decaps:
            raise Failure(f"{args.def_file}: no decap cells")
        power = power_figures(args.power) if args.power else None

        work = Path(args.work) / design
        work.mkdir(parents=True, exist_ok=True)
        (work / ".spiceinit").write_text(f"osdi {OSDI}\n")
        netlists = {}

        # reference inverter
        liberty = liberty_figures(LIBERTY, REFERENCE)
        charge, small_signal, inverter_leakage = reference_figures(work, cell_subcircuits(REFERENCE, netlists))
        if abs(charge * 1e15 / liberty[0] - 1) > CHARGE_TOLERANCE:
            raise Failure(f"{REFERENCE} pin A draws {charge * 1e15:.3f} fF over a rise, more than "
                          f"{CHARGE_TOLERANCE:.0%} off its Liberty capacitance of {liberty[0]:.3f} fF")
        if not liberty[1] <= small_signal * 1e15 <= liberty[2]:
            raise Failure(f"{REFERENCE} pin A is {small_signal * 1e15:.3f} fF small-signal, outside its Liberty "
                          f"range of {liberty[1]:.3f} to {liberty[2]:.3f} fF")
        if not 1 / LEAKAGE_FACTOR <= inverter_leakage * 1e12 / liberty[3] <= LEAKAGE_FACTOR:
            raise Failure(f"{REFERENCE} leaks {inverter_leakage * 1e12:.1f} pW, more than a factor of "
                          f"{LEAKAGE_FACTOR:g} off its Liberty leakage of {liberty[3]:.1f} pW")

        # decap masters
        figures = {}
        for master in sorted(decaps, key=size_order):
            figures[master] = supply_figures(work, master, cell_subcircuits(master, netlists))
    except Failure as error:
        print(f"decap figures: FAIL {error}", file=sys.stderr)
        return 1

    text = figures_text(args.def_file, design, decaps, fillers, figures, power, args.power,
                        (charge, small_signal, inverter_leakage, liberty))
    print(text, end="")
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
