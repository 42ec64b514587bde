# Placement picture of a database, cells coloured by unit
#
# Run as: openroad -python -exit scripts/layout_picture.py ODB PNG
import struct
import sys
import zlib

import odb

WIDTH = 960
UNITS = [
    ("u_ingress", (40, 90, 200)),
    ("u_tokenizer", (70, 140, 230)),
    ("g_lane", (40, 160, 70)),
    ("u_group_engine", (210, 50, 50)),
    ("u_decision", (230, 140, 30)),
    ("u_record_builder", (240, 190, 40)),
    ("u_egress", (200, 110, 20)),
    ("u_csr", (150, 70, 180)),
]
OTHER = (170, 170, 170)
MACRO = (60, 60, 60)
BACKGROUND = (255, 255, 255)


def colour(name):
    for prefix, rgb in UNITS:
        if name.startswith(prefix) or name.startswith("\\" + prefix):
            return rgb
    return OTHER


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


# Read the database
odb_path, png_path = sys.argv[1], sys.argv[2]
print(f"layout_picture: reading {odb_path}")
database = odb.dbDatabase.create()
odb.read_db(database, odb_path)
block = database.getChip().getBlock()
die = block.getDieArea()
scale = WIDTH / die.dx()
height = int(die.dy() * scale) + 1
pixels = bytearray(BACKGROUND * (WIDTH * height))

# Paint standard cells, then macros on top
instances = sorted(block.getInsts(), key=lambda inst: inst.getMaster().isBlock())
for inst in instances:
    if not inst.isPlaced():
        continue
    master = inst.getMaster()
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP") or master.isFiller():
        continue
    rgb = MACRO if master.isBlock() else colour(inst.getName())
    box = inst.getBBox()
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((die.yMax() - box.yMax()) * scale)
    y1 = max(y0 + 1, int((die.yMax() - box.yMin()) * scale))
    for y in range(max(y0, 0), min(y1, height)):
        start = (y * WIDTH + max(x0, 0)) * 3
        stop = (y * WIDTH + min(x1, WIDTH)) * 3
        pixels[start:stop] = bytes(rgb) * ((stop - start) // 3)

write_png(png_path, WIDTH, height, pixels)
print(f"layout_picture: wrote {png_path} ({WIDTH} x {height})")
