import os
import re
import struct
import sys
import zlib

import klayout.db as db
import numpy

# Layers by GDS number, bottom up: name, colour, opacity at full cover. M1, the M7 straps and the M8 and M9 mesh are
# left out, since they would cover everything.
LAYERS = {
    20: ("M2", (0x2f, 0x9e, 0x44), 0.45),
    30: ("M3", (0x3b, 0x6f, 0xd1), 0.45),
    40: ("M4", (0xe0, 0x8a, 0x1e), 0.55),
    50: ("M5", (0x9b, 0x3f, 0xc4), 0.55),
    60: ("M6", (0xd1, 0x2f, 0x4f), 0.65),
}
WHOLE_LAYERS = (30, 40, 50, 60)
DETAIL_LAYERS = (20, 30, 40, 50)
SRAM_FILL = (0xd8, 0xd8, 0xd8)
WHOLE_SCALE = 3.0  # px per um
DETAIL_SCALE = 48.0
# Lane 1's factor SRAM at its west pins, where the read data leaves for the lane
DETAIL_WINDOW = (71.0, 158.0, 81.0, 171.0)  # um
MARGIN = 24
TITLE = 30
LEGEND = 56

source, target = sys.argv[1], sys.argv[2]
if not os.path.isfile(source):
    sys.exit(f"routed_picture: FAIL, {source} does not exist")
kit = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
sram_lef = os.path.join(kit, "lef", "fakeram_256x128.lef")
if not os.path.isfile(sram_lef):
    sys.exit(f"routed_picture: FAIL, {sram_lef} does not exist (set FLOW_HOME)")

layout = db.Layout()
layout.read(source)
top = layout.top_cell()
die = top.dbbox()
dbu = layout.dbu

# SRAM OUTLINES
# The kit has no layout for the SRAM, so its outline comes from the LEF size and each instance's placement.
with open(sram_lef) as handle:
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", handle.read(), re.M)
if not size:
    sys.exit(f"routed_picture: FAIL, {sram_lef} has no SIZE")
sram_box = db.DBox(0, 0, float(size.group(1)), float(size.group(2)))
srams = db.Region()
for instance in top.each_inst():
    if instance.cell.name.startswith("fakeram"):
        srams.insert((instance.dcplx_trans * sram_box).to_itype(dbu))
if srams.count() != 8:
    sys.exit(f"routed_picture: FAIL, {srams.count()} SRAMs found, not 8")


# RASTER
def cover(region, window, scale):
    """Share of each pixel that the region covers, rows from the top."""
    width = int(round(window.width() * scale))
    height = int(round(window.height() * scale))
    pitch = int(round(1.0 / scale / dbu))
    clipped = (region & db.Region(window.to_itype(dbu))).merged()
    origin = db.Point(int(round(window.left / dbu)), int(round(window.bottom / dbu)))
    areas = clipped.rasterize(origin, db.Vector(pitch, pitch), db.Vector(pitch, pitch), width, height)
    return numpy.flipud(numpy.array(areas, dtype=float).reshape(height, width) / float(pitch * pitch))


def paint(image, share, colour, opacity):
    alpha = numpy.clip(share, 0.0, 1.0)[:, :, None] * opacity
    image[:] = image * (1.0 - alpha) + numpy.array(colour, dtype=float) * alpha


def frame(region_box, width):
    outer = db.Region(region_box.to_itype(dbu))
    inner = db.Region(region_box.enlarged(-width, -width).to_itype(dbu))
    return outer - inner


def density(share):
    """Wire density over 3 x 3 pixels, stretched so that the densest twentieth of the block reads as full."""
    padded = numpy.pad(share, 1, mode="edge")
    rows, columns = share.shape
    smooth = sum(padded[row:row + rows, column:column + columns] for row in range(3) for column in range(3)) / 9.0
    used = smooth[smooth > 0]
    return smooth / numpy.quantile(used, 0.95) if used.size else smooth


