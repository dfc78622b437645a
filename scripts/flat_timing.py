#!/usr/bin/env python3
"""Time the top with every copy of the tile flat, in each mode at the slow and the fast corner."""

import argparse
import concurrent.futures
import glob
import gzip
import os
import re
import shutil
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_LIBS = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
KIT_PARTS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
ROLES = {"SS": "slow", "TT": "typical", "FF": "fast"}
SESSION_SECONDS = 3600

# The kit's clock gates give CLK to GCLK only a conditional falling arc. OpenSTA then disables the
# default arc where ENA or SE is held at 1, so the gated flops lose their clock in shift mode. The
# condition is removed in a run-time copy of each SEQ library.
GATE_CONDITION = re.compile(r'(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')

ESTIMATE_TCL = """
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
read_db $::env(FLAT_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
write_verilog $::env(FLAT_NETLIST)
estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
"""


def fail(message):
    print(f"FLAT TIMING FAIL: {message}")
    sys.exit(1)


def flavours(paths):
    found = set()
    for path in paths:
        with open(path) as handle:
            found |= set(re.findall(r"\b\w+_ASAP7_75t_(SL|SRAM|L|R)\b", handle.read()))
    return sorted(FLAVOURS[end] for end in found)


def libraries(corner, vts, folder):
    """The kit's Liberty files of one corner, with the SEQ files mended."""
    os.makedirs(folder, exist_ok=True)
    paths = []
    for vt in vts:
        for part in KIT_PARTS:
            matches = glob.glob(os.path.join(KIT_LIBS, f"asap7sc7p5t_{part}_{vt}_{corner}_nldm_*.lib*"))
            matches = [path for path in matches if "FAKE" not in path]
            if len(matches) != 1:
                fail(f"expected one {part} library for {vt} at {corner}, found {len(matches)}")
            path = matches[0]
            if part == "SEQ":
                opener = gzip.open if path.endswith(".gz") else open
                with opener(path, "rt") as handle:
                    text, count = GATE_CONDITION.subn(r"\1", handle.read())
                if count == 0:
                    fail(f"{path} has no clock-gate condition to remove; the kit changed")
                path = os.path.join(folder, os.path.basename(path).removesuffix(".gz"))
                with open(path, "w") as handle:
                    handle.write(text)
            paths.append(path)
    return paths


def estimate_views(args, level, odb, libs, corners):
    """Netlist and placement-estimated SPEF of one placed database, laid out as signoff lays out its own."""
    folder = os.path.join(args.out, "placed", level)
    for part in ("layout", "parasitics"):
        os.makedirs(os.path.join(folder, part), exist_ok=True)
    netlist, spef = os.path.join(folder, "layout", "final.v"), os.path.join(folder, "parasitics", "estimate.spef")
    script = os.path.join(folder, "estimate.tcl")
    with open(script, "w") as handle:
        handle.write(ESTIMATE_TCL)
    environment = dict(os.environ, FLAT_LIBS=" ".join(libs), FLAT_ODB=odb, FLAT_NETLIST=netlist, FLAT_SPEF=spef,
                       FLOW_HOME=FLOW_HOME)
    with open(os.path.join(folder, "estimate.log"), "w") as log:
        code = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script],
                              env=environment, stdout=log, stderr=subprocess.STDOUT).returncode
    if code or not os.path.isfile(netlist) or not os.path.isfile(spef):
        fail(f"openroad could not write the views of {odb}; see {folder}/estimate.log")
    for corner in corners:
        link = os.path.join(folder, "parasitics", f"{corner}.spef")
        if os.path.lexists(link):
            os.remove(link)
        os.symlink("estimate.spef", link)
    return netlist, os.path.join(folder, "parasitics")


