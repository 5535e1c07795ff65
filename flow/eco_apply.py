#!/usr/bin/env python3
import sys

import odb

source, target, listing = sys.argv[1:4]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

swaps = []
with open(listing) as lines:
    for line in lines:
        words = line.split()
        if len(words) != 2:
            sys.exit(f"eco_apply: cannot read '{line.strip()}' in {listing}")
        swaps.append(words)

# a cell swapped twice keeps its last master
for name, master_name in swaps:
    inst = block.findInst(name)
    master = db.findMaster(master_name)
    if inst is None or master is None:
        sys.exit(f"eco_apply: no instance {name} or master {master_name}")
    held = inst.isDoNotTouch()
    inst.setDoNotTouch(False)
    if not inst.swapMaster(master):
        sys.exit(f"eco_apply: {name} cannot take {master_name}")
    inst.setDoNotTouch(held)

odb.write_db(db, target)
print(f"eco_apply: {len(swaps)} swaps from {listing}, {target} written")
