#!/usr/bin/env python3
# ==============================================================================
# gate_shares.py  -  clock gate open shares from the workload activity
# ==============================================================================

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("activity", help="activity.tcl of the sign-off command's power check")
args = parser.parse_args()

line_pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
activity = {}
with open(args.activity) as handle:
    for line in handle:
        match = line_pattern.match(line.strip())
        if match:
            name = match.group(1).replace("\\", "")
            activity[name] = (float(match.group(2)), float(match.group(3)))

if "clk" not in activity or activity["clk"][0] <= 0:
    sys.exit("FAIL: no activity for the clk port")
clock_density = activity["clk"][0]

# A gate's output rises once in every cycle in which it is open
gates = collections.defaultdict(list)
for name, (density, duty) in activity.items():
    if name.endswith(".GCLK"):
        group = re.sub(r"\[\d+\]", "[*]", name[: -len(".u_cell.GCLK")])
        gates[group].append(density / clock_density)

if not gates:
    sys.exit("FAIL: no clock gate output in the activity")

print(f"{'Gate':60s} {'Count':>5s} {'Open share':>11s}")
for group in sorted(gates):
    shares = gates[group]
    print(f"{group:60s} {len(shares):5d} {sum(shares) / len(shares):11.4f}")
