#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of a placed netlist and compare it with the trace."""

import argparse
import collections
import glob
import os
import random
import re
import subprocess
import sys
import time

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PERIOD_NS = 10
SAMPLE_NS = 4                          # before the rising edge at 5 ns
FLOP_DELAY_NS = 0.1                    # clock to output
SCAN_FLOP = re.compile(r"SDF[HL]x\d+_ASAP7_75t_")
LOCKUP = re.compile(r"D[HL]Lx\d+_ASAP7_75t_")
BUFFER = re.compile(r"(BUF|HB\d)\w*_ASAP7_75t_")
INVERTER = re.compile(r"INVx\w*_ASAP7_75t_")
AND_GATE = re.compile(r"AND\d+x\d+_ASAP7_75t_")
SEQUENTIAL = re.compile(r"(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_R$")
STATEMENT = re.compile(r"^\s*(\\\S+|\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+?)\s*$", re.S)


def fail(message):
    print(f"SCAN SHIFT FAIL: {message}")
    sys.exit(1)


def net_name(text):
    return text.strip()


# NETLIST
class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        header = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, re.S)
        if not header:
            fail(f"{path} holds no module")
        self.name = header.group(1)
        body = text[header.end():text.index("endmodule", header.end())]
        self.ports = {}                # name -> (direction, width)
        self.ranges = {}               # name -> (high, low), None for a scalar
        self.flat = False
        self.instances = {}            # name -> (master, {pin: net or [nets]})
        self.aliases = []              # (target, source) from assign statements
        self.head = text[:header.end()]
        self.statements = []           # (instance name or None, text)
        for statement in body.split(";"):
            if not statement.strip():
                continue
            self.statements.append((None, statement))
            declaration = DECLARATION.match(statement)
            if declaration:
                direction, _, high, low, names = declaration.groups()
                width = abs(int(high) - int(low)) + 1 if high else 1
                for name in names.split(","):
                    self.ports[name.strip()] = (direction, width)
                    self.ranges[name.strip()] = (int(high), int(low)) if high else None
                continue
            if re.match(r"^\s*wire\b", statement):
                continue
            assign = re.match(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*$", statement, re.S)
            if assign:
                self.aliases.append((net_name(assign.group(1)), net_name(assign.group(2))))
                continue
            instance = STATEMENT.match(statement)
            if not instance:
                fail(f"cannot read the statement '{statement.strip()[:80]}'")
            master, name, connections = instance.groups()
            pins = {}
            for pin, net in CONNECTION.findall(connections):
                net = net.strip()
                if net.startswith("{"):
                    pins[pin] = [net_name(item) for item in re.findall(r"\\\S+\s|[^\s,{}]+", net[1:-1])]
                elif net:
                    pins[pin] = net_name(net)
            self.instances[net_name(name)] = (master, pins)
            self.statements[-1] = (net_name(name), statement)

    def write(self, path, kept):
        if self.flat:
            self.write_flat(path, kept)
            return
        with open(path, "w") as handle:
            handle.write(self.head)
            for name, statement in self.statements:
                if name is None or name in kept:
                    handle.write(statement + ";")
            handle.write("\nendmodule\n")

    def write_flat(self, path, kept):
        # Nets of the inlined blocks are left to implicit declaration.
        with open(path, "w") as handle:
            handle.write(f"module {self.name} ({', '.join(self.ports)});\n")
            for port, (direction, _) in self.ports.items():
                bits = self.ranges.get(port)
                handle.write(f"  {direction} {f'[{bits[0]}:{bits[1]}] ' if bits else ''}{port};\n")
            for target, source in self.aliases:
                handle.write(f"  assign {written(target)} = {written(source)};\n")
            for name in kept:
                master, pins = self.instances[name]
                connections = []
                for pin, net in pins.items():
                    if isinstance(net, list):
                        connections.append(f".{pin}({{{', '.join(written(item) for item in net)}}})")
                    else:
                        connections.append(f".{pin}({written(net)})")
                handle.write(f"  {master} {written(name)} ({', '.join(connections)});\n")
            handle.write("endmodule\n")

    def inline(self, master, block):
        # Replace every instance of master by the cells of block, named and netted under the
        # instance's name. Block ports take the nets that the instance connects.
        for name, (other, pins) in list(self.instances.items()):
            if other != master:
                continue
            del self.instances[name]
            outer = {}
            for port, (_, width) in block.ports.items():
                net = pins.get(port)
                if net is None:
                    continue
                bits = net if isinstance(net, list) else bus_bits(net, width)
                if block.ranges.get(port) is None:
                    outer[port] = bits[0]
                    continue
                high, low = block.ranges[port]
                for index, bit in enumerate(range(high, low - 1, -1) if high >= low else range(high, low + 1)):
                    outer[f"{port}[{bit}]"] = bits[index]

            prefix = "\\" + name.lstrip("\\") + "/"

            def mapped(net):
                if net in outer:
                    return outer[net]
                if re.fullmatch(r"\d+'[bhd]\w+", net):
                    return net
                return prefix + net.lstrip("\\")

            for cell, (cell_master, cell_pins) in block.instances.items():
                renamed = {pin: [mapped(item) for item in net] if isinstance(net, list) else mapped(net)
                           for pin, net in cell_pins.items()}
                self.instances[prefix + cell.lstrip("\\")] = (cell_master, renamed)
            for target, source in block.aliases:
                self.aliases.append((mapped(target), mapped(source)))
        self.flat = True


def written(net):
    return net + " " if net.startswith("\\") else net


def bus_bits(net, width):
    # A bus slice such as name[7:4], most significant bit first.
    slice_match = re.fullmatch(r"(\S+)\[(\d+):(\d+)\]", net)
    if slice_match:
        base, high, low = slice_match.group(1), int(slice_match.group(2)), int(slice_match.group(3))
        step = -1 if high >= low else 1
        return [f"{base}[{bit}]" for bit in range(high, low + step, step)]
    if width == 1:
        return [net]
    return [f"{net}[{bit}]" for bit in range(width - 1, -1, -1)]


# KIT MODELS
def kit_models(directory):
    models = {}
    for path in sorted(glob.glob(os.path.join(directory, "asap7sc7p5t_*.v"))):
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\(([^)]*)\);(.*?)\bendmodule", text, re.S):
            outputs = set()
            for declaration in re.findall(r"\boutput\s+([^;]+);", match.group(3)):
                outputs.update(name.strip() for name in declaration.split(","))
            pins = [name.strip() for name in match.group(2).split(",")]
            models[match.group(1)] = (pins, outputs)
    return models


