#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(SL|L|R|SRAM))\s+(\\\S+|\w+)\s*\(", re.M)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")

DUMP = """
read_db {path}
set out [open {listing} w]
foreach inst [[ord::get_db_block] getInsts] {{
    puts $out [[$inst getMaster] getName]
}}
close $out
"""


def fail(message):
    print(f"vt_share: FAIL: {message}")
    sys.exit(1)


def masters_from_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    if not re.search(r"^\s*module\s", text, re.M):
        fail(f"{path} holds no Verilog module")
    return [match.group(1) for match in CELL.finditer(text)]


def masters_from_database(path):
    with tempfile.TemporaryDirectory() as scratch:
        listing = os.path.join(scratch, "masters.txt")
        script = os.path.join(scratch, "dump.tcl")
        with open(script, "w") as handle:
            handle.write(DUMP.format(path=os.path.abspath(path), listing=listing))
        try:
            run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                                 capture_output=True, text=True, timeout=600)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"openroad could not read {path}: {error}")
        if run.returncode != 0 or not os.path.exists(listing):
            fail(f"openroad could not read {path}:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
        with open(listing) as handle:
            return [line.strip() for line in handle if line.strip()]


def read_masters(path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    if path.endswith(".odb"):
        return masters_from_database(path)
    if path.endswith((".v", ".v.gz")):
        return masters_from_netlist(path)
    fail(f"{path} is neither a netlist nor a database")


def count(path):
    counts = collections.Counter()
    for master in read_masters(path):
        match = re.match(r".*_ASAP7_75t_(SL|L|R)$", master)
        if not match or PHYSICAL.match(master):
            continue
        counts[FLAVOURS[match.group(1)]] += 1
    if sum(counts.values()) == 0:
        fail(f"no standard cells found in {path}")
    return counts


def main():
    parser = argparse.ArgumentParser(description="Count standard cells by threshold voltage.")
    parser.add_argument("design", help="a gate-level netlist (.v) or an OpenROAD database (.odb)")
    parser.add_argument("--max-slvt", type=float, default=25.0, help="largest SLVT share in percent")
    parser.add_argument("--min-rvt", type=float, default=0.0, help="smallest RVT share in percent")
    parser.add_argument("--before", help="the design before an ECO, printed beside it; it must hold the same "
                                         "number of cells")
    args = parser.parse_args()

    counts = count(args.design)
    total = sum(counts.values())
    if args.before:
        before = count(args.before)
        if sum(before.values()) != total:
            fail(f"{args.before} holds {sum(before.values())} cells and {args.design} {total}, so they are "
                 "not one design before and after swaps")
        print(f"{'Vt':6} {'before':>8} {'share':>7} {'after':>8} {'share':>7}")
        for flavour in ("LVT", "RVT", "SLVT"):
            print(f"{flavour:6} {before[flavour]:8d} {100.0 * before[flavour] / total:6.1f}% "
                  f"{counts[flavour]:8d} {100.0 * counts[flavour] / total:6.1f}%")
        print(f"{'total':6} {total:8d} {'':7} {total:8d}")
    else:
        print(f"{'Vt':6} {'cells':>8} {'share':>7}")
        for flavour in ("LVT", "RVT", "SLVT"):
            print(f"{flavour:6} {counts[flavour]:8d} {100.0 * counts[flavour] / total:6.1f}%")
        print(f"{'total':6} {total:8d}")

    slvt = 100.0 * counts["SLVT"] / total
    rvt = 100.0 * counts["RVT"] / total
    misses = []
    if slvt > args.max_slvt:
        misses.append(f"SLVT {slvt:.1f}% is over {args.max_slvt:.1f}%")
    if rvt < args.min_rvt:
        misses.append(f"RVT {rvt:.1f}% is under {args.min_rvt:.1f}%")
    if misses:
        fail("; ".join(misses))
    print("vt_share: PASS")


if __name__ == "__main__":
    main()
