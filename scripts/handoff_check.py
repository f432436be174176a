#!/usr/bin/env python3
# ==============================================================================
# handoff_check.py  -  consistency of the hand-off views
# ==============================================================================

import argparse
import csv
import mmap
import re
import sys
from pathlib import Path

BLOCK = "flinders_cov"
VIEWS = [
    f"{BLOCK}.gds",
    f"{BLOCK}.lef",
    f"{BLOCK}.v",
    f"{BLOCK}_pins.csv",
    f"{BLOCK}_slow.spef",
    f"{BLOCK}_fast.spef",
    f"{BLOCK}_slow.lib",
    f"{BLOCK}_fast.lib",
    f"{BLOCK}_func.sdc",
    f"{BLOCK}_shift.sdc",
]
CLOCK_TO_OUTPUT = ("rising_edge", "falling_edge")
EDGES = ("north", "south", "east", "west")

# Clock-to-output of the fast model at the lightest load, as a share of the
# slow model's at most
FAST_TO_SLOW_LIMIT = 0.8

results = []


def report(status, name, message):
    results.append((status, name))
    print(f"{status:<4} {name}: {message}")


def check(condition, name, passed, failed):
    report("PASS" if condition else "FAIL", name, passed if condition else failed)
    return condition


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z_][\w.\[\]]*|-?[\d.]+(?:[eE][-+]?\d+)?|[{}();:,]|\\\n')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []


def unquote(text):
    return text[1:-1] if text.startswith('"') else text


def parse_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    tokens = [token for token in LIBERTY_TOKEN.findall(text) if token != "\\\n"]
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            end = tokens.index(";", position)
            stack[-1].attributes[name] = " ".join(unquote(value) for value in tokens[position + 2:end])
            position = end + 1
        elif following == "(":
            close = tokens.index(")", position)
            args = [unquote(value) for value in tokens[position + 2:close] if value != ","]
            after = tokens[close + 1] if close + 1 < len(tokens) else ";"
            if after == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = close + 2
            else:
                # Complex attribute: index_1 (...), values (...)
                stack[-1].attributes[name] = ",".join(args)
                position = close + 2 if after == ";" else close + 1
        else:
            position += 1
    return root


def walk(group, kind):
    for child in group.groups:
        if child.kind == kind:
            yield child
        yield from walk(child, kind)


def clock_to_output_arcs(path):
    arcs = {}
    for cell in walk(parse_liberty(path), "cell"):
        for pin in walk(cell, "pin"):
            for timing in pin.groups:
                if timing.kind != "timing":
                    continue
                if timing.attributes.get("timing_type") not in CLOCK_TO_OUTPUT:
                    continue
                for table in timing.groups:
                    if table.kind in ("cell_rise", "cell_fall"):
                        key = (pin.args[0], timing.attributes.get("related_pin", ""),
                               timing.attributes["timing_type"], table.kind)
                        values = table.attributes.get("values", "").replace(",", " ").split()
                        arcs[key] = [float(value) for value in values]
    return arcs


def check_liberty_pair(folder):
    slow = clock_to_output_arcs(folder / f"{BLOCK}_slow.lib")
    fast = clock_to_output_arcs(folder / f"{BLOCK}_fast.lib")
    if not check(slow and fast, "liberty_arcs", f"{len(slow)} clock-to-output tables at slow, {len(fast)} at fast",
                 f"clock-to-output tables: {len(slow)} at slow, {len(fast)} at fast"):
        return
    check(slow.keys() == fast.keys(), "liberty_arc_sets", "same arcs at both corners",
          f"arcs of one corner only: {sorted(slow.keys() ^ fast.keys())[:5]}")

    # A pair written in one session, with both corners loaded, gives the fast
    # model a clock-to-output near the slow one but not equal to it, so the
    # tables are compared by ratio at the lightest load.
    ratios = sorted((fast[key][0] / slow[key][0], key) for key in slow.keys() & fast.keys())
    close = [(ratio, key) for ratio, key in ratios if ratio >= FAST_TO_SLOW_LIMIT]
    shown = ", ".join(f"{key[0]} {key[3]} {ratio:.2f}" for ratio, key in close[-5:])
    check(not close, "liberty_corners_apart",
          f"fast clock-to-output is {ratios[0][0]:.2f} to {ratios[-1][0]:.2f} of slow",
          f"{len(close)} of {len(ratios)} tables at fast reach {FAST_TO_SLOW_LIMIT:.0%} of slow"
          f" (both corners written in one session?): {shown}")


# ------------------------------------------------------------------------------
# Pins: LEF, netlist and pin order
# ------------------------------------------------------------------------------