def model_name(master):
    return re.sub(r"_ASAP7_75t_(L|SL|R)$", "_ASAP7_75t_R", master)


# CONNECTIVITY
def connectivity(netlist, models):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in netlist.instances.items():
        outputs = models.get(model_name(master), ([], set()))[1]
        for pin, net in pins.items():
            for single in net if isinstance(net, list) else [net]:
                if pin in outputs:
                    drivers[single] = (name, pin)
                else:
                    loads[single].append((name, pin))
    for target, source in netlist.aliases:
        loads[source].append(("=" + target, "A"))
        drivers[target] = ("=" + source, "Y")
    return drivers, loads


def shift_cone(netlist, drivers, outputs):
    # Cells that can reach the scan outputs in shift mode. Scan flop D pins and clock gate enables
    # are cut, because scan_en masks them. A cut that mattered leaves an X at scan_out, which fails.
    kept = set()
    pending = list(outputs)
    seen = set(pending)
    while pending:
        driver = drivers.get(pending.pop())
        if not driver:
            continue
        name = driver[0]
        if name.startswith("="):
            inputs = [name[1:]]
        else:
            if name in kept:
                continue
            kept.add(name)
            master, pins = netlist.instances[name]
            inputs = []
            for pin, net in pins.items():
                if (SCAN_FLOP.match(master) and pin == "D") or (master.startswith("ICG") and pin == "ENA"):
                    continue
                inputs += net if isinstance(net, list) else [net]
        for net in inputs:
            if net not in seen:
                seen.add(net)
                pending.append(net)
    return kept


