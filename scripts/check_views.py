#!/usr/bin/env python3
import argparse
import glob
import hashlib
import os
import re
import sys
import tomllib

# BOUNDS
# A model may read a port's slack below sign-off's by at most this much, and never above it. The models carry 3 ps of
# guard on every arc.
PESSIMISM_BOUND_PS = 10.0
# Sign-off's clock arrival at its reference register against the model's, seen through the port's driver
ANCHOR_TOLERANCE_PS = 5.0
LOAD_FF = 10.0
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
EDGE_TOLERANCE_UM = 0.0005
SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_propagated_clock",
    "set_clock_latency", "set_clock_groups", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_load", "set_input_delay", "set_output_delay", "set_timing_derate",
    "set_driving_cell", "set_input_transition", "set_case_analysis", "set_max_transition", "set_max_capacitance",
    "set_max_fanout",
}
# Port groups of the sign-off's port report: ports, check kind and clock.
PORT_GROUPS = {
    "rin_in": (r"rin_valid|rin_data\[\d+\]|rin_last", "input", "clk"),
    "rin_ready": (r"rin_ready", "output", "clk"),
    "fout_ready": (r"fout_ready", "input", "clk"),
    "fout_out": (r"fout_valid|fout_data\[\d+\]|fout_last", "output", "clk"),
    "reg_in": (r"reg_req|reg_write|reg_addr\[\d+\]|reg_wdata\[\d+\]", "input", "cfg_clk"),
    "reg_out": (r"reg_ack|reg_rdata\[\d+\]|irq_done", "output", "cfg_clk"),
}
CORNERS = {"SS": "ss", "FF": "ff"}
SIDES = ("late", "early")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def note(message):
    print(f"     {message}")


def read_text(path):
    try:
        with open(path, encoding="utf-8") as handle:
            return handle.read()
    except OSError as error:
        raise SystemExit(f"check_views: FAIL, cannot read {path}: {error}")


def bits(name, width):
    return [name] if width == 1 else [f"{name}[{index}]" for index in range(width)]


# INTERFACE SPECIFICATION
def spec_ports(path):
    text = read_text(path)
    start = text.find("\nPorts\n-----")
    if start < 0:
        raise SystemExit(f"check_views: FAIL, {path} has no Ports section")
    table = text[start:].split(".. list-table::", 2)[1]
    rows = []
    for line in table.splitlines()[1:]:
        if line.startswith("   * - "):
            rows.append([line[7:].strip()])
        elif line.startswith("     - ") or line.rstrip() == "     -":
            if not rows:
                raise SystemExit(f"check_views: FAIL, cannot parse the port table of {path}: {line!r}")
            rows[-1].append(line[7:].strip())
        elif line.strip() == "" or line.startswith("   :"):
            continue
        else:
            break
    if not rows or rows[0] != ["port", "dir", "width", "clock", "edge", "function"]:
        raise SystemExit(f"check_views: FAIL, the port table of {path} has an unexpected header")
    ports = {}
    for row in rows[1:]:
        if len(row) != 6:
            raise SystemExit(f"check_views: FAIL, cannot parse the port table row {row}")
        names = re.findall(r"``([^`]+)``", row[0])
        directions = [word.strip() for word in row[1].split(",")]
        widths = [int(word) for word in row[2].split(",")]
        clocks = re.findall(r"``([^`]+)``", row[3])
        edge = row[4]
        if not names or edge not in ("north", "south", "east", "west"):
            raise SystemExit(f"check_views: FAIL, cannot parse the port table row {row}")
        for index, name in enumerate(names):
            direction = directions[index] if len(directions) > 1 else directions[0]
            width = widths[index] if len(widths) > 1 else widths[0]
            if direction not in ("in", "out"):
                raise SystemExit(f"check_views: FAIL, port {name} has direction {direction!r}")
            clock = clocks[0] if len(clocks) == 1 else None
            for bit in bits(name, width):
                ports[bit] = {"direction": {"in": "input", "out": "output"}[direction], "edge": edge, "clock": clock}
    return ports


# NETLIST
def netlist_ports(path):
    text = read_text(path)
    header = re.search(r"^module srif \((.*?)\);", text, re.S | re.M)
    if not header:
        raise SystemExit(f"check_views: FAIL, {path} has no module srif")
    body = text[header.end():]
    ports = {}
    for match in re.finditer(r"^ (input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);", body, re.M):
        direction, high, low, name = match.groups()
        width = int(high) - int(low) + 1 if high is not None else 1
        for bit in bits(name, width):
            ports[bit] = direction
    loads = set(re.findall(r"\.\w+\(([^()]*)\)", body))
    connected = {bit for bit in ports if bit in loads}
    listed = {name.strip() for name in header.group(1).split(",")}
    declared = {re.sub(r"\[\d+\]$", "", bit) for bit in ports}
    if listed != declared:
        fail(f"{os.path.basename(path)}: port list and declarations differ: {sorted(listed ^ declared)}")
    return ports, connected, text


