#!/usr/bin/env python3
import argparse
import collections
import os
import random
import re
import shutil
import subprocess
import sys
import time

CHAINS = 16
TOP = "cdeq_engine"
CLOCKS = ("clk", "cfg_clk")
EXTRA_CYCLES = 64
SHORTEST_WINDOW = 64
CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(L|R|SL)$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
QN_BUFFER = re.compile(r"buf\s*\(\s*QN\s*,\s*int_fwire_IQN\s*\)\s*;")
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)\s*\)")
ASSIGN = re.compile(r"\bassign\s+(\\\S+|[^=\s]+)\s*=\s*(\\\S+|[^;\s]+)\s*;")
CLOCK_BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")

BENCH = """`timescale 1ns / 10ps

module scan_shift_tb;

  localparam int CHAINS = @CHAINS@;
  localparam int MAX_CYCLES = 65536;

  logic              clk;
  logic              cfg_clk;
  logic              clk_pulse;
  logic              cfg_clk_pulse;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS+1:0] pattern [MAX_CYCLES];
  string             pattern_file;
  int                cycles;

  cdeq_engine dut (
    .clk       (clk),
    .cfg_clk   (cfg_clk),
    .rst_n     (1'b1),
    .cfg_rst_n (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("MISS: no +pattern= or +cycles= given");
      $finish;
    end
    if (cycles < 1 || cycles > MAX_CYCLES) begin
      $display("MISS: %0d cycles, at most %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $readmemb(pattern_file, pattern, 0, cycles - 1);

    // clock gates open on the first low phase
    clk = 1'bx;
    cfg_clk = 1'bx;
    scan_in = 'x;
    #0.5;
    clk = 1'b0;
    cfg_clk = 1'b0;

    // scan_in after the fall, scan_out before the rise, a clock not pulsed stays low
    for (int cycle = 0; cycle < cycles; cycle++) begin
      {clk_pulse, cfg_clk_pulse, scan_in} = pattern[cycle];
      #1.5 $display("out %0d %b", cycle, scan_out);
      #0.5;
      clk = clk_pulse;
      cfg_clk = cfg_clk_pulse;
      #2.5;
      clk = 1'b0;
      cfg_clk = 1'b0;
      #0.5;
    end
    $display("shifted %0d", cycles);
    $finish;
  end

endmodule
""".replace("@CHAINS@", str(CHAINS))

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
            chains[index] = {"listed": fields[2], "length": int(fields[3]), "flops": []}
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


def model_of(master, modules):
    # the kit models only the RVT flavor; LVT and SLVT cells take its function
    cell = CELL.match(master)
    if master in modules or not cell:
        return modules.get(master)
    return modules.get(f"{cell.group(1)}_ASAP7_75t_R")


def pin_directions(text):
    header = text[: text.index(";") + 1]
    body = text[len(header):]
    directions = {}
    for direction in ("input", "output"):
        for declaration in re.findall(rf"\b{direction}\s+([^;]*);", body):
            for pin in declaration.split(","):
                directions[pin.strip()] = direction
    return directions


def net_name(text):
    return text.strip().lstrip("\\")


def clock_drivers(body, modules):
    drivers = {}
    directions = {}
    for master, name, connections in instances(body):
        if master not in directions:
            model = model_of(master, modules)
            directions[master] = pin_directions(model) if model else {}
        pins = {pin: net_name(net) for pin, net in PIN.findall(connections)}
        for pin, net in pins.items():
            if directions[master].get(pin) == "output":
                drivers[net] = (master, name, pins, directions[master])
    for target, source in ASSIGN.findall(body):
        drivers[net_name(target)] = ("assign", None, {"A": net_name(source)}, {"A": "input"})
    return drivers


def trace_clock(net, drivers, known):
    # back through buffers, inverters and clock gates to a port
    path = []
    result = None
    while result is None:
        if net in CLOCKS:
            result = (net, None)
        elif net in known:
            result = known[net]
        elif net in path:
            result = (None, f"net {net} lies on a loop")
        elif net not in drivers:
            result = (None, f"net {net} has no driver")
        else:
            path.append(net)
            master, name, pins, directions = drivers[net]
            stem = CELL.match(master).group(1) if CELL.match(master) else master
            inputs = [pin for pin, direction in directions.items() if direction == "input"]
            if CLOCK_GATE.match(stem):
                net = pins.get("CLK")
            elif master == "assign" or (CLOCK_BUFFER.match(stem) and len(inputs) == 1):
                net = pins.get(inputs[0])
            else:
                result = (None, f"net {net} comes from {master} {name}")
            if net is None:
                result = (None, f"{master} {name} has its clock input open")
    for each in path:
        known[each] = result
    return result