# CHAIN TRACE
def held_high(netlist, loads, ports):
    # Nets at 1 in shift mode: the given ports and their buffered and twice inverted copies.
    level = {port: 1 for port in ports}
    pending = list(ports)
    while pending:
        net = pending.pop()
        for name, pin in loads.get(net, []):
            if name.startswith("="):
                target, value = name[1:], level[net]
            else:
                master, pins = netlist.instances[name]
                if BUFFER.match(master) and pin == "A":
                    target, value = pins.get("Y"), level[net]
                elif INVERTER.match(master) and pin == "A":
                    target, value = pins.get("Y"), 1 - level[net]
                else:
                    continue
            if target and target not in level:
                level[target] = value
                pending.append(target)
    return {net for net, value in level.items() if value == 1}


def trace_chains(netlist, loads, chains, input_port, output_port, enables=frozenset()):

    def next_stage(net):
        # Follow buffers and inverters to the scan inputs, latches and ports that the net feeds.
        found = []
        pending = [(net, 0)]
        seen = {net}
        while pending:
            current, inverted = pending.pop()
            if re.fullmatch(rf"{output_port}\[\d+\]", current):
                found.append(("port", current, inverted))
            stages = []
            for name, pin in loads.get(current, []):
                if name.startswith("="):
                    stages.append((name[1:], inverted))
                    continue
                master, pins = netlist.instances[name]
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", name, inverted))
                elif LOCKUP.match(master) and pin == "D":
                    found.append(("latch", name, inverted))
                elif BUFFER.match(master) and pin == "A":
                    stages.append((pins.get("Y"), inverted))
                elif INVERTER.match(master) and pin == "A":
                    stages.append((pins.get("Y"), inverted ^ 1))
                elif AND_GATE.match(master) and pin != "Y" and all(
                        net in enables for other, net in pins.items() if other not in (pin, "Y")):
                    stages.append((pins.get("Y"), inverted))
            for stage in stages:
                if stage[0] not in seen:
                    seen.add(stage[0])
                    pending.append(stage)
        return found

    errors = []
    results = {}
    on_chain = {}
    for chain in chains:
        net = f"{input_port}[{chain}]"
        flops = []
        parity = 0
        latch = None
        while True:
            found = next_stage(net)
            where = f"after {flops[-1]}" if flops else f"at {net}"
            if len(found) != 1:
                targets = ", ".join(item[1] for item in found) or "nothing"
                errors.append(f"chain {chain} has {len(flops)} flops and then {where} reaches {targets}, "
                              "where exactly one scan input, lockup latch or scan_out is expected")
                break
            kind, name, inverted = found[0]
            parity ^= inverted
            if kind == "port":
                if name != f"{output_port}[{chain}]":
                    errors.append(f"chain {chain} ends on {name}")
                break
            if name in on_chain or name == latch:
                errors.append(f"chain {chain} meets {name} a second time (already in chain {on_chain.get(name, chain)})")
                break
            if kind == "latch":
                if latch:
                    errors.append(f"chain {chain} passes a second lockup latch {name}")
                    break
                latch = name
                net = netlist.instances[name][1].get("Q")
                continue
            if latch:
                errors.append(f"chain {chain} continues with flop {name} after lockup latch {latch}")
                break
            on_chain[name] = chain
            flops.append(name)
            parity ^= 1
            net = netlist.instances[name][1].get("QN")
        results[chain] = (flops, parity, latch)

    every_flop = [name for name, (master, _) in netlist.instances.items() if SCAN_FLOP.match(master)]
    missed = [name for name in every_flop if name not in on_chain]
    if missed:
        errors.append(f"{len(missed)} of {len(every_flop)} scan flops are on no chain, such as {', '.join(missed[:3])}")
    return results, errors, len(every_flop)


