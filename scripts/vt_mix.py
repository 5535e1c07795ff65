import argparse
import os
import re
import sys

SLVT_LIMIT_PERCENT = 35.0
FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CELL = re.compile(r"^\w+_ASAP7_75t_(L|R|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACROS = re.compile(r"^(fakeram|fakeregfile)")
DECLARATIONS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}

misses = []


def miss(text):
    misses.append(text)
    print(f"MISS: {text}")


def finish():
    # the embedded interpreter of openroad would print a traceback for SystemExit
    sys.stdout.flush()
    os._exit(1 if misses else 0)


def classify(master, counts, excluded):
    if MACROS.match(master):
        excluded["macros"] += 1
    elif PHYSICAL_ONLY.match(master):
        excluded[PHYSICAL_ONLY.match(master).group(1).lower()] += 1
    elif CELL.match(master):
        counts[FLAVORS[CELL.match(master).group(1)]] += 1
    else:
        miss(f"cell {master} has no Vt flavor")


def read_netlist(path, counts, excluded):
    text = open(path).read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    for statement in text.split(";"):
        words = statement.split()
        if not words or words[0] in DECLARATIONS:
            continue
        found = re.match(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*(\[[^\]]*\]\s*)?\(", statement)
        if found:
            classify(found.group(1), counts, excluded)
        else:
            miss(f"unparsed statement: {' '.join(words)[:120]}")


def read_database(path, counts, excluded):
    import odb

    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock() if database.getChip() else None
    if block is None:
        miss(f"no block in {path}")
        return
    micron = block.getDbUnitsPerMicron()
    cell_area = macro_area = 0.0
    for instance in block.getInsts():
        master = instance.getMaster()
        area = master.getWidth() * master.getHeight() / micron**2
        if master.isBlock():
            excluded["macros"] += 1
            macro_area += area
            continue
        classify(master.getName(), counts, excluded)
        if not PHYSICAL_ONLY.match(master.getName()):
            cell_area += area

    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / micron**2
    if core_area <= 0:
        miss(f"no core area in {path}")
        return
    utilization = 100.0 * (cell_area + macro_area) / core_area
    print(f"utilization {utilization:.2f}%: {cell_area:.0f} um2 of standard cells without taps, fill and decap, "
          f"{macro_area:.0f} um2 of macros, {core_area:.0f} um2 of core")


parser = argparse.ArgumentParser()
parser.add_argument("design", help="an .odb database (under openroad -python) or a Verilog netlist")
arguments = parser.parse_args()

counts = {name: 0 for name in FLAVORS.values()}
excluded = {"macros": 0, "tapcell": 0, "filler": 0, "decap": 0}
if not os.path.isfile(arguments.design):
    miss(f"no file {arguments.design}")
    finish()
if arguments.design.endswith(".odb"):
    read_database(arguments.design, counts, excluded)
else:
    read_netlist(arguments.design, counts, excluded)

total = sum(counts.values())
if total == 0:
    miss(f"no standard cells in {arguments.design}")
    finish()
shares = {name: 100.0 * count / total for name, count in counts.items()}
print(f"standard cells {total}: " + ", ".join(f"{name} {counts[name]} ({shares[name]:.1f}%)" for name in counts))
print("not counted: " + ", ".join(f"{count} {name}" for name, count in excluded.items()))
if shares["SLVT"] > SLVT_LIMIT_PERCENT:
    miss(f"SLVT is {shares['SLVT']:.1f}% of the standard cells, above {SLVT_LIMIT_PERCENT:.0f}%")

print(f"vt-mix: {'FAIL' if misses else 'PASS'}, SLVT {shares['SLVT']:.1f}% against {SLVT_LIMIT_PERCENT:.0f}%")
finish()