# ABSTRACT
def parse_lef(path):
    lef = {"pins": {}, "obstructions": {}}
    pin = None
    section = None
    layer = None
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split()
        if not words or words[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "FOREIGN",
                                     "CLASS", "PORT", "ORIGIN", "SYMMETRY"):
            continue
        if words[0] == "MACRO":
            lef["name"] = words[1]
        elif words[0] == "SIZE":
            lef["size"] = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = {"direction": None, "use": None, "shapes": []}
            lef["pins"][words[1]] = pin
            section = "pin"
        elif words[0] == "DIRECTION" and section == "pin":
            pin["direction"] = words[1]
        elif words[0] == "USE" and section == "pin":
            pin["use"] = words[1]
        elif words[0] == "OBS":
            section = "obstruction"
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and len(words) == 6 and section in ("pin", "obstruction"):
            rect = tuple(float(word) for word in words[1:5])
            if section == "pin":
                pin["shapes"].append((layer, rect))
            else:
                lef["obstructions"].setdefault(layer, []).append(rect)
        elif words[0] == "END":
            if words[1:] == ["LIBRARY"]:
                lef["complete"] = True
            elif len(words) == 1 and section == "obstruction":
                section = None
            elif len(words) == 1 and section == "pin":
                continue
            elif len(words) == 2 and section == "pin":
                section = None
        else:
            raise SystemExit(f"check_views: FAIL, {path} line {number} not understood: {line.strip()!r}")
    if "name" not in lef or "size" not in lef or "complete" not in lef:
        raise SystemExit(f"check_views: FAIL, {path} has no MACRO, SIZE or END LIBRARY")
    return lef


def side(rect, size):
    x_low, y_low, x_high, y_high = rect
    width, height = size
    sides = []
    if abs(x_low) < EDGE_TOLERANCE_UM:
        sides.append("west")
    if abs(x_high - width) < EDGE_TOLERANCE_UM:
        sides.append("east")
    if abs(y_high - height) < EDGE_TOLERANCE_UM:
        sides.append("north")
    if abs(y_low) < EDGE_TOLERANCE_UM:
        sides.append("south")
    return sides


def check_lef(lef, spec, netlist, power_netlist):
    if lef["name"] != "srif":
        fail(f"srif.lef: macro {lef['name']}, not srif")
    signal = {name for name, pin in lef["pins"].items() if pin["use"] != "POWER" and pin["use"] != "GROUND"}
    if signal != set(netlist):
        fail(f"srif.lef: signal pins differ from the netlist's ports: {sorted(signal ^ set(netlist))[:10]}")
    supply = set(lef["pins"]) - signal
    power_only = set(power_netlist) - set(netlist)
    if supply != power_only or supply != set(SUPPLIES):
        fail(f"srif.lef: supply pins {sorted(supply)}, netlist supply ports {sorted(power_only)}")
    wrong_side = []
    for name in sorted(signal & set(spec)):
        pin = lef["pins"][name]
        want = {"input": "INPUT", "output": "OUTPUT"}[spec[name]["direction"]]
        if pin["direction"] != want:
            fail(f"srif.lef: pin {name} is {pin['direction']}, the netlist has {want}")
        if not pin["shapes"]:
            fail(f"srif.lef: pin {name} has no shape")
        for layer, rect in pin["shapes"]:
            if layer not in SIGNAL_LAYERS:
                fail(f"srif.lef: pin {name} has a shape on {layer}")
            if spec[name]["edge"] not in side(rect, lef["size"]):
                wrong_side.append(f"{name} on {side(rect, lef['size']) or 'no edge'}, wanted {spec[name]['edge']}")
    for item in wrong_side:
        fail(f"srif.lef: pin {item}")
    for name, use in SUPPLIES.items():
        pin = lef["pins"].get(name)
        if pin is None:
            continue
        if pin["use"] != use:
            fail(f"srif.lef: {name} has USE {pin['use']}")
        layers = {layer for layer, _ in pin["shapes"]}
        if layers != set(SUPPLY_LAYERS):
            fail(f"srif.lef: {name} has shapes on {sorted(layers)}, wanted {SUPPLY_LAYERS}")
    whole = (0.0, 0.0) + lef["size"]
    if sorted(lef["obstructions"]) != SIGNAL_LAYERS:
        fail(f"srif.lef: obstructions on {sorted(lef['obstructions'])}, wanted {SIGNAL_LAYERS}")
    for layer, rects in lef["obstructions"].items():
        if not any(all(abs(a - b) < EDGE_TOLERANCE_UM for a, b in zip(rect, whole)) for rect in rects):
            fail(f"srif.lef: the obstruction on {layer} does not cover the block")
    counts = {edge: sum(1 for name in signal if name in spec and spec[name]["edge"] == edge)
              for edge in ("west", "east", "north", "south")}
    note(f"srif.lef: {len(signal)} signal pins ({', '.join(f'{k} {v}' for k, v in counts.items())}), "
         f"{len(wrong_side)} on a wrong side, supply pins on {'/'.join(SUPPLY_LAYERS)}, "
         f"obstructions on {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}, size {lef['size'][0]} x {lef['size'][1]} um")