def chain_clocks(chains, clock_of):
    for index, chain in sorted(chains.items()):
        counts = collections.Counter(clock_of.get(name) for name, _ in chain["flops"])
        traced = {clock: counts[clock] for clock in CLOCKS if counts[clock]}
        if not traced:
            miss(f"chain {index} has no flip-flop whose clock traces to a port")
            continue
        chain["clock"] = max(traced, key=lambda clock: (traced[clock], clock == chain["listed"]))
        if len(traced) > 1:
            other = next(clock for clock in traced if clock != chain["clock"])
            example = next(name for name, _ in chain["flops"] if clock_of.get(name) == other)
            miss(f"chain {index} mixes the clocks: {traced[chain['clock']]} flops on {chain['clock']} "
                 f"and {traced[other]} on {other}, such as {example}")
        if chain["clock"] != chain["listed"]:
            miss(f"chain {index} is listed on {chain['listed']} but its flops are on {chain['clock']}")


def write_models(masters, modules, primitives, models_dir, work):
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
            text = model_of(master, modules)
            if text is None:
                miss(f"no model for master {master}")
                continue
            text = re.sub(r"^module\s+\w+", f"module {master}", text)

            # icarus runs without specify, so the timing part only adds events;
            # the delayed copies that its timing checks drove become buffers
            timing = re.search(r"\n\s*// Timing\b.*?\bendspecify\b", text, flags=re.S)
            if timing:
                inputs = [pin for pin, direction in pin_directions(text).items() if direction == "input"]
                copies = "".join(f"\tbuf (delayed_{pin}, {pin});\n" for pin in inputs
                                 if re.search(rf"\bdelayed_{pin}\b", text[: timing.start()]))
                text = text[: timing.start()] + "\n" + copies + text[timing.end():]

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


def own_cycles(pulses, clock):
    return [cycle for cycle, pulsed in enumerate(pulses) if pulsed == clock]


def hold_start(own):
    return next((step for step in range(1, len(own)) if own[step] != own[step - 1] + 1), len(own))


