#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import statistics
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = ["SS", "TT", "FF"]


def fail(message):
    print(f"clock_report: FAIL: {message}", flush=True)
    sys.exit(1)


def session(design, corner, clocks, sdc, spef, scratch):
    listing = os.path.join(scratch, f"clock_{corner}.txt")
    env = dict(os.environ, CLOCK_DESIGN=os.path.abspath(design), CLOCK_CORNER=corner,
               CLOCK_PORTS=" ".join(clocks), CLOCK_SDC=" ".join(sdc),
               CLOCK_SPEF=os.path.abspath(spef) if spef else "", CLOCK_LISTING=listing)
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
               os.path.join(ROOT, "scripts", "clock_report.tcl")]
    try:
        run = subprocess.run(command, cwd=ROOT, env=env, capture_output=True, text=True, timeout=1800)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"openroad failed at {corner}: {error}")
    errors = re.findall(r"^\[ERROR.*$", run.stdout, re.M)
    if run.returncode != 0 or errors or not os.path.exists(listing):
        fail(f"openroad failed at {corner}:\n{run.stdout[-3000:]}{run.stderr[-2000:]}")
    with open(listing) as handle:
        lines = [line.split() for line in handle if line.strip()]
    if not lines or lines[-1] != ["done"]:
        fail(f"the {corner} listing is incomplete")
    return lines[:-1]


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"unparsed value {text} at {where}")