# LAYOUT
def check_gds(path, lef):
    try:
        import klayout.db as db
    except ImportError:
        fail("the klayout module is missing, run with $PYTHON_EXE")
        return
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"srif.gds: cannot read: {error}")
        return
    top = layout.top_cell()
    if top is None or top.name != "srif":
        fail(f"srif.gds: top cell is {top.name if top else 'missing'}, not srif")
        return
    box = top.dbbox()
    if abs(box.left) > EDGE_TOLERANCE_UM or abs(box.bottom) > EDGE_TOLERANCE_UM \
            or abs(box.right - lef["size"][0]) > EDGE_TOLERANCE_UM or abs(box.top - lef["size"][1]) > EDGE_TOLERANCE_UM:
        fail(f"srif.gds: extent {box} differs from the abstract's size {lef['size']}")
    # Every M8 and M9 shape of the layout must lie under a supply pin, since the abstract has no cover there.
    for layer, number in (("M8", 80), ("M9", 90)):
        index = layout.find_layer(number, 0)
        drawn = db.Region(top.begin_shapes_rec(index)) if index is not None else db.Region()
        pins = db.Region()
        for name in SUPPLIES:
            for shape_layer, rect in lef["pins"].get(name, {"shapes": []})["shapes"]:
                if shape_layer == layer:
                    pins.insert(db.DBox(*rect).to_itype(layout.dbu))
        if drawn.is_empty():
            fail(f"srif.gds: no shapes on {layer}")
        uncovered = drawn - pins
        if not uncovered.is_empty():
            fail(f"srif.gds: {uncovered.count()} {layer} shapes lie outside the abstract's supply pins, "
                 f"first at {uncovered.bbox().to_dtype(layout.dbu)}")
        else:
            note(f"srif.gds: {drawn.count()} {layer} shapes, all under the abstract's supply pins")


# LIBERTY
def liberty_groups(text, path):
    tokens = re.findall(r'"[^"]*"|[A-Za-z0-9_.+\-\[\]:]+|[(){};,:]|\\\n|\S', re.sub(r"/\*.*?\*/", "", text, flags=re.S))
    position = 0

    def group(kind, arguments):
        nonlocal position
        node = {"kind": kind, "args": arguments, "attrs": {}, "groups": []}
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return node
            if token == "\\\n":
                position += 1
                continue
            name = token
            position += 1
            if position >= len(tokens):
                break
            if tokens[position] == ":":
                value = []
                position += 1
                while tokens[position] != ";":
                    value.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                node["attrs"][name] = " ".join(value)
            elif tokens[position] == "(":
                position += 1
                args = []
                while tokens[position] != ")":
                    if tokens[position] not in (",", "\\\n"):
                        args.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if tokens[position] == "{":
                    position += 1
                    node["groups"].append(group(name, args))
                elif tokens[position] == ";":
                    position += 1
                    node["attrs"][name] = args
                else:
                    raise SystemExit(f"check_views: FAIL, {path}: unexpected {tokens[position]!r} after {name}")
            else:
                raise SystemExit(f"check_views: FAIL, {path}: unexpected {tokens[position]!r} after {name}")
        raise SystemExit(f"check_views: FAIL, {path} ends inside group {kind}")

    try:
        if tokens[0] != "library" or tokens[1] != "(":
            raise SystemExit(f"check_views: FAIL, {path} does not start with a library group")
        position = 2
        arguments = []
        while tokens[position] != ")":
            arguments.append(tokens[position].strip('"'))
            position += 1
        position += 2
        library = group("library", arguments)
    except IndexError:
        raise SystemExit(f"check_views: FAIL, {path} ends early")
    if position != len(tokens):
        raise SystemExit(f"check_views: FAIL, {path} has text after the library group")
    return library


def numbers(values):
    return [float(word) for word in " ".join(values).replace(",", " ").split()]


# A delay table at an output load, by linear interpolation over the capacitance axis
def table_value(table, load):
    values = numbers(table["attrs"]["values"])
    axis = table["attrs"].get("index_1")
    if axis is None:
        return values[0]
    loads = numbers(axis)
    if len(values) != len(loads):
        raise SystemExit(f"check_views: FAIL, a table has {len(values)} values for {len(loads)} loads")
    for index in range(len(loads) - 1):
        if loads[index] <= load <= loads[index + 1] or index == len(loads) - 2:
            share = (load - loads[index]) / (loads[index + 1] - loads[index])
            return values[index] + share * (values[index + 1] - values[index])
    return values[0]


