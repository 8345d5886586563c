#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
# The folder that holds the RTL and bench (rtl/, tb/): the project's own, or a patched copy (--sources)
SOURCES = ROOT
KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
STDCELL_MODELS = os.path.join(KIT, "verilog", "stdcell")
COMBINATIONAL = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
                 "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SIMPLE_RVT_TT_201020.v"]
FLAVOURS = ["R", "L", "SL"]
CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(R|L|SL)\s+(\\\S+|\w+)\s*\(", re.M)
FIGURE = re.compile(r"^FIGURE (busy_start_ns|busy_end_ns|idle_start_ns|idle_end_ns) (\d+)\s*$", re.M)

# Sequential cells that the kit models only with UDP tables, which Verilator does not take
SEQUENTIAL = [
    (r"DFFHQNx\d", "QN, D, CLK", "output reg QN; input D, CLK;", "always @(posedge CLK) QN <= ~D;"),
    (r"DFFHQx\d", "Q, D, CLK", "output reg Q; input D, CLK;", "always @(posedge CLK) Q <= D;"),
    (r"DFFLQNx\d", "QN, D, CLK", "output reg QN; input D, CLK;", "always @(negedge CLK) QN <= ~D;"),
    (r"DFFLQx\d", "Q, D, CLK", "output reg Q; input D, CLK;", "always @(negedge CLK) Q <= D;"),
    (r"SDFHx\d", "QN, D, SE, SI, CLK", "output reg QN; input D, SE, SI, CLK;",
     "always @(posedge CLK) QN <= ~(SE ? SI : D);"),
    (r"SDFLx\d", "QN, D, SE, SI, CLK", "output reg QN; input D, SE, SI, CLK;",
     "always @(negedge CLK) QN <= ~(SE ? SI : D);"),
    (r"DHLx\d", "Q, D, CLK", "output reg Q; input D, CLK;", "always_latch if (CLK) Q = D;"),
    (r"DLLx\d", "Q, D, CLK", "output reg Q; input D, CLK;", "always_latch if (!CLK) Q = D;"),
]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(message):
    print(f"idle_ratio: FAIL: {message}", flush=True)
    sys.exit(1)


def note(message):
    print(f"idle_ratio: {message}", flush=True)


def run(command, log, timeout, cwd=ROOT, env=None):
    started = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, env=env, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} did not finish in {timeout} s, see {log}")
        except OSError as error:
            fail(f"{command[0]} could not start: {error}")
    with open(log) as handle:
        text = handle.read()
    return result.returncode, text, time.time() - started


def bench_sources(project):
    bench = project["bench"]
    sources = [os.path.join(SOURCES, path) for path in bench["files"]]
    includes = [f"-I{os.path.join(SOURCES, path)}" for path in project.get("inc", []) + bench.get("inc", [])]
    return sources, includes


