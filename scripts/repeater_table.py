#!/usr/bin/env python3
# ==============================================================================
# repeater_table.py  -  buffer drive against wire length
# ==============================================================================
"""Print, for each buffer of the kit at the slow corner, the delay of a
repeated wire per mm, the spacing that minimises it, and the length up to
which the buffer keeps its output slew under a bound.

Run as: python3 scripts/repeater_table.py [--liberty LIB] [--rc flow/rc.tcl]
"""

import argparse
import re
import sys

import numpy as np

LIBERTY = "/opt/orfs/flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
BUFFERS = ["sg13g2_buf_1", "sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16"]
SPARES = ["sg13g2_sdfrbpq_1", "sg13g2_mux2_1", "sg13g2_a21o_1", "sg13g2_or4_1", "sg13g2_and2_1", "sg13g2_inv_2",
          "sg13g2_buf_4", "sg13g2_dlygate4sd3_1"]
SINGLES = ["sg13g2_buf_1", "sg13g2_xor2_1", "sg13g2_xnor2_1", "sg13g2_o21ai_1", "sg13g2_nand3_1",
           "sg13g2_nand4_1", "sg13g2_a22oi_1", "sg13g2_a221oi_1", "sg13g2_mux4_1"]


def cell_text(liberty, name):
    start = liberty.find(f"cell ({name})")
    if start < 0:
        start = liberty.find(f'cell ("{name}")')
    if start < 0:
        sys.exit(f"repeater_table: no cell {name} in the Liberty file")
    depth = 0
    for index in range(liberty.index("{", start), len(liberty)):
        if liberty[index] == "{":
            depth += 1
        elif liberty[index] == "}":
            depth -= 1
            if depth == 0:
                return liberty[start:index]
    sys.exit(f"repeater_table: cell {name} is not closed")


def numbers(text):
    return [float(value) for value in re.findall(r"[-+]?\d*\.?\d+(?:[eE][-+]?\d+)?", text)]


def table(cell, kind):
    found = re.search(kind + r"\s*\([^)]*\)\s*\{\s*index_1\s*\(\"([^\"]*)\"\);\s*index_2\s*\(\"([^\"]*)\"\);"
                      r"\s*values\s*\(([^;]*)\);", cell)
    if not found:
        sys.exit(f"repeater_table: no {kind} table")
    slews = numbers(found.group(1))
    loads = numbers(found.group(2))
    values = np.array(numbers(found.group(3))).reshape(len(slews), len(loads))
    return slews, loads, values


def lookup(tab, slew, load):
    slews, loads, values = tab
    by_load = [np.interp(load, loads, row) if load <= loads[-1] else
               row[-1] + (row[-1] - row[-2]) / (loads[-1] - loads[-2]) * (load - loads[-1]) for row in values]
    return float(np.interp(slew, slews, by_load))


def wire_rc(path):
    text = open(path).read()
    found = re.search(r"set_wire_rc\s+-corner slow\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", text)
    if not found:
        sys.exit(f"repeater_table: no slow signal wire RC in {path}")
    return float(found.group(1)), float(found.group(2))