def liberty_model(path):
    library = liberty_groups(read_text(path), path)
    cells = [group for group in library["groups"] if group["kind"] == "cell"]
    if len(cells) != 1 or cells[0]["args"] != ["srif"]:
        raise SystemExit(f"check_views: FAIL, {path} does not hold exactly the cell srif")
    templates = {group["args"][0]: group for group in library["groups"] if group["kind"] == "lu_table_template"}
    pins = {}
    supplies = {}
    arcs = []

    def add_pin(name, node):
        pins[name] = node["attrs"].get("direction")
        for timing in (group for group in node["groups"] if group["kind"] == "timing"):
            arc = {"pin": name, "related": timing["attrs"].get("related_pin"), "type": timing["attrs"].get("timing_type")}
            for table in timing["groups"]:
                template = templates.get(table["args"][0]) if table["args"] else None
                if template is not None and "index_1" not in table["attrs"] and "index_1" in template["attrs"]:
                    table["attrs"]["index_1"] = template["attrs"]["index_1"]
                    if template["attrs"].get("variable_1") not in ("total_output_net_capacitance", None):
                        raise SystemExit(f"check_views: FAIL, {path}: table over {template['attrs']['variable_1']}")
                arc[table["kind"]] = table_value(table, LOAD_FF)
                arc.setdefault("tables", {})[table["kind"]] = numbers(table["attrs"]["values"])
            arcs.append(arc)

    for node in cells[0]["groups"]:
        if node["kind"] == "pg_pin":
            supplies[node["args"][0]] = node["attrs"].get("pg_type")
        elif node["kind"] == "pin":
            add_pin(node["args"][0], node)
        elif node["kind"] == "bus":
            for member in (group for group in node["groups"] if group["kind"] == "pin"):
                for name in member["args"]:
                    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
                    if match:
                        low, high = sorted((int(match.group(2)), int(match.group(3))))
                        for index in range(low, high + 1):
                            add_pin(f"{match.group(1)}[{index}]", member)
                    else:
                        add_pin(name, member)
            if not any(group["kind"] == "pin" for group in node["groups"]):
                raise SystemExit(f"check_views: FAIL, {path}: bus {node['args'][0]} has no pin groups")
    return library, pins, supplies, arcs


def check_models(handoff, spec, netlist, connected):
    models = {}
    for corner, suffix in CORNERS.items():
        for side in SIDES:
            name = f"srif_{suffix}_{side}.lib"
            library, pins, supplies, arcs = liberty_model(os.path.join(handoff, name))
            models[(corner, side)] = {(arc["pin"], arc["related"], arc["type"]): arc for arc in arcs}
            if len(models[(corner, side)]) != len(arcs):
                fail(f"{name}: two arcs share a pin, clock and type")
            if library["args"] != [f"srif_{suffix}_{side}"]:
                fail(f"{name}: library {library['args']}")
            if set(pins) != set(netlist):
                fail(f"{name}: pins differ from the netlist's ports: {sorted(set(pins) ^ set(netlist))[:10]}")
            for pin, direction in pins.items():
                if pin in netlist and direction != netlist[pin]:
                    fail(f"{name}: pin {pin} is {direction}, the netlist has {netlist[pin]}")
            if supplies != {"VDD": "primary_power", "VSS": "primary_ground"}:
                fail(f"{name}: supply pins {supplies}")
            note(f"{name}: {len(pins)} pins and {len(supplies)} supply pins as in the netlist, {len(arcs)} arcs, "
                 f"{library['attrs'].get('nom_voltage')} V, {library['attrs'].get('nom_temperature')} C")

            # Every connected port with a clock in the interface specification has its arcs.
            for pin, port in spec.items():
                clock = port["clock"]
                if clock not in ("clk", "cfg_clk") or pin.startswith("scan_") or pin not in connected:
                    continue
                kinds = {kind for (arc_pin, related, kind) in models[(corner, side)] if arc_pin == pin
                         and related == clock}
                wanted = {"setup_rising", "hold_rising"} if port["direction"] == "input" else {"rising_edge"}
                if pin in ("rst_n", "cfg_rst_n"):
                    wanted = {"setup_rising"}
                if not wanted <= kinds:
                    fail(f"{name}: {pin} lacks {sorted(wanted - kinds)} arcs from {clock}")

    # Both models of a corner hold the same arcs and constraints. Each early clock-to-output lies below the late one
    # at every load, and the fast corner's late one below the slow corner's.
    for corner, suffix in CORNERS.items():
        late, early = models[(corner, "late")], models[(corner, "early")]
        if set(late) != set(early):
            fail(f"srif_{suffix}_early.lib and srif_{suffix}_late.lib hold different arcs")
            continue
        below = 0
        for key, arc in late.items():
            for kind, values in arc.get("tables", {}).items():
                other = early[key]["tables"].get(kind)
                if kind.endswith("_constraint") and other != values:
                    fail(f"srif_{suffix}_early.lib: {' '.join(key)} {kind} differs from the late model's")
                elif kind in ("cell_rise", "cell_fall") and key[2] == "rising_edge":
                    if len(other) != len(values) or any(low >= high for low, high in zip(other, values)):
                        fail(f"srif_{suffix}_early.lib: {key[0]} {kind} {other[0]:.1f} ps is not below the late "
                             f"model's {values[0]:.1f} ps")
                    else:
                        below += 1
        note(f"srif_{suffix}_early.lib: the late model's constraints, {below} clock-to-output tables below the late "
             f"model's")
    for key, arc in models[("SS", "late")].items():
        fast = models[("FF", "late")].get(key)
        if key[2] == "rising_edge" and fast and fast["cell_rise"] >= arc["cell_rise"]:
            fail(f"srif_ff_late.lib: {key[0]} clock to output {fast['cell_rise']:.1f} ps is not below "
                 f"the SS model's {arc['cell_rise']:.1f} ps")