def verilator_common(project, threads):
    timescale = project["bench"].get("timescale", "1ns/1ps")
    return ["verilator", "--timing", "-j", str(threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
            "--timescale", timescale, "--top-module", project["bench"]["top"]]


def workload_plusargs(project):
    runs = project["bench"]["plusargs"]
    chosen = [entry for entry in runs if "workload" in entry]
    if not chosen:
        fail("design.json lists no workload run")
    period = project["clocks"][0]["period_ns"]
    return chosen[0].split() + [f"+period_ns={period}"]


# WINDOWS FROM THE RTL
def rtl_windows(project, work, threads, plusargs):
    rtl = os.path.join(work, "rtl")
    os.makedirs(rtl, exist_ok=True)
    sources, includes = bench_sources(project)
    models = sorted(os.path.join(SOURCES, "tb", "models", name) for name in os.listdir(os.path.join(SOURCES, "tb", "models")))
    command = verilator_common(project, threads) + ["--binary", "--Mdir", os.path.join(rtl, "obj"), "-o", "simv"]
    command += includes + [os.path.join(SOURCES, path) for path in project["files"]] + models + sources
    status, _, seconds = run(command, os.path.join(rtl, "build.log"), 1800)
    if status != 0:
        fail(f"the RTL testbench did not build, see {rtl}/build.log")
    status, text, seconds = run([os.path.join(rtl, "obj", "simv")] + plusargs, os.path.join(rtl, "run.log"), 900)
    if status != 0 or not bench_passed(text):
        fail(f"the RTL workload run did not pass, see {rtl}/run.log")
    windows = figures(text)
    note(f"RTL workload run: {seconds:.0f} s, windows {windows}")
    return windows


def bench_passed(text):
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    lines = [line for line in lines if not line.startswith("POWER ")]
    bad = re.search(r"BENCH FAIL|%Error|Assertion failed|\$error", text)
    return bool(lines) and lines[-1].strip() == "BENCH PASS" and not bad


def figures(text):
    values = {}
    for name, value in FIGURE.findall(text):
        values.setdefault(name, []).append(int(value))
    for name in ("busy_start_ns", "busy_end_ns", "idle_start_ns", "idle_end_ns"):
        if name not in values:
            fail(f"the workload run printed no FIGURE {name}")
    # The last timed command is the one that sign-off reports, so its window is taken.
    busy = (values["busy_start_ns"][-1], values["busy_end_ns"][-1])
    idle = (values["idle_start_ns"][-1], values["idle_end_ns"][-1])
    for name, (start, end) in (("busy", busy), ("idle", idle)):
        if end <= start:
            fail(f"the {name} window {start} to {end} ns is empty")
    return {"busy": busy, "idle": idle}


# NETLIST AND CELL MODELS
def netlist_of(design, work):
    netlist = os.path.join(work, "netlist.v")
    if design.endswith(".v"):
        shutil.copyfile(design, netlist)
        return netlist
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {os.path.abspath(design)}\nwrite_verilog {netlist}\n")
    status, _, _ = run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                       os.path.join(work, "write_netlist.log"), 900)
    if status != 0 or not os.path.exists(netlist):
        fail(f"openroad could not write the netlist of {design}, see {work}/write_netlist.log")
    return netlist


def cell_models(netlist, work):
    with open(netlist) as handle:
        used = {f"{base}_ASAP7_75t_{flavour}" for base, flavour, _ in CELL.findall(handle.read())}
    if not used:
        fail(f"{netlist} instantiates no standard cell")
    models = os.path.join(work, "models")
    os.makedirs(models, exist_ok=True)
    defined = set()

    # The kit's combinational models exist for RVT only, so LVT and SLVT take the same function under their names.
    for name in COMBINATIONAL:
        with open(os.path.join(STDCELL_MODELS, name)) as handle:
            text = re.sub(r"^primitive\b.*?^endprimitive\b", "", handle.read(), flags=re.M | re.S)
        for flavour in FLAVOURS:
            variant = text.replace("_ASAP7_75t_R ", f"_ASAP7_75t_{flavour} ")
            variant = variant.replace("_ASAP7_75t_R(", f"_ASAP7_75t_{flavour}(")
            path = os.path.join(models, f"{flavour}_{name}")
            with open(path, "w") as handle:
                handle.write(variant)
            defined |= set(re.findall(r"^module\s+(\w+)", variant, re.M))

    own = {}
    for path in os.listdir(os.path.join(SOURCES, "tb", "models")):
        with open(os.path.join(SOURCES, "tb", "models", path)) as handle:
            text = handle.read()
        for module in re.findall(r"^module\s+(\w+)", text, re.M):
            own[module] = text

    generated = []
    for cell in sorted(used - defined):
        base = cell.rsplit("_ASAP7_75t_", 1)[0]
        if cell in own:
            continue
        if PHYSICAL.match(cell):
            generated.append(f"module {cell};\nendmodule\n")
            continue
        if base.startswith("ICG") and "ICGx1_ASAP7_75t_R" in own:
            generated.append(own["ICGx1_ASAP7_75t_R"].replace("ICGx1_ASAP7_75t_R", cell))
            continue
        for pattern, ports, declarations, body in SEQUENTIAL:
            if re.fullmatch(pattern, base):
                generated.append(f"module {cell} ({ports});\n  {declarations}\n  {body}\nendmodule\n")
                break
        else:
            fail(f"no simulation model for {cell}")
    with open(os.path.join(models, "generated.sv"), "w") as handle:
        handle.write("\n".join(generated))

    files = [os.path.join(models, name) for name in sorted(os.listdir(models))]
    files += [os.path.join(SOURCES, "tb", "models", name) for name in sorted(os.listdir(os.path.join(SOURCES, "tb", "models")))]
    return files, len(used)