def main():
    parser = argparse.ArgumentParser(description="Clock latency, skew and slew by domain after clock tree synthesis.")
    parser.add_argument("design", help="an OpenROAD database after clock tree synthesis (.odb)")
    parser.add_argument("--spef", help="parasitics; default: the placement estimate")
    parser.add_argument("--max-fanout", type=int, default=64,
                        help="a clock net that drives more pins than this is taken as not yet buffered")
    parser.add_argument("--max-slew-ps", type=float, help="fail where a tree or clock pin is slower, at any corner")
    parser.add_argument("--spare-reach-um", type=float, default=30.0,
                        help="registers within this distance of a spare flop make up its region")
    parser.add_argument("--spare-bar-ps", type=float, default=10.0,
                        help="fail where a spare flop's arrival lies farther outside its region's arrivals")
    args = parser.parse_args()

    with open(os.path.join(ROOT, "design.json")) as handle:
        project = json.load(handle)
    clocks = [clock["port"] for clock in project["clocks"]]
    sdc = project["flow"]["sdc"]
    if not os.path.isfile(args.design) or not args.design.endswith(".odb"):
        fail(f"{args.design} is not a database")
    if args.spef and not os.path.isfile(args.spef):
        fail(f"{args.spef} does not exist")

    with tempfile.TemporaryDirectory() as scratch:
        # TREE STRUCTURE
        walk = session(args.design, "walk", clocks, sdc, args.spef, scratch)
        problems = []
        stages = collections.Counter()
        largest = collections.Counter()
        for record in walk:
            if record[0] == "missing_clock":
                problems.append(f"clock port {record[1]} is missing or unconnected")
            elif record[0] == "reconverges":
                problems.append(f"clock net {record[2]} is reached twice from {record[1]}")
            elif record[0] == "untraced":
                problems.append(f"clock {record[1]} reaches {record[2]} {record[3]}")
            elif record[0] == "stage":
                stages[(record[1], record[2])] += 1
            elif record[0] == "net":
                largest[record[1]] = max(largest[record[1]], int(record[3]))
        if problems:
            for problem in problems[:20]:
                print(f"  {problem}")
            fail(f"{len(problems)} clock pins could not be traced")

        print(f"design {args.design}")
        tree = True
        for clock in clocks:
            buffers = stages[(clock, "buffer")]
            gates = stages[(clock, "gate")]
            print(f"{clock}: {buffers} buffers and inverters, {gates} clock gates, largest net drives {largest[clock]} pins")
            if buffers == 0 or largest[clock] > args.max_fanout:
                tree = False
        if not tree:
            fail(f"no tree: a clock has no buffers or a net driving more than {args.max_fanout} pins")

        # LATENCY, SKEW AND SLEW BY CORNER
        with ThreadPoolExecutor(max_workers=2) as pool:
            listings = dict(zip(CORNERS, pool.map(
                lambda corner: session(args.design, corner, clocks, sdc, args.spef, scratch), CORNERS)))

    print(f"{'corner':6} {'clock':8} {'sinks':>6} {'SRAMs':>5} {'min ps':>8} {'max ps':>8} {'mean ps':>8} "
          f"{'skew ps':>8} {'pin slew':>9} {'tree slew':>9}")
    parasitics = set()
    worst = []
    flops = collections.defaultdict(list)
    for corner in CORNERS:
        latency = collections.defaultdict(list)
        srams = collections.Counter()
        pin_slew = collections.defaultdict(float)
        tree_slew = collections.defaultdict(float)
        for record in listings[corner]:
            if record[0] == "parasitics":
                parasitics.add(" ".join(record[1:]))
            elif record[0] == "sink" and len(record) == 9:
                _, root, kind, name, arrival, rise, fall, x, y = record
                latency[root].append(number(arrival, name))
                if kind == "flop":
                    flops[corner].append((root, name, number(arrival, name), number(x, name), number(y, name)))
                srams[root] += kind == "sram"
                slew = max(number(rise, name), number(fall, name))
                pin_slew[root] = max(pin_slew[root], slew)
                worst.append((slew, corner, name))
            elif record[0] == "tree" and len(record) == 5:
                _, root, name, rise, fall = record
                slew = max(number(rise, name), number(fall, name))
                tree_slew[root] = max(tree_slew[root], slew)
                worst.append((slew, corner, name))
            elif record[0] not in ("stage", "net"):
                fail(f"unparsed line at {corner}: {' '.join(record)}")
        for clock in clocks:
            values = latency[clock]
            if not values:
                fail(f"no clock pins of {clock} at {corner}")
            print(f"{corner:6} {clock:8} {len(values):6d} {srams[clock]:5d} {min(values):8.1f} {max(values):8.1f} "
                  f"{statistics.mean(values):8.1f} {max(values) - min(values):8.1f} {pin_slew[clock]:9.1f} "
                  f"{tree_slew[clock]:9.1f}")
    print(f"parasitics: {', '.join(sorted(parasitics))}; latency is the rising clock arrival without derates, "
          f"early at FF and late at SS and TT")

    # SPARE FLOPS
    # Each spare flop against the registers of its clock within reach: how far its arrival lies outside theirs
    spare_pattern = re.compile(r"^spare_")
    spare_problems = []
    for corner in CORNERS:
        registers = [flop for flop in flops[corner] if not spare_pattern.match(flop[1])]
        spares = [flop for flop in flops[corner] if spare_pattern.match(flop[1])]
        outside = []
        for root, name, arrival, x, y in spares:
            region = [other[2] for other in registers
                      if other[0] == root and abs(other[3] - x) + abs(other[4] - y) <= args.spare_reach_um]
            if len(region) < 5:
                spare_problems.append(f"{corner} {name}: {len(region)} registers of {root} within reach")
                continue
            offset = max(0.0, arrival - max(region), min(region) - arrival)
            outside.append((offset, name, arrival - statistics.mean(region)))
        if spares and outside:
            offset, name, from_mean = max(outside)
            inside = sum(1 for item in outside if item[0] == 0.0)
            print(f"{corner:6} spare flops: {len(spares)}, {inside} inside their region's arrivals, farthest outside "
                  f"{offset:.1f} ps ({name}, {from_mean:+.1f} ps from the region's mean)")
            spare_problems += [f"{corner} {item[1]} lies {item[0]:.1f} ps outside its region"
                               for item in outside if item[0] > args.spare_bar_ps]
    if spare_problems:
        for problem in spare_problems[:20]:
            print(f"  {problem}")
        fail(f"{len(spare_problems)} spare flop findings (bar {args.spare_bar_ps:.1f} ps, reach {args.spare_reach_um:.0f} um)")

    if args.max_slew_ps is not None:
        over = [item for item in worst if item[0] > args.max_slew_ps]
        for slew, corner, name in sorted(over, reverse=True)[:20]:
            print(f"  {corner} {name} {slew:.1f} ps")
        if over:
            fail(f"{len(over)} clock pins are slower than {args.max_slew_ps:.1f} ps")
    print("clock_report: PASS")


if __name__ == "__main__":
    main()
