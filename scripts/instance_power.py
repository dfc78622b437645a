#!/usr/bin/env python3
"""Power of every copy of the tile from its own gate-level activity in the block's workload."""

import argparse
import concurrent.futures
import csv
import glob
import json
import os
import re
import subprocess
import sys
import tomllib

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_MODELS = os.path.join(FLOW_HOME, "platforms/asap7/verilog/stdcell")
KIT_LIBS = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
KIT_PARTS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"^(\s*)(\w+)_ASAP7_75t_(R|L|SL)\s", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
FIGURE = re.compile(r"^FIGURE (\w+) (\S+)$", re.M)

# On the kit's flop models, which are UDP tables, the workload fails under Verilator with reflected
# commands one behind. Flops and latches are therefore simulated as the processes below, with the
# Liberty function of the kit's cells.
BEHAVIOURS = {
    "DFFHQN": ("always_ff @(posedge CLK)", "QN <= ~D;"),
    "DFFHQ": ("always_ff @(posedge CLK)", "Q <= D;"),
    "DFFLQN": ("always_ff @(negedge CLK)", "QN <= ~D;"),
    "DFFLQ": ("always_ff @(negedge CLK)", "Q <= D;"),
    "SDFH": ("always_ff @(posedge CLK)", "QN <= ~(SE ? SI : D);"),
    "SDFL": ("always_ff @(negedge CLK)", "QN <= ~(SE ? SI : D);"),
    "DHL": ("always_latch", "if (CLK) Q = D;"),
    "DLL": ("always_latch", "if (!CLK) Q = D;"),
}
SIM_SECONDS = 3600
STA_SECONDS = 3600


def fail(message):
    print(f"INSTANCE POWER FAIL: {message}")
    sys.exit(1)


def need(path, what):
    if not os.path.isfile(path):
        fail(f"{what} missing: {path}")
    return path


def need_folder(path):
    if not os.path.isdir(path):
        fail(f"activity folder missing: {path}")
    return path


def run(command, log, seconds, cwd=REPO, environment=None):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=seconds,
                                  env=environment).returncode
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} ran past {seconds} s; see {log}")


# SIMULATION MODELS
def kit_ports():
    """{kit cell: [(pin, direction)]} of the kit's RVT models."""
    found = {}
    for path in glob.glob(os.path.join(KIT_MODELS, "asap7sc7p5t_*_RVT_TT_*.v")):
        with open(path) as handle:
            text = handle.read()
        for name, header, body in re.findall(r"^module (\w+) \(([^)]*)\);(.*?)^endmodule", text, re.M | re.S):
            outputs = set(re.findall(r"^\s*output (\w+);", body, re.M))
            found[name] = [(pin.strip(), "output" if pin.strip() in outputs else "input") for pin in header.split(",")]
    return found


def tile_ports(text, top, netlist):
    """[(direction, name, msb, lsb)] of the netlist's top module."""
    body = re.search(rf"^module {top}\s*\(.*?\);(.*?)^endmodule", text, re.M | re.S)
    if not body:
        fail(f"{netlist} holds no module {top}")
    ports = [(direction, name, int(high) if high else None, int(low) if low else None)
             for direction, high, low, name in PORT.findall(body[1])]
    if not ports:
        fail(f"{netlist}: no port declarations in {top}")
    return ports


def sim_netlist(netlist, design, folder):
    """The tile netlist renamed for the kit's RVT models, with flops and latches of its own."""
    with open(need(netlist, "tile netlist")) as handle:
        text = handle.read()
    models = kit_ports()
    masters = {base for _, base, _ in CELL.findall(text)}
    kinds = {base: re.sub(r"x\d\w*$", "", base) for base in masters if SEQUENTIAL.match(base)}
    if lost := sorted(base for base, kind in kinds.items() if kind not in BEHAVIOURS):
        fail(f"no flop or latch model for {', '.join(lost)}")
    if lost := sorted(base for base in masters if f"{base}_ASAP7_75t_R" not in models and not PHYSICAL.match(base)):
        fail(f"the kit has no RVT model of {', '.join(lost)}")
    text = CELL.sub(lambda match: f"{match[1]}{match[2]}_ASAP7_75t_{'sim' if match[2] in kinds else 'R'} ", text)

    lines = []
    for base, kind in sorted(kinds.items()):
        pins = models[f"{base}_ASAP7_75t_R"]
        process, statement = BEHAVIOURS[kind]
        lines.append(f"module {base}_ASAP7_75t_sim ({', '.join(pin for pin, _ in pins)});")
        lines += [f"  {'output logic' if direction == 'output' else 'input'} {pin};" for pin, direction in pins]
        lines += [f"  {process} {statement}", "endmodule", ""]
    path = os.path.join(folder, f"{design['top']}_sim.v")
    with open(path, "w") as handle:
        handle.write(text + "\n" + "\n".join(lines))
    return path


