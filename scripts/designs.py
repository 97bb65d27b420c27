#!/usr/bin/env python3
"""Writes designs/wgs_top.json, wgs_bank.json and wgs_dispatch.json from the file lists,
wgs_bank_eco.json and wgs_top_eco.json for the changed bank that make eco-rtl writes to build/eco/rtl, and
the 1.15 GHz speed grade's wgs_bank_1150.json, wgs_dispatch_1150.json and wgs_top_1150.json, whose function
is the changed bank's, and wgs_bank_1150_meco.json and wgs_top_1150_meco.json for the bank with the producer-limit
change as well, that make eco-limit-rtl writes to build/eco_limit/rtl."""
import json
import pathlib
import sys

root = pathlib.Path(__file__).resolve().parent.parent


def read_list(path):
    names = []
    for line in (root / path).read_text().splitlines():
        line = line.split("#")[0].strip()
        if line and not line.startswith("-") and line not in names:
            names.append(line)
    return names


bank = read_list("rtl/bank/files.f")
dispatch = read_list("rtl/dispatch/files.f")
top = read_list("rtl/top/files.f")
bench = read_list("tb/files.f")

clocks = [{"port": "clk", "period_ns": 0.952, "target_ns": 0.952}]
reset = {"port": "rst_n", "active": "low", "sync": True}
plusargs = json.loads((root / "tb/runs.json").read_text())

# A changed design runs every released run with its switches, and some go on with a second test
# (tb/runs_eco.json, tb/runs_limit.json), which keeps its bench within the twelve runs that sign-off allows.
def test_name(run):
    return next(word[len("+test="):] for word in run.split() if word.startswith("+test="))


def changed_plusargs(then_files, switches):
    then = {}
    for path in then_files:
        more = json.loads((root / path).read_text())
        unknown = set(more) - {test_name(run) for run in plusargs}
        if unknown:
            sys.exit(f"{path} names runs that tb/runs.json does not list: " + ", ".join(sorted(unknown)))
        twice = set(more) & set(then)
        if twice:
            sys.exit(f"{path} gives a second test to runs that already have one: " + ", ".join(sorted(twice)))
        then.update(more)
    return [" ".join([run] + ([then[test_name(run)]] if test_name(run) in then else []) + switches)
            for run in plusargs]


eco_plusargs = changed_plusargs(["tb/runs_eco.json"], ["+key=threshold"])
limit_plusargs = changed_plusargs(["tb/runs_eco.json", "tb/runs_limit.json"], ["+key=threshold", "+limit=zero_is_max"])


def tree_files(tree, names):
    return [tree + name[len("rtl/"):] if name.startswith("rtl/") else name for name in names]


def eco_files(names):
    return tree_files("build/eco/rtl/", names)


def limit_files(names):
    return tree_files("build/eco_limit/rtl/", names)


def bench_entry(rest, instance, runs=plusargs):
    entry = {"top": "wgs_tb", "files": rest + bench, "inc": [], "data": [], "seconds": 40, "plusargs": runs}
    if instance:
        entry["instance"] = instance
    return entry


def design(top_name, files, bench_value, macros, sdc, period_ns=0.952):
    return {
        "top": top_name,
        "files": files,
        "inc": [],
        "clocks": [dict(clock, period_ns=period_ns, target_ns=period_ns) for clock in clocks],
        "reset": reset,
        "bench": bench_value,
        "spec": "doc/interface.rst",
        "model": "model/wgs_model_pkg.sv",
        "macros": macros,
        "platform": "asap7",
        "flow": {"config": "Makefile", "sdc": sdc},
        "goal": {"figure": "bench_launches_per_kcycle", "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }


every = list(dict.fromkeys(bank + dispatch + top))
outputs = {
    "wgs_top": design("wgs_top", every, bench_entry([], None),
                      ["fakeram_256x128", "fakeregfile_128x64", "fakeram_256x64", "wgs_bank", "wgs_dispatch"],
                      ["constraints/wgs_top_func.sdc", "constraints/wgs_top_shift.sdc"]),
    "wgs_bank": design("wgs_bank", bank,
                       bench_entry([name for name in every if name not in bank], "dut.u_bank0"),
                       ["fakeram_256x128", "fakeregfile_128x64"], ["constraints/wgs_bank.sdc"]),
    "wgs_dispatch": design("wgs_dispatch", dispatch,
                           bench_entry([name for name in every if name not in dispatch], "dut.u_dispatch"),
                           ["fakeram_256x64"], ["constraints/wgs_dispatch.sdc"]),
    "wgs_top_eco": design("wgs_top", eco_files(every), bench_entry([], None, eco_plusargs),
                          ["fakeram_256x128", "fakeregfile_128x64", "fakeram_256x64", "wgs_bank", "wgs_dispatch"],
                          ["constraints/wgs_top_func.sdc", "constraints/wgs_top_shift.sdc"]),
    "wgs_bank_eco": design("wgs_bank", eco_files(bank),
                           bench_entry(eco_files([name for name in every if name not in bank]), "dut.u_bank0",
                                       eco_plusargs),
                           ["fakeram_256x128", "fakeregfile_128x64"], ["constraints/wgs_bank.sdc"]),
    "wgs_top_1150": design("wgs_top", eco_files(every), bench_entry([], None, eco_plusargs),
                           ["fakeram_256x128", "fakeregfile_128x64", "fakeram_256x64", "wgs_bank", "wgs_dispatch"],
                           ["constraints/1150/wgs_top_func.sdc", "constraints/1150/wgs_top_shift.sdc"], 0.869),
    "wgs_bank_1150": design("wgs_bank", eco_files(bank),
                            bench_entry(eco_files([name for name in every if name not in bank]), "dut.u_bank0",
                                        eco_plusargs),
                            ["fakeram_256x128", "fakeregfile_128x64"], ["constraints/1150/wgs_bank.sdc"], 0.869),
    "wgs_dispatch_1150": design("wgs_dispatch", dispatch,
                                bench_entry(eco_files([name for name in every if name not in dispatch]),
                                            "dut.u_dispatch", eco_plusargs),
                                ["fakeram_256x64"], ["constraints/1150/wgs_dispatch.sdc"], 0.869),
    "wgs_top_1150_meco": design("wgs_top", limit_files(every), bench_entry([], None, limit_plusargs),
                                ["fakeram_256x128", "fakeregfile_128x64", "fakeram_256x64", "wgs_bank", "wgs_dispatch"],
                                ["constraints/1150/wgs_top_func.sdc", "constraints/1150/wgs_top_shift.sdc"], 0.869),
    "wgs_bank_1150_meco": design("wgs_bank", limit_files(bank),
                                 bench_entry(limit_files([name for name in every if name not in bank]), "dut.u_bank0",
                                             limit_plusargs),
                                 ["fakeram_256x128", "fakeregfile_128x64"], ["constraints/1150/wgs_bank.sdc"], 0.869),
}

check = "--check" in sys.argv
stale = []
for name, value in outputs.items():
    path = root / "designs" / f"{name}.json"
    text = json.dumps(value, indent=2) + "\n"
    if check:
        if not path.exists() or path.read_text() != text:
            stale.append(str(path.relative_to(root)))
    else:
        path.write_text(text)
if stale:
    print("stale design files: " + ", ".join(stale) + " (run scripts/designs.py)")
    sys.exit(1)
