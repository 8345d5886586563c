#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

# TARGETS
UTILIZATION = 54.0
UTILIZATION_TOLERANCE = 1.0
MAX_ASPECT = 1.3
MIN_HALO_UM = 1.0
SIGNAL_TOP = "M7"
SUPPLY_LAYERS = {"M8", "M9"}
CHAINS = 16
SIDES = [
    (r"rin_.*", "west"),
    (r"fout_.*", "east"),
    (r"reg_.*|irq_done", "north"),
    (r"clk|cfg_clk|rst_n|cfg_rst_n|test_mode|scan_en|scan_in\[\d+\]|scan_out\[\d+\]", "south"),
]

# DATABASE DUMPS
AREA_TCL = """
read_db {path}
set area 0
foreach inst [[ord::get_db_block] getInsts] {{
  set master [$inst getMaster]
  set area [expr {{$area + double([$master getWidth]) * [$master getHeight]}}]
}}
set out [open {listing} w]
puts $out "DBU [[ord::get_db_block] getDbUnitsPerMicron]"
puts $out "AREA $area"
close $out
"""

LAYOUT_TCL = """
read_db {path}
set block [ord::get_db_block]

# The port or cell that drives a pin, through buffers
proc source_of {{iterm}} {{
  for {{set depth 0}} {{$depth < 64}} {{incr depth}} {{
    set net [$iterm getNet]
    if {{$net eq "NULL"}} {{ return none }}
    foreach bterm [$net getBTerms] {{
      if {{[$bterm getIoType] eq "INPUT"}} {{ return port:[$bterm getName] }}
    }}
    set driver ""
    foreach candidate [$net getITerms] {{
      if {{[$candidate isOutputSignal]}} {{ set driver $candidate }}
    }}
    if {{$driver eq ""}} {{ return undriven }}
    set master [[$driver getInst] getMaster]
    if {{![regexp {{^(BUF|HB)}} [$master getName]]}} {{ return cell:[$master getName] }}
    foreach candidate [[$driver getInst] getITerms] {{
      if {{[$candidate isInputSignal]}} {{ set iterm $candidate }}
    }}
  }}
  return deep
}}

set out [open {listing} w]
puts $out "DBU [$block getDbUnitsPerMicron]"
set core [$block getCoreArea]
puts $out "CORE [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
set die [$block getDieArea]
puts $out "DIE [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set layers {{}}
foreach layer [[[ord::get_db] getTech] getLayers] {{
  if {{[$layer getType] eq "ROUTING"}} {{ lappend layers [$layer getRoutingLevel]=[$layer getName] }}
}}
puts $out "LAYERS [join $layers]"
puts $out "ROUTING [$block getMinRoutingLayer] [$block getMaxRoutingLayer]"
foreach blockage [$block getBlockages] {{
  set box [$blockage getBBox]
  puts $out "BLOCKAGE [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage getMaxDensity] [$blockage isSoft]"
}}
foreach row [$block getRows] {{
  set box [$row getBBox]
  puts $out "ROW [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}}
foreach inst [$block getInsts] {{
  set master [$inst getMaster]
  set name [$master getName]
  set box [$inst getBBox]
  if {{[$master isBlock]}} {{
    puts $out "MACRO [$inst getName] $name [$inst getOrient] [$inst getPlacementStatus] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    continue
  }}
  set pins {{}}
  if {{[regexp {{^(SDF|ICG)}} $name]}} {{
    lappend pins SE=[source_of [$inst findITerm SE]]
  }}
  puts $out "CELL [$inst getName] $name [$inst getPlacementStatus] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [join $pins ,]"
}}
foreach bterm [$block getBTerms] {{
  set net [$bterm getNet]
  set sinks {{}}
  if {{$net ne "NULL"}} {{
    foreach iterm [$net getITerms] {{ lappend sinks [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }}
  }}
  set placed 0
  foreach bpin [$bterm getBPins] {{
    foreach box [$bpin getBoxes] {{
      puts $out "PIN [$bterm getName] [$bterm getSigType] [$bpin getPlacementStatus] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      set placed 1
    }}
  }}
  if {{!$placed}} {{ puts $out "PIN [$bterm getName] [$bterm getSigType] NONE - 0 0 0 0" }}
  if {{$net ne "NULL"}} {{ puts $out "PORTNET [$bterm getName] [$net getName] [join $sinks ,]" }}
}}
# Each chain from scan_in[k], through SI and QN of its scan flops and any buffers on the scan path (hold buffers),
# to the port it ends on. A net's scan loads are the SI pins and output ports that it reaches through buffers.
proc scan_loads {{net}} {{
  set flops {{}}
  set ports {{}}
  set nets [list $net]
  while {{[llength $nets]}} {{
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {{
      if {{[$bterm getIoType] eq "OUTPUT"}} {{ lappend ports [$bterm getName] }}
    }}
    foreach iterm [$current getITerms] {{
      if {{![$iterm isInputSignal]}} continue
      set master [[$iterm getInst] getMaster]
      set pin [[$iterm getMTerm] getName]
      if {{[string match SDF* [$master getName]] && $pin eq "SI"}} {{
        lappend flops $iterm
      }} elseif {{[regexp {{^(BUF|HB)}} [$master getName]] && $pin eq "A"}} {{
        set output [[$iterm getInst] findITerm Y]
        if {{[$output getNet] ne "NULL"}} {{ lappend nets [$output getNet] }}
      }}
    }}
  }}
  return [list $flops $ports]
}}
for {{set chain 0}} {{$chain < 64}} {{incr chain}} {{
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {{$port eq "NULL"}} break
  set net [$port getNet]
  set length 0
  set end none
  while {{$net ne "NULL" && $length < 100000}} {{
    lassign [scan_loads $net] flops ports
    if {{[llength $flops] == 0 && [llength $ports] == 1}} {{
      set end [lindex $ports 0]
      break
    }}
    if {{[llength $flops] != 1 || [llength $ports] != 0}} break
    incr length
    set net [[[lindex $flops 0] getInst] findITerm QN]
    set net [$net getNet]
  }}
  puts $out "CHAIN $chain $length $end"
}}
foreach net [$block getNets] {{
  if {{![$net isSpecial]}} continue
  foreach swire [$net getSWires] {{
    foreach box [$swire getWires] {{
      if {{[$box isVia]}} continue
      puts $out "STRAP [$net getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }}
  }}
}}
close $out
"""


