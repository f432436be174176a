#!/usr/bin/env python3
# ==============================================================================
# long_nets.py  -  long nets on the worst setup paths
# ==============================================================================
"""Join the worst setup paths with the nets' lengths: every net over the
limit on those paths, with its length, driver and drive, and the count of
drive-1 drivers among them.

Run as: python3 scripts/long_nets.py WORK [--limit 100] [--endpoints 200]
"""

import argparse
import json
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("work")
    parser.add_argument("--limit", type=float, default=100.0)
    parser.add_argument("--endpoints", type=int, default=200)
    args = parser.parse_args()

    for name in ("paths.json", "nets.tsv"):
        if not os.path.isfile(os.path.join(args.work, name)):
            sys.exit(f"long_nets: missing input {name} in {args.work}")

    text = open(os.path.join(args.work, "paths.json")).read()
    if "{" not in text:
        sys.exit("long_nets: paths.json holds no report")
    report = json.loads(text[text.index("{"):])
    nets = {}
    for line in open(os.path.join(args.work, "nets.tsv")):
        name, routed, span, driver, master, pins = line.rstrip("\n").split("\t")
        nets[name] = (float(routed), driver, master, int(pins) - 1)

    checks = [check for check in report["checks"] if check["path_group"] != "asynchronous"]
    checks.sort(key=lambda check: check["slack"])
    checks = checks[:args.endpoints]
    if len(checks) < args.endpoints:
        sys.exit(f"long_nets: {len(checks)} endpoints in the report, {args.endpoints} asked for")

    found = {}
    for check in checks:
        for point in check["source_path"]:
            net = point.get("net")
            # A driver's pin carries the load it drives
            if net and "capacitance" in point and net in nets and nets[net][0] > args.limit:
                found.setdefault(net, set()).add(check["endpoint"])

    print(f"Endpoints: {len(checks)}, slack {checks[0]['slack'] * 1e9:.3f} to {checks[-1]['slack'] * 1e9:.3f} ns")
    print(f"Nets over {args.limit:.0f} um on their paths: {len(found)}")
    weak = 0
    print(f"{'Length (um)':>11s} {'Loads':>5s} {'Driver cell':24s} {'Paths':>5s} Driver")
    for net, ends in sorted(found.items(), key=lambda item: -nets[item[0]][0]):
        length, driver, master, loads = nets[net]
        if re.search(r"_1$", master):
            weak += 1
        print(f"{length:11.0f} {loads:5d} {master:24s} {len(ends):5d} {driver}")
    print(f"Drive-1 drivers among them: {weak}")


if __name__ == "__main__":
    main()
