#!/usr/bin/env python3
"""Judge the ring clock's insertion delay and skew over every flop of the flat design at SS."""

import argparse
import collections
import csv
import os
import re
import statistics
import sys


def fail(message):
    print(f"CLOCK TREE FAIL: {message}")
    sys.exit(1)


def owner(pin, copy_pattern):
    match = re.match(copy_pattern, pin)
    return match.group(1) if match else "top"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--session", required=True, help="the flat session folder of func mode at SS")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--max-insertion", type=float, required=True, help="ps from the clk port to any flop")
    parser.add_argument("--max-skew", type=float, required=True, help="ps between the earliest and the latest flop")
    parser.add_argument("--copies", type=int, default=8)
    parser.add_argument("--copy-pattern", default=r"^(u_tile_\d+)/")
    args = parser.parse_args()

    # SESSION
    table_path = os.path.join(args.session, "clock_pins.tsv")
    log_path = os.path.join(args.session, "session.log")
    for path in (table_path, log_path):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    with open(log_path) as handle:
        figures = dict(re.findall(r"^FLAT (\w+) (\S+)$", handle.read(), re.M))
    if "done" not in figures:
        fail(f"the flat session did not finish; see {log_path}")
    estimate = figures.get("estimate") == "1"
    if int(figures["unannotated"]) and not estimate:
        fail(f"{figures['unannotated']} loaded nets have no parasitics")
    if int(figures["unclocked_flops"]):
        fail(f"{figures['unclocked_flops']} flops get no clock")
    try:
        port_early, port_late = float(figures["clock_port_early"]), float(figures["clock_port_late"])
    except (KeyError, ValueError):
        fail(f"no arrival at the clk port in {log_path}")

    # ARRIVALS
    # Each flop is taken midway between its early and late arrival, so the 5% derates of both sides
    # do not count as skew. The late arrival is shown beside it.
    arrivals, late, element, groups = {}, {}, {}, collections.defaultdict(list)
    other_clocks = collections.Counter()
    with open(table_path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if len(rows) != int(figures["flops"]):
        fail(f"{table_path} holds {len(rows)} flops, the session counted {figures['flops']}")
    for row in rows:
        try:
            early_ps, late_ps = float(row["early_ps"]) - port_early, float(row["late_ps"]) - port_late
        except ValueError:
            fail(f"unreadable arrival at {row['pin']}")
        clocks = row["clocks"].split(",")
        if args.clock not in clocks:
            for clock in clocks:
                other_clocks[clock] += 1
            key = f"{row['clocks']} flops"
        else:
            key = owner(row["pin"], args.copy_pattern)
        arrivals[row["pin"]] = (early_ps + late_ps) / 2
        late[row["pin"]] = late_ps
        element[row["pin"]] = row["element_port"] == "1"
        groups[key].append(row["pin"])

    ring = [pin for key, pins in groups.items() if not key.endswith(" flops") for pin in pins]
    copies = sorted(key for key in groups if key != "top" and not key.endswith(" flops"))
    if not ring:
        fail(f"no flop is clocked by {args.clock}")
    if len(copies) != args.copies:
        fail(f"flops of {len(copies)} block copies found, expected {args.copies}")

    # REPORT
    lines = [f"{'group':16} {'flops':>6} {'min ps':>8} {'mean ps':>8} {'max ps':>8} {'late max':>9}"]
    for key in ["top"] + copies + sorted(key for key in groups if key.endswith(" flops")):
        values = [arrivals[pin] for pin in groups.get(key, [])]
        if not values:
            continue
        lines.append(f"{key:16} {len(values):6d} {min(values):8.1f} {statistics.mean(values):8.1f} {max(values):8.1f} "
                     f"{max(late[pin] for pin in groups[key]):9.1f}")
    ring_values = [arrivals[pin] for pin in ring]
    insertion = max(arrivals.values())
    latest = max(arrivals, key=arrivals.get)
    skew = max(ring_values) - min(ring_values)
    element_values = [arrivals[pin] for pin in ring if element[pin]]
    lines.append(f"insertion {insertion:.1f} ps at {latest} (at most {args.max_insertion:g})")
    lines.append(f"skew of {args.clock} {skew:.1f} ps over {len(ring)} flops in the top and {len(copies)} copies "
                 f"(at most {args.max_skew:g}), earliest {min(ring, key=arrivals.get)}")
    if element_values:
        lines.append(f"element-port flops: {len(element_values)}, mean {statistics.mean(element_values):.1f} ps, "
                     f"from {min(element_values):.1f} to {max(element_values):.1f}")
    else:
        lines.append("element-port flops: none found")
    lines.append("Arrivals from the clk port at SS, midway between early and late, in func mode.")
    if estimate:
        lines.append("ESTIMATE: some or all of the session's parasitics are not extracted from a routed layout.")

    faults = []
    if insertion > args.max_insertion:
        faults.append(f"insertion {insertion:.1f} ps over {args.max_insertion:g}")
    if skew > args.max_skew:
        faults.append(f"skew {skew:.1f} ps over {args.max_skew:g}")
    if not element_values:
        faults.append("no element-port flop was found")
    lines += [f"ERROR {fault}" for fault in faults]
    verdict = "FAIL" if faults else "PASS"
    lines.append(f"CLOCK TREE {'ESTIMATE ' if estimate else ''}{verdict}")
    with open(os.path.join(args.session, "clock_tree.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
