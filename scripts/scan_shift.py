#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

CHAINS = 16
TOP = "cdeq_engine"
CLOCKS = {"clk", "cfg_clk"}
EXTRA_CYCLES = 64
SHORTEST_WINDOW = 64
CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(L|R|SL)$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
QN_BUFFER = re.compile(r"buf\s*\(\s*QN\s*,\s*int_fwire_IQN\s*\)\s*;")

misses = []


def miss(text):
    misses.append(text)
    print(f"MISS: {text}", flush=True)


def run(command, log, timeout):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def write_netlist(odb, work, timeout):
    netlist = os.path.join(work, "netlist.v")
    script = os.path.join(work, "write_netlist.tcl")
    with open(script, "w") as output:
        output.write(f"read_db {{{odb}}}\nwrite_verilog {{{netlist}}}\n")
    status = run(["openroad", "-exit", "-no_init", "-threads", "1", script], os.path.join(work, "write_netlist.log"), timeout)
    if status is None:
        miss(f"openroad timed out writing the netlist of {odb}")
    elif status != 0 or not os.path.isfile(netlist):
        miss(f"openroad could not write the netlist of {odb}, see {work}/write_netlist.log")
    else:
        return netlist
    return None


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    modules = {}
    for body in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
        modules[body.group(1)] = body.group(2)
    return modules