def build_bench(args, design, folder):
    netlist = sim_netlist(args.netlist, design, folder)
    bench = design["bench"]
    rtl = ["rtl/rib_pkg.sv", "rtl/rib_clock_gate.sv"]
    models = [os.path.join(KIT_MODELS, name) for name in sorted(os.listdir(KIT_MODELS))
              if re.match(r"asap7sc7p5t_\w+_RVT_TT_\d+\.v$", name) or name == "empty.v"]
    command = ["verilator", "--cc", "--exe", "--build", "-j", str(args.jobs), "--timing", "--trace-saif", "--trace-underscore",
               "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "-DFUNCTIONAL",
               "--x-initial", "unique", "--x-assign", "unique", "--top-module", bench["top"], "-Mdir", os.path.join(folder, "obj"),
               "-o", "bench", *rtl, "tb/kit_cells.sv", *models, netlist, *bench["files"], "scripts/instance_power.cpp"]
    log = os.path.join(folder, "build.log")
    if run(command, log, SIM_SECONDS) != 0:
        fail(f"the gate-level bench did not build; see {log}")
    return os.path.join(folder, "obj", "bench")


# WORKLOAD
def bench_run(args, program, folder, name, extra):
    log = os.path.join(folder, f"{name}.log")
    command = [os.path.abspath(program), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}", *args.plusargs,
               f"+period_ns={args.period_ns}", *extra]
    code = run(command, log, SIM_SECONDS)
    with open(log) as handle:
        text = handle.read()
    return code, text, log


def passed(code, text):
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith(("- ", "FIGURE ", "saif closed"))]
    return code == 0 and lines and lines[-1] == "BENCH PASS" and not re.search(r"BENCH FAIL|%Error|%Fatal", text)


def simulate(args, design, folder):
    """Two SAIF files of the workload on the netlist, traced from time zero to the window's start and to its end."""
    os.makedirs(folder, exist_ok=True)
    program = build_bench(args, design, folder)
    code, text, log = bench_run(args, program, folder, "workload", [])
    if not passed(code, text):
        fail(f"the workload does not pass on the tile netlist; see {log}")
    figures = dict(FIGURE.findall(text))
    window = []
    for key in (args.window_start, args.window_end):
        if key not in figures:
            fail(f"the workload printed no FIGURE {key}; see {log}")
        window.append(float(figures[key]))
    start, end = window
    if not 0 <= start < end:
        fail(f"the workload's window, {start:g} to {end:g} ns, is empty")

    # A stops once its file is written. B runs on, so that its figures show the same run.
    traces = {"start": (start, ["+saif_stop=1"]), "end": (end, [])}
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        jobs = {edge: pool.submit(bench_run, args, program, folder, f"trace_{edge}",
                                  [f"+saif={os.path.join(folder, edge + '.saif')}", f"+saif_end_ns={time}", *more])
                for edge, (time, more) in traces.items()}
        results = {edge: job.result() for edge, job in jobs.items()}
    for edge, (code, text, log) in results.items():
        if code != 0 or "saif closed" not in text:
            fail(f"the trace to the window's {edge} was not written; see {log}")
    code, text, log = results["end"]
    if not passed(code, text) or dict(FIGURE.findall(text)) != figures:
        fail(f"the traced run does not repeat the workload's pass and figures; see {log}")
    return os.path.join(folder, "start.saif"), os.path.join(folder, "end.saif"), start, end, figures


# ACTIVITY
SIGNAL = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)\)\s*$")


