"""Placement picture: every standard cell painted in the colour of its top-level unit, SRAMs grey.

Usage: openroad -python -exit scripts/unit_map.py DATABASE OUTPUT.png [WIDTH]
(run after the platform LEFs are in the database, as every flow database has them)
"""
import struct
import sys
import zlib

import numpy
import odb
from openroad import Design, Tech

COLOURS = {
    "u_input": (230, 25, 75),
    "u_cfr0": (60, 180, 75),
    "u_pulse": (255, 225, 25),
    "u_cfr1": (0, 130, 200),
    "u_dpd": (245, 130, 48),
    "u_output": (145, 30, 180),
    "u_capture": (70, 240, 240),
    "u_adapt": (240, 50, 230),
    "u_ctrl": (210, 245, 60),
    "u_bus": (250, 190, 212),
    "u_bridge": (0, 128, 128),
    "u_ahb": (170, 110, 40),
}
OTHER = (40, 40, 40)
MACRO = (150, 150, 150)


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", header))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


database_path, output_path = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 1000

tech = Tech()
design = Design(tech)
design.readDb(database_path)
block = design.getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = int(round(die.dy() * scale))
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

for inst in block.getInsts():
    master = inst.getMaster()
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER") or master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    box = inst.getBBox()
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
    if master.isBlock():
        colour = MACRO
    else:
        colour = COLOURS.get(inst.getName().split(".")[0], OTHER)
    image[y0:y1, x0:x1] = colour

# die outline
image[0, :] = image[-1, :] = image[:, 0] = image[:, -1] = (0, 0, 0)
write_png(output_path, image)
print(f"wrote {output_path} {width}x{height}")