# SIGN-OFF PORT TIMING
# Sign-off's worst slack at each port in functional mode: at an output the slack of the port itself, at an input
# the worst slack of the endpoints whose worst path starts there. Also the register that the budgets count from.
def signoff_ports(path):
    slacks = {}
    references = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "reference":
            if len(fields) != 4:
                raise SystemExit(f"check_views: FAIL, {path} line {number}: cannot read {line!r}")
            references[fields[1]] = (fields[2], float(fields[3]) * 1000)
        elif fields[0] == "slack":
            if len(fields) != 7:
                raise SystemExit(f"check_views: FAIL, {path} line {number}: cannot read {line!r}")
            bound, check, output, value, endpoint, startpoint = fields[1:]
            port = endpoint if output == "1" else startpoint
            if output == "0" and "/" in startpoint:
                continue
            key = (port, bound)
            slacks[key] = min(slacks.get(key, float("inf")), float(value) * 1000)
    if not slacks or not references:
        raise SystemExit(f"check_views: FAIL, {path} holds no port slacks or no reference registers")
    return slacks, references


def model_registers(path):
    registers = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split("\t")
        if fields[0] == "register" and len(fields) == 4:
            registers[fields[1]] = (float(fields[2]), float(fields[3]))
        elif fields[0] not in ("derate", "arc"):
            raise SystemExit(f"check_views: FAIL, {path} line {number}: cannot read {line!r}")
    return registers


# THE MODELS IN A CHIP'S TIMING
# The block stands alone in a wrapper, read as a chip's STA reads it: the late model for max and the early model for
# min analysis, the chip's derates on its own cells but none on the block's arcs, port drivers and loads from the
# constraints. Each port delay counts from the block's clock pin plus the arrival at sign-off's reference register
# that the model session read, late for max and early for min analysis.
WRAPPER_STA = """
read_liberty {driver}
read_liberty -max {late}
read_liberty -min {early}
read_verilog {verilog}
link_design srif_top
read_sdc {sdc}
foreach port [concat [all_inputs] [all_outputs]] {{
  puts "SLACK [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
}}
foreach pin [get_pins u_srif/*clk] {{
  puts "CLOCK [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
}}
"""


