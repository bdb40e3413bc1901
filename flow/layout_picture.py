import os
import re
import struct
import sys
import zlib

import numpy
import odb

GROUP_COLORS = [
    (re.compile(r"^spare_"), (255, 200, 0)),
    (re.compile(r"^gen_lane\\?\[(\d+)\\?\]"), None),
    (re.compile(r"^u_ring\.gen_macro"), (20, 20, 20)),
    (re.compile(r"^u_ring"), (90, 90, 90)),
    (re.compile(r"^u_capture"), (220, 30, 30)),
    (re.compile(r"^u_ckpt"), (150, 60, 0)),
    (re.compile(r"^u_seq"), (0, 150, 150)),
    (re.compile(r"^u_regs|^u_regport"), (200, 0, 200)),
    (re.compile(r"^u_outreg"), (0, 0, 0)),
]
LANE_COLORS = [(31, 119, 180), (255, 127, 14), (44, 160, 44), (214, 39, 40),
               (148, 103, 189), (140, 86, 75), (227, 119, 194), (188, 189, 34)]
OTHER = (185, 185, 185)
MACRO = (120, 120, 140)
BLOCKAGE = (225, 235, 255)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def color_of(name):
    for pattern, color in GROUP_COLORS:
        found = pattern.match(name)
        if found:
            return color if color else LANE_COLORS[int(found.group(1)) % len(LANE_COLORS)]
    return OTHER


class Canvas:
    def __init__(self, block, width):
        self.die = block.getDieArea()
        self.scale = width / self.die.dx()
        self.width = width
        self.height = int(self.die.dy() * self.scale) + 1
        self.image = numpy.full((self.height, self.width, 3), 255, dtype=numpy.uint8)

    def span(self, box):
        x0 = int((box.xMin() - self.die.xMin()) * self.scale)
        x1 = max(x0 + 1, int((box.xMax() - self.die.xMin()) * self.scale))
        y0 = self.height - int((box.yMax() - self.die.yMin()) * self.scale)
        y1 = max(y0 + 1, self.height - int((box.yMin() - self.die.yMin()) * self.scale))
        return max(0, x0), min(self.width, x1), max(0, y0), min(self.height, y1)

    def fill(self, box, color):
        x0, x1, y0, y1 = self.span(box)
        self.image[y0:y1, x0:x1] = color

    def outline(self, box, color):
        x0, x1, y0, y1 = self.span(box)
        self.image[y0:y1, x0] = color
        self.image[y0:y1, x1 - 1] = color
        self.image[y0, x0:x1] = color
        self.image[y1 - 1, x0:x1] = color


def main():
    output = os.environ["TRE_PICTURE"]
    width = int(os.environ.get("TRE_PICTURE_WIDTH", "1000"))
    path = os.path.join(os.environ["RESULTS_DIR"], os.environ["TRE_STAGE_DB"])
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    canvas = Canvas(block, width)

    canvas.outline(block.getCoreArea(), (160, 160, 160))
    for blockage in block.getBlockages():
        canvas.fill(blockage.getBBox(), BLOCKAGE)
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            canvas.fill(inst.getBBox(), MACRO)
            canvas.outline(inst.getBBox(), (40, 40, 60))
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced() or re.match(r"^sg13g2_(fill|decap)", master.getName()):
            continue
        canvas.fill(inst.getBBox(), color_of(inst.getName()))
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                x0, x1, y0, y1 = canvas.span(box)
                canvas.image[max(0, y0 - 2):y1 + 2, max(0, x0 - 2):x1 + 2] = (0, 0, 0)
    write_png(output, canvas.image)
    print(f"wrote {output}, {canvas.width} x {canvas.height} pixels")
    return 0


if __name__ == "__main__":
    sys.stdout.flush()
    os._exit(main())