def instances(body):
    # instances by statement
    found = []
    for statement in body.split(";"):
        match = re.match(r"\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, flags=re.S)
        if match and match.group(1) not in KEYWORDS:
            found.append((match.group(1), match.group(2).lstrip("\\"), match.group(3)))
    return found


def port_width(body, direction, name):
    match = re.search(rf"\b{direction}\s+(\[(\d+):(\d+)\]\s*)?{name}\s*[;,]", body)
    if not match:
        return 0
    if not match.group(1):
        return 1
    return abs(int(match.group(2)) - int(match.group(3))) + 1


def read_chains(path):
    chains = {}
    flops = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain" and len(fields) == 4 and fields[1].isdigit() and fields[3].isdigit() and fields[2] in CLOCKS:
            index = int(fields[1])
            if index in chains:
                miss(f"{path}:{number}: chain {index} listed twice")
                continue
            chains[index] = {"clock": fields[2], "length": int(fields[3]), "flops": []}
        elif fields[0] == "flop" and len(fields) == 5 and fields[1].isdigit() and fields[2].isdigit() and fields[4] in ("0", "1"):
            index, position, name, inversion = int(fields[1]), int(fields[2]), fields[3], int(fields[4])
            if index not in chains:
                miss(f"{path}:{number}: flop of chain {index} before its chain line")
            elif position != len(chains[index]["flops"]):
                miss(f"{path}:{number}: position {position} of chain {index}, expected {len(chains[index]['flops'])}")
            elif name in flops:
                miss(f"{path}:{number}: {name} is on chains {flops[name]} and {index}")
            else:
                chains[index]["flops"].append((name, inversion))
                flops[name] = index
        else:
            miss(f"{path}:{number}: unparsed line: {line.rstrip()}")

    if sorted(chains) != list(range(CHAINS)):
        miss(f"{path}: chains {sorted(chains)} listed, expected 0 to {CHAINS - 1}")
    for index, chain in sorted(chains.items()):
        if len(chain["flops"]) != chain["length"]:
            miss(f"{path}: chain {index} has length {chain['length']} but {len(chain['flops'])} flops")
        if chain["flops"]:
            chain["parity"] = (chain["flops"][-1][1] + 1) % 2
        else:
            chain["parity"] = 0
        if chain["parity"] != chain["length"] % 2:
            miss(f"{path}: chain {index} of length {chain['length']} ends at inversion {chain['parity']}")
    return chains, flops


def kit_blocks(files):
    modules = {}
    primitives = {}
    for path in files:
        text = open(path).read()
        for block in re.finditer(r"\bprimitive\s+(\w+).*?\bendprimitive\b", text, flags=re.S):
            primitives.setdefault(block.group(1), block.group(0))
        for block in re.finditer(r"\bmodule\s+(\w+).*?\bendmodule\b", text, flags=re.S):
            modules.setdefault(block.group(1), block.group(0))
    return modules, primitives


def macro_files(directory):
    found = {}
    for name in sorted(os.listdir(directory)):
        if not name.endswith((".sv", ".v")):
            continue
        path = os.path.join(directory, name)
        for module in re.findall(r"^\s*module\s+(\w+)", open(path).read(), flags=re.M):
            found[module] = path
    return found


def write_models(masters, kit, models_dir, work):
    modules, primitives = kit_blocks(kit)
    macros = macro_files(models_dir)
    cells = []
    sources = []
    for master, connected in sorted(masters.items()):
        cell = CELL.match(master)
        if PHYSICAL_ONLY.match(master):
            if connected:
                miss(f"physical-only cell {master} has connections in the netlist")
            cells.append(f"module {master};\nendmodule\n")
        elif cell:
            # the kit models only the RVT flavor; LVT and SLVT cells take its function
            text = modules.get(master) or modules.get(f"{cell.group(1)}_ASAP7_75t_R")
            if text is None:
                miss(f"no model for master {master}")
                continue
            text = re.sub(r"^module\s+\w+", f"module {master}", text)
            # zero-delay models race: a flip-flop whose clock passes more gates
            # than the data from the flip-flop before takes the new SI at its own
            # edge, so QN gets 10 ps
            if master.startswith("SDF"):
                text, count = QN_BUFFER.subn("buf #0.01 (QN, int_fwire_IQN);", text)
                if count != 1:
                    miss(f"model of {master} has no single QN buffer to delay")
            cells.append(f"`celldefine\n{text}\n`endcelldefine\n")
        elif master in macros:
            if macros[master] not in sources:
                sources.append(macros[master])
        else:
            miss(f"no model for master {master}")

    path = os.path.join(work, "cells.v")
    with open(path, "w") as output:
        output.write("`timescale 1ns / 10ps\n\n")
        for text in primitives.values():
            output.write(text + "\n\n")
        output.write("\n".join(cells))
    return [path] + sources


def write_pattern(path, cycles, seed):
    streams = []
    for index in range(CHAINS):
        generator = random.Random(seed * 1000 + index)
        streams.append("".join(generator.choice("01") for _ in range(cycles)))
    with open(path, "w") as output:
        for cycle in range(cycles):
            output.write("".join(streams[index][cycle] for index in reversed(range(CHAINS))) + "\n")
    return streams


def read_run(path, cycles, macro_sources):
    seen = {}
    shifted = None
    others = []
    assertions = 0
    after_assertion = False
    for line in open(path, errors="replace"):
        line = line.rstrip("\n")
        match = re.match(rf"^out (\d+) ([01xzXZ]{{{CHAINS}}})$", line)
        assertion = re.match(r"^(ERROR|WARNING): (\S+):\d+: ", line)
        if match:
            seen[int(match.group(1))] = match.group(2).lower()
        elif re.match(r"^shifted (\d+)$", line):
            shifted = int(line.split()[1])
        elif re.match(r"^\S+:\d+: \$finish called at \d+", line):
            pass
        elif assertion and assertion.group(2) in macro_sources:
            assertions += 1
            after_assertion = True
            continue
        elif after_assertion and re.match(r"^\s+Time: \d+\s+Scope: \S+$", line):
            pass
        elif line.strip():
            others.append(line)
        after_assertion = False
    if shifted != cycles:
        miss(f"the simulation ended without shifting {cycles} cycles")
    if sorted(seen) != list(range(cycles)):
        miss(f"the simulation printed scan_out for {len(seen)} of {cycles} cycles")
    outputs = ["".join(seen.get(cycle, "x" * CHAINS)[CHAINS - 1 - index] for cycle in range(cycles)) for index in range(CHAINS)]
    return outputs, others, assertions


def flip(bits):
    return bits.translate(str.maketrans("01", "10"))


def follows(output, stream, cycles):
    # lags that repeat the whole stream
    found = []
    for lag in range(cycles - SHORTEST_WINDOW + 1):
        window = output[lag:]
        head = stream[: cycles - lag]
        if window == head:
            found.append((lag, 0))
        elif window == flip(head):
            found.append((lag, 1))
    return found


def best_agreement(output, stream, cycles):
    best = (0, 0, 0)
    for lag in range(cycles - SHORTEST_WINDOW + 1):
        window = output[lag:]
        head = stream[: cycles - lag]
        same = sum(seen == sent for seen, sent in zip(window, head))
        flipped = sum(seen != sent and seen in "01" for seen, sent in zip(window, head))
        for parity, agree in ((0, same), (1, flipped)):
            share = agree / len(window)
            if share > best[0]:
                best = (share, lag, parity)
    return best


def main():
    parser = argparse.ArgumentParser(description="scan shift through every chain of a layout netlist")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="Verilog netlist of the layout")
    source.add_argument("--odb", help="OpenROAD database to write the netlist from")
    parser.add_argument("--chains", required=True, help="chain listing of flow/scan_stitch.tcl")
    parser.add_argument("--work", required=True, help="work folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    arguments = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    bench = os.path.join(root, "tb", "scan", "scan_shift_tb.sv")
    models_dir = os.path.join(root, "rtl", "models")
    kit_dir = os.path.join(arguments.platform, "verilog", "stdcell")
    kit = sorted(os.path.join(kit_dir, name) for name in os.listdir(kit_dir) if name.startswith("asap7sc7p5t_") and name.endswith(".v")) if os.path.isdir(kit_dir) else []
    started = time.monotonic()

    # inputs
    tools = ["iverilog", "vvp"] + (["openroad"] if arguments.odb else [])
    for tool in tools:
        if shutil.which(tool) is None:
            miss(f"no {tool} on PATH")
    for path in [arguments.chains, arguments.netlist or arguments.odb, bench]:
        if not os.path.isfile(path):
            miss(f"no file {path}")
    if not kit:
        miss(f"no cell models in {kit_dir}")
    if not os.path.isdir(models_dir):
        miss(f"no macro models in {models_dir}")
    if misses:
        return finish()

    netlist = arguments.netlist
    if arguments.odb:
        netlist = write_netlist(os.path.abspath(arguments.odb), work, arguments.timeout)
        if netlist is None:
            return finish()

    # netlist against listing
    chains, listed = read_chains(arguments.chains)
    modules = read_netlist(netlist)
    if TOP not in modules:
        return finish(f"no module {TOP} in {netlist}")
    masters = {}
    scan_flops = set()
    for module in modules.values():
        for master, name, connections in instances(module):
            if master in modules:
                continue
            masters[master] = masters.get(master, False) or bool(connections.strip())
            if master.startswith("SDF"):
                scan_flops.add(name)
    for direction, port in (("input", "scan_in"), ("output", "scan_out")):
        width = port_width(modules[TOP], direction, port)
        if width != CHAINS:
            miss(f"{port} of {TOP} is {width} bits wide, expected {CHAINS}")
    absent = sorted(set(listed) - scan_flops)
    if absent:
        miss(f"{len(absent)} listed flops are no scan flip-flops of the netlist, such as {' '.join(absent[:3])}")
    unlisted = sorted(scan_flops - set(listed))
    if unlisted:
        miss(f"{len(unlisted)} scan flip-flops of the netlist are on no listed chain, such as {' '.join(unlisted[:3])}")
    sources = write_models(masters, kit, models_dir, work)
    if misses:
        return finish()

    # build
    longest = max(chain["length"] for chain in chains.values())
    cycles = 2 * longest + EXTRA_CYCLES
    streams = write_pattern(os.path.join(work, "pattern.txt"), cycles, arguments.seed)
    simulation = os.path.join(work, "scan_shift.vvp")
    command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", simulation, bench, netlist] + sources
    status = run(command, os.path.join(work, "build.log"), arguments.timeout)
    built = time.monotonic()
    if status is None:
        return finish(f"iverilog timed out after {arguments.timeout} s")
    if status != 0:
        errors = [line.rstrip() for line in open(os.path.join(work, "build.log")) if "error" in line.lower()]
        for line in errors[:10]:
            print(line)
        return finish(f"iverilog exited with {status}, see {work}/build.log")

    # shift
    log = os.path.join(work, "run.log")
    status = run(["vvp", "-n", simulation, f"+pattern={work}/pattern.txt", f"+cycles={cycles}"], log, arguments.timeout)
    simulated = time.monotonic()
    if status is None:
        return finish(f"vvp timed out after {arguments.timeout} s")
    if status != 0:
        return finish(f"vvp exited with {status}, see {log}")
    outputs, others, assertions = read_run(log, cycles, sources[1:])
    if assertions:
        # the functional logic runs on the shifted data, so a macro may see
        # a read and a write of one row; that says nothing about the chains
        print(f"note: {assertions} assertions of the macro models during the shift, see {log}")
    for line in others[:10]:
        miss(f"simulator said: {line}")
    if len(others) > 10:
        miss(f"and {len(others) - 10} more lines, see {log}")

    # check each scan_out against its scan_in
    failed = 0
    for index in range(CHAINS):
        chain = chains[index]
        matches = follows(outputs[index], streams[index], cycles)
        if len(matches) == 1 and matches[0] == (chain["length"], chain["parity"]):
            verdict = "PASS"
        else:
            verdict = "FAIL"
            failed += 1
        measured = " or ".join(str(lag) for lag, _ in matches) if matches else "none"
        parity = " or ".join(str(parity) for _, parity in matches) if matches else "none"
        print(f"chain {index:2d} {chain['clock']:7s} length listed {chain['length']:4d} measured {measured:>4s}, "
              f"inversion listed {chain['parity']} measured {parity}: {verdict}")
        if verdict == "PASS":
            continue
        if not matches:
            sources_seen = [(other, lag, parity) for other in range(CHAINS) if other != index
                            for lag, parity in follows(outputs[index], streams[other], cycles)]
            if sources_seen:
                other, lag, parity = sources_seen[0]
                miss(f"scan_out[{index}] carries scan_in[{other}] after {lag} cycles, inversion {parity}")
            else:
                tail = outputs[index][chain["length"]:]
                unknown = sum(bit not in "01" for bit in tail)
                if unknown == len(tail):
                    detail = f"all {unknown} bits after the listed length are unknown"
                else:
                    share, lag, parity = best_agreement(outputs[index], streams[index], cycles)
                    detail = (f"at best {100 * share:.0f}% of bits agree, after {lag} cycles with inversion {parity}, "
                              f"and {unknown} of {len(tail)} bits after the listed length are unknown")
                miss(f"scan_out[{index}] follows scan_in[{index}] at no lag; {detail}")
        else:
            miss(f"scan_out[{index}] follows scan_in[{index}] after {measured} cycles, inversion {parity}; "
                 f"the listing has {chain['length']}, inversion {chain['parity']}")

    flops = sum(chain["length"] for chain in chains.values())
    print(f"{CHAINS - failed} passed, {failed} failed")
    print(f"times: build {built - started:.0f} s, shift of {cycles} cycles {simulated - built:.0f} s")
    if misses:
        print(f"scan-shift: FAIL, {failed} of {CHAINS} chains failed, {len(misses)} misses")
        return 1
    print(f"scan-shift: PASS, {CHAINS} chains of {flops} flops shift with their listed length and inversion")
    return 0


def finish(reason=None):
    if reason:
        miss(reason)
    if misses:
        print(f"scan-shift: FAIL, {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
