import argparse
import os
import re
import sys
import tomllib

import odb

BANK_MASTER = "fakeregfile_128x64"
COEFFICIENT_MASTER = "fakeram_256x128"
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NON_SCAN_STORAGE = re.compile(r"^(DFF|DHL|DLL)")
UTILIZATION_TOLERANCE = 1.0
ASPECT_TOLERANCE = 0.01

misses = []
listed = []
pending_keys = set()


def stop(text, code=2):
    # the embedded interpreter would print a traceback for SystemExit
    print(text, file=sys.stderr)
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(code)


# a miss under a key of signoff/pending is reported and listed, not failed
def miss(text, key=None):
    if key in pending_keys:
        listed.append(text)
        print(f"MISS (listed in signoff/pending as {key}): {text}")
        return
    misses.append(text)
    print(f"MISS: {text}")


def passed(text):
    print(f"ok: {text}")


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            found = re.match(r"^\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def read_pin_order(path):
    order = []
    with open(path) as listing:
        for line in listing:
            if not line.strip() or line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 2 or words[0] not in ("west", "center", "east"):
                stop(f"check_floorplan: cannot read '{line.strip()}' in {path}")
            order.append(words[1])
    return order


def load(path):
    if not os.path.isfile(path):
        stop(f"check_floorplan: no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    if block is None:
        stop(f"check_floorplan: {path} holds no design")
    return db, block


def plain(name):
    return name.replace("\\", "")


def find_macros(block):
    banks, coefficients = {}, {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        name = plain(inst.getName())
        if master == BANK_MASTER:
            found = re.search(r"bank(?:_|\[)(\d+)", name)
            if found:
                banks[int(found.group(1))] = inst
        elif master == COEFFICIENT_MASTER:
            found = re.search(r"coef(?:_|\[)(\d+)", name)
            if found:
                coefficients[int(found.group(1))] = inst
    return banks, coefficients


def pin_side(inst):
    box = inst.getBBox()
    xs = []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") or iterm.getNet() is None:
            continue
        pin_box = iterm.getBBox()
        xs.append((pin_box.xMin() + pin_box.xMax()) / 2)
    if not xs:
        return None
    middle = (box.xMin() + box.xMax()) / 2
    sides = {"west" if x < middle else "east" for x in xs}
    return sides.pop() if len(sides) == 1 else "both"


def check_outline(block, settings):
    micron = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()
    core_area = core.dx() * core.dy() / micron**2
    cell_area = macro_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / micron**2
        if master.isBlock():
            macro_area += area
        elif not PHYSICAL_ONLY.match(master.getName()):
            cell_area += area
    utilization = 100.0 * (cell_area + macro_area) / core_area
    target = float(settings["CORE_UTILIZATION_TARGET"])
    text = (f"utilization at the floorplan {utilization:.2f}% ({cell_area:.0f} um2 cells, "
            f"{macro_area:.0f} um2 macros, {core_area:.0f} um2 core), target {target:.0f}% within {UTILIZATION_TOLERANCE}")
    if abs(utilization - target) <= UTILIZATION_TOLERANCE:
        passed(text)
    else:
        miss(text, "floorplan_utilization")

    aspect = die.dx() / die.dy()
    text = f"outline {die.dx() / micron:.2f} x {die.dy() / micron:.2f} um, long edge north, aspect {aspect:.3f}"
    (passed if abs(aspect - 2.0) <= 2.0 * ASPECT_TOLERANCE else miss)(text)


def check_order(placed, order, on_edge, prefix=""):
    sequence = [name for _, name in sorted(placed)]
    if sorted(sequence) != sorted(order):
        miss(f"{prefix}ports and the pin order file differ: {sorted(set(sequence) ^ set(order))[:6]}")
    elif sequence != order:
        first = next(index for index, (a, b) in enumerate(zip(sequence, order)) if a != b)
        miss(f"{prefix}pin order differs from the file at position {first}: {sequence[first]} where the file has {order[first]}")
    else:
        where = " on the north edge" if on_edge else ""
        passed(f"{prefix}{len(sequence)} pins{where} in the order of the pin order file")


def check_pins(block, order, settings, layer_order):
    die = block.getDieArea()
    top_layer = layer_order[settings["MAX_ROUTING_LAYER"]]
    placed = []
    on_edge = True
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = plain(bterm.getName())
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            miss(f"pin {name} is not placed")
            continue
        for box in boxes:
            if box.yMax() != die.yMax():
                miss(f"pin {name} is not on the north edge")
                on_edge = False
            if layer_order[box.getTechLayer().getName()] > top_layer:
                miss(f"pin {name} is on {box.getTechLayer().getName()}, above {settings['MAX_ROUTING_LAYER']}")
        placed.append(((boxes[0].xMin() + boxes[0].xMax()) / 2, name))
    check_order(placed, order, on_edge)


def layer_name(box):
    layer = box.getTechLayer()
    return layer.getName() if layer is not None else "a via"


# the delivered abstract, read as the chip reads it
def check_view(path, db, block, order, settings, layer_order):
    if not os.path.isfile(path):
        stop(f"check_floorplan: no LEF view {path}")
    library = odb.read_lef(db, path)
    master = library.findMaster(block.getName()) if library is not None else None
    if master is None:
        stop(f"check_floorplan: {path} holds no macro {block.getName()}")
    micron = db.getTech().getDbUnitsPerMicron()
    die = block.getDieArea()
    width, height = master.getWidth(), master.getHeight()
    text = f"LEF view: {width / micron:.2f} x {height / micron:.2f} um"
    if (width, height) == (die.dx(), die.dy()):
        passed(f"{text}, as the layout")
    else:
        miss(f"{text}, the layout is {die.dx() / micron:.2f} x {die.dy() / micron:.2f} um")

    top_layer = layer_order[settings["MAX_ROUTING_LAYER"]]
    placed = []
    on_edge = True
    supplies = {}
    for mterm in master.getMTerms():
        name = plain(mterm.getName())
        boxes = [box for pin in mterm.getMPins() for box in pin.getGeometry()]
        if mterm.getSigType() in ("POWER", "GROUND"):
            supplies[name] = (mterm.getSigType(), boxes)
            continue
        if not boxes:
            miss(f"LEF view: pin {name} has no shape")
            continue
        for box in boxes:
            if box.yMax() != height:
                miss(f"LEF view: pin {name} is off the north edge, at y {box.yMin() / micron:.3f} to {box.yMax() / micron:.3f} um")
                on_edge = False
            if layer_order.get(layer_name(box), top_layer + 1) > top_layer:
                miss(f"LEF view: pin {name} is on {layer_name(box)}, above {settings['MAX_ROUTING_LAYER']}")
        placed.append(((boxes[0].xMin() + boxes[0].xMax()) / 2, name))
    check_order(placed, order, on_edge, "LEF view: ")

    supply_layer = settings["SUPPLY_PIN_LAYER"]
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if name not in supplies:
            miss(f"LEF view: no {name} pin with USE {use}")
            continue
        kind, boxes = supplies[name]
        layers = sorted({layer_name(box) for box in boxes})
        text = f"LEF view: {name} pin with USE {kind}, {len(boxes)} shapes on {layers or 'no layer'}"
        (passed if kind == use and layers == [supply_layer] else miss)(text)

    wanted = [layer for layer, level in sorted(layer_order.items(), key=lambda item: item[1]) if level <= top_layer]
    covered = {layer_name(box) for box in master.getObstructions()}
    lacking = [layer for layer in wanted if layer not in covered]
    if lacking:
        miss(f"LEF view: no obstruction on {lacking}")
    else:
        passed(f"LEF view: obstructions on {wanted[0]} to {wanted[-1]}")


def check_macros(block, settings):
    micron = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    center = (core.xMin() + core.xMax()) / 2
    banks, coefficients = find_macros(block)
    if sorted(banks) != list(range(8)) or sorted(coefficients) != [0, 1]:
        miss(f"expected banks 0 to 7 and coefficient macros 0 and 1, found {sorted(banks)} and {sorted(coefficients)}")
        return banks, coefficients

    for index, inst in sorted(banks.items()):
        box = inst.getBBox()
        wanted = "west" if index % 2 == 0 else "east"
        side = pin_side(inst)
        half_ok = box.xMax() <= center if index < 4 else box.xMin() >= center
        text = f"bank {index} {inst.getOrient()} at x {box.xMin() / micron:.2f} um, pins {side}"
        if side != wanted:
            miss(f"{text}, expected pins {wanted}")
        elif box.yMin() != core.yMin():
            miss(f"{text}, not on the south edge of the core")
        elif not half_ok:
            miss(f"{text}, not in half {index // 4} of the south edge")
        else:
            passed(text)
    for west in (0, 2, 4, 6):
        if banks[west].getBBox().xMax() != banks[west + 1].getBBox().xMin():
            miss(f"banks {west} and {west + 1} are not back to back")
        else:
            passed(f"banks {west} and {west + 1} back to back")

    for index, edge, wanted in ((0, "west", "east"), (1, "east", "west")):
        inst = coefficients[index]
        box = inst.getBBox()
        side = pin_side(inst)
        at_edge = box.xMin() == core.xMin() if edge == "west" else box.xMax() == core.xMax()
        text = f"coefficient macro {index} {inst.getOrient()} at the {edge} edge, pins {side}"
        (passed if side == wanted and at_edge else miss)(text if at_edge else f"{text}, not at the {edge} edge")
    return banks, coefficients


def check_keepouts(block, banks, settings):
    micron = block.getDbUnitsPerMicron()
    soft = [blockage.getBBox() for blockage in block.getBlockages() if blockage.isSoft()]
    for left, right in ((1, 2), (3, 4), (5, 6)):
        if left not in banks or right not in banks:
            return
        x_min, x_max = banks[left].getBBox().xMax(), banks[right].getBBox().xMin()
        covered = any(box.xMin() <= x_min and box.xMax() >= x_max for box in soft)
        text = f"soft blockage over the channel between banks {left} and {right} ({(x_max - x_min) / micron:.1f} um)"
        (passed if covered else miss)(text)

    halo_x = round(float(settings["MACRO_ROWS_HALO_X"]) * micron)
    halo_y = round(float(settings["MACRO_ROWS_HALO_Y"]) * micron)
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    intruders = 0
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for macro in macros:
            if (box.xMin() < macro.xMax() + halo_x and box.xMax() > macro.xMin() - halo_x
                    and box.yMin() < macro.yMax() + halo_y and box.yMax() > macro.yMin() - halo_y):
                intruders += 1
                break
    text = f"halo of {settings['MACRO_ROWS_HALO_X']} x {settings['MACRO_ROWS_HALO_Y']} um around every macro"
    (passed if intruders == 0 else miss)(f"{text}" if intruders == 0 else f"{text}: {intruders} cells inside")


def reaches_port(net, port, depth=0):
    if net is None or depth > 32:
        return False
    if any(plain(bterm.getName()) == port for bterm in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            inst = iterm.getInst()
            if not inst.getMaster().getName().startswith("BUF"):
                return False
            inputs = [term for term in inst.getITerms() if term.isInputSignal()]
            return len(inputs) == 1 and reaches_port(inputs[0].getNet(), port, depth + 1)
    return False


def check_scan(block):
    left = [f"{plain(inst.getName())} ({inst.getMaster().getName()})"
            for inst in block.getInsts() if NON_SCAN_STORAGE.match(inst.getMaster().getName())]
    scan = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
    if left:
        miss(f"{len(left)} flip-flops or latches without scan, such as {left[:3]}")
    elif not scan:
        miss("no scan flip-flops")
    else:
        passed(f"{len(scan)} scan flip-flops, no other storage element")

    cut_off = [plain(inst.getName()) for inst in scan if not reaches_port(inst.findITerm("SE").getNet(), "scan_en")]
    (passed if not cut_off else miss)(
        "every scan enable comes from scan_en" if not cut_off
        else f"{len(cut_off)} scan enables not driven from scan_en, such as {cut_off[:3]}")

    open_inputs = sum(1 for inst in scan if inst.findITerm("SI").getNet() is None)
    if open_inputs == len(scan):
        print(f"note: chains not stitched yet, {open_inputs} scan inputs open")
    elif open_inputs:
        miss(f"{open_inputs} of {len(scan)} scan inputs left open by the stitch")


def check_layers(block, settings, limits, layer_order):
    routing = limits.get("routing", {})
    for key, setting in (("top_layer", "MAX_ROUTING_LAYER"), ("top_supply_layer", "SUPPLY_PIN_LAYER")):
        wanted = routing.get(key)
        text = f"{setting} {settings.get(setting)} against the limit {key} {wanted}"
        (passed if wanted and settings.get(setting) == wanted else miss)(text)

    supply_layer = settings["SUPPLY_PIN_LAYER"]
    top = layer_order[settings["MAX_ROUTING_LAYER"]]
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if net is None:
            miss(f"no supply net {name}")
            continue
        layers = {box.getTechLayer().getName() for bterm in net.getBTerms() for pin in bterm.getBPins() for box in pin.getBoxes()}
        (passed if layers == {supply_layer} else miss)(f"{name} pins on {sorted(layers) or 'no layer'}")
        above = {wire.getTechLayer().getName() for swire in net.getSWires() for wire in swire.getWires()
                 if not wire.isVia() and layer_order[wire.getTechLayer().getName()] > top}
        (passed if not above else miss)(f"{name} grid within {settings['MAX_ROUTING_LAYER']}" if not above
                                         else f"{name} grid has wires on {sorted(above)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--lef")
    parser.add_argument("--pending", default="signoff/pending")
    options = parser.parse_args()

    settings = read_settings(options.config)
    needed = ["CORE_UTILIZATION_TARGET", "MAX_ROUTING_LAYER", "SUPPLY_PIN_LAYER", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"]
    absent = [name for name in needed if name not in settings]
    if absent:
        stop(f"check_floorplan: {options.config} does not set {absent}")
    with open(options.limits, "rb") as limits_file:
        limits = tomllib.load(limits_file)
    order = read_pin_order(options.pins)

    _, floorplan = load(options.floorplan)
    db, placed = load(options.placed)
    layer_order = {layer.getName(): layer.getRoutingLevel() for layer in db.getTech().getLayers() if layer.getRoutingLevel()}

    if not os.path.isfile(options.pending):
        stop(f"check_floorplan: no list of open items at {options.pending}")
    with open(options.pending) as listing:
        pending_keys.update(line.split()[0] for line in listing if line.strip() and not line.startswith("#"))

    check_outline(floorplan, settings)
    check_pins(placed, order, settings, layer_order)
    banks, _ = check_macros(placed, settings)
    check_keepouts(placed, banks, settings)
    check_scan(placed)
    check_layers(placed, settings, limits, layer_order)
    if options.lef:
        check_view(options.lef, db, placed, order, settings, layer_order)

    if misses:
        stop(f"check_floorplan: {len(misses)} misses", 1)
    held = "floorplan and scan targets held" + (", and the LEF view with them" if options.lef else "")
    if listed:
        held += f", but for {len(listed)} listed in signoff/pending"
    print(f"check_floorplan: {held}")
    sys.stdout.flush()


if __name__ == "__main__":
    main()
