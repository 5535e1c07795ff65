import argparse
import csv
import os
import sys

import numpy

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from layout_image import write_png  # noqa: E402

# block outline (um)
WIDTH_UM = 237.60
HEIGHT_UM = 118.80

parser = argparse.ArgumentParser()
parser.add_argument("voltages", help="instance voltage file of a static IR run (CSV)")
parser.add_argument("image")
parser.add_argument("--supply", type=float, default=0.7)
parser.add_argument("--ground", action="store_true", help="the net is a ground rail")
parser.add_argument("--full-scale", type=float, default=1.5, help="drop in percent of the supply shown at full colour")
parser.add_argument("--pixels-per-um", type=float, default=1.0)
parser.add_argument("--zoom", type=int, default=3, help="pixels drawn for each bin")
options = parser.parse_args()

width = int(round(WIDTH_UM * options.pixels_per_um))
height = int(round(HEIGHT_UM * options.pixels_per_um))
drop = numpy.full((height, width), -1.0)
worst = None
count = 0
with open(options.voltages) as table:
    for row in csv.DictReader(table):
        volts = float(row["Voltage"])
        percent = 100.0 * (volts if options.ground else options.supply - volts) / options.supply
        x = float(row["X location"])
        y = float(row["Y location"])
        column = min(width - 1, int(x * options.pixels_per_um))
        line = min(height - 1, height - 1 - int(y * options.pixels_per_um))
        drop[line, column] = max(drop[line, column], percent)
        count += 1
        if worst is None or percent > worst[0]:
            worst = (percent, row["Instance"], x, y)
if not count:
    sys.exit(f"ir_map: no instance in {options.voltages}")

# white where no cell is, then blue through yellow to red at full scale
pixels = numpy.full((height, width, 3), 255, dtype=numpy.uint8)
level = numpy.clip(drop / options.full_scale, 0.0, 1.0)
low = level < 0.5
high = (level >= 0.5) & (drop >= 0)
pixels[low & (drop >= 0)] = numpy.stack(
    [510 * level, 510 * level, 255 - 510 * level], axis=-1
)[low & (drop >= 0)].astype(numpy.uint8)
pixels[high] = numpy.stack(
    [numpy.full_like(level, 255), 255 - 510 * (level - 0.5), numpy.zeros_like(level)], axis=-1
)[high].astype(numpy.uint8)

# ring round the worst instance
percent, name, x, y = worst
column = int(x * options.pixels_per_um)
line = height - 1 - int(y * options.pixels_per_um)
for offset in range(-3, 4):
    for dx, dy in ((offset, -3), (offset, 3), (-3, offset), (3, offset)):
        if 0 <= line + dy < height and 0 <= column + dx < width:
            pixels[line + dy, column + dx] = (0, 0, 0)

write_png(options.image, pixels.repeat(options.zoom, axis=0).repeat(options.zoom, axis=1))
print(f"ir_map: {count} instances, worst {percent:.4f}% at {name} ({x:.2f}, {y:.2f}), full colour at {options.full_scale}%")