# NETLIST FROM A DATABASE
def write_netlist(database, path):
    env = dict(os.environ, SCAN_ODB=os.path.abspath(database), SCAN_NETLIST=path)
    run = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit",
                          os.path.join(REPO, "scripts", "scan_netlist.tcl")],
                         env=env, capture_output=True, text=True)
    if run.returncode != 0 or not os.path.exists(path):
        print(run.stdout[-2000:], run.stderr[-2000:])
        fail(f"openroad could not write the netlist of {database}")
    return path


# SIMULATION FILES
def write_cell_models(netlist, models, path, black_boxes):
    masters = sorted({master for master, _ in netlist.instances.values()})
    lines = ["`timescale 1ns/10ps", ""]
    for master in masters:
        if master in black_boxes:
            widths = {}
            for _, (other, pins) in netlist.instances.items():
                if other == master:
                    for pin, net in pins.items():
                        widths[pin] = len(net) if isinstance(net, list) else 1
            ports = ", ".join(widths)
            lines.append(f"module {master} ({ports});")
            for pin, width in widths.items():
                lines.append(f"  input [{width - 1}:0] {pin};" if width > 1 else f"  input {pin};")
            lines += ["endmodule", ""]
            continue
        model = model_name(master)
        if model not in models:
            if re.match(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7", master):
                lines += [f"module {master} ();", "endmodule", ""]
                continue
            fail(f"no simulation model for {master}")
        pins, outputs = models[model]
        lines.append(f"module {master} ({', '.join(pins)});")
        for pin in pins:
            lines.append(f"  {'output' if pin in outputs else 'input'} {pin};")
        # Flop and latch outputs are delayed, because the kit models have none. A flop behind a clock
        # gate or clock buffer sees its edge a few delta cycles late and would otherwise take the new value.
        delayed = bool(SEQUENTIAL.match(model))
        for pin in pins:
            if delayed and pin in outputs:
                lines.append(f"  wire {pin}_cell;")
                lines.append(f"  assign #{FLOP_DELAY_NS} {pin} = {pin}_cell;")
        connections = ", ".join(f".{pin}({pin}_cell)" if delayed and pin in outputs else f".{pin}({pin})" for pin in pins)
        lines += [f"  {model} kit_cell ({connections});", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def write_testbench(netlist, path, cycles, stimulus_path, response_path):
    connections = []
    for port, (direction, width) in netlist.ports.items():
        if port in ("scan_in", "scan_out", "clk"):
            connections.append(f".{port}({port})")
        elif direction == "input":
            level = "1'b1" if port in ("scan_en", "test_mode") else "1'b0"
            connections.append(f".{port}({{{width}{{{level}}}}})")
    in_width = netlist.ports["scan_in"][1]
    out_width = netlist.ports["scan_out"][1]
    text = f"""`timescale 1ns/10ps
module scan_shift_tb;
  reg clk = 1'b0;
  reg [{in_width - 1}:0] scan_in = 0;
  wire [{out_width - 1}:0] scan_out;
  reg [{in_width - 1}:0] stimulus [0:{cycles - 1}];
  integer cycle;
  integer response;

  {netlist.name} dut ({", ".join(connections)});

  initial begin
    $readmemb("{stimulus_path}", stimulus);
    response = $fopen("{response_path}", "w");
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = stimulus[cycle];
      #{SAMPLE_NS};
      $fwrite(response, "%b\\n", scan_out);
      #{PERIOD_NS / 2 - SAMPLE_NS} clk = 1'b1;
      #{PERIOD_NS / 2} clk = 1'b0;
    end
    $fclose(response);
    $finish;
  end
endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)


# COMPARISON
def column(lines, bit, width):
    return [line[width - 1 - bit] if len(line) == width else "x" for line in lines]


def best_fit(sent, seen, cycles):
    # The delay and inversion under which the response agrees most with the stimulus.
    best = (0.0, 0, 0)
    for delay in range(1, cycles - 32):
        for inversion in (0, 1):
            agree = sum(1 for index in range(delay, cycles)
                        if seen[index] == str(sent[index - delay] ^ inversion))
            share = agree / (cycles - delay)
            if share > best[0]:
                best = (share, delay, inversion)
    return best


def parse_chains(text):
    chains = []
    for part in filter(None, text.split(",")):
        if "-" in part:
            low, high = part.split("-")
            chains += range(int(low), int(high) + 1)
        else:
            chains.append(int(part))
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="database to write the netlist from")
    source.add_argument("--netlist", help="netlist written before")
    parser.add_argument("--chains", required=True, help="scan port indices, such as 0-3 or 32,33")
    parser.add_argument("--out", required=True)
    parser.add_argument("--lockup-latch", nargs="?", const="all",
                        help="chains that must end in a lockup latch, every chain if no list is given")
    parser.add_argument("--black-box", action="append", default=[], help="master simulated as an empty module")
    parser.add_argument("--macro", action="append", default=[],
                        help="MASTER=DATABASE or MASTER=NETLIST, inlined at every instance of MASTER")
    parser.add_argument("--models", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--whole-netlist", action="store_true", help="simulate every cell, not only the shift cone")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--observed", type=int, default=128, help="bits compared after the longest chain is full")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    out = os.path.abspath(args.out)
    start = time.time()

    # Netlist
    netlist_path = args.netlist
    if args.odb:
        netlist_path = write_netlist(args.odb, os.path.join(out, "netlist.v"))
    netlist = Netlist(netlist_path)
    for macro in args.macro:
        master, _, source = macro.partition("=")
        if not source or not any(other == master for other, _ in netlist.instances.values()):
            fail(f"--macro {macro} names no master instantiated in {netlist.name}")
        if source.endswith(".odb"):
            source = write_netlist(source, os.path.join(out, f"{master}.v"))
        block = Netlist(source)
        if block.name != master:
            fail(f"{source} holds {block.name}, not {master}")
        netlist.inline(master, block)
        print(f"{master} inlined from {source}")
    models = kit_models(args.models)
    if not models:
        fail(f"no cell models in {args.models}")
    for port in ("clk", "scan_en", "test_mode", "scan_in", "scan_out"):
        if port not in netlist.ports:
            fail(f"{netlist.name} has no port {port}")

    # Trace
    chains = parse_chains(args.chains)
    drivers, loads = connectivity(netlist, models)
    enables = held_high(netlist, loads, ["scan_en", "test_mode"])
    traced, errors, flop_count = trace_chains(netlist, loads, chains, "scan_in", "scan_out", enables)
    latched = set(chains if args.lockup_latch == "all" else parse_chains(args.lockup_latch or ""))
    for chain in chains:
        flops, parity, latch = traced[chain]
        ending = f"lockup latch {latch}" if latch else "no lockup latch"
        print(f"chain {chain}: {len(flops)} flops, {'inverting' if parity else 'not inverting'}, {ending}")
        if chain in latched and not latch:
            errors.append(f"chain {chain} does not end in a lockup latch")
        elif chain in latched and not netlist.instances[latch][0].startswith("DLL"):
            errors.append(f"chain {chain} ends in {latch}, which is open while the clock is high, "
                          "not while it is low")
    print(f"{sum(len(traced[chain][0]) for chain in chains)} of {flop_count} scan flops traced "
          f"in {len(chains)} chains of {netlist.name}")

    # Stimulus
    longest = max(len(traced[chain][0]) for chain in chains)
    cycles = longest + args.observed
    width = netlist.ports["scan_in"][1]
    out_width = netlist.ports["scan_out"][1]
    generator = random.Random(args.seed)
    sent = {chain: [generator.randint(0, 1) for _ in range(cycles)] for chain in chains}
    stimulus_path = os.path.join(out, "stimulus.mem")
    with open(stimulus_path, "w") as handle:
        for cycle in range(cycles):
            bits = ["0"] * width
            for chain in chains:
                bits[width - 1 - chain] = str(sent[chain][cycle])
            handle.write("".join(bits) + "\n")

    # Simulation
    cells_path = os.path.join(out, "cells.v")
    bench_path = os.path.join(out, "scan_shift_tb.v")
    response_path = os.path.join(out, "response.txt")
    program = os.path.join(out, "scan_shift.vvp")
    simulated_path = netlist_path
    if args.whole_netlist and netlist.flat:
        simulated_path = os.path.join(out, "flat.v")
        netlist.write(simulated_path, list(netlist.instances))
    if not args.whole_netlist:
        kept = shift_cone(netlist, drivers, [f"scan_out[{chain}]" for chain in chains])
        simulated_path = os.path.join(out, "shift_cone.v")
        netlist.write(simulated_path, kept)
        print(f"{len(kept)} of {len(netlist.instances)} cells in the shift cone of the chains")
    write_cell_models(netlist, models, cells_path, set(args.black_box))
    write_testbench(netlist, bench_path, cycles, stimulus_path, response_path)
    kit_files = sorted(glob.glob(os.path.join(args.models, "asap7sc7p5t_*.v")))
    if os.path.exists(response_path):
        os.remove(response_path)
    compile_run = subprocess.run(["iverilog", "-g2012", "-o", program, "-s", "scan_shift_tb",
                                  bench_path, cells_path, simulated_path] + kit_files,
                                 capture_output=True, text=True)
    with open(os.path.join(out, "compile.log"), "w") as handle:
        handle.write(compile_run.stdout + compile_run.stderr)
    if compile_run.returncode != 0:
        print(compile_run.stderr[-3000:])
        fail("iverilog could not compile the netlist")
    simulate = subprocess.run(["vvp", "-n", program], capture_output=True, text=True, cwd=out)
    with open(os.path.join(out, "simulate.log"), "w") as handle:
        handle.write(simulate.stdout + simulate.stderr)
    if simulate.returncode != 0 or not os.path.exists(response_path):
        fail("the simulation did not finish, see simulate.log")
    with open(response_path) as handle:
        response = [line.strip().lower() for line in handle]
    if len(response) != cycles:
        fail(f"the simulation gave {len(response)} of {cycles} samples")

    # Comparison
    for chain in chains:
        flops, parity, _ = traced[chain]
        length = len(flops)
        seen = column(response, chain, out_width)
        misses = [cycle for cycle in range(length, cycles)
                  if seen[cycle] != str(sent[chain][cycle - length] ^ parity)]
        if not misses:
            print(f"chain {chain}: {cycles - length} bits out of scan_out[{chain}] as predicted")
            continue
        first = misses[0]
        errors.append(f"chain {chain}: {len(misses)} of {cycles - length} bits differ from the prediction, "
                      f"first at cycle {first} (expected {sent[chain][first - length] ^ parity}, got {seen[first]})")
        share, delay, inversion = best_fit(sent[chain], seen, cycles)
        if share > 0.9:
            errors.append(f"chain {chain}: the response fits a chain of {delay} flops, "
                          f"{'inverting' if inversion else 'not inverting'}, in {100 * share:.0f}% of its bits")
        else:
            errors.append(f"chain {chain}: the response fits no chain length, "
                          f"{seen.count('x') + seen.count('z')} of {cycles} bits were unknown")

    print(f"{cycles} shift cycles, {time.time() - start:.0f} s in all")
    if errors:
        for error in errors:
            print(f"ERROR {error}")
        fail(f"{len(errors)} error{'s' if len(errors) > 1 else ''} in {netlist.name}")
    print(f"SCAN SHIFT PASS: {netlist.name}, chains {args.chains}")


if __name__ == "__main__":
    main()