def read_saif(path, within, copies, pins, ports):
    """{copy: {(cell or "", signal): (high time, toggles)}}: the netlist's ports and cell pins in every copy under within."""
    found = {}
    stack = []  # instance names, None for a NET group
    depth = len(within)
    with open(need(path, "activity file")) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("(TIMESCALE") and text.replace(" ", "") != "(TIMESCALE1ps)":
                fail(f"{path}: {text} where 1 ps was expected")
            if text.startswith("(INSTANCE "):
                stack.append(text[10:].strip())
            elif text == "(NET":
                stack.append(None)
            elif text == ")":
                if stack:
                    stack.pop()
            elif stack and stack[-1] is None and len(stack) in (depth + 2, depth + 3) and stack[:depth] == within and stack[depth] in copies:
                match = SIGNAL.match(text)
                if not match:
                    fail(f"{path}: cannot read the line {text!r}")
                cell = stack[depth + 1] if len(stack) == depth + 3 else ""
                name = match[1]
                wanted = name in pins if cell else name.split("\\[")[0] in ports
                if not wanted:
                    continue
                found.setdefault(stack[depth], {})[(cell, name)] = (int(match[3]), int(match[4]))
    return found


def window_activity(start_path, end_path, start_ns, end_ns, within, copies, pins, ports):
    """Each copy's activity between the window's edges, the difference of the two traces."""
    before = read_saif(start_path, within, copies, pins, ports)
    after = read_saif(end_path, within, copies, pins, ports)
    length = round((end_ns - start_ns) * 1000)
    found = {}
    for copy, signals in after.items():
        earlier = before.get(copy, {})
        if signals.keys() != earlier.keys():
            fail(f"the two traces name different signals in {copy}")
        rows = {}
        for key, (high, toggles) in signals.items():
            high -= earlier[key][0]
            toggles -= earlier[key][1]
            if toggles < 0 or not 0 <= high <= length + 1:
                fail(f"the two traces are not of one run: {copy} {'/'.join(filter(None, key))} has {toggles} toggles, "
                     f"{high} ps high in {length} ps")
            rows[key] = (min(high, length), toggles)
        found[copy] = rows
    return found, length