def wrapper_verilog(netlist_text, path):
    header = re.search(r"^module srif \((.*?)\);", netlist_text, re.S | re.M)
    body = netlist_text[header.end():]
    declarations = re.findall(r"^ (input|output)\s+(\[\d+:\d+\]\s+)?(\w+);", body, re.M)
    lines = [f"module srif_top ({', '.join(name for _, _, name in declarations)});"]
    lines += [f"  {direction} {(width or '').strip()} {name};".replace("  ;", ";") for direction, width, name in
              declarations]
    lines.append(f"  srif u_srif ({', '.join(f'.{name}({name})' for _, _, name in declarations)});")
    lines.append("endmodule")
    with open(path, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")


def wrapper_sdc(resolved, registers, references, path):
    clocks = dict(re.findall(r"^create_clock -name (\w+) .*\[get_ports \{(\w+)\}\]$", resolved, re.M))
    lines = []
    for line in resolved.splitlines():
        match = re.match(r"^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\w+)\}\] -(min|max) -add_delay "
                         r"-reference_pin \[get_pins \{[^}]+\}\] (\[get_ports \{[^}]+\}\])$", line)
        if match:
            direction, value, clock, bound, ports = match.groups()
            if clock not in references or references[clock][0] not in registers:
                raise SystemExit(f"check_views: FAIL, no model arrival at sign-off's reference register of {clock}")
            late, early = registers[references[clock][0]]
            shift = late if bound == "max" else early
            if direction == "output":
                shift = -shift
            lines.append(f"set_{direction}_delay {float(value) + shift:.4f} -clock [get_clocks {{{clock}}}] -{bound} "
                         f"-add_delay -reference_pin [get_pins {{u_srif/{clocks[clock]}}}] {ports}")
        elif line.startswith("set_timing_derate") and "get_lib_cells" in line:
            continue
        elif line.startswith(("set_input_delay", "set_output_delay")):
            raise SystemExit(f"check_views: FAIL, cannot read the port delay {line!r}")
        else:
            lines.append(line)
    text = "\n".join(lines)
    # The models' reset arcs are built and checked for the chip's bound, which ignores clock latency; the block's own
    # constraints count it at both ends.
    text, count = re.subn(r"^set_max_delay\\\n(\s+-from \[get_ports)", r"set_max_delay -ignore_clock_latency\\\n\1",
                          text, flags=re.M)
    if count != 2:
        raise SystemExit(f"check_views: FAIL, srif_func.sdc has {count} max delays from ports, not two")
    text += "\nset_timing_derate -cell_delay -cell_check -early 1.0 [get_cells u_srif]"
    text += "\nset_timing_derate -cell_delay -cell_check -late 1.0 [get_cells u_srif]\n"
    with open(path, "w", encoding="utf-8") as handle:
        handle.write(text)


def check_against_signoff(handoff, work, signoff, kit, netlist, netlist_text):
    folder = os.path.join(work, "wrapper")
    os.makedirs(folder, exist_ok=True)
    verilog = os.path.join(folder, "srif_top.v")
    wrapper_verilog(netlist_text, verilog)
    resolved = read_text(os.path.join(handoff, "srif_func.sdc"))
    for corner, suffix in CORNERS.items():
        slacks, references = signoff_ports(os.path.join(signoff, "timing", "func", corner, "sta.tsv"))
        registers = model_registers(os.path.join(work, f"model_{suffix}.tsv"))
        sdc = os.path.join(folder, f"srif_top_{suffix}.sdc")
        wrapper_sdc(resolved, registers, references, sdc)
        drivers = glob.glob(os.path.join(kit, "lib", "NLDM", f"asap7sc7p5t_INVBUF_RVT_{corner}_nldm_*.lib*"))
        if len(drivers) != 1:
            fail(f"the kit's INVBUF RVT library at {corner} is missing or not unique: {drivers}")
            continue
        script = WRAPPER_STA.format(driver=drivers[0], late=os.path.join(handoff, f"srif_{suffix}_late.lib"),
                                    early=os.path.join(handoff, f"srif_{suffix}_early.lib"), verilog=verilog, sdc=sdc)
        output = run_sta(script, f"wrapper at {corner}")
        if output is None:
            continue
        unmatched = re.findall(r"^\[?WARNING.*not found.*$|^Warning.*not found.*$", output, re.M | re.I)
        if unmatched:
            fail(f"wrapper at {corner}: {len(unmatched)} names not found: {unmatched[0]}")
        found = {}
        for name, high, low in re.findall(r"^SLACK (\S+) (\S+) (\S+)$", output, re.M):
            found[(name, "max")] = float(high) if high != "INF" else None
            found[(name, "min")] = float(low) if low != "INF" else None

        # Anchors
        clock_pins = {name: (float(late), float(early)) for name, late, early in
                      re.findall(r"^CLOCK u_srif/(\S+) (\S+) (\S+)$", output, re.M)}
        clocks = dict(re.findall(r"^create_clock -name (\w+) .*\[get_ports \{(\w+)\}\]$", resolved, re.M))
        for clock, (register, mean) in references.items():
            if clock not in clocks or clocks[clock] not in clock_pins:
                fail(f"wrapper at {corner}: no arrival at the block's pin of {clock}")
                continue
            late, early = registers[register]
            pin_late, pin_early = clock_pins[clocks[clock]]
            seen = (pin_late + late + pin_early + early) / 2
            line = (f"{clock} at {corner}: sign-off's mean arrival {mean:.1f} ps at {register}, the model's "
                    f"{seen:.1f} ps through the wrapper's driver")
            if abs(seen - mean) > ANCHOR_TOLERANCE_PS:
                fail(line)
            else:
                note(line)

        # Ports
        compared = {}
        for (port, bound), reference in sorted(slacks.items()):
            if port not in netlist:
                fail(f"sign-off at {corner} names a port {port} that the netlist lacks")
                continue
            model = found.get((port, bound))
            if model is None:
                fail(f"srif_{suffix}_{'late' if bound == 'max' else 'early'}.lib: {port} is untimed in the wrapper, "
                     f"sign-off reads {reference:.1f} ps")
                continue
            compared[(port, bound)] = (model, reference)
        for bound, side, label in (("max", "late", "setup"), ("min", "early", "hold")):
            name = f"srif_{suffix}_{side}.lib"
            differences = {port: model - reference for (port, which), (model, reference) in compared.items()
                           if which == bound}
            if not differences:
                fail(f"{name}: no port to compare with sign-off's {label} slack")
                continue
            over = {port: value for port, value in differences.items() if value > 0.0}
            under = {port: value for port, value in differences.items() if value < -PESSIMISM_BOUND_PS}
            for port, value in sorted(over.items())[:10]:
                fail(f"{name}: {port} {label} slack {compared[(port, bound)][0]:.1f} ps is above sign-off's "
                     f"{compared[(port, bound)][1]:.1f} ps by {value:.1f} ps")
            for port, value in sorted(under.items())[:10]:
                fail(f"{name}: {port} {label} slack {compared[(port, bound)][0]:.1f} ps is below sign-off's "
                     f"{compared[(port, bound)][1]:.1f} ps by {-value:.1f} ps, more than {PESSIMISM_BOUND_PS:.0f} ps")
            if len(over) > 10 or len(under) > 10:
                fail(f"{name}: {len(over)} ports above and {len(under)} ports too far below sign-off in all")
            worst = min(differences.items(), key=lambda item: compared[(item[0], bound)][0])
            note(f"{name}: {label} slack at {len(differences)} ports, {min(differences.values()):+.1f} to "
                 f"{max(differences.values()):+.1f} ps from sign-off's, worst port {worst[0]} "
                 f"{compared[(worst[0], bound)][0]:.1f} ps (sign-off {compared[(worst[0], bound)][1]:.1f} ps)")
        timed = {port for (port, bound), value in found.items() if value is not None}
        unread = sorted(timed - {port for port, _ in slacks})
        if unread:
            note(f"at {corner}, {len(unread)} ports timed in the wrapper have no sign-off figure of their own: "
                 f"{', '.join(unread[:6])}{' ...' if len(unread) > 6 else ''}")


# CONSTRAINTS
def check_sdc(path, netlist, netlist_text, limits, mode):
    name = os.path.basename(path)
    text = read_text(path)
    statements = [line for line in text.replace("\\\n", " ").splitlines() if line.strip() and not line.startswith("#")]
    for statement in statements:
        command = statement.split()[0]
        if command not in SDC_COMMANDS:
            fail(f"{name}: {command} is no SDC command of the hand-off")
    if re.search(r"/opt/|\bsource\b|constraints/|at_mean_arrival|\$::", text):
        fail(f"{name}: refers to a script or a tool file")
    for clock in (entry for entry in limits["timing"]["clock"] if mode in entry.get("modes", [mode])):
        period = re.search(rf"^create_clock -name {clock['name']} -period (\S+)", text, re.M)
        if not period or abs(float(period.group(1)) - clock["period_ns"] * 1000) > 0.01:
            fail(f"{name}: clock {clock['name']} is not {clock['period_ns']} ns")
        for which, value in zip(("hold", "setup"), clock["uncertainty_ns"]):
            found = re.search(rf"^set_clock_uncertainty -{which} (\S+) {clock['name']}$", text, re.M)
            if not found or abs(float(found.group(1)) - value * 1000) > 0.01:
                fail(f"{name}: {which} uncertainty of {clock['name']} is not {value} ns")
    named_ports = set()
    for group in re.findall(r"get_ports \{([^}]*)\}", text):
        named_ports.update(group.split())
    if named_ports - set(netlist):
        fail(f"{name}: names ports that the netlist lacks: {sorted(named_ports - set(netlist))[:5]}")
    for pin in set(re.findall(r"get_pins \{([^}]*)\}", text)):
        for item in pin.split():
            instance, _, terminal = item.rpartition("/")
            escaped = re.escape("\\" + instance) + r" +\(\." + re.escape(terminal) + r"\("
            if not re.search(escaped, netlist_text) and not re.search(
                    rf"\s{re.escape(instance)} \(\.{re.escape(terminal)}\(", netlist_text):
                fail(f"{name}: pin {item} is not in the netlist")
    clocks = {entry["name"] for entry in limits["timing"]["clock"]}
    for port, direction in netlist.items():
        if port in clocks:
            continue
        command = "set_input_delay" if direction == "input" else "set_output_delay"
        for bound in ("-max", "-min"):
            if not re.search(rf"^{command} \S+ .*{bound} .*get_ports \{{{re.escape(port)}\}}", text, re.M):
                fail(f"{name}: {port} has no {command} {bound}")
    note(f"{name}: {len(statements)} commands, clocks and port delays as the limits state")


# READ BACK IN OPENSTA
# An integrator's reading: the models alone, then the netlist with the kit's SS cells and each mode's constraints.
KIT_LIBERTY = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120", "SEQ": "220123"}
STA_MODELS = """
foreach path {{{models}}} {{
  read_liberty $path
}}
foreach name {{{names}}} {{
  puts "MODEL $name [llength [get_lib_pins $name/srif/*]]"
}}
"""
STA_MODE = """
foreach path {{{libraries}}} {{
  read_liberty $path
}}
read_verilog {netlist}
link_design srif
read_sdc {sdc}
puts "CLOCKS [llength [all_clocks]]"
"""


def run_sta(script, label):
    import subprocess
    import tempfile
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    try:
        result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", handle.name], capture_output=True,
                                text=True, timeout=1200)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"{label}: sta did not run: {error}")
        return None
    finally:
        os.unlink(handle.name)
    output = result.stdout + result.stderr
    if result.returncode != 0 or re.search(r"^Error", output, re.M):
        fail(f"{label}: sta failed: {output.strip().splitlines()[-1] if output.strip() else result.returncode}")
        return None
    return output


