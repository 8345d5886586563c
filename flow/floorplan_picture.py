import collections
import re
import struct
import sys
import zlib

import klayout.db as db
import klayout.lay as lay

# UNITS AND COLOURS
# unit: legend text, colour
UNITS = {
    "lane0": ("lane 0", 0x1f77b4),
    "lane1": ("lane 1", 0x2ca02c),
    "lane2": ("lane 2", 0x9467bd),
    "lane3": ("lane 3", 0x17becf),
    "stripe": ("stripe ports, gather", 0xbcbd22),
    "reduce": ("cross-lane reduction", 0xd62728),
    "scalar": ("scalar unit", 0xff7f0e),
    "seq": ("window sequencer", 0x8c564b),
    "rin": ("row input", 0xe377c2),
    "fout": ("factor output", 0x393b79),
    "regs": ("register bridge", 0xe7ba52),
    "clock": ("clock tree", 0x505050),
    "buffer": ("hold and repair buffers", 0xb0b0b0),
}

# top-level instance prefix to unit
PREFIXES = [
    (r"g_lane(_gate)?\[(\d)\]$", lambda match: "lane" + match.group(2)),
    (r"g_stripe\[\d\]$", "stripe"),
    (r"u_reduce(_gate)?$", "reduce"),
    (r"u_scalar(_gate)?$", "scalar"),
    (r"u_(seq|datapath_gate)$", "seq"),
    (r"u_rin$", "rin"),
    (r"u_fout$", "fout"),
    (r"u_(regs|rst_sync|cfg_rst_sync)$", "regs"),
]

# Cells that the flow adds carry the names that its tree builder, repair and hold repair give them.
CLOCK_NAMES = re.compile(r"^(clkbuf|delaybuf|sramclk)_")
SPARE_NAMES = re.compile(r"^spare_([a-z]+\d+(_\d+)?)_")
SPARE_COLOUR = 0xff0000
SPARE_UM = 3.0
BUFFER_NAMES = re.compile(r"^(hold|place|load_slew|wire|max_length|input|output|rebuffer|split)\d+(_copy\d+)?$")
PHYSICAL_MASTERS = re.compile(r"^(FILLER|TAPCELL|DECAP)")

# Scan and clock pins join cells of different units, so they would carry one unit's colour into another. Nets with
# more loads than MAXIMUM_FANOUT (resets, enables, broadcasts to every lane) are left out for the same reason.
SKIPPED_PINS = {"SI", "SE", "CLK", "GCLK"}
MAXIMUM_FANOUT = 32

BIN_UM = 1.35
WIDTH_PX = 800
TEXT_UM = 5.0


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                    master = None
    return sizes


def read_def(path):
    die = None
    components = {}
    pins = []
    nets = []
    section = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                dbu = int(words[3])
            elif words[0] == "DIEAREA":
                die = [int(words[index]) for index in (2, 3, 6, 7)]
            elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                section = words[0]
                pending = None
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                placed = words.index("(")
                components[words[1].replace("\\", "")] = (
                    words[2], int(words[placed + 1]), int(words[placed + 2]), words[placed + 4])
            elif section == "PINS":
                if words[0] == "-":
                    pending = {"name": words[1], "power": "POWER" in words or "GROUND" in words}
                    pins.append(pending)
                elif words[:2] == ["+", "LAYER"]:
                    pending.setdefault("box", [int(words[index]) for index in (4, 5, 8, 9)])
                elif words[:2] == ["+", "PLACED"] or words[:2] == ["+", "FIXED"]:
                    pending["at"] = (int(words[3]), int(words[4]))
            elif section == "NETS":
                if words[0] == "-":
                    pending = {"name": words[1], "clock": False, "pins": []}
                    nets.append(pending)
                    reading = True
                if pending is None:
                    continue
                if "USE" in words and words[words.index("USE") + 1] == "CLOCK":
                    pending["clock"] = True
                # connections come before the first option
                if reading:
                    for index, word in enumerate(words):
                        if word in ("+", ";"):
                            reading = False
                            break
                        if word == "(" and words[index + 1] != "PIN":
                            pending["pins"].append((words[index + 1].replace("\\", ""), words[index + 2]))
    if die is None:
        sys.exit(f"floorplan_picture: FAIL, {path} has no DIEAREA")
    return dbu, die, components, pins, nets


def unit_of_name(name):
    if SPARE_NAMES.match(name):
        return "spare"
    if CLOCK_NAMES.match(name):
        return "clock"
    if BUFFER_NAMES.match(name):
        return "buffer"
    if "." not in name:
        return None
    prefix = name.split(".")[0]
    for pattern, unit in PREFIXES:
        match = re.match(pattern, prefix)
        if match:
            return unit(match) if callable(unit) else unit
    return None