def write_saif(path, copy, rows, length):
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )", "(TIMESCALE 1ps)",
             f"(DURATION {length})", f"(INSTANCE {copy}"]
    cells = {}
    for (cell, name), values in rows.items():
        cells.setdefault(cell, []).append((name, values))

    def net(items, indent):
        yield f"{indent}(NET"
        for name, (high, toggles) in items:
            yield f"{indent} ({name} (T0 {length - high}) (T1 {high}) (TX 0) (TC {toggles}))"
        yield f"{indent})"

    lines += net(cells.pop("", []), " ")
    for cell, items in cells.items():
        lines.append(f" (INSTANCE {cell}")
        lines += net(items, "  ")
        lines.append(" )")
    lines += [")", ")", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


# POWER
def libraries(netlist, corner):
    with open(netlist) as handle:
        found = {end for _, _, end in CELL.findall(handle.read())}
    paths = []
    for end in sorted(found | {"R"}):
        for part in KIT_PARTS:
            matches = [path for path in glob.glob(os.path.join(KIT_LIBS, f"asap7sc7p5t_{part}_{FLAVOURS[end]}_{corner}_nldm_*.lib*"))
                       if "FAKE" not in path]
            if len(matches) != 1:
                fail(f"expected one {part} library for {FLAVOURS[end]} at {corner}, found {len(matches)}")
            paths.append(matches[0])
    return paths


def instance_power(args, design, libs, copy, saif, folder):
    environment = dict(os.environ, POWER_LIBS=" ".join(libs), POWER_NETLIST=os.path.abspath(args.netlist),
                       POWER_TOP=design["top"], POWER_SPEF=os.path.abspath(args.spef), POWER_MODE=args.mode,
                       POWER_CORNER=args.corner, POWER_SDC=os.path.abspath(args.sdc), POWER_SCOPE=copy,
                       POWER_SAIF=os.path.abspath(saif), POWER_UNANNOTATED=os.path.abspath(os.path.join(folder, f"{copy}.unannotated.txt")))
    log = os.path.join(folder, f"{copy}.log")
    code = run(["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", os.path.join(REPO, "scripts/instance_power.tcl")],
               log, STA_SECONDS, cwd=folder, environment=environment)
    with open(log) as handle:
        text = handle.read()
    if code != 0 or re.search(r"^Error", text, re.M):
        fail(f"the power session of {copy} failed; see {log}")
    if lost := re.search(r"^Warning: .*\.spef line \d+, (.* not found)", text, re.M):
        fail(f"the parasitics do not fit the netlist ({lost[1]}); see {log}")
    if unknown := sorted(set(re.findall(r"^NO LIBERTY (\S+)$", text, re.M))):
        fail(f"no {args.corner} Liberty for {', '.join(unknown)}; see {log}")
    pins = re.search(r"^PINS (\d+) (\d+) (\d+)$", text, re.M)
    power = re.search(r"^POWER (\S+) (\S+) (\S+) (\S+)$", text, re.M)
    if not pins or not power:
        fail(f"the power session of {copy} printed no pin count or power; see {log}")
    total, simulated, held = (int(value) for value in pins.groups())
    internal, switching, leakage, watts = (float(value) for value in power.groups())
    if not total or watts <= 0:
        fail(f"{copy}: no pins or no power; see {log}")
    return {"instance": copy, "internal_mw": internal * 1e3, "switching_mw": switching * 1e3, "leakage_mw": leakage * 1e3,
            "total_mw": watts * 1e3, "pins": total, "simulated": simulated, "held": held,
            "coverage_pct": 100.0 * (simulated + held) / total}


def report(args, rows, named, lines):
    scaled = f"at {args.scale:g}x mW"
    table = [f"{'instance':10} {'total mW':>9} {scaled:>12} {'internal':>9} {'switching':>9} {'leakage':>8} {'activity %':>10}"]
    faults = []
    for row in rows:
        table.append(f"{row['instance']:10} {row['total_mw']:9.3f} {args.scale * row['total_mw']:12.3f} {row['internal_mw']:9.3f} "
                     f"{row['switching_mw']:9.3f} {row['leakage_mw']:8.4f} {row['coverage_pct']:10.2f}")
        if row["coverage_pct"] < args.min_coverage:
            faults.append(f"{row['instance']} activity covers {row['coverage_pct']:.2f} % of {row['pins']} pins, under {args.min_coverage:g} %")
    worst = max(rows, key=lambda row: row["total_mw"])
    lines = table + lines
    lines.append(f"activity: the workload gives {min(row['simulated'] for row in rows)} to {max(row['simulated'] for row in rows)} "
                 f"pins of {rows[0]['pins']}, and the mode holds {rows[0]['held']} constant")
    lines.append(f"corner {args.corner}, mode {args.mode}, netlist {args.netlist}, parasitics {args.spef}")
    if args.reference:
        with open(need(args.reference, "sign-off report")) as handle:
            figure = json.load(handle).get("figures", {}).get("power_mw")
        own = next(row["total_mw"] for row in rows if row["instance"] == named)
        if figure is None:
            faults.append(f"{args.reference} gives no power_mw")
        else:
            lines.append(f"{named}, which sign-off takes its activity from: {own:.3f} mW here, {figure:.3f} mW in {args.reference} "
                         f"({100 * (own / figure - 1):+.1f} %)")
    lines.append(f"worst {worst['instance']} {worst['total_mw']:.3f} mW, {args.scale * worst['total_mw']:.3f} mW at {args.scale:g}x")
    lines += [f"ERROR {fault}" for fault in faults]
    lines.append(f"INSTANCE POWER {'FAIL' if faults else 'PASS'}")

    table_path = os.path.join(args.out, "instance_power.csv")
    if os.path.exists(table_path):
        os.remove(table_path)
    if not faults:
        with open(table_path, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["instance", "total_mw", f"total_mw_{args.scale:g}x", "internal_mw", "switching_mw", "leakage_mw", "activity_pct"])
            for row in rows:
                writer.writerow([row["instance"], f"{row['total_mw']:.4f}", f"{args.scale * row['total_mw']:.4f}", f"{row['internal_mw']:.4f}",
                                 f"{row['switching_mw']:.4f}", f"{row['leakage_mw']:.5f}", f"{row['coverage_pct']:.2f}"])
    with open(os.path.join(args.out, "instance_power.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if faults else 0)


def bench_version(design):
    """The last commit of the bench's files, and which of them differ from it."""
    files = design["bench"]["files"]
    commit = subprocess.run(["git", "log", "-1", "--format=%h", "--", *files], cwd=REPO, capture_output=True, text=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--", *files], cwd=REPO, capture_output=True, text=True).stdout.split()
    changed = [name for name in changed if name in files]
    return f"bench at {commit or 'no commit'}" + (f" with {', '.join(changed)} changed" if changed else "")


def workload(design, config):
    """The plusargs of the power workload and the names of its window's FIGUREs, as sign-off takes them."""
    with open(need(config, "sign-off configuration"), "rb") as handle:
        power = tomllib.load(handle).get("power", {})
    asked = power.get("workload", "")
    runs = {entry.replace("+", "").replace(" ", ","): entry.split() for entry in design["bench"]["plusargs"]}
    if asked.startswith("+"):
        plusargs = asked.split()
    elif asked in runs:
        plusargs = runs[asked]
    else:
        fail(f"{config}: power.workload {asked!r} is none of the bench's runs")
    for key in ("from_ns", "to_ns"):
        if not isinstance(power.get(key), str):
            fail(f"{config}: power.{key} must name a FIGURE of the workload")
    return plusargs, power["from_ns"], power["to_ns"], power.get("mode", "func"), power.get("corner", "TT")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="designs/rib_tile.json")
    parser.add_argument("--signoff-config", default="signoff/rib_tile.toml")
    parser.add_argument("--netlist", required=True, help="the routed tile's netlist")
    parser.add_argument("--spef", required=True, help="its parasitics")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--copies", type=int, default=8)
    parser.add_argument("--copy-name", default="u_tile_%d", help="the copies' instance names, numbered from 0")
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--min-coverage", type=float, default=95.0, help="percent of pins whose activity the workload gives")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--activity", help="a folder of COPY.saif files to use instead of simulating")
    parser.add_argument("--reference", help="a sign-off report.json whose power_mw the named copy is compared with")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.chdir(REPO)
    os.makedirs(args.out, exist_ok=True)
    with open(need(args.design, "design file")) as handle:
        design = json.load(handle)
    args.plusargs, args.window_start, args.window_end, args.mode, args.corner = workload(design, args.signoff_config)
    args.period_ns = design["clocks"][0]["period_ns"]
    for path, what in ((args.netlist, "tile netlist"), (args.spef, "tile parasitics"), (args.sdc, "tile SDC")):
        need(path, what)
    *parents, named = design["bench"]["instance"].split(".")
    within = ["TOP", design["bench"]["top"], *parents]

    # ACTIVITY OF EVERY COPY
    copies = [args.copy_name % index for index in range(args.copies)]
    activity = os.path.join(args.out, "activity")
    lines = []
    if args.activity:
        activity = args.activity
        files = {name[:-5]: os.path.join(activity, name) for name in sorted(os.listdir(need_folder(activity))) if name.endswith(".saif")}
        lines.append(f"activity read from {activity}")
    else:
        start_path, end_path, start, end, figures = simulate(args, design, os.path.join(args.out, "sim"))
        pins = {pin for ports in kit_ports().values() for pin, _ in ports}
        with open(args.netlist) as handle:
            ports = {name for _, name, _, _ in tile_ports(handle.read(), design["top"], args.netlist)}
        found, length = window_activity(start_path, end_path, start, end, within, set(copies), pins, ports)
        os.makedirs(activity, exist_ok=True)
        files = {}
        for copy, rows in sorted(found.items()):
            files[copy] = os.path.join(activity, f"{copy}.saif")
            write_saif(files[copy], copy, rows, length)
        lines.append(f"workload {' '.join(args.plusargs)} on the tile netlist, window {start:g} to {end:g} ns, seed {args.seed}, "
                     f"{bench_version(design)}")
        lines.append("figures: " + ", ".join(f"{key} {value}" for key, value in figures.items()))
    if missing := [name for name in copies if name not in files]:
        fail(f"no activity for {', '.join(missing)} in {activity}")
    if others := sorted(set(files) - set(copies)):
        fail(f"{activity} holds activity of {', '.join(others)}, which is no copy of {design['top']}")

    # POWER OF EVERY COPY
    libs = libraries(args.netlist, args.corner)
    sessions = os.path.join(args.out, "sta")
    os.makedirs(sessions, exist_ok=True)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        rows = list(pool.map(lambda copy: instance_power(args, design, libs, copy, files[copy], sessions), copies))
    report(args, rows, named, lines)


if __name__ == "__main__":
    main()