def check_with_sta(handoff, kit):
    names = [f"srif_{suffix}_{side}" for suffix in CORNERS.values() for side in SIDES]
    models = " ".join(os.path.join(handoff, f"{name}.lib") for name in names)
    output = run_sta(STA_MODELS.format(models=models, names=" ".join(names)), "timing models")
    if output is not None:
        counts = dict(re.findall(r"^MODEL (\S+) (\d+)$", output, re.M))
        warnings = re.findall(r"^\[?Warning.*$|^\[WARNING.*$", output, re.M)
        if sorted(counts) != sorted(names) or warnings or len(set(counts.values())) != 1:
            fail(f"OpenSTA read the models with {len(warnings)} warnings and pins {counts}")
        else:
            note(f"OpenSTA reads the four models, {counts[names[0]]} pins each")
    libraries = []
    for vt in ("LVT", "RVT", "SLVT"):
        for group, release in KIT_LIBERTY.items():
            stem = os.path.join(kit, "lib", "NLDM", f"asap7sc7p5t_{group}_{vt}_SS_nldm_{release}.lib")
            found = [stem + ending for ending in ("", ".gz") if os.path.exists(stem + ending)]
            if not found:
                fail(f"the kit's {os.path.basename(stem)} is missing")
                return
            libraries.append(found[0])
    libraries.append(os.path.join(kit, "lib", "NLDM", "fakeram_256x128.lib"))
    for mode in ("func", "shift"):
        label = f"srif_{mode}.sdc"
        output = run_sta(STA_MODE.format(libraries=" ".join(libraries), netlist=os.path.join(handoff, "srif.v"),
                                         sdc=os.path.join(handoff, label)), label)
        if output is None:
            continue
        unmatched = re.findall(r"^\[?WARNING.*not found.*$|^Warning.*not found.*$", output, re.M | re.I)
        clocks = re.search(r"^CLOCKS (\d+)$", output, re.M)
        if unmatched or not clocks or clocks.group(1) != "2":
            fail(f"{label}: OpenSTA on srif.v finds {len(unmatched)} names missing"
                 f"{': ' + unmatched[0] if unmatched else ''}, clocks {clocks.group(1) if clocks else 'none'}")
        else:
            note(f"{label}: OpenSTA reads it on srif.v with every name found and 2 clocks")


