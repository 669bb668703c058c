"""Unit picture of a placed or routed database: cells in the colour of their unit, SRAMs, pins and a legend.

Usage, from the project's root:
    openroad -python -exit scripts/unit_picture.py DATABASE OUTPUT.png [WIDTH]
"""
import os
import struct
import sys
import zlib

import klayout.db
import numpy
from openroad import Design, Tech

# Flat names keep the hierarchy (u_cfr0.*). A cell without one of these
# prefixes is a clock-tree, hold, repair or scan cell, or one of the nine of
# u_rst_sync, and counts as other.
UNITS = [
    ("u_input, u_output", (214, 39, 40), ("u_input", "u_output")),
    ("u_cfr0", (44, 160, 44), ("u_cfr0",)),
    ("u_pulse", (188, 189, 34), ("u_pulse",)),
    ("u_cfr1", (31, 119, 180), ("u_cfr1",)),
    ("u_dpd", (255, 127, 14), ("u_dpd",)),
    ("u_capture", (23, 190, 207), ("u_capture",)),
    ("u_adapt", (227, 119, 194), ("u_adapt",)),
    ("u_ahb, u_bridge, u_ctrl, u_bus", (140, 86, 75), ("u_ahb", "u_bridge", "u_ctrl", "u_bus")),
]
OTHER = ("other: clock tree, repair", (190, 190, 190))
SRAM = ("SRAM", (90, 90, 90))
PINS = ("pins", (0, 0, 0))
BACKGROUND = (255, 255, 255)

# pin groups, west to east: name prefixes and whole names
PIN_GROUPS = [
    ("tx_in", ("tx_in_",), ()),
    ("fb_in", ("fb_in_",), ()),
    ("clk", (), ("clk", "rst_n")),
    ("tx_out", ("tx_out_",), ()),
    ("AHB", ("h",), ("irq",)),
    ("test", ("scan_",), ("test_mode",)),
]

MARGIN = 12
TEXT_HEIGHT = 16
PIN_TICK = 7


def write_png(path, image, note):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"tEXt", b"Comment\x00" + note.encode("latin-1")))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


# Text is drawn from KLayout's stick font, which has capitals only, and
# rasterized with coverage so that it stays legible when the picture is scaled
# down.
FONT = klayout.db.TextGenerator.default_generator()


def text_width(text, height):
    return int(round(len(text) * FONT.width() * height / FONT.height()))


def draw_text(image, text, left, top, height, colour=(0, 0, 0)):
    fine = 16
    region = FONT.text(text, FONT.dbu() / fine, 1.0)
    if region.is_empty():
        return
    step = int(round(FONT.height() * fine / height))
    columns = text_width(text, height) + 2
    areas = numpy.array(region.rasterize(klayout.db.Point(0, 0), klayout.db.Vector(step, step), columns, height), dtype=float)
    coverage = numpy.clip(areas[::-1] / (step * step), 0.0, 1.0)
    rows = min(height, image.shape[0] - top)
    columns = min(columns, image.shape[1] - left)
    coverage = coverage[:rows, :columns, None]
    patch = image[top:top + rows, left:left + columns].astype(float)
    image[top:top + rows, left:left + columns] = (patch * (1 - coverage) + numpy.array(colour) * coverage).astype(numpy.uint8)


def unit_of(name):
    if "." not in name:
        return len(UNITS)
    prefix = name.split(".", 1)[0]
    for index, (_, _, prefixes) in enumerate(UNITS):
        if prefix in prefixes:
            return index
    return len(UNITS)


def pin_group(name):
    base = name.split("[")[0].rstrip("\\")
    for label, prefixes, names in PIN_GROUPS:
        if base in names or base.startswith(prefixes):
            return label
    raise SystemExit(f"pin {name} is in no pin group")


database_path, output_path = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 800

tech = Tech()
design = Design(tech)
design.readDb(database_path)
block = design.getBlock()
if block is None:
    raise SystemExit(f"{database_path} holds no block")
die = block.getDieArea()
scale = (width - 2 * MARGIN) / die.dx()
die_width = int(round(die.dx() * scale))
die_height = int(round(die.dy() * scale))


def to_pixels(x, y):
    return (x - die.xMin()) * scale, (die.yMax() - y) * scale