def lef_pins(path):
    signal, supply = [], []
    text = Path(path).read_text()
    macro = re.search(rf"^MACRO {BLOCK}\b(.*?)^END {BLOCK}\b", text, flags=re.S | re.M)
    if not macro:
        raise ValueError(f"{path} has no MACRO {BLOCK}")
    for name, body in re.findall(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", macro.group(1), flags=re.S | re.M):
        use = re.search(r"\bUSE (\w+)", body)
        (supply if use and use.group(1) in ("POWER", "GROUND") else signal).append(name)
    return signal, supply


def netlist_ports(path):
    text = Path(path).read_text()
    module = re.search(rf"^module {BLOCK}\b(.*?)^endmodule", text, flags=re.S | re.M)
    if not module:
        raise ValueError(f"{path} has no module {BLOCK}")
    ports = []
    for first, last, names in re.findall(r"^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);",
                                         module.group(1), flags=re.M):
        for name in (name.strip() for name in names.split(",")):
            if first:
                low, high = sorted((int(first), int(last)))
                ports += [f"{name}[{bit}]" for bit in range(low, high + 1)]
            else:
                ports.append(name)
    return ports


def check_pins(folder):
    signal, supply = lef_pins(folder / f"{BLOCK}.lef")
    ports = netlist_ports(folder / f"{BLOCK}.v")
    check(len(signal) == len(ports), "lef_pin_count",
          f"{len(signal)} signal pins in the LEF, {len(ports)} ports in the netlist",
          f"{len(signal)} signal pins in the LEF against {len(ports)} ports in the netlist")
    check(set(signal) == set(ports), "lef_pin_names", "LEF pins and netlist ports have the same names",
          f"names on one side only: {sorted(set(signal) ^ set(ports))[:8]}")
    check(sorted(supply) == ["VDD", "VSS"], "lef_supply_pins", "supply pins VDD and VSS",
          f"supply pins {sorted(supply)}, expected VDD and VSS")

    with open(folder / f"{BLOCK}_pins.csv", newline="") as table:
        rows = list(csv.DictReader(table))
    names = [row["pin"] for row in rows]
    check(sorted(names) == sorted(ports), "pin_order_ports", f"{len(rows)} rows, one for each port",
          f"{len(rows)} rows against {len(ports)} ports, or other names")
    keys = [(EDGES.index(row["edge"]) if row["edge"] in EDGES else -1, float(row["position_um"])) for row in rows]
    check(all(key[0] >= 0 for key in keys) and keys == sorted(keys), "pin_order_sorted",
          "sorted by edge, then west to east or south to north",
          "rows out of order or on an unknown edge")


# ------------------------------------------------------------------------------
# Layout, parasitics and constraints
# ------------------------------------------------------------------------------

def check_files(folder):
    missing = [name for name in VIEWS if not (folder / name).is_file() or (folder / name).stat().st_size == 0]
    return check(not missing, "views", f"all {len(VIEWS)} views present and not empty",
                 f"missing or empty: {', '.join(missing)}")


def check_gds(folder):
    name = BLOCK.encode() + b"\0" * (len(BLOCK) % 2)
    structure = (4 + len(name)).to_bytes(2, "big") + b"\x06\x06" + name
    with open(folder / f"{BLOCK}.gds", "rb") as stream, mmap.mmap(stream.fileno(), 0, access=mmap.ACCESS_READ) as data:
        header = data[:4] == b"\x00\x06\x00\x02"
        found = data.find(structure) >= 0
    check(header and found, "gds_stream", f"stream with a structure {BLOCK}",
          "not a GDSII stream" if not header else f"no structure {BLOCK} in the stream")


def check_spef(folder):
    for corner in ("slow", "fast"):
        path = folder / f"{BLOCK}_{corner}.spef"
        with open(path) as spef:
            head = spef.read(4096)
        nets = sum(1 for line in open(path) if line.startswith("*D_NET"))
        check(f'*DESIGN "{BLOCK}"' in head and nets > 0, f"spef_{corner}", f"{nets} nets",
              f"no *DESIGN \"{BLOCK}\" header or no nets")


def check_sdc(folder):
    for mode in ("func", "shift"):
        text = (folder / f"{BLOCK}_{mode}.sdc").read_text()
        clocks = set(re.findall(r"create_clock -name (\w+)", text))
        sourced = re.search(r"^\s*source\b|/opt/", text, flags=re.M)
        check(clocks == {"core_clk", "ring_clk"} and not sourced, f"sdc_{mode}",
              "core_clk and ring_clk, no sourced file",
              f"clocks {sorted(clocks)}" + (", sources a file" if sourced else ""))


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views against each other.")
    parser.add_argument("folder", type=Path, help="folder holding the views")
    folder = parser.parse_args().folder

    if check_files(folder):
        check_gds(folder)
        check_spef(folder)
        check_sdc(folder)
        check_liberty_pair(folder)
        check_pins(folder)

    failed = [name for status, name in results if status == "FAIL"]
    print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL handoff_check: {type(error).__name__}: {error}")
        sys.exit(1)