# PARASITICS
def spef_ports(path):
    ports = {}
    in_ports = False
    design = None
    try:
        with open(path, encoding="utf-8") as handle:
            for line in handle:
                if line.startswith("*DESIGN "):
                    design = line.split(None, 1)[1].strip().strip('"')
                elif line.startswith("*PORTS"):
                    in_ports = True
                elif in_ports and line.startswith("*D_NET"):
                    break
                elif in_ports and line.strip():
                    words = line.split()
                    if len(words) != 2 or words[1] not in ("I", "O", "B"):
                        raise SystemExit(f"check_views: FAIL, {path}: cannot parse port line {line.strip()!r}")
                    ports[words[0]] = words[1]
    except OSError as error:
        raise SystemExit(f"check_views: FAIL, cannot read {path}: {error}")
    if design != "srif" or not ports:
        raise SystemExit(f"check_views: FAIL, {path}: design {design}, {len(ports)} ports")
    return ports


def digest(path):
    sha = hashlib.sha256()
    try:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                sha.update(block)
    except OSError as error:
        raise SystemExit(f"check_views: FAIL, cannot read {path}: {error}")
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("handoff")
    parser.add_argument("--work", required=True)
    parser.add_argument("--signed-off", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--limits", default="signoff/srif.limits.toml")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms",
                                                      "asap7"))
    args = parser.parse_args()
    view = lambda name: os.path.join(args.handoff, name)

    spec = spec_ports(args.interface)
    netlist, connected, netlist_text = netlist_ports(view("srif.v"))
    power_netlist, _, _ = netlist_ports(view("srif_pg.v"))
    try:
        with open(args.limits, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise SystemExit(f"check_views: FAIL, cannot read {args.limits}: {error}")

    # NETLISTS
    if set(netlist) != set(spec):
        fail(f"srif.v: ports differ from the interface specification: {sorted(set(netlist) ^ set(spec))[:10]}")
    for port, direction in netlist.items():
        if port in spec and spec[port]["direction"] != direction:
            fail(f"srif.v: {port} is {direction}, the interface specification has {spec[port]['direction']}")
    extra = {port: direction for port, direction in power_netlist.items() if port not in netlist}
    if extra != {"VDD": "inout", "VSS": "inout"} or any(power_netlist[port] != netlist[port] for port in netlist
                                                        if port in power_netlist):
        fail(f"srif_pg.v: ports beyond srif.v are {extra}")
    note(f"srif.v: {len(netlist)} ports as in the interface specification, {len(netlist) - len(connected)} "
         f"unconnected ({', '.join(sorted(set(netlist) - connected))}); srif_pg.v adds {sorted(extra)}")

    # ABSTRACT AND LAYOUT
    lef = parse_lef(view("srif.lef"))
    check_lef(lef, spec, netlist, power_netlist)
    if digest(view("srif.gds")) != digest(os.path.join(args.signed_off, "final.gds")):
        fail("srif.gds differs from the signed-off GDS")
    check_gds(view("srif.gds"), lef)

    # TIMING MODELS
    check_models(args.handoff, spec, netlist, connected)
    check_against_signoff(args.handoff, args.work, args.signoff, args.kit, netlist, netlist_text)

    # CONSTRAINTS
    for mode in ("func", "shift"):
        check_sdc(view(f"srif_{mode}.sdc"), netlist, netlist_text, limits, mode)
    check_with_sta(args.handoff, args.kit)

    # PARASITICS
    signed_off = digest(os.path.join(args.signed_off, "srif_func.spef"))
    for suffix in ("ss", "ff"):
        path = view(f"srif_{suffix}.spef")
        ports = spef_ports(path)
        wanted = {port: {"input": "I", "output": "O"}[direction] for port, direction in netlist.items()}
        if ports != wanted:
            fail(f"srif_{suffix}.spef: ports differ from the netlist's: {sorted(set(ports) ^ set(wanted))[:5]}")
        if digest(path) != signed_off:
            fail(f"srif_{suffix}.spef differs from the signed-off extraction")
    note("srif_ss.spef, srif_ff.spef: the signed-off extraction, one set of rules for both corners")

    if failures:
        print(f"check_views: FAIL, {len(failures)} problems")
        sys.exit(1)
    print("check_views: PASS")


if __name__ == "__main__":
    main()