# NETLIST SIMULATION
def simulate(project, work, netlist, models, windows, threads, plusargs, timeout):
    sim = os.path.join(work, "sim")
    os.makedirs(sim, exist_ok=True)
    top = project["bench"]["top"]
    sources, includes = bench_sources(project)
    command = verilator_common(project, threads)
    # Yosys names most nets and cells with a leading underscore, which Verilator leaves out of traces by default.
    command += ["--cc", "--exe", "--build", "--trace-saif", "--trace-underscore", "--Mdir", os.path.join(sim, "obj"), "-o", "simv",
                "-CFLAGS", f"-DPOWER_TOP=V{top} -DPOWER_TOP_HEADER='\"V{top}.h\"'",
                "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1"]
    command += includes + models + [netlist] + sources + [os.path.join(ROOT, "scripts", "idle_ratio.cpp")]

    # A build of the same sources is used again.
    digest = hashlib.sha256(" ".join(command).encode())
    for path in command[-(len(models) + len(sources) + 2):]:
        with open(path, "rb") as handle:
            digest.update(handle.read())
    stamp = os.path.join(sim, "build.sha256")
    simv = os.path.join(sim, "obj", "simv")
    if os.path.exists(simv) and os.path.exists(stamp) and open(stamp).read() == digest.hexdigest():
        note("netlist build: unchanged, used again")
    else:
        if os.path.exists(stamp):
            os.remove(stamp)
        status, _, seconds = run(command, os.path.join(sim, "build.log"), 3600)
        if status != 0 or not os.path.exists(simv):
            fail(f"the netlist testbench did not build, see {sim}/build.log")
        with open(stamp, "w") as handle:
            handle.write(digest.hexdigest())
        note(f"netlist build: {seconds:.0f} s")

    ordered = sorted(windows.items(), key=lambda item: item[1][0])
    spans = ",".join(f"{name}:{start}:{end}" for name, (start, end) in ordered)
    status, text, seconds = run([os.path.join(sim, "obj", "simv")] + plusargs
                                + [f"+power_dir={sim}", f"+power_windows={spans}"],
                                os.path.join(sim, "run.log"), timeout)
    ended = re.search(r"^POWER RUN ENDED (\d+)", text, re.M)
    simulated = int(ended.group(1)) / 1e6 if ended else 0.0
    note(f"netlist workload run: {seconds:.0f} s for {simulated:.1f} us")
    for name in windows:
        if f"POWER WINDOW {name} CLOSED" not in text:
            fail(f"the {name} window was not recorded, see {sim}/run.log")
    if status != 0 or not bench_passed(text):
        fail(f"the workload run on the netlist did not pass, see {sim}/run.log")
    seen = figures(text)
    if seen != windows:
        fail(f"the netlist run's windows {seen} differ from the RTL's {windows}")
    return sim


# ACTIVITY
SAIF_NET = re.compile(r"\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)")


