#!/usr/bin/env python3
import argparse
import filecmp
import json
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import idle_ratio  # noqa: E402

ROOT = idle_ratio.ROOT
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")


def fail(message):
    print(f"leakage: FAIL: {message}", flush=True)
    sys.exit(1)


def note(message):
    print(f"leakage: {message}", flush=True)


def leakage_of(report_path, label):
    """{group: leakage in mW} from an OpenROAD power report."""
    if not os.path.exists(report_path):
        fail(f"the {label} power report is missing")
    with open(report_path) as handle:
        table = handle.read()
    values = {}
    for group in GROUPS:
        match = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", table, re.M)
        if not match:
            fail(f"the {label} power report has no {group} line")
        try:
            values[group] = float(match.group(3)) * 1e3
        except ValueError:
            fail(f"the {label} power report's {group} line is not numeric: {match.group(0)}")
    return values


def reused_activity(folder, netlist):
    """{window: SAIF} from an idle_ratio work folder whose netlist equals this one."""
    theirs = os.path.join(folder, "netlist.v")
    if not os.path.isfile(theirs) or not filecmp.cmp(theirs, netlist, shallow=False):
        fail(f"{folder} did not simulate the netlist of the start")
    activity = {}
    for name in ("busy", "idle"):
        saif = os.path.join(folder, "sim", f"{name}.window.saif")
        if not os.path.isfile(saif) or os.path.getmtime(saif) < os.path.getmtime(theirs):
            fail(f"{folder} holds no {name} window activity newer than its netlist")
        activity[name] = saif
        note(f"{name} window activity from {saif}")
    return activity


def main():
    parser = argparse.ArgumentParser(description="Leakage at TT of a database before and after a Vt ECO, "
                                                 "from one workload activity.")
    parser.add_argument("design", help="the ECO database (.odb) or its netlist (.v)")
    parser.add_argument("--spef", required=True, help="parasitics of the ECO database")
    parser.add_argument("--before", required=True, help="the database that the ECO started from, or its netlist")
    parser.add_argument("--before-spef", required=True, help="parasitics of that database")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "power", "leakage"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="longest netlist run in seconds")
    parser.add_argument("--windows", help="NAME:START:END,... in ns instead of the RTL run's")
    parser.add_argument("--activity", help="work folder of an idle_ratio run on the start, whose window "
                                           "activity is taken instead of a new simulation")
    args = parser.parse_args()

    for tool in ("verilator", "openroad"):
        if not shutil.which(tool):
            fail(f"{tool} not found")
    for path, kinds in ((args.design, (".odb", ".v")), (args.before, (".odb", ".v")), (args.spef, (".spef",)),
                        (args.before_spef, (".spef",))):
        if not os.path.isfile(path) or not path.endswith(kinds):
            fail(f"{path} is not an existing {' or '.join(kinds)} file")
    if os.path.samefile(args.design, args.before):
        fail("the ECO database and its start are the same file")
    with open(os.path.join(ROOT, "design.json")) as handle:
        project = json.load(handle)
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    plusargs = idle_ratio.workload_plusargs(project)

    # ACTIVITY
    # The swaps change no function, so the start's netlist gives the activity of both. An idle_ratio run on that
    # netlist has already simulated it, and its window files serve when its netlist is the same.
    netlist = idle_ratio.netlist_of(args.before, work)
    if args.activity:
        activity = reused_activity(args.activity, netlist)
    else:
        if args.windows:
            windows = {}
            for item in args.windows.split(","):
                name, start, end = item.split(":")
                windows[name] = (int(start), int(end))
            if set(windows) != {"busy", "idle"}:
                fail("--windows must give busy and idle")
        else:
            windows = idle_ratio.rtl_windows(project, work, args.threads, plusargs)
        models, _ = idle_ratio.cell_models(netlist, work)
        sim = idle_ratio.simulate(project, work, netlist, models, windows, args.threads, plusargs, args.timeout)
        activity = {}
        for name, (start, end) in windows.items():
            saif, nets, toggles = idle_ratio.corrected_saif(sim, name, start, end, 1000)
            note(f"{name} window {start} to {end} ns: {nets} bits, {toggles} toggles")
            activity[name] = saif

    # POWER AT TT
    # Each database reads its own cells and parasitics, with the window's activity by net name.
    results = {}
    for side, design, spef in (("before", args.before, args.before_spef), ("after", args.design, args.spef)):
        for name, saif in activity.items():
            label = f"{side}_{name}"
            own = design if design.endswith(".v") else netlist
            _, parasitics, annotated, pins, _ = idle_ratio.power(project, work, design, own, saif, label, spef,
                                                                 args.threads)
            if pins == 0 or annotated < 0.95 * pins:
                fail(f"{label} annotates {annotated} of {pins} pins from the activity")
            results[label] = leakage_of(os.path.join(work, f"power_{label}.rpt"), label)
            note(f"{label}: {parasitics}, {annotated} of {pins} pins annotated")

    # REPORT
    print(f"before {args.before}")
    print(f"after  {args.design}")
    print(f"{'window':8} {'side':7} {'seq uW':>9} {'comb uW':>9} {'clock uW':>9} {'cells uW':>9} {'SRAM uW':>9}")
    cells_uw = {}
    for name in activity:
        for side in ("before", "after"):
            values = results[f"{side}_{name}"]
            # The groups are summed, since the total is printed to the same few digits as the SRAMs' share.
            cells_uw[side, name] = (values["Sequential"] + values["Combinational"] + values["Clock"]) * 1e3
            print(f"{name:8} {side:7} {values['Sequential'] * 1e3:9.2f} {values['Combinational'] * 1e3:9.2f} "
                  f"{values['Clock'] * 1e3:9.2f} {cells_uw[side, name]:9.2f} {values['Macro'] * 1e3:9.2f}")
    for name in activity:
        before, after = cells_uw["before", name], cells_uw["after", name]
        if before <= 0.0 or after <= 0.0:
            fail(f"standard-cell leakage in the {name} window is not positive")
        print(f"{name} window: standard-cell leakage {before:.2f} uW before, {after:.2f} uW after, "
              f"{100.0 * (before - after) / before:.1f}% less")
        if after > before:
            fail(f"leakage rose in the {name} window")
    print("leakage: PASS")


if __name__ == "__main__":
    main()
