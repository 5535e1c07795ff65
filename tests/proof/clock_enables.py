#!/usr/bin/env python3
import json
import sys

GATE = "ICGx1_ASAP7_75t_R"


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        netlist = json.load(handle)

    tops = [name for name, module in netlist["modules"].items()
            if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit(f"clock_enables: {len(tops)} top modules")
    module = netlist["modules"][tops[0]]
    cells = module["cells"]
    next_bit = 1 + max(bit for net in module["netnames"].values()
                       for bit in net["bits"] if isinstance(bit, int))

    # A flip-flop behind a gate takes an edge when the gate's enable was high
    # before it. The enables come from registers of the same clock and from
    # inputs that change once a cycle, so the flip-flop moves to the gate's
    # clock with the enable or'ed with the test enable.
    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] != GATE:
            continue
        (gated,) = cell["connections"]["GCLK"]
        enable = next_bit
        next_bit += 1
        cells[f"{name}.enable"] = {
            "hide_name": 1,
            "type": "$or",
            "parameters": {"A_SIGNED": 0, "A_WIDTH": 1, "B_SIGNED": 0, "B_WIDTH": 1, "Y_WIDTH": 1},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "Y": "output"},
            "connections": {"A": cell["connections"]["ENA"], "B": cell["connections"]["SE"], "Y": [enable]},
        }
        gates[gated] = (cell["connections"]["CLK"], enable)
        del cells[name]

    moved = 0
    for name, cell in cells.items():
        clock = cell["connections"].get("CLK")
        if clock is None or clock[0] not in gates:
            continue
        if cell["type"] != "$dff":
            sys.exit(f"clock_enables: {name} is a {cell['type']} behind a clock gate")
        root, enable = gates[clock[0]]
        cell["type"] = "$dffe"
        cell["parameters"]["EN_POLARITY"] = 1
        cell["port_directions"]["EN"] = "input"
        cell["connections"]["CLK"] = root
        cell["connections"]["EN"] = [enable]
        moved += 1

    used = {bit for cell in cells.values() for port, bits in cell["connections"].items()
            if cell["port_directions"].get(port) == "input" for bit in bits}
    left = [bit for bit in gates if bit in used]
    if not gates or not moved or left:
        sys.exit(f"clock_enables: {len(gates)} gates, {moved} flip-flops moved, {len(left)} gated clocks still used")
    print(f"clock_enables: {len(gates)} gates, {moved} flip-flops moved")

    with open(target, "w") as handle:
        json.dump(netlist, handle)


if __name__ == "__main__":
    main()