def corrected_saif(sim, name, start, end, precision_per_ns):
    """Restate a window's SAIF over the window alone.

    The recorder counts time from zero with every bit at 0 before it opens, so its duration and T0 include the time
    before the window, and a bit that is 1 at the opening gets one toggle too many. The opening file counts exactly
    those toggles.
    """
    begin = start * precision_per_ns
    duration = (end - start) * precision_per_ns
    with open(os.path.join(sim, f"{name}.open.saif")) as handle:
        opening = handle.read().splitlines()
    with open(os.path.join(sim, f"{name}.saif")) as handle:
        lines = handle.read().splitlines()
    if len(opening) != len(lines):
        fail(f"{name}.saif and its opening file list different nets")
    out = []
    nets = 0
    toggles = 0
    for line, first in zip(lines, opening):
        match = SAIF_NET.search(line)
        if line.startswith("(DURATION"):
            line = f"(DURATION {duration})"
        elif match:
            other = SAIF_NET.search(first)
            if not other or other.group(1) != match.group(1):
                fail(f"{name}.saif and its opening file disagree at {match.group(1)}")
            t0 = int(match.group(2)) - begin
            t1 = int(match.group(3))
            tc = int(match.group(7)) - int(other.group(7))
            if t0 < 0 or tc < 0 or t0 + t1 != duration:
                fail(f"{name}.saif has inconsistent counts for {match.group(1)}")
            nets += 1
            toggles += tc
            indent = line[:len(line) - len(line.lstrip())]
            line = f"{indent}({match.group(1)} (T0 {t0}) (T1 {t1}) (TZ 0) (TX 0) (TB 0) (TC {tc}))"
        out.append(line)
    if nets == 0 or toggles == 0:
        fail(f"the {name} window has no activity")
    path = os.path.join(sim, f"{name}.window.saif")
    with open(path, "w") as handle:
        handle.write("\n".join(out) + "\n")
    return path, nets, toggles


# POWER AT TT
def power(project, work, design, netlist, saif, name, spef, threads):
    report = os.path.join(work, f"power_{name}.rpt")
    env = dict(os.environ, POWER_DESIGN=os.path.abspath(design), POWER_NETLIST=netlist,
               POWER_TOP=project["top"], POWER_SAIF=saif, POWER_SCOPE=f"TOP/{project['bench']['top']}/dut",
               POWER_SDC=" ".join(project["flow"]["sdc"]), POWER_SPEF=os.path.abspath(spef) if spef else "",
               POWER_REPORT=report)
    status, text, seconds = run(["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit",
                                 os.path.join(ROOT, "scripts", "idle_ratio.tcl")],
                                os.path.join(work, f"power_{name}.log"), 1800, env=env)
    errors = re.findall(r"^\[ERROR.*$", text, re.M)
    if status != 0 or errors or not os.path.exists(report):
        fail(f"power analysis of the {name} window failed, see {work}/power_{name}.log")
    with open(report) as handle:
        table = handle.read()
    values = {}
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        match = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", table, re.M)
        if not match:
            fail(f"the {name} power report has no {group} line")
        values[group] = float(match.group(4))
    parasitics = re.search(r"^PARASITICS (.*)$", text, re.M)
    coverage = re.search(r"^ACTIVITY BEGIN$(.*?)^ACTIVITY END$", text, re.M | re.S)
    if not parasitics or not coverage:
        fail(f"the {name} power log lacks its parasitics or annotation lines")
    origins = {}
    for line in coverage.group(1).strip().splitlines():
        match = re.fullmatch(r"(\w+)\s+(\d+)", line.strip())
        if match:
            origins[match.group(1)] = int(match.group(2))
        elif not re.fullmatch(r"Annotated \d+ pin activities\.", line.strip()):
            fail(f"unparsed annotation line: {line}")
    annotated, pins = origins.get("saif", 0), sum(origins.values())
    return values, parasitics.group(1), annotated, pins, seconds