class Misses:
    def __init__(self):
        self.items = []

    def check(self, ok, message):
        if not ok:
            self.items.append(message)
        return ok


def fail(message):
    print(f"check_floorplan: FAIL: {message}")
    sys.exit(1)


def dump(template, path):
    if not os.path.isfile(path):
        fail(f"{path} does not exist")
    with tempfile.TemporaryDirectory() as scratch:
        listing = os.path.join(scratch, "dump.txt")
        script = os.path.join(scratch, "dump.tcl")
        with open(script, "w") as handle:
            handle.write(template.format(path=os.path.abspath(path), listing=listing))
        try:
            run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", script],
                                 capture_output=True, text=True, timeout=900)
        except (OSError, subprocess.TimeoutExpired) as error:
            fail(f"openroad could not read {path}: {error}")
        if run.returncode != 0 or not os.path.exists(listing):
            fail(f"openroad could not read {path}:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
        with open(listing) as handle:
            return [line.split() for line in handle if line.strip()]


def setting(path, pattern, what):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    match = re.search(pattern, text, re.M)
    if not match:
        fail(f"{path} does not set {what}")
    return match.groups()


def side_of(box, die):
    x0, y0, x1, y1 = box
    sides = []
    if x0 == die[0]:
        sides.append("west")
    if x1 == die[2]:
        sides.append("east")
    if y1 == die[3]:
        sides.append("north")
    if y0 == die[1]:
        sides.append("south")
    return sides


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser(description="Hold a placed database and the flow settings to the floorplan targets.")
    parser.add_argument("placed", help="placed or floorplanned database (.odb)")
    parser.add_argument("--synth", required=True, help="synthesized database that set the starting utilization")
    parser.add_argument("--flow", default="flow", help="folder of the flow scripts")
    parser.add_argument("--chains", action="store_true", help="require the stitched scan chains")
    parser.add_argument("--global-placement", action="store_true",
                        help="the cells are not legalized yet, so only the keep-outs themselves are checked")
    args = parser.parse_args()
    misses = Misses()

    # FLOW SETTINGS
    utilization_setting = float(setting(f"{args.flow}/floorplan.tcl", r"^set utilization ([\d.]+)", "the utilization")[0])
    aspect_setting = float(setting(f"{args.flow}/floorplan.tcl", r"^set aspect ([\d.]+)", "the aspect ratio")[0])
    signal_setting = setting(f"{args.flow}/floorplan.tcl", r"set_routing_layers -signal (M\d)-(M\d)", "the signal layers")
    halo_setting = setting(f"{args.flow}/taps.tcl", r"-halo_width_x ([\d.]+)\s*\\\s*\n\s*-halo_width_y ([\d.]+)",
                           "the SRAM keep-out")
    misses.check(abs(100 * utilization_setting - UTILIZATION) < 1e-6,
                 f"floorplan.tcl starts at {100 * utilization_setting:.1f}% utilization, not {UTILIZATION:.0f}%")
    misses.check(aspect_setting <= MAX_ASPECT, f"floorplan.tcl asks for aspect {aspect_setting}, over {MAX_ASPECT}")
    misses.check(signal_setting[1] == SIGNAL_TOP and int(signal_setting[0][1:]) >= 1,
                 f"signals are routed on {signal_setting[0]}-{signal_setting[1]}, not within M1-M7")
    misses.check(min(float(value) for value in halo_setting) >= MIN_HALO_UM,
                 f"taps.tcl keeps rows only {min(halo_setting)} um off the SRAMs")

    # DATABASES
    start = {line[0]: line[1:] for line in dump(AREA_TCL, args.synth)}
    records = collections.defaultdict(list)
    for line in dump(LAYOUT_TCL, args.placed):
        records[line[0]].append(line[1:])
    try:
        dbu = float(records["DBU"][0][0])
        core = [int(value) for value in records["CORE"][0]]
        die = [int(value) for value in records["DIE"][0]]
        start_area = float(start["AREA"][0]) / float(start["DBU"][0]) ** 2
        min_level, max_level = (int(value) for value in records["ROUTING"][0])
        levels = dict(item.split("=") for item in records["LAYERS"][0])
    except (KeyError, IndexError, ValueError) as error:
        fail(f"the database dump is incomplete: {error!r}")

    # OUTLINE
    core_width = (core[2] - core[0]) / dbu
    core_height = (core[3] - core[1]) / dbu
    utilization = 100.0 * start_area / (core_width * core_height)
    aspect = max(core_width, core_height) / min(core_width, core_height)
    print(f"core {core_width:.3f} x {core_height:.3f} um, starting utilization {utilization:.2f}%, aspect {aspect:.3f}")
    misses.check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                 f"starting utilization {utilization:.2f}% is outside {UTILIZATION:.0f} +- {UTILIZATION_TOLERANCE:.0f}%")
    misses.check(aspect <= MAX_ASPECT, f"aspect ratio {aspect:.3f} is over {MAX_ASPECT}")

    # ROUTING LAYERS
    min_layer = levels.get(str(min_level), "none")
    max_layer = levels.get(str(max_level), "none")
    print(f"signal routing layers {min_layer}-{max_layer}")
    if args.global_placement:
        print("cells are not legalized yet: the keep-outs are checked, not the cells beside them")
    misses.check(min_level >= 1 and max_layer == SIGNAL_TOP,
                 f"the database routes signals on {min_layer}-{max_layer}, not within M1-M7")

    # MACROS
    macros = records["MACRO"]
    misses.check(len(macros) == 8, f"{len(macros)} SRAMs where the floorplan has eight")
    strip = (core[2] - core[0]) / 4.0
    boxes = []
    for name, master, orient, status, *box in macros:
        box = [int(value) for value in box]
        boxes.append((name, box))
        match = re.search(r"u_(r|s)mem\\?\[(\d)\\?\]", name)
        if not misses.check(match is not None, f"macro {name} belongs to no SRAM column"):
            continue
        row, stripe = match.group(1), int(match.group(2))
        misses.check(status in ("FIRM", "LOCKED", "COVER"), f"{name} is {status}, not fixed")
        misses.check(core[0] <= box[0] and box[2] <= core[2] and core[1] <= box[1] and box[3] <= core[3],
                     f"{name} lies outside the core")
        east = core[0] + (stripe + 1) * strip
        misses.check(abs(box[2] - east) <= 1, f"{name} is not flush with the east edge of lane strip {stripe}")
        if row == "r":
            misses.check(orient == "R0", f"{name} is {orient}, the factor SRAMs are R0")
            misses.check(box[3] == core[3], f"{name} is not flush with the north core edge")
        else:
            misses.check(orient == "MX", f"{name} is {orient}, the stack SRAMs are mirrored MX")
            misses.check(box[1] == core[1], f"{name} is not flush with the south core edge")
    for index, (name, box) in enumerate(boxes):
        for other, other_box in boxes[index + 1:]:
            misses.check(not overlaps(box, other_box), f"{name} overlaps {other}")

    # KEEP-OUTS
    halo = int(MIN_HALO_UM * dbu)
    rows = [[int(value) for value in row] for row in records["ROW"]]
    misses.check(len(rows) > 0, "the database has no rows")
    hard = [[int(value) for value in line[:4]] for line in records["BLOCKAGE"]
            if float(line[4]) in (0.0, 100.0) and line[5] == "0"]
    for name, box in boxes:
        keep_out = [box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo]
        clipped = [max(keep_out[0], core[0]), max(keep_out[1], core[1]),
                   min(keep_out[2], core[2]), min(keep_out[3], core[3])]
        misses.check(any(b[0] <= clipped[0] and b[1] <= clipped[1] and b[2] >= clipped[2] and b[3] >= clipped[3]
                         for b in hard), f"no hard placement blockage covers the 1 um keep-out of {name}")
        crowded = sum(1 for row in rows if overlaps(row, keep_out))
        misses.check(crowded == 0, f"{crowded} rows reach into the 1 um keep-out of {name}")
        if args.global_placement:
            continue
        intruders = [cell[0] for cell in records["CELL"] if cell[2] != "NONE"
                     and overlaps([int(value) for value in cell[3:7]], keep_out)]
        misses.check(not intruders, f"{len(intruders)} cells lie in the keep-out of {name}, {intruders[:3]}")

    # PINS
    pins = records["PIN"]
    misses.check(len(pins) > 0, "the database has no pins")
    for name, kind, status, layer, *box in pins:
        if kind in ("POWER", "GROUND"):
            misses.check(layer in SUPPLY_LAYERS, f"supply pin {name} is on {layer}, not on the M8 and M9 straps")
            continue
        wanted = next((edge for pattern, edge in SIDES if re.fullmatch(pattern, name)), None)
        if not misses.check(wanted is not None, f"pin {name} belongs to no edge"):
            continue
        if not misses.check(status != "NONE", f"pin {name} is not placed"):
            continue
        box = [int(value) for value in box]
        misses.check(wanted in side_of(box, die), f"pin {name} is not on the {wanted} edge")
        level = next((int(level) for level, named in levels.items() if named == layer), None)
        misses.check(level is not None and level <= int(SIGNAL_TOP[1:]), f"pin {name} is on {layer}, above {SIGNAL_TOP}")
    supply_pins = {name for name, kind, *rest in pins if kind in ("POWER", "GROUND")}
    misses.check(supply_pins == {"VDD", "VSS"}, f"supply pins are {sorted(supply_pins)}, not VDD and VSS")

    # SUPPLY STRAPS OVER THE SRAMS
    straps = [(net, layer, [int(value) for value in box]) for net, layer, *box in records["STRAP"]]
    for name, box in boxes:
        for net in ("VDD", "VSS"):
            over = [strap for strap in straps if strap[0] == net and strap[1] == "M9"
                    and strap[2][0] >= box[0] and strap[2][2] <= box[2]
                    and strap[2][1] <= box[1] and strap[2][3] >= box[3]]
            misses.check(over, f"no {net} M9 strap runs over {name}")

    # SCAN
    cells = records["CELL"]
    flops = [cell for cell in cells if re.match(r"(DFF|SDF)", cell[1])]
    plain = [cell[0] for cell in flops if cell[1].startswith("DFF")]
    misses.check(flops, "the database has no flops")
    misses.check(not plain, f"{len(plain)} flops are not scan flops, {plain[:3]}")
    unlinked = []
    for cell in cells:
        if re.match(r"(SDF|ICG)", cell[1]) and (len(cell) < 8 or cell[7] != "SE=port:scan_en"):
            unlinked.append(f"{cell[0]} {cell[7] if len(cell) > 7 else ''}")
    misses.check(not unlinked, f"{len(unlinked)} scan flops or clock gates have no test enable from scan_en, "
                 f"{unlinked[:3]}")
    chains = [(int(chain), int(length), end) for chain, length, end in records["CHAIN"]]
    complete = [chain for chain, length, end in chains if length > 0 and end == f"scan_out[{chain}]"]
    in_chains = sum(length for chain, length, end in chains if chain in complete)
    print(f"{len(flops)} scan flops, {len(complete)} of {CHAINS} chains stitched with {in_chains} flops")
    if args.chains:
        misses.check(len(chains) == CHAINS and len(complete) == CHAINS,
                     f"{len(complete)} complete scan chains, scan_in[k] to scan_out[k], not {CHAINS}")
        misses.check(in_chains == len(flops), f"{in_chains} of {len(flops)} scan flops are on a chain")

    if misses.items:
        for item in misses.items:
            print(f"check_floorplan: MISS: {item}")
        fail(f"{len(misses.items)} misses in {args.placed}")
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
