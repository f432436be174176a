#!/usr/bin/env python3
# ==============================================================================
# scan_chains.py  -  scan chains traced through a netlist
# ==============================================================================

import argparse
import re
import sys

CHAINS = 8

# Cells a chain may pass between two flops
REPEATERS = re.compile(r"^sg13g2_(buf_\d+|dlygate\w+)$")
SCAN_FLOP = re.compile(r"^sg13g2_sdf\w+$")
SPARE = re.compile(r"^\\?spare_(g\d+)_")
TIE_LOW = "sg13g2_tielo"
SPARE_INPUTS = ("CLK", "D", "SCD", "SCE", "RESET_B")

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[\w\[\]]+)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]]+)\s*;", re.M)


def net_name(text):
    return text.strip()


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()

    loads = {}
    cells = {}
    for master, name, body in INSTANCE.findall(text):
        pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))

    # Aliases from port assignments
    alias = {}
    for left, right in ASSIGN.findall(text):
        alias[net_name(left)] = net_name(right)
    return cells, loads, alias


# Nets that reach a port through buffers and delay cells
def port_nets(port, cells, alias):
    ends = {port, alias.get(port, port)}
    drivers = {}
    for master, pins in cells.values():
        if REPEATERS.match(master) and "A" in pins and "X" in pins:
            drivers[pins["X"]] = pins["A"]
    net = alias.get(port, port)
    while net in drivers and len(ends) < 64:
        net = drivers[net]
        ends.add(net)
    return ends


def trace(chain, cells, loads, alias):
    port_out = f"scan_out[{chain}]"
    ends = port_nets(port_out, cells, alias)
    net = f"scan_in[{chain}]"
    flops = []
    seen = set()
    while True:
        if net in ends and flops:
            return flops, ""
        reached = scan_inputs(net, cells, loads)
        if len(reached) > 1:
            return flops, f"net {net} reaches {len(reached)} scan inputs"
        if not reached:
            where = flops[-1] if flops else f"scan_in[{chain}]"
            return flops, f"chain ends at {where} (net {net}) short of {port_out}"
        cell = reached[0]
        if cell in seen:
            return flops, f"loop at {cell}"
        seen.add(cell)
        flops.append(cell)
        net = cells[cell][1].get("Q")


# Scan inputs behind a net, through buffers and delay cells
def scan_inputs(net, cells, loads, depth=0):
    found = []
    if depth > 32:
        return found
    for name, pin in loads.get(net, []):
        master, pins = cells[name]
        if SCAN_FLOP.match(master) and pin == "SCD":
            found.append(name)
        elif REPEATERS.match(master) and pin == "A" and "X" in pins:
            found.extend(scan_inputs(pins["X"], cells, loads, depth + 1))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--header", required=True, help="SystemVerilog include to write")
    parser.add_argument("--order", help="chain order to write, one flop a line")
    parser.add_argument("--cut", type=int, metavar="CHAIN",
                        help="open the scan input of the middle flop of CHAIN in a copy")
    parser.add_argument("--cut-netlist", help="the copy with the cut")
    args = parser.parse_args()

    cells, loads, alias = read_netlist(args.netlist)

    # A spare flop is tied off while every input is on one of its group's tie
    # nets and its output on no net. Such flops are counted apart and belong
    # on no chain. A spare flop put to use counts as a functional one.
    group_ties = {}
    for name, (master, pins) in cells.items():
        if master == TIE_LOW and SPARE.match(name):
            group_ties.setdefault(SPARE.match(name).group(1), set()).add(pins.get("L_LO"))
    spares = [name for name, (master, _) in cells.items() if SCAN_FLOP.match(master) and SPARE.match(name)]
    tied_off = {name for name in spares
                if all(cells[name][1].get(pin) in group_ties.get(SPARE.match(name).group(1), ())
                       for pin in SPARE_INPUTS) and "Q" not in cells[name][1]}
    scan_flops = sum(1 for name, (master, _) in cells.items() if SCAN_FLOP.match(master) and name not in tied_off)

    lengths = []
    orders = []
    traced = 0
    for chain in range(CHAINS):
        flops, problem = trace(chain, cells, loads, alias)
        orders.append(flops)
        length = 0 if problem else len(flops)
        lengths.append(length)
        traced += length
        if problem:
            print(f"chain {chain}: not traced, {problem}")
        else:
            print(f"chain {chain}: {length} flops, {flops[0]} to {flops[-1]}")
    print(f"scan flops: {scan_flops}, on chains: {traced}")
    chained = {name for flops in orders for name in flops}
    in_use = set(spares) - tied_off
    print(f"spare flops: {len(spares)}, in use: {len(in_use)}, in use on chains: {len(chained & in_use)}, "
          f"tied off: {len(tied_off)}, tied off on chains: {len(chained & tied_off)}")

    with open(args.header, "w") as handle:
        handle.write("// Generated by scripts/scan_chains.py from " + args.netlist + "\n")
        handle.write("function automatic int traced_length(int chain);\n")
        handle.write("  case (chain)\n")
        for chain, length in enumerate(lengths):
            handle.write(f"    {chain}: return {length};\n")
        handle.write("    default: return 0;\n  endcase\nendfunction\n")

    if args.order:
        with open(args.order, "w") as handle:
            for chain, flops in enumerate(orders):
                for index, flop in enumerate(flops):
                    handle.write(f"{chain} {index} {flop}\n")

    if args.cut is not None:
        return cut(args.netlist, args.cut_netlist, orders[args.cut])
    return 0


# Copy of the netlist with the scan input of one flop left open
def cut(netlist, copy, flops):
    if not flops or not copy:
        print("nothing to cut")
        return 1
    victim = flops[len(flops) // 2]
    with open(netlist) as handle:
        text = handle.read()
    start = text.index(" " + victim + " ")
    end = text.index(");", start)
    body, count = re.subn(r"\.SCD\(\s*(\\\S+\s|[\w\[\]]+)\s*\)", ".SCD()", text[start:end])
    if count != 1:
        print(f"scan input of {victim} not found")
        return 1
    with open(copy, "w") as handle:
        handle.write(text[:start] + body + text[end:])
    print(f"cut: scan input of {victim} left open in {copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
