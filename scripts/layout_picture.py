# Placement picture by unit

import struct
import sys
import zlib

import numpy
import odb

UNIT_COLOURS = {
    "u_input": (66, 133, 244),
    "u_plane": (52, 168, 83),
    "u_recip": (251, 188, 5),
    "u_project": (234, 67, 53),
    "u_point_buffer": (171, 71, 188),
    "u_patch": (0, 172, 193),
    "u_record": (255, 112, 67),
    "u_config": (124, 179, 66),
    "u_ring": (141, 110, 99),
    "u_fifo": (141, 110, 99),
}
OTHER = (189, 189, 189)
MACRO = (60, 60, 60)
BACKGROUND = (255, 255, 255)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


# Take the database, the picture and its width in pixels
# Run this under "openroad -python -exit -no_init", whose Python has odb.
database_file, png_file = sys.argv[1], sys.argv[2]
width = int(sys.argv[3]) if len(sys.argv) > 3 else 600

# Read the database
database = odb.dbDatabase.create()
odb.read_db(database, database_file)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = width / die.dx()
height = int(die.dy() * scale)
pixels = numpy.full((height, width, 3), BACKGROUND, dtype=numpy.uint8)
print(f"{database_file}: die {die.dx() / 1000:.2f} x {die.dy() / 1000:.2f} um, picture {width} x {height}")

# Paint cells by the unit in their name, macros last
counts = {}
macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        macros.append(inst)
        continue
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP_PRE", "ENDCAP_POST"):
        continue
    unit = inst.getName().split(".")[0]
    colour = UNIT_COLOURS.get(unit, OTHER)
    counts[unit if unit in UNIT_COLOURS else "other"] = counts.get(unit if unit in UNIT_COLOURS else "other", 0) + 1
    box = inst.getBBox()
    left = int((box.xMin() - die.xMin()) * scale)
    right = max(left + 1, int((box.xMax() - die.xMin()) * scale))
    top = height - int((box.yMax() - die.yMin()) * scale)
    bottom = max(top + 1, height - int((box.yMin() - die.yMin()) * scale))
    pixels[max(top, 0):bottom, max(left, 0):right] = colour
for inst in macros:
    box = inst.getBBox()
    left = int((box.xMin() - die.xMin()) * scale)
    right = int((box.xMax() - die.xMin()) * scale)
    top = height - int((box.yMax() - die.yMin()) * scale)
    bottom = height - int((box.yMin() - die.yMin()) * scale)
    pixels[top:bottom, left:right] = MACRO

# Mark each macro's pin edge
for inst in macros:
    box = inst.getBBox()
    xs = [iterm.getBBox().xMin() for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL"]
    edge = box.xMin() if abs(min(xs) - box.xMin()) < abs(max(xs) - box.xMax()) else box.xMax()
    column = min(width - 1, int((edge - die.xMin()) * scale))
    top = height - int((box.yMax() - die.yMin()) * scale)
    bottom = height - int((box.yMin() - die.yMin()) * scale)
    pixels[top:bottom, max(column - 1, 0):column + 2] = (255, 255, 0)

# Outline the die
pixels[0, :] = pixels[-1, :] = pixels[:, 0] = pixels[:, -1] = (0, 0, 0)

# Write the picture and the cell counts
write_png(png_file, pixels)
for unit, count in sorted(counts.items()):
    print(f"  {unit:16s} {count:7d} cells")
print(f"wrote {png_file}")
