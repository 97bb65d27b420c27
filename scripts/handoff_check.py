#!/usr/bin/env python3
"""Compares a partition's handed-off constraints with those that the sign-off reads, for each mode and corner."""
import argparse
import os
import re
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROLES = {"SS": "slow", "TT": "typical", "FF": "fast"}
LIBS = {"SS": "SS_LIBS", "TT": "TT_LIBS", "FF": "FF_LIBS"}
PORT_COMMANDS = {"set_input_delay", "set_output_delay", "set_load", "set_driving_cell"}
DESIGN_COMMANDS = {"current_design", "create_clock", "set_clock_uncertainty", "set_propagated_clock",
                   "set_case_analysis", "set_timing_derate"}
FLAGS = {"-min", "-max", "-rise", "-fall", "-add_delay", "-pin_load", "-wire_load", "-network_latency_included",
         "-source_latency_included"}


class Unparsed(Exception):
    pass


def words(line):
    """Splits a line that write_sdc wrote into words, keeping braces and brackets whole."""
    found, depth, word = [], 0, ""
    for char in line:
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
        if char.isspace() and depth == 0:
            if word:
                found.append(word)
            word = ""
        else:
            word += char
    if depth != 0:
        raise Unparsed(line)
    if word:
        found.append(word)
    return found


def number(word):
    try:
        return f"{float(word):g}"
    except ValueError:
        return word


def port_name(word):
    match = re.fullmatch(r"\[get_ports \{([^{}]+)\}\]", word)
    if not match:
        raise Unparsed(word)
    return match.group(1)


def figures(path):
    """{(port, command, flags): rest} for the port constraints and {line} for the design's own."""
    ports, design = {}, set()
    text = path.read_text().replace("\\\n", " ")
    for number_, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        try:
            command, *arguments = words(line)
            if command in DESIGN_COMMANDS:
                design.add(" ".join([command] + [number(word) for word in arguments]))
                continue
            if command not in PORT_COMMANDS or not arguments:
                raise Unparsed(line)
            port = port_name(arguments[-1])
            flags = tuple(word for word in arguments[:-1] if word in FLAGS)
            rest = " ".join(number(word) for word in arguments[:-1] if word not in FLAGS)
            key = (port, command, flags)
            if key in ports:
                raise Unparsed(f"{line} (a second {command} for {port})")
            ports[key] = rest
        except Unparsed as error:
            raise Unparsed(f"{path}:{number_}: can't parse {error}") from None
    return ports, design


def environment(corner):
    env = dict(os.environ)
    env["CORNER_LIBS"] = os.environ[LIBS[corner]]
    env.setdefault("THREADS", "2")
    return env


def written(label, corner, sdc, variables, definition, spef, out):
    """Reads the files in one timer session on the routed layout and writes back what the timer holds."""
    env = environment(corner)
    env.update(CHECK_DEF=str(definition), CHECK_SPEF=str(spef), CHECK_SDC=" ".join(str(file) for file in sdc),
               CHECK_VARS=" ".join(f"{name} {value}" for name, value in variables.items()), CHECK_OUT=str(out))
    log = out.with_suffix(".log")
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-no_init", "-exit", "flow/handoff_check.tcl"], env=env,
                                stdout=handle, stderr=subprocess.STDOUT, timeout=1800).returncode
    text = log.read_text()
    if status or re.search(r"^(Error|\[ERROR)", text, re.M) or not out.is_file() or not out.stat().st_size:
        raise RuntimeError(f"{label}: the timer session failed (status {status}), see {log}")
    return out


def compare(reference, handed):
    problems = []
    wanted, design = figures(reference)
    given, given_design = figures(handed)
    if not any(key[1] in ("set_input_delay", "set_output_delay") for key in wanted):
        problems.append("the sign-off's constraints hold no port delay")
    for line in sorted(design ^ given_design):
        side = "sign-off reads" if line in design else "hand-off has"
        problems.append(f"{side} only: {line}")
    differing = []
    for key in sorted(set(wanted) | set(given)):
        port, command, flags = key
        if wanted.get(key) == given.get(key):
            continue
        label = f"{port} {command} {' '.join(flags)}".rstrip()
        line = f"{label}: sign-off {wanted.get(key, 'none')} | hand-off {given.get(key, 'none')}"
        values = [re.sub(r"-reference_pin \S+", "", side or "") for side in (wanted.get(key), given.get(key))]
        differing.append((values[0] == values[1], line))
    # a different value shows first, a different reference register after it
    for _, line in sorted(differing, key=lambda item: item[0]):
        problems.append(line)
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name", help="hand-off and sign-off name, for example wgs_dispatch or wgs_bank_1150_meco")
    parser.add_argument("--handoff", type=Path, help="hand-off folder (default build/handoff/NAME)")
    parser.add_argument("--work", type=Path, help="folder for the sessions' files (default build/handoff_check/NAME)")
    parser.add_argument("--only", action="append", help="MODE:CORNER, for example func:FF; repeatable")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--shown", type=int, default=12, help="differences printed for each mode and corner")
    arguments = parser.parse_args()

    handoff = arguments.handoff or Path("build/handoff") / arguments.name
    work = arguments.work or Path("build/handoff_check") / arguments.name
    work.mkdir(parents=True, exist_ok=True)
    configuration = tomllib.loads(Path(f"signoff/{arguments.name}.toml").read_text())
    definition = Path(configuration["files"]["def"])
    header = definition.read_text(errors="replace")[:4096] if definition.is_file() else ""
    match = re.search(r"^DESIGN (\S+) ;", header, re.M)
    if not match:
        print(f"FAIL {arguments.name}: no design in {definition}")
        return 1
    level = match.group(1)

    cases = []
    for mode in configuration["mode"]:
        for corner in mode.get("corners", list(ROLES)):
            corner = corner.upper()
            if arguments.only and f"{mode['name']}:{corner}" not in arguments.only:
                continue
            variables = dict(mode.get("vars", {}))
            variables.update(SIGNOFF_MODE=mode["name"], SIGNOFF_CORNER=corner, SIGNOFF_ROLE=ROLES[corner])
            cases.append((mode["name"], corner, [Path(file) for file in mode["sdc"]], variables))
    if not cases:
        print(f"FAIL {arguments.name}: no mode and corner to compare")
        return 1

    def run(case):
        mode, corner, sdc, variables = case
        label = f"{arguments.name} {mode} {corner}"
        handed = handoff / f"{level}_{mode}_{corner.lower()}.sdc"
        spef = definition.parent / f"final_{corner.lower()}.spef"
        for file in [handed, spef, *sdc]:
            if not file.is_file():
                return label, [f"no file {file}"]
        try:
            reference = written(label, corner, sdc, variables, definition, spef, work / f"signoff_{mode}_{corner}.sdc")
            again = written(label, corner, [handed], {}, definition, spef, work / f"handoff_{mode}_{corner}.sdc")
            return label, compare(reference, again)
        except (Unparsed, RuntimeError, subprocess.TimeoutExpired) as error:
            return label, [str(error)]

    failed = 0
    with ThreadPoolExecutor(arguments.jobs) as pool:
        for label, problems in pool.map(run, cases):
            if not problems:
                print(f"PASS {label}: every port's delays, clock, load and driver as the sign-off reads them")
                continue
            failed += 1
            for line in problems[:arguments.shown]:
                print(f"FAIL {label}: {line}")
            if len(problems) > arguments.shown:
                print(f"FAIL {label}: {len(problems) - arguments.shown} more differences")
    print(f"{arguments.name}: {len(cases) - failed} of {len(cases)} modes and corners as the sign-off reads them")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