def plan(chains):
    # each clock shifts in two halves around a half of the other clock, so
    # the clk chains hold through the first cfg_clk half and the cfg_clk
    # chains through the second clk half
    longest = {clock: max((chain["length"] for chain in chains.values() if chain["clock"] == clock), default=0)
               for clock in CLOCKS}
    halves = [(clock, longest[clock] + EXTRA_CYCLES // 2) for clock in CLOCKS]
    pulses = []
    for _ in range(2):
        for clock, cycles in halves:
            pulses += [clock] * cycles
    return pulses


def write_pattern(path, pulses, seed):
    streams = []
    for index in range(CHAINS):
        generator = random.Random(seed * 1000 + index)
        streams.append("".join(generator.choice("01") for _ in pulses))
    with open(path, "w") as output:
        for cycle, pulsed in enumerate(pulses):
            clocks = "".join("1" if clock == pulsed else "0" for clock in CLOCKS)
            output.write(clocks + "".join(streams[index][cycle] for index in reversed(range(CHAINS))) + "\n")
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
    parser.add_argument("--chains", required=True, help="chain listing of flow/scan_stitch.tcl or flow/scan_restitch.tcl")
    parser.add_argument("--work", required=True, help="work folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    arguments = parser.parse_args()

    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    models_dir = os.path.join(root, "rtl", "models")
    kit_dir = os.path.join(arguments.platform, "verilog", "stdcell")
    kit = sorted(os.path.join(kit_dir, name) for name in os.listdir(kit_dir) if name.startswith("asap7sc7p5t_") and name.endswith(".v")) if os.path.isdir(kit_dir) else []
    started = time.monotonic()

    # inputs
    tools = ["iverilog", "vvp"] + (["openroad"] if arguments.odb else [])
    for tool in tools:
        if shutil.which(tool) is None:
            miss(f"no {tool} on PATH")
    for path in [arguments.chains, arguments.netlist or arguments.odb]:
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
    for clock in CLOCKS:
        if port_width(modules[TOP], "input", clock) != 1:
            miss(f"{TOP} has no input {clock}")
    absent = sorted(set(listed) - scan_flops)
    if absent:
        miss(f"{len(absent)} listed flops are no scan flip-flops of the netlist, such as {' '.join(absent[:3])}")
    unlisted = sorted(scan_flops - set(listed))
    if unlisted:
        miss(f"{len(unlisted)} scan flip-flops of the netlist are on no listed chain, such as {' '.join(unlisted[:3])}")
    modules_of_kit, primitives = kit_blocks(kit)
    sources = write_models(masters, modules_of_kit, primitives, models_dir, work)
    if misses:
        return finish()

    # clock of each chain, traced in the netlist
    drivers = clock_drivers(modules[TOP], modules_of_kit)
    clock_pins = {}
    for master, name, connections in instances(modules[TOP]):
        if master.startswith("SDF"):
            clock_pins[name] = dict(PIN.findall(connections)).get("CLK")
    known = {}
    clock_of = {}
    untraced = []
    for name in sorted(listed):
        if clock_pins.get(name) is None:
            untraced.append((name, f"no CLK connection in {TOP}"))
            continue
        clock, reason = trace_clock(net_name(clock_pins[name]), drivers, known)
        if clock:
            clock_of[name] = clock
        else:
            untraced.append((name, reason))
    counts = collections.Counter(clock_of.values())
    print("clocks traced: " + ", ".join(f"{counts[clock]} scan flip-flops on {clock}" for clock in CLOCKS))
    if untraced:
        name, reason = untraced[0]
        miss(f"{len(untraced)} scan flip-flops have a clock that does not trace to a port through buffers, "
             f"inverters and clock gates, such as {name}: {reason}")

    # a chain that mixes the clocks still shifts, on the clock of most of its
    # flip-flops, so that the simulation shows what the mix does
    chain_clocks(chains, clock_of)
    if any("clock" not in chain for chain in chains.values()):
        return finish()

    # build
    pulses = plan(chains)
    cycles = len(pulses)
    streams = write_pattern(os.path.join(work, "pattern.txt"), pulses, arguments.seed)
    bench = os.path.join(work, "scan_shift_tb.sv")
    with open(bench, "w") as output:
        output.write(BENCH)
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
    phases = []
    for cycle, pulsed in enumerate(pulses):
        if cycle == 0 or pulsed != pulses[cycle - 1]:
            phases.append([pulsed, 0])
        phases[-1][1] += 1
    print("shift: " + ", then ".join(f"{count} cycles of {clock}" for clock, count in phases) + ", the other clock held low")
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

    # each scan_out against its scan_in on the chain's own clock edges
    failed = 0
    for index in range(CHAINS):
        chain = chains[index]
        clock = chain["clock"]
        other = next(each for each in CLOCKS if each != clock)
        length, parity = chain["length"], chain["parity"]
        own = own_cycles(pulses, clock)
        sent = "".join(streams[index][cycle] for cycle in own)
        seen = "".join(outputs[index][cycle] for cycle in own)
        matches = follows(seen, sent, len(own))

        # hold while the other clock shifts
        split = hold_start(own)
        loaded = sent[split - length: split]
        expected = flip(loaded) if parity else loaded
        changed = sum(out != bit for out, bit in zip(seen[split: split + length], expected))
        held = outputs[index][own[split - 1] + 1: own[split] + 1]
        moved = sum(bit != held[0] for bit in held)
        gap = own[split] - own[split - 1] - 1

        shifts = len(matches) == 1 and matches[0] == (length, parity)
        holds = changed == 0 and moved == 0
        verdict = "PASS" if shifts and holds else "FAIL"
        failed += verdict == "FAIL"
        measured = " or ".join(str(lag) for lag, _ in matches) if matches else "none"
        inversion = " or ".join(str(each) for _, each in matches) if matches else "none"
        print(f"chain {index:2d} {clock:7s} length listed {length:4d} measured {measured:>4s}, "
              f"inversion listed {parity} measured {inversion}, "
              f"held through {gap} {other} cycles with {length - changed:4d} of {length:4d} bits kept: {verdict}")

        if not holds:
            miss(f"chain {index} on {clock}: {changed} of {length} bits loaded before the {other} shift came out changed, "
                 f"and scan_out[{index}] moved in {moved} of {len(held)} cycles of the hold")
        if shifts:
            continue
        if not matches:
            sources_seen = [(source, lag, each) for source in range(CHAINS) if source != index
                            for lag, each in follows(seen, "".join(streams[source][cycle] for cycle in own), len(own))]
            if sources_seen:
                source, lag, each = sources_seen[0]
                miss(f"scan_out[{index}] carries scan_in[{source}] after {lag} cycles, inversion {each}")
            else:
                tail = seen[length:]
                unknown = sum(bit not in "01" for bit in tail)
                if unknown == len(tail):
                    detail = f"all {unknown} bits after the listed length are unknown"
                else:
                    share, lag, each = best_agreement(seen, sent, len(own))
                    detail = (f"at best {100 * share:.0f}% of bits agree, after {lag} cycles with inversion {each}, "
                              f"and {unknown} of {len(tail)} bits after the listed length are unknown")
                miss(f"scan_out[{index}] follows scan_in[{index}] at no lag; {detail}")
        else:
            miss(f"scan_out[{index}] follows scan_in[{index}] after {measured} cycles, inversion {inversion}; "
                 f"the listing has {length}, inversion {parity}")

    flops = sum(chain["length"] for chain in chains.values())
    print(f"{CHAINS - failed} passed, {failed} failed")
    print(f"times: build {built - started:.0f} s, shift of {cycles} cycles {simulated - built:.0f} s")
    if misses:
        print(f"scan-shift: FAIL, {failed} of {CHAINS} chains failed, {len(misses)} misses")
        return 1
    print(f"scan-shift: PASS, {CHAINS} chains of {flops} flops shift on their own clock with their listed length "
          f"and inversion, and hold while the other clock shifts")
    return 0


def finish(reason=None):
    if reason:
        miss(reason)
    if misses:
        print(f"scan-shift: FAIL, {len(misses)} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