def assign_units(cells, nets):
    seeds = {name: unit_of_name(name) for name in cells}
    neighbours = collections.defaultdict(list)
    for net in nets:
        if net["clock"]:
            continue
        members = [cell for cell, pin in net["pins"] if cell in cells and pin not in SKIPPED_PINS]
        if len(members) > MAXIMUM_FANOUT:
            continue
        for cell in members:
            neighbours[cell].extend(other for other in members if other != cell)

    # Unnamed logic takes the unit that most of its labelled neighbours have, front by front outward from the
    # named registers. Flow buffers pass a unit on but keep their own colour.
    labels = {name: unit for name, unit in seeds.items() if unit not in (None, "clock", "buffer", "spare")}
    front = list(labels)
    while front:
        votes = collections.defaultdict(collections.Counter)
        for cell in front:
            for other in neighbours[cell]:
                if other not in labels:
                    votes[other][labels[cell]] += 1
        front = []
        for cell, counter in votes.items():
            labels[cell] = counter.most_common(1)[0][0]
            front.append(cell)

    units = {}
    for name in cells:
        units[name] = seeds[name] if seeds[name] in ("clock", "buffer", "spare") else labels.get(name)
    return units


def label(text, height, x, y, rotate=False, halign=db.HAlign.HAlignCenter, valign=db.VAlign.VAlignCenter):
    shape = db.Text(text, db.Trans(db.Trans.R90 if rotate else db.Trans.R0, x, y))
    shape.size = int(height * 1000)
    shape.font = 2
    shape.halign = halign
    shape.valign = valign
    return shape


