import argparse
import os
import struct
import sys
import zlib

import numpy
import odb

# one colour a unit, by the first part of the instance path
UNIT_COLOURS = {
    "in_packer": (86, 180, 233),
    "out_stage": (0, 158, 115),
    "pass_sequencer": (230, 159, 0),
    "read_xbar": (204, 121, 167),
    "write_xbar": (213, 94, 0),
    "factor_stage": (240, 228, 66),
    "axi_regs": (120, 94, 240),
    "cfg_bridge": (100, 143, 255),
    "coef_store": (0, 114, 178),
    "lane": (220, 38, 127),
    "bank": (150, 150, 150),
}
OTHER = (190, 190, 190)
MACRO = (40, 60, 110)
PIN_EDGE = (200, 30, 40)
BLOCKAGE = (212, 160, 23)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    rows = b"".join(b"\x00" + pixels[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--width", type=int, default=1600)
    options = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, options.odb)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    scale = options.width / die.dx()
    height = int(round(die.dy() * scale))
    pixels = numpy.full((height, options.width, 3), 255, dtype=numpy.uint8)

    def fill(box, colour):
        x0 = int((box.xMin() - die.xMin()) * scale)
        x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
        y0 = height - max(1, int((box.yMax() - die.yMin()) * scale))
        y1 = height - int((box.yMin() - die.yMin()) * scale)
        pixels[max(y0, 0):y1, max(x0, 0):x1] = colour

    core = block.getCoreArea()
    fill(core, (245, 245, 245))

    # soft blockages hatched, cells by unit, macros with their pin edge marked
    for blockage in block.getBlockages():
        fill(blockage.getBBox(), (250, 236, 200))
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        unit = inst.getName().replace("\\", "").split(".")[0].split("[")[0]
        fill(inst.getBBox(), UNIT_COLOURS.get(unit, OTHER))
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        box = inst.getBBox()
        fill(box, MACRO)
        for iterm in inst.getITerms():
            if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getNet() is not None:
                fill(iterm.getBBox(), PIN_EDGE)
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                x = int((box.xMin() - die.xMin()) * scale)
                pixels[0:6, max(x - 1, 0):x + 1] = PIN_EDGE
    step = 6
    for blockage in block.getBlockages():
        box = blockage.getBBox()
        x0, x1 = int((box.xMin() - die.xMin()) * scale), int((box.xMax() - die.xMin()) * scale)
        y0, y1 = height - int((box.yMax() - die.yMin()) * scale), height - int((box.yMin() - die.yMin()) * scale)
        for y in range(y0, y1):
            for x in range(x0 + (y % step), x1, step):
                pixels[y, x] = BLOCKAGE

    pixels[0, :] = pixels[-1, :] = pixels[:, 0] = pixels[:, -1] = 0
    write_png(options.image, pixels)
    print(f"layout image {options.image}, {options.width} x {height}")
    sys.stdout.flush()
    os._exit(0)


if __name__ == "__main__":
    main()