def stage(buffer, length, slew_in, r_wire, c_wire, load_pin):
    # Driver by its tables on the wire's whole capacitance; the wire by Elmore
    load = c_wire * length + load_pin
    delay = 0.5 * (lookup(buffer["cell_rise"], slew_in, load) + lookup(buffer["cell_fall"], slew_in, load))
    slew = 0.5 * (lookup(buffer["rise_transition"], slew_in, load) + lookup(buffer["fall_transition"], slew_in, load))
    wire = r_wire * length * (0.5 * c_wire * length + load_pin)
    return delay + 0.69 * wire, (slew ** 2 + (2.2 * wire) ** 2) ** 0.5


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", default=LIBERTY)
    parser.add_argument("--rc", default="flow/rc.tcl")
    parser.add_argument("--slew", type=float, default=0.3, help="output slew bound in ns")
    args = parser.parse_args()

    liberty = open(args.liberty).read()
    r_wire, c_wire = wire_rc(args.rc)
    buffers = {}
    for name in BUFFERS:
        cell = cell_text(liberty, name)
        pin_a = re.search(r"pin\s*\(A\)\s*\{[^}]*?\bcapacitance\s*:\s*([\d.eE+-]+)", cell)
        buffers[name] = {kind: table(cell, kind) for kind in
                         ("cell_rise", "cell_fall", "rise_transition", "fall_transition")}
        buffers[name]["pin"] = float(pin_a.group(1))

    print(f"Wire {r_wire * 1e3:.3f} ohm/um, {c_wire * 1e3:.4f} fF/um (flow/rc.tcl, slow, signal)")
    print(f"{'Buffer':14s} {'A pin fF':>8s} {'spacing um':>10s} {'ps/mm':>7s} {'at 2x':>7s} "
          f"{'slew<' + str(int(args.slew * 1e3)) + 'ps um':>13s}")
    lengths = np.arange(10, 3001, 10)
    for name, buffer in buffers.items():
        # Repeated line of this buffer: the stage's own slew feeds the next
        best = None
        for length in lengths:
            slew = 0.1
            for _ in range(6):
                delay, slew = stage(buffer, length, slew, r_wire, c_wire, buffer["pin"])
            rate = delay / length
            if best is None or rate < best[1]:
                best = (length, rate)
        spacing, rate = best
        slew = 0.1
        for _ in range(6):
            delay2, slew = stage(buffer, 2 * spacing, slew, r_wire, c_wire, buffer["pin"])
        # Longest wire this buffer drives to one gate input with its slew under the bound
        reach = 0
        for length in lengths:
            _, out = stage(buffer, length, 0.15, r_wire, c_wire, 0.004)
            if out <= args.slew:
                reach = length
        print(f"{name:14s} {buffer['pin'] * 1e3:8.2f} {spacing:10.0f} {rate * 1e6:7.0f} "
              f"{delay2 / (2 * spacing) * 1e6:7.0f} {reach:13.0f}")

    break_even(liberty, r_wire, c_wire)
    spare_wires(liberty, r_wire, c_wire)


def spare_wires(liberty, r_wire, c_wire):
    # A spare cell driving one gate input over a wire of each length, from an
    # input slew of 150 ps; the flip-flop's first arc is its clock to output
    lengths = (100, 200, 250, 400)
    print()
    print(f"{'Spare cell':22s} " + " ".join(f"{str(length) + ' um ps, slew':>16s}" for length in lengths))
    for name in SPARES:
        cell = {kind: table(cell_text(liberty, name), kind) for kind in
                ("cell_rise", "cell_fall", "rise_transition", "fall_transition")}
        figures = []
        for length in lengths:
            delay, slew = stage(cell, length, 0.15, r_wire, c_wire, 0.004)
            figures.append(f"{delay * 1e3:9.0f} {slew * 1e3:6.0f}")
        print(f"{name:22s} " + " ".join(figures))


def break_even(liberty, r_wire, c_wire):
    # A drive-1 cell driving a wire and four gate inputs (10 fF), against the
    # same cell driving an sg13g2_buf_2 beside it that drives them
    helper = {kind: table(cell_text(liberty, "sg13g2_buf_2"), kind) for kind in
              ("cell_rise", "cell_fall", "rise_transition", "fall_transition")}
    print()
    print(f"{'Drive-1 cell':18s} {'buffer pays from (um)':>22s} {'alone / buffered at 100 um (ps)':>32s}")
    for name in SINGLES:
        cell = {kind: table(cell_text(liberty, name), kind) for kind in
                ("cell_rise", "cell_fall", "rise_transition", "fall_transition")}
        reach = None
        at_100 = None
        for length in range(10, 1001, 10):
            alone, _ = stage(cell, length, 0.15, r_wire, c_wire, 0.010)
            first, slew = stage(cell, 5, 0.15, r_wire, c_wire, 0.0025)
            second, _ = stage(helper, length, slew, r_wire, c_wire, 0.010)
            if reach is None and first + second < alone:
                reach = length
            if length == 100:
                at_100 = (alone, first + second)
        print(f"{name:18s} {reach:22d} {at_100[0] * 1e3:15.0f} / {at_100[1] * 1e3:.0f}")


if __name__ == "__main__":
    main()