def write_comment(path, comment):
    with open(path, "rb") as image:
        data = image.read()
    body = b"Comment\0" + comment.encode()
    chunk = struct.pack(">I", len(body)) + b"tEXt" + body + struct.pack(">I", zlib.crc32(b"tEXt" + body))
    # the IHDR chunk ends at byte 33
    with open(path, "wb") as image:
        image.write(data[:33] + chunk + data[33:])


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: floorplan_picture.py DEF PNG LEF [LEF ...]")
    def_path, target = sys.argv[1], sys.argv[2]
    sizes = read_sizes(sys.argv[3:])
    dbu, die, components, pins, nets = read_def(def_path)
    scale = 1000 // dbu

    # CELLS BY UNIT
    cells = {}
    srams = []
    for name, (master, x, y, orient) in components.items():
        if PHYSICAL_MASTERS.match(master):
            continue
        if master not in sizes:
            sys.exit(f"floorplan_picture: FAIL, no LEF size for {master} ({name})")
        width, height = (int(size * 1000) for size in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x * scale, y * scale, x * scale + width, y * scale + height)
        if master.startswith("fakeram"):
            srams.append((name, box))
        else:
            cells[name] = box
    if len(srams) != 8:
        sys.exit(f"floorplan_picture: FAIL, {len(srams)} SRAMs in {def_path} where the floorplan has eight")
    units = assign_units(cells, nets)
    counts = collections.Counter(units.values())
    unassigned = counts.pop(None, 0)
    spare_cells = counts.pop("spare", 0)
    if unassigned > 0.02 * len(cells):
        sys.exit(f"floorplan_picture: FAIL, {unassigned} of {len(cells)} cells reach no unit")
    for unit in UNITS:
        if counts[unit] == 0:
            sys.exit(f"floorplan_picture: FAIL, no cell of {unit} in {def_path}")

    # DENSITY RASTER
    # Each bin takes the colour of the unit with the most cell area in it.
    step = int(BIN_UM * 1000)
    area = collections.defaultdict(collections.Counter)
    for name, box in cells.items():
        if units[name] in (None, "spare"):
            continue
        centre = box.center()
        area[(centre.x // step, centre.y // step)][units[name]] += box.area()
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("srif")
    layers = {unit: layout.layer(index, 0) for index, unit in enumerate(UNITS)}
    regions = {unit: db.Region() for unit in UNITS}
    for (column, row), shares in area.items():
        if sum(shares.values()) < 0.1 * step * step:
            continue
        unit = shares.most_common(1)[0][0]
        regions[unit].insert(db.Box(column * step, row * step, (column + 1) * step, (row + 1) * step))
    for unit, region in regions.items():
        top.shapes(layers[unit]).insert(region.merged())

    # SPARE CLUSTERS
    # One marker at the centre of each cluster's cells
    clusters = collections.defaultdict(db.Box)
    for name, box in cells.items():
        match = SPARE_NAMES.match(name)
        if match:
            clusters[match.group(1)] += box
    spare_layer = layout.layer(104, 0)
    half = int(SPARE_UM * 500)
    for box in clusters.values():
        centre = box.center()
        top.shapes(spare_layer).insert(db.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))

    # OUTLINES
    outline = layout.layer(100, 0)
    sram_layer = layout.layer(101, 0)
    text = layout.layer(102, 0)
    pin_layer = layout.layer(103, 0)
    die_box = db.Box(*(value * scale for value in die))
    top.shapes(outline).insert(db.Region(die_box.enlarged(300, 300)) - db.Region(die_box))
    for name, box in srams:
        top.shapes(sram_layer).insert(box)
        top.shapes(text).insert(label(name.split(".")[0], TEXT_UM, box.center().x, box.center().y, rotate=True))

    # PIN SIDES
    # Each group of signal pins gets a bar over its span outside the die edge, and its name beyond the bar.
    groups = [
        ("row input  rin_*", lambda name: name.startswith("rin_")),
        ("factor output  fout_*", lambda name: name.startswith("fout_")),
        ("register port  reg_*, irq_done", lambda name: name.startswith("reg_") or name == "irq_done"),
        ("clocks, resets, scan", lambda name: True),
    ]
    spans = collections.defaultdict(db.Box)
    for pin in pins:
        if pin["power"]:
            continue
        if "at" not in pin or "box" not in pin:
            sys.exit(f"floorplan_picture: FAIL, pin {pin['name']} is not placed")
        group = next(title for title, member in groups if member(pin["name"]))
        x, y = (value * scale for value in pin["at"])
        spans[group] += db.Box(*(value * scale for value in pin["box"])).moved(x, y)
    bar = 1500
    gap = 4000
    for group, span in spans.items():
        if span.left <= die_box.left:
            top.shapes(pin_layer).insert(db.Box(die_box.left - bar, span.bottom, die_box.left, span.top))
            top.shapes(text).insert(label(group, TEXT_UM, die_box.left - gap, span.center().y, rotate=True,
                                          valign=db.VAlign.VAlignBottom))
        elif span.right >= die_box.right:
            top.shapes(pin_layer).insert(db.Box(die_box.right, span.bottom, die_box.right + bar, span.top))
            top.shapes(text).insert(label(group, TEXT_UM, die_box.right + gap, span.center().y, rotate=True,
                                          valign=db.VAlign.VAlignTop))
        elif span.top >= die_box.top:
            top.shapes(pin_layer).insert(db.Box(span.left, die_box.top, span.right, die_box.top + bar))
            top.shapes(text).insert(label(group, TEXT_UM, span.center().x, die_box.top + gap,
                                          valign=db.VAlign.VAlignBottom))
        else:
            top.shapes(pin_layer).insert(db.Box(span.left, die_box.bottom - bar, span.right, die_box.bottom))
            top.shapes(text).insert(label(group, TEXT_UM, span.center().x, die_box.bottom - gap,
                                          valign=db.VAlign.VAlignTop))

    # LEGEND
    swatch = int(TEXT_UM * 1000)
    left = die_box.right + 2 * gap + 3 * swatch
    y = die_box.top - swatch
    rows = [(layers[unit], legend) for unit, (legend, colour) in UNITS.items()] + [(sram_layer, "SRAM")]
    if clusters:
        rows.append((spare_layer, f"spare cells, {len(clusters)} clusters"))
    for layer, legend in rows:
        top.shapes(layer).insert(db.Box(left, y, left + swatch, y + swatch))
        top.shapes(text).insert(label(legend, TEXT_UM * 0.8, left + swatch + gap, y + swatch // 2,
                                      halign=db.HAlign.HAlignLeft))
        y -= int(swatch * 1.7)
    longest = max(len(legend) for layer, legend in rows)

    # PICTURE
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-lazy-rendering", "false")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", "#000000")
    view.show_layout(layout, False)
    # later layers are drawn on top
    styles = [(layers[unit], colour, colour) for unit, (legend, colour) in UNITS.items()]
    styles += [(sram_layer, 0xe8e8e8, 0x303030), (spare_layer, SPARE_COLOUR, 0x000000), (outline, 0x000000, 0x000000),
               (pin_layer, 0x000000, 0x000000), (text, 0xffffff, 0xffffff)]
    for layer, fill, frame in styles:
        info = layout.get_info(layer)
        properties = lay.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0
        properties.width = 2 if layer == text else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()

    # Texts have no extent in the layout, so the frame allows for them: one text height on the pin sides, and
    # the longest legend line at about 0.8 of its height a character.
    margin = gap + 2 * swatch
    frame = db.Box(die_box.left - margin, die_box.bottom - margin,
                   left + swatch + gap + int(longest * 0.8 * 0.8 * swatch) + swatch, die_box.top + margin)
    height = int(WIDTH_PX * frame.height() / frame.width())
    view.save_image_with_options(target, WIDTH_PX, height, 0, 3, 0, frame.to_dtype(0.001), False)
    write_comment(target, f"generated by flow/floorplan_picture.py from {def_path.split('/')[-1]}")

    summary = ", ".join(f"{unit} {counts[unit]}" for unit in UNITS)
    print(f"floorplan_picture: {target}, {WIDTH_PX} x {height} px, {len(cells)} cells ({summary}, "
          f"{unassigned} without a unit, {spare_cells} spare cells in {len(clusters)} clusters)")


main()