def main():
    parser = argparse.ArgumentParser(description="Idle over full-load standard-cell power at TT.")
    parser.add_argument("design", help="a gate-level netlist (.v) or an OpenROAD database (.odb)")
    parser.add_argument("--spef", help="parasitics of the design")
    parser.add_argument("--max-ratio", type=float, default=14.0, help="largest idle ratio in percent")
    parser.add_argument("--min-annotated", type=float, default=95.0,
                        help="smallest share of pins whose activity comes from the simulation, in percent")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "power", "idle_ratio"))
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="longest netlist run in seconds")
    parser.add_argument("--windows", help="NAME:START:END,... in ns instead of the RTL run's")
    parser.add_argument("--sources", help="a folder with the design's rtl/ and tb/ in place of the project's, "
                        "such as the ECO level's patched copy")
    args = parser.parse_args()

    for tool in ("verilator", "openroad"):
        if not shutil.which(tool):
            fail(f"{tool} not found")
    if not os.path.isfile(args.design) or not args.design.endswith((".v", ".odb")):
        fail(f"{args.design} is neither a netlist nor a database")
    if args.spef and not os.path.isfile(args.spef):
        fail(f"{args.spef} does not exist")
    if args.sources:
        global SOURCES
        SOURCES = os.path.abspath(args.sources)
        for folder in ("rtl", "tb", os.path.join("tb", "models")):
            if not os.path.isdir(os.path.join(SOURCES, folder)):
                fail(f"--sources {args.sources} has no {folder}/")
    with open(os.path.join(ROOT, "design.json")) as handle:
        project = json.load(handle)
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)
    started = time.time()
    plusargs = workload_plusargs(project)

    if args.windows:
        windows = {}
        for item in args.windows.split(","):
            name, start, end = item.split(":")
            windows[name] = (int(start), int(end))
        if set(windows) != {"busy", "idle"}:
            fail("--windows must give busy and idle")
    else:
        windows = rtl_windows(project, work, args.threads, plusargs)

    netlist = netlist_of(args.design, work)
    models, cells = cell_models(netlist, work)
    note(f"{cells} cell types, models in {work}/models")
    sim = simulate(project, work, netlist, models, windows, args.threads, plusargs, args.timeout)

    # Verilator writes SAIF times in its precision, the bench's 1 ps.
    results = {}
    for name, (start, end) in windows.items():
        saif, nets, toggles = corrected_saif(sim, name, start, end, 1000)
        note(f"{name} window {start} to {end} ns: {nets} bits, {toggles} toggles")
        results[name] = power(project, work, args.design, netlist, saif, name, args.spef, args.threads)

    # REPORT
    print(f"design {args.design}")
    print("RTL and bench: " + (os.path.relpath(SOURCES, ROOT) if SOURCES != ROOT else "rtl/ and tb/"))
    print(f"parasitics: {results['busy'][1]}")
    print(f"{'window':8} {'from ns':>9} {'to ns':>9} {'seq mW':>9} {'comb mW':>9} {'clock mW':>9} "
          f"{'cells mW':>9} {'SRAM mW':>9} {'pins':>13}")
    cells_mw = {}
    for name in ("busy", "idle"):
        values, _, annotated, pins, _ = results[name]
        cells_mw[name] = (values["Total"] - values["Macro"]) * 1e3
        print(f"{name:8} {windows[name][0]:9d} {windows[name][1]:9d} {values['Sequential'] * 1e3:9.3f} "
              f"{values['Combinational'] * 1e3:9.3f} {values['Clock'] * 1e3:9.3f} {cells_mw[name]:9.3f} "
              f"{values['Macro'] * 1e3:9.3f} {annotated:6d}/{pins:6d}")
    misses = []
    for name in ("busy", "idle"):
        _, _, annotated, pins, _ = results[name]
        if pins == 0 or 100.0 * annotated / pins < args.min_annotated:
            misses.append(f"the {name} window annotates {annotated} of {pins} pins")
    if cells_mw["busy"] <= 0.0:
        fail("full-load standard-cell power is not positive")
    ratio = 100.0 * cells_mw["idle"] / cells_mw["busy"]
    print(f"busy {cells_mw['busy']:.3f} mW, idle {cells_mw['idle']:.3f} mW, ratio {ratio:.1f}% "
          f"(at most {args.max_ratio:.1f}%), {time.time() - started:.0f} s")
    if ratio > args.max_ratio:
        misses.append(f"idle ratio {ratio:.1f}% is over {args.max_ratio:.1f}%")
    if misses:
        fail("; ".join(misses))
    print("idle_ratio: PASS")


if __name__ == "__main__":
    main()
