#!/usr/bin/env python3
"""Copy a netlist with one scan chain fault put in."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_shift  # noqa: E402


def instance_name(statement):
    match = scan_shift.STATEMENT.match(statement)
    return scan_shift.net_name(match.group(2)) if match else None


def set_pin(statement, pin, net):
    written = net + " " if net.startswith("\\") else net
    return re.sub(rf"\.{pin}\((?:\\\S+\s|[^()\\])*\)", lambda _: f".{pin}({written})", statement, count=1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--fault", required=True, choices=["swap", "remove", "gate"])
    parser.add_argument("--chain", type=int, default=1)
    parser.add_argument("--position", type=int, default=100, help="flop of the chain counted from scan_in")
    args = parser.parse_args()

    netlist = scan_shift.Netlist(args.netlist)
    by_input = {}
    for name, (master, pins) in netlist.instances.items():
        if scan_shift.SCAN_FLOP.match(master):
            by_input[pins.get("SI")] = name

    # Walk the chain from the port, through the buffers and inverters that hold repair puts in series.
    stages = {pins.get("A"): pins.get("Y") for master, pins in netlist.instances.values()
              if scan_shift.BUFFER.match(master) or scan_shift.INVERTER.match(master)}

    def through_stages(net):
        while net not in by_input and net in stages:
            net = stages[net]
        return net

    net = through_stages(f"scan_in[{args.chain}]")
    chain = []
    while net in by_input and len(chain) < args.position + 12:
        chain.append(by_input[net])
        net = through_stages(netlist.instances[chain[-1]][1]["QN"])
    if len(chain) < args.position + 12:
        sys.exit(f"chain {args.chain} has only {len(chain)} flops")

    first = chain[args.position]
    second = chain[args.position + 10]
    changes = {}
    if args.fault == "swap":
        changes[first] = ("SI", netlist.instances[second][1]["SI"])
        changes[second] = ("SI", netlist.instances[first][1]["SI"])
        print(f"SI of {first} and {second} swapped")
    elif args.fault == "remove":
        changes[first] = None
        print(f"{first} removed")
    else:
        # The bench holds rst_n low, so the gate of this flop's row stays closed in shift.
        # The clock tree may put buffers between the gate and the flop.
        drivers = {}
        for name, (master, pins) in netlist.instances.items():
            if master.startswith("ICG"):
                drivers[pins.get("GCLK")] = (name, None)
            elif scan_shift.BUFFER.match(master):
                drivers[pins.get("Y")] = (name, pins.get("A"))
        clock = netlist.instances[first][1]["CLK"]
        gates = []
        while clock in drivers:
            name, source = drivers[clock]
            if source is None:
                gates.append(name)
                break
            clock = source
        if not gates:
            sys.exit(f"{first} is not clocked by a clock gate")
        changes[gates[0]] = ("SE", "rst_n")
        print(f"test enable of {gates[0]} moved to rst_n")

    with open(args.netlist) as handle:
        statements = handle.read().split(";")
    kept = []
    for statement in statements:
        name = instance_name(statement)
        if name in changes and changes[name] is None:
            continue
        kept.append(set_pin(statement, *changes[name]) if name in changes else statement)
    with open(args.out, "w") as handle:
        handle.write(";".join(kept))


if __name__ == "__main__":
    main()
