# draws the placed top with each tile's own placement inside its outline, and the top's M6 and M7
# signal wires once it is routed, as a PNG
# usage: openroad -python -exit scripts/layout_image.py TOP.odb TILE.odb OUT.png [X0 X1]
# with X0 and X1, only that span of the die in microns
import struct
import sys
import zlib

import odb

arguments = sys.argv[sys.argv.index(next(a for a in sys.argv if a.endswith(".odb"))):]
top_path, tile_path, out_path = arguments[:3]
window = [float(value) for value in arguments[3:5]]
scale = 3.0  # pixels per micron

top_db = odb.dbDatabase.create()
odb.read_db(top_db, top_path)
tile_db = odb.dbDatabase.create()
odb.read_db(tile_db, tile_path)
top = top_db.getChip().getBlock()
tile = tile_db.getChip().getBlock()
units = top.getDbUnitsPerMicron()
tile_units = tile.getDbUnitsPerMicron()

die = top.getDieArea()
x_origin = window[0] if window else 0.0
x_end = window[1] if window else die.dx() / units
width = int((x_end - x_origin) * scale) + 1
height = int(die.dy() / units * scale) + 1
pixels = bytearray(b"\xff\xff\xff" * width * height)


def fill(x0, y0, x1, y1, colour):
    x0 -= x_origin
    x1 -= x_origin
    left = max(0, int(x0 * scale))
    right = min(width, int(x1 * scale) + 1)
    bottom = max(0, int(y0 * scale))
    top_edge = min(height, int(y1 * scale) + 1)
    for y in range(bottom, top_edge):
        row = (height - 1 - y) * width
        for x in range(left, right):
            pixels[3 * (row + x):3 * (row + x) + 3] = colour


def outline(x0, y0, x1, y1, colour):
    fill(x0, y0, x1, y0 + 0.5, colour)
    fill(x0, y1 - 0.5, x1, y1, colour)
    fill(x0, y0, x0 + 0.5, y1, colour)
    fill(x1 - 0.5, y0, x1, y1, colour)


# colours
bank_colour = (150, 170, 200)
tile_colour = (255, 244, 225)
tile_cell_colour = (230, 120, 40)
top_cell_colour = (60, 130, 60)
edge_colour = (40, 40, 40)

tile_cells = []
for inst in tile.getInsts():
    master = inst.getMaster()
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP") or master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    box = inst.getBBox()
    tile_cells.append((box.xMin() / tile_units, box.yMin() / tile_units, box.xMax() / tile_units, box.yMax() / tile_units))

for inst in top.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    x0, y0, x1, y1 = box.xMin() / units, box.yMin() / units, box.xMax() / units, box.yMax() / units
    if master.getName() == "oitc_tile":
        fill(x0, y0, x1, y1, tile_colour)
        for cx0, cy0, cx1, cy1 in tile_cells:
            fill(x0 + cx0, y0 + cy0, x0 + cx1, y0 + cy1, tile_cell_colour)
        outline(x0, y0, x1, y1, edge_colour)
    elif master.isBlock():
        fill(x0, y0, x1, y1, bank_colour)
        outline(x0, y0, x1, y1, edge_colour)
    elif master.getType() not in ("CORE_WELLTAP", "CORE_SPACER") and not master.getName().startswith(("TAPCELL", "FILLER", "DECAP")):
        fill(x0, y0, x1, y1, top_cell_colour)

# the top's signal wires on its bus layers, once it is routed
wire_colours = {"M6": (70, 110, 200), "M7": (200, 60, 160)}
for net in top.getNets():
    if net.isSpecial() or net.getWire() is None:
        continue
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia() or piece.layer.getName() not in wire_colours:
                continue
            fill(shape.xMin() / units, shape.yMin() / units, shape.xMax() / units, shape.yMax() / units,
                 wire_colours[piece.layer.getName()])

outline(0, 0, die.dx() / units, die.dy() / units, edge_colour)

raw = b"".join(b"\x00" + bytes(pixels[3 * width * row:3 * width * (row + 1)]) for row in range(height))
chunks = [
    (b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)),
    (b"IDAT", zlib.compress(raw, 9)),
    (b"IEND", b""),
]
with open(out_path, "wb") as png:
    png.write(b"\x89PNG\r\n\x1a\n")
    for kind, data in chunks:
        png.write(struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))
print(f"wrote {out_path}: {width} x {height} pixels")