# cell area per unit and pixel
# Each cell's area goes to the pixel under its centre, and a 3 x 3 box sum
# then gives every pixel the unit that holds most area around it, so the units
# read as regions rather than as single cells.
classes = len(UNITS) + 1
area = numpy.zeros((classes, die_height, die_width))
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst.getBBox())
        continue
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER") or master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    box = inst.getBBox()
    x, y = to_pixels((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
    column = min(die_width - 1, int(x))
    row = min(die_height - 1, int(y))
    area[unit_of(inst.getName()), row, column] += box.getDX() * box.getDY()
if not area.any():
    raise SystemExit(f"{database_path} has no placed standard cells")

padded = numpy.pad(area, ((0, 0), (1, 1), (1, 1)))
smooth = sum(padded[:, dy:dy + die_height, dx:dx + die_width] for dy in range(3) for dx in range(3))
pixel_area = 9 / (scale * scale)
density = smooth.sum(axis=0) / pixel_area
winner = smooth.argmax(axis=0)
palette = numpy.array([colour for _, colour, _ in UNITS] + [OTHER[1]], dtype=numpy.uint8)
field = numpy.where((density > 0.15)[:, :, None], palette[winner], numpy.array(BACKGROUND, dtype=numpy.uint8))

# canvas: die, pin field below it, then the legend
legend_columns = 2
legend_entries = [(label, colour) for label, colour, _ in UNITS] + [OTHER, SRAM, PINS]
legend_rows = (len(legend_entries) + legend_columns - 1) // legend_columns
row_pitch = TEXT_HEIGHT + 6
swatch = TEXT_HEIGHT - 5
die_top = MARGIN
pins_top = die_top + die_height
legend_top = pins_top + PIN_TICK + 2 * row_pitch + 6
height = legend_top + legend_rows * row_pitch + MARGIN
image = numpy.full((height, width, 3), BACKGROUND, dtype=numpy.uint8)
image[die_top:die_top + die_height, MARGIN:MARGIN + die_width] = field

for box in macros:
    x0, y1 = to_pixels(box.xMin(), box.yMin())
    x1, y0 = to_pixels(box.xMax(), box.yMax())
    x0, x1 = MARGIN + int(x0), MARGIN + int(round(x1))
    y0, y1 = die_top + int(y0), die_top + int(round(y1))
    image[y0:y1, x0:x1] = SRAM[1]
    image[y0:y1, (x0, x1 - 1)] = (0, 0, 0)
    image[(y0, y1 - 1), x0:x1] = (0, 0, 0)

# die outline
image[die_top:die_top + 2, MARGIN:MARGIN + die_width] = (0, 0, 0)
image[pins_top - 2:pins_top, MARGIN:MARGIN + die_width] = (0, 0, 0)
image[die_top:pins_top, MARGIN:MARGIN + 2] = (0, 0, 0)
image[die_top:pins_top, MARGIN + die_width - 2:MARGIN + die_width] = (0, 0, 0)

# pins on the south edge, one tick each, and their groups
groups = {}
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    box = term.getBBox()
    x, _ = to_pixels((box.xMin() + box.xMax()) / 2, box.yMin())
    column = MARGIN + int(x)
    image[pins_top:pins_top + PIN_TICK, column] = PINS[1]
    groups.setdefault(pin_group(term.getName()), []).append(column)

# A label that would touch the one before it goes one row lower.
label_ends = [0, 0]
for label, _, _ in PIN_GROUPS:
    if label not in groups:
        raise SystemExit(f"no pins of group {label}")
    centre = (min(groups[label]) + max(groups[label])) // 2
    left = max(0, centre - text_width(label, TEXT_HEIGHT) // 2)
    row = 0 if left > label_ends[0] + 14 else 1
    draw_text(image, label, left, pins_top + PIN_TICK + 3 + row * row_pitch, TEXT_HEIGHT)
    label_ends[row] = left + text_width(label, TEXT_HEIGHT)

# legend, each column as wide as its longest label
column_widths = [0] * legend_columns
for index, (label, _) in enumerate(legend_entries):
    column = index % legend_columns
    column_widths[column] = max(column_widths[column], swatch + 6 + text_width(label, TEXT_HEIGHT) + 24)
if sum(column_widths) > width - 2 * MARGIN:
    raise SystemExit(f"legend is {sum(column_widths)} px wide, more than the picture")
for index, (label, colour) in enumerate(legend_entries):
    column = index % legend_columns
    left = MARGIN + sum(column_widths[:column])
    top = legend_top + (index // legend_columns) * row_pitch
    image[top + 2:top + 2 + swatch, left:left + swatch] = (0, 0, 0)
    image[top + 3:top + 1 + swatch, left + 1:left + swatch - 1] = colour
    if label == PINS[0]:
        image[top + 3:top + 1 + swatch, left + 1:left + swatch - 1] = BACKGROUND
        image[top + 2:top + 2 + swatch, left + 3:left + swatch - 2:3] = PINS[1]
    draw_text(image, label, left + swatch + 6, top, TEXT_HEIGHT)

write_png(output_path, image, f"Generated by scripts/unit_picture.py from {os.path.basename(database_path)}")
print(f"wrote {output_path} {width}x{height}")