# SESSIONS
def session(args, mode, corner, libs, spefs):
    folder = os.path.join(args.out, f"{mode}_{corner}")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    environment = dict(os.environ, SIGNOFF_MODE=mode, SIGNOFF_CORNER=corner, SIGNOFF_ROLE=ROLES[corner],
                       FLAT_LIBS=" ".join(libs), FLAT_TOP=args.top, FLAT_BLOCK=args.block,
                       FLAT_TOP_NETLIST=args.top_netlist, FLAT_BLOCK_NETLIST=args.block_netlist,
                       FLAT_TOP_SPEF=spefs[corner][0], FLAT_BLOCK_SPEF=spefs[corner][1],
                       FLAT_SDC=args.sdc, FLAT_EXTRA_SDC=args.extra_sdc or "", FLAT_OUT=folder,
                       FLAT_ESTIMATE=str(int(args.estimate)))
    log_path = os.path.join(folder, "session.log")
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", os.path.join(REPO, "scripts/flat_timing.tcl")]
    try:
        with open(log_path, "w") as log:
            code = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                  timeout=SESSION_SECONDS).returncode
    except subprocess.TimeoutExpired:
        return mode, corner, {}, [f"timed out after {SESSION_SECONDS} s"]
    with open(log_path) as log:
        text = log.read()
    figures = dict(re.findall(r"^FLAT (\w+) (\S+)$", text, re.M))
    faults = []
    if code or "done" not in figures:
        errors = re.findall(r"^Error.*$", text, re.M)
        faults.append(f"the session stopped (exit {code}): {errors[0] if errors else 'see ' + log_path}")
        return mode, corner, figures, faults
    if int(figures["copies"]) != args.copies:
        faults.append(f"{figures['copies']} copies of {args.block}, expected {args.copies}")
    if int(figures["unannotated"]) and not args.estimate:
        faults.append(f"{figures['unannotated']} loaded nets have no parasitics")
    if int(figures["partially_annotated"]) and not args.estimate:
        faults.append(f"{figures['partially_annotated']} nets have parasitics for only part of their pins")
    if int(figures["unclocked_flops"]):
        faults.append(f"{figures['unclocked_flops']} flops get no clock")
    for check in ("setup", "hold"):
        if float(figures[f"{check}_wns"]) < 0:
            faults.append(f"{check} slack {float(figures[f'{check}_wns']):.1f} ps")
    return mode, corner, figures, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="aucilla_rib")
    parser.add_argument("--block", default="rib_tile")
    parser.add_argument("--copies", type=int, default=8)
    parser.add_argument("--top-netlist")
    parser.add_argument("--block-netlist")
    parser.add_argument("--top-parasitics", help="folder of CORNER.spef files for the top")
    parser.add_argument("--block-parasitics", help="folder of CORNER.spef files for the block")
    parser.add_argument("--top-odb", help="with --estimate: write the top's netlist and SPEF from this placed database")
    parser.add_argument("--block-odb", help="with --estimate: the same for the block")
    parser.add_argument("--sdc", default=os.path.join(REPO, "constraints/aucilla_rib.sdc"))
    parser.add_argument("--extra-sdc", help="constraints read after the SDC")
    parser.add_argument("--modes", default="func,shift,capture")
    parser.add_argument("--corners", default="SS,FF")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--estimate", action="store_true",
                        help="run without extracted parasitics; every figure is then an estimate and signs nothing off")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    modes, corners = args.modes.split(","), args.corners.split(",")
    if any(corner not in ROLES for corner in corners):
        fail(f"corners are named {', '.join(ROLES)}")
    if (args.top_odb or args.block_odb) and not args.estimate:
        fail("placed databases give estimated parasitics only: add --estimate")

    # INPUTS
    # Either level may come from a database with wire estimates, the other from its sign-off run.
    if args.top_odb or args.block_odb:
        for path in (args.top_odb, args.block_odb):
            if path and not os.path.isfile(path):
                fail(f"missing placed database {path}")
        # Wire estimates do not depend on the corner, so one set of views serves all.
        libs = libraries(corners[0], ["RVT", "LVT", "SLVT"], os.path.join(args.out, "liberty"))
        if args.top_odb:
            args.top_netlist, args.top_parasitics = estimate_views(args, args.top, args.top_odb, libs, corners)
        if args.block_odb:
            args.block_netlist, args.block_parasitics = estimate_views(args, args.block, args.block_odb, libs, corners)
    for path in (args.top_netlist, args.block_netlist):
        if not path or not os.path.isfile(path):
            fail(f"missing netlist {path}")
    spefs = {}
    for corner in corners:
        pair = [os.path.join(folder, f"{corner}.spef") if folder else "" for folder in (args.top_parasitics, args.block_parasitics)]
        missing = [path or "(no folder given)" for path in pair if not path or not os.path.isfile(path)]
        if missing and not args.estimate:
            fail(f"parasitics missing at {corner}: {', '.join(missing)}; give extracted SPEF, or --estimate for a run that signs nothing off")
        spefs[corner] = ("", "") if missing else tuple(pair)
    if not os.path.isfile(args.sdc) or (args.extra_sdc and not os.path.isfile(args.extra_sdc)):
        fail(f"missing constraints {args.sdc} {args.extra_sdc or ''}")
    vts = flavours([args.top_netlist, args.block_netlist])
    libs = {corner: libraries(corner, vts, os.path.join(args.out, "liberty")) for corner in corners}

    # TIMING
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        runs = [pool.submit(session, args, mode, corner, libs[corner], spefs) for mode in modes for corner in corners]
        results = [run.result() for run in runs]

    # SUMMARY
    lines = [f"{'mode':8} {'corner':6} {'setup WNS':>10} {'setup TNS':>11} {'hold WNS':>10} {'hold TNS':>11} {'flops':>7} {'unannotated':>11}"]
    faults = []
    for mode, corner, figures, found in results:
        values = [figures.get(key, "-") for key in ("setup_wns", "setup_tns", "hold_wns", "hold_tns", "flops", "unannotated")]
        numbers = [f"{float(value):.1f}" if value != "-" else value for value in values[:4]]
        lines.append(f"{mode:8} {corner:6} {numbers[0]:>10} {numbers[1]:>11} {numbers[2]:>10} {numbers[3]:>11} {values[4]:>7} {values[5]:>11}")
        faults += [f"{mode} {corner}: {fault}" for fault in found]
    lines.append("Slack in ps, from sta with one corner a session; paths in MODE_CORNER/setup_paths.rpt and hold_paths.rpt.")
    if args.estimate:
        lines.append("ESTIMATE: some or all parasitics are not extracted from a routed layout, so no figure here signs anything off.")
    lines += [f"ERROR {fault}" for fault in faults]
    verdict = "FAIL" if faults else "MET"
    lines.append(f"FLAT TIMING {'ESTIMATE ' if args.estimate else ''}{verdict if args.estimate else 'PASS' if not faults else 'FAIL'}")
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