def panel(window, scale, layers, spread):
    height = int(round(window.height() * scale))
    width = int(round(window.width() * scale))
    image = numpy.full((height, width, 3), 255.0)
    paint(image, cover(srams, window, scale), SRAM_FILL, 1.0)
    for number in layers:
        name, colour, opacity = LAYERS[number]
        shapes = db.Region(top.begin_shapes_rec(layout.layer(number, 0)))
        if shapes.is_empty():
            sys.exit(f"routed_picture: FAIL, {source} has no {name} shapes")
        share = cover(shapes, window, scale)
        paint(image, density(share) if spread else share, colour, opacity)
    outlines = db.Region()
    for polygon in srams.each():
        outlines += frame(polygon.bbox().to_dtype(dbu), 1.2 / scale)
    outlines += frame(die, 1.2 / scale)
    paint(image, cover(outlines, window, scale), (0x40, 0x40, 0x40), 1.0)
    return image


whole = panel(die, WHOLE_SCALE, WHOLE_LAYERS, True)
detail_window = db.DBox(*DETAIL_WINDOW)
detail = panel(detail_window, DETAIL_SCALE, DETAIL_LAYERS, False)

# Where the detail lies in the whole block
marker = frame(detail_window, 2.0 / WHOLE_SCALE)
paint(whole, cover(marker, die, WHOLE_SCALE), (0, 0, 0), 1.0)


# CANVAS
def text(canvas, string, left, top_row, height=14):
    generator = db.TextGenerator.default_generator()
    glyphs = generator.text(string, dbu)
    scale = height / generator.dheight()
    window = db.DBox(0, -0.2 * generator.dheight(), glyphs.bbox().right * dbu + 0.1, generator.dheight())
    share = cover(glyphs, window, scale)
    rows, columns = share.shape
    if left + columns > canvas.shape[1]:
        sys.exit(f"routed_picture: FAIL, the label '{string}' runs off the picture")
    paint(canvas[top_row:top_row + rows, left:left + columns], share, (0, 0, 0), 1.0)
    return columns


height = TITLE + max(whole.shape[0], detail.shape[0]) + LEGEND
width = MARGIN + whole.shape[1] + MARGIN + detail.shape[1] + MARGIN
canvas = numpy.full((height, width, 3), 255.0)
left_detail = MARGIN + whole.shape[1] + MARGIN
canvas[TITLE:TITLE + whole.shape[0], MARGIN:MARGIN + whole.shape[1]] = whole
canvas[TITLE:TITLE + detail.shape[0], left_detail:left_detail + detail.shape[1]] = detail
text(canvas, f"srif, {die.width():.1f} x {die.height():.1f} um, wire density M3 to M6", MARGIN, 8)
text(canvas, f"lane 1 SRAM pins, {detail_window.width():.0f} x {detail_window.height():.0f} um, M2 to M5",
     left_detail, 8)

# Legend and scale bars
row = TITLE + max(whole.shape[0], detail.shape[0]) + 16
column = MARGIN
for number, (name, colour, opacity) in LAYERS.items():
    swatch = canvas[row:row + 14, column:column + 22]
    paint(swatch, numpy.ones(swatch.shape[:2]), colour, max(opacity, 0.8))
    column += 28 + text(canvas, name, column + 28, row)
    column += 12
swatch = canvas[row:row + 14, column:column + 22]
paint(swatch, numpy.ones(swatch.shape[:2]), SRAM_FILL, 1.0)
column += 28 + text(canvas, "SRAM (no layout in the kit)", column + 28, row) + 24
for scale, left, label in ((WHOLE_SCALE, column, "20 um"), (DETAIL_SCALE, left_detail + detail.shape[1] - 240,
                                                             "2 um")):
    length = int(round(float(label.split()[0]) * scale))
    canvas[row + 5:row + 9, left:left + length] = 0.0
    text(canvas, label, left + length + 8, row)
    if left == column:
        column += length + 60

# PNG
# Colours are rounded to steps of 8 and each row is stored as its difference from the row above (PNG filter 2), which
# keeps the file under 1 MB.
pixels = numpy.clip(numpy.rint(canvas / 8.0) * 8.0, 0, 255).astype(numpy.uint8).reshape(height, width * 3)
above = numpy.vstack([numpy.zeros((1, width * 3), dtype=numpy.uint8), pixels[:-1]])
differences = pixels - above
raw = b"".join(b"\x02" + differences[index].tobytes() for index in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)


with open(target, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"tEXt", b"Software\x00flow/routed_picture.py"))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
print(f"routed_picture: {target}, {width} x {height} px, {os.path.getsize(target) // 1024} kB")
