#!/usr/bin/env python3
import argparse
import os
import re
import sys

import odb

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

# databases in flow order, with what the stage adds
STAGES = [
    ("1_synth.odb", "synthesis"),
    ("2_floorplan.odb", "floorplan: synthesis buffers removed, scan flip-flops swapped in"),
    ("3_3_place_gp.odb", "global placement, port buffers and timing-driven repair"),
    ("3_place.odb", "repair after placement, detailed placement"),
    ("4_cts.odb", "clock tree and repair after it"),
    ("5_1_grt.odb", "repair at global route"),
    ("5_4_routed.odb", "detailed route"),
    ("6_final.odb", "ECO stage (threshold-voltage swaps) and fill"),
]


def count(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()
    cells = 0
    area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or PHYSICAL_ONLY.match(master.getName()):
            continue
        cells += 1
        area += master.getWidth() * master.getHeight() / micron**2
    odb.dbDatabase.destroy(database)
    return cells, area


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("results")
    arguments = parser.parse_args()

    rows = []
    for name, stage in STAGES:
        path = os.path.join(arguments.results, name)
        if not os.path.exists(path):
            sys.exit(f"stage_cells: no {path}")
        rows.append((name, stage) + count(path))

    print(f"{'database':<18} {'cells':>7} {'added':>7} {'um2':>9}  stage")
    previous = None
    for name, stage, cells, area in rows:
        added = "" if previous is None else f"{cells - previous:+d}"
        print(f"{name:<18} {cells:>7} {added:>7} {area:>9.1f}  {stage}")
        previous = cells


if __name__ == "__main__":
    main()
