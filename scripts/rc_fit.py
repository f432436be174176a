#!/usr/bin/env python3
# ==============================================================================
# rc_fit.py  -  layer RC fitted to the sign-off extraction
# ==============================================================================

import argparse
import csv
import math
import os
import re
import sys

import numpy as np

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
ROUTING = LAYERS[1:]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1"]
GROUPS = ["signal", "channel", "outside", "macro", "clock", "long", "long_channel"]
SOURCES = ["placement", "global", "rcx"]


def fail(message):
    sys.exit(f"rc_fit: {message}")


def need(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    return path


def plain(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

# Total capacitance (fF) and summed resistance (ohm) of each net
def read_spef(path):
    units = {"PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}
    cap_unit = res_unit = None
    names, nets = {}, {}
    section, name, cap, res = None, None, 0.0, 0.0
    with open(need(path)) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_unit = float(value) * units[unit]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_unit = float(value) * units[unit]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                words = line.split()
                name, cap, res, section = names.get(words[1], words[1]), 0.0, 0.0, None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CONN"):
                section = None
            elif line.startswith("*END"):
                nets[plain(name)] = (cap * cap_unit, res * res_unit)
                section = None
            elif section == "map" and re.match(r"\*\d+\s", line):
                key, value = line.split(maxsplit=1)
                names[key] = value.strip()
            elif line.startswith("*") and not line.startswith("*I ") and not line.startswith("*P "):
                section = None
            elif section == "cap" and line.strip():
                cap += float(line.split()[-1])
            elif section == "res" and line.strip():
                res += float(line.split()[-1])
    if cap_unit is None or res_unit is None or not nets:
        fail(f"{path} has no units or no net")
    return nets, cap_unit


# Worst setup slack (ns) of each endpoint at the slow corner
def read_slack(path):
    found = {}
    pattern = re.compile(r"^(\S+) \(([^)]*)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
    with open(need(path)) as report:
        for line in report:
            line = line.rstrip()
            if not line.endswith("MET)") and not line.endswith("VIOLATED)"):
                continue
            match = pattern.match(line)
            if match is None:
                fail(f"unparsed line in {path}: {line}")
            slack = float(match.group(5))
            found[match.group(1)] = min(slack, found.get(match.group(1), slack))
    if not found:
        fail(f"no endpoint in {path}")
    return found


# The values that the estimates were made with, at the slow corner, and the
# LEF's for a layer that they leave out
def options_of(words):
    found, index = {}, 1
    while index < len(words):
        key = words[index]
        if index + 1 < len(words) and not words[index + 1].startswith("-"):
            found[key], index = words[index + 1], index + 2
        else:
            found[key], index = True, index + 1
    return found


def read_flow_rc(set_rc, tech_lef):
    layers, cuts, wires = {}, {}, {}
    with open(need(set_rc)) as text:
        for line in text:
            words = line.split()
            if not words or words[0] not in ("set_layer_rc", "set_wire_rc"):
                continue
            options = options_of(words)
            if options.get("-corner", "slow") != "slow":
                continue
            if words[0] == "set_wire_rc":
                kind = "clock" if "-clock" in options else "signal"
                wires[kind] = (float(options["-resistance"]), float(options["-capacitance"]))
            elif "-via" in options:
                cuts[options["-via"]] = float(options["-resistance"])
            else:
                layers[options["-layer"]] = (float(options["-resistance"]), float(options["-capacitance"]),
                                             os.path.basename(set_rc))
    lef = open(need(tech_lef)).read()
    for layer in LAYERS:
        if layer in layers:
            continue
        body = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}", lef, re.M | re.S)
        if body is None:
            fail(f"{layer} is in neither {set_rc} nor {tech_lef}")
        value = {key: float(re.search(rf"^\s*{key}\s+(?:\w+\s+)?([\d.eE+-]+)", body.group(1), re.M).group(1))
                 for key in ("WIDTH", "RESISTANCE", "CAPACITANCE", "EDGECAPACITANCE")}
        layers[layer] = (value["RESISTANCE"] / value["WIDTH"] / 1e3,
                         value["CAPACITANCE"] * value["WIDTH"] + 2 * value["EDGECAPACITANCE"], "LEF")
    if "signal" not in wires or "clock" not in wires:
        fail(f"{set_rc} sets no signal or clock wire RC")
    return layers, cuts, wires


# Global route length per layer, as the router reports it
def read_global(path):
    found, columns = {}, None
    with open(need(path)) as text:
        for line in text:
            words = line.split()
            if words[:2] == ["tool", "net"]:
                columns = [word[:-3] for word in words[5:]]
            elif words and words[0] == "grt:":
                if columns is None or len(words) != len(columns) + 5:
                    fail(f"unparsed line in {path}: {line.strip()}")
                lengths = dict(zip(columns, (float(word) for word in words[5:])))
                found[plain(words[1])] = np.array([lengths.get(name, 0.0) for name in LAYERS])
    if not found:
        fail(f"no global route in {path}")
    return found


def read_nets(path, global_path):
    nets, routes = {}, read_global(global_path)
    with open(need(path)) as text:
        for row in csv.DictReader(text):
            name = plain(row["net"])
            nets[name] = {
                "macro": row["macro"] == "1", "clock": row["clock"] == "1", "channel": row["channel"],
                "routed": np.array([float(row[layer]) for layer in LAYERS]),
                "global": routes.get(name, np.zeros(len(LAYERS))),
                "cuts": np.array([float(row[cut]) for cut in CUTS])}
    if not nets:
        fail(f"no net in {path}")
    return nets


# ------------------------------------------------------------------------------
# Statistics
# ------------------------------------------------------------------------------

def in_group(net, group):
    if group == "clock":
        return net["clock"]
    if net["clock"]:
        return False
    long = net["routed"].sum() >= 200.0
    return {"signal": True, "channel": net["channel"] != "", "outside": net["channel"] == "",
            "macro": net["macro"], "long": long, "long_channel": long and net["channel"] != ""}[group]


def spread(ratios):
    if len(ratios) < 20:
        return "too few nets"
    low, middle, high = np.percentile(ratios, [10, 50, 90])
    return f"{middle:6.2f} {low:6.2f} {high:6.2f} {len(ratios):7d}"


def least_squares(columns, target, names):
    solution, _, rank, _ = np.linalg.lstsq(columns, target, rcond=None)
    if rank < columns.shape[1]:
        fail(f"the fit over {', '.join(names)} is singular")
    return dict(zip(names, solution))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--base", help="RC file that the estimates were made with (default: the platform's)")
    parser.add_argument("--min-nets", type=int, default=50)
    parser.add_argument("--min-length", type=float, default=20.0)
    parser.add_argument("--write")
    options = parser.parse_args()

    platform = os.path.join(options.flow_home, "platforms", "ihp-sg13g2")
    flow_layers, flow_cuts, flow_wires = read_flow_rc(options.base or os.path.join(platform, "setRC.tcl"),
                                                      os.path.join(platform, "lef", "sg13g2_tech.lef"))
    nets = read_nets(os.path.join(options.work, "nets.csv"), os.path.join(options.work, "global_length.rpt"))
    signoff, slow_unit = read_spef(os.path.join(options.signoff, "slow_1p08V_125C.spef"))
    fast_unit = read_spef_unit(os.path.join(options.signoff, "fast_1p32V_m40C.spef"))
    sources = {name: read_spef(os.path.join(options.work, f"{name}_slow.spef" if name != "rcx" else "rcx.spef"))[0]
               for name in SOURCES}

    common = [name for name in nets if name in signoff and all(name in sources[s] for s in SOURCES)]
    if len(common) < 0.9 * len(nets):
        fail(f"only {len(common)} of {len(nets)} routed nets are in every SPEF")

    # ----------------------------------------------------------------------
    # Fit on routed length
    # ----------------------------------------------------------------------

    fitted = [name for name in common if in_group(nets[name], "signal") and not nets[name]["macro"]
              and nets[name]["routed"].sum() >= 5.0]
    for layer in ROUTING:
        count = sum(1 for name in fitted if nets[name]["routed"][LAYERS.index(layer)] >= options.min_length)
        if count < options.min_nets:
            fail(f"{layer} carries {options.min_length:.0f} um or more on {count} nets, fewer than {options.min_nets}")

    # Metal1 carries no routing here, as pins are reached by Via1 alone
    lengths = np.array([nets[name]["routed"][1:] for name in fitted])
    cuts = np.array([nets[name]["cuts"] for name in fitted])
    capacitance = np.array([signoff[name][0] for name in fitted])
    resistance = np.array([signoff[name][1] for name in fitted])
    cap_fit = least_squares(np.column_stack([lengths, cuts.sum(axis=1)]), capacitance, ROUTING + ["via"])
    res_fit = least_squares(np.column_stack([lengths, cuts]), resistance, ROUTING + CUTS)
    for layer in ROUTING:
        if cap_fit[layer] <= 0 or res_fit[layer] <= 0:
            fail(f"{layer} fitted to a value of zero or less")

    model = np.column_stack([lengths, cuts.sum(axis=1)]) @ np.array([cap_fit[k] for k in ROUTING + ["via"]])
    print(f"== fit: {len(fitted)} signal nets without macro pins, slow corner")
    print(f"capacitance residual: median {np.median(model / capacitance):.3f}, "
          f"10% {np.percentile(model / capacitance, 10):.3f}, 90% {np.percentile(model / capacitance, 90):.3f}")
    print(f"{'layer':10} {'C flow':>8} {'C fit':>8} {'scale':>6} {'R flow':>8} {'R fit':>8} {'scale':>6} {'nets':>6} source")
    for layer in ROUTING:
        flow_r, flow_c, origin = flow_layers[layer]
        count = sum(1 for name in fitted if nets[name]["routed"][LAYERS.index(layer)] >= options.min_length)
        c_scale = cap_fit[layer] / 1e3 / flow_c if flow_c > 1e-9 else math.nan
        print(f"{layer:10} {flow_c * 1e3:8.4f} {cap_fit[layer]:8.4f} {c_scale:6.2f} {flow_r * 1e3:8.3f} "
              f"{res_fit[layer]:8.3f} {res_fit[layer] / flow_r / 1e3:6.2f} {count:6d} {origin}")
    print("units: fF/um and ohm/um")
    print(f"via capacitance {cap_fit['via']:.4f} fF")
    for cut in CUTS:
        print(f"{cut:8} flow {flow_cuts.get(cut, math.nan) * 1e3:7.2f} ohm, fit {res_fit[cut]:7.2f} ohm")

    # ----------------------------------------------------------------------
    # Route length and capacitance per um by group
    # ----------------------------------------------------------------------

    print("\n== length and capacitance per um by group (sums over the group)")
    print(f"{'group':12} {'nets':>6} {'routed um':>11} {'global um':>11} {'detour':>6} "
          f"{'flow gr fF/um':>13} {'sign-off fF/um':>14}")
    for group in GROUPS:
        names = [name for name in common if in_group(nets[name], group) and nets[name]["global"].sum() > 0]
        routed = sum(nets[name]["routed"].sum() for name in names)
        globals_ = sum(nets[name]["global"].sum() for name in names)
        print(f"{group:12} {len(names):6d} {routed:11.0f} {globals_:11.0f} {routed / globals_:6.2f} "
              f"{sum(sources['global'][name][0] for name in names) / globals_:13.4f} "
              f"{sum(signoff[name][0] for name in names) / routed:14.4f}")
    print("per-net routed over global length, median and 10% to 90%:")
    for group in GROUPS:
        ratios = [nets[name]["routed"].sum() / nets[name]["global"].sum() for name in common
                  if in_group(nets[name], group) and nets[name]["global"].sum() >= 20.0]
        print(f"  {group:12} {spread(ratios)}")

    # ----------------------------------------------------------------------
    # Values for the flow
    # ----------------------------------------------------------------------

    # The estimate after global routing comes to about three quarters of the
    # platform's values times the router's reported lengths, so each net's
    # lengths are taken at the share that the estimate counts. The written
    # capacitance is fitted on those, because the routed lengths differ from
    # them net by net. The counted lengths sum to near the routed ones, so
    # resistance keeps its fit on the routed wires, where the layers separate.
    model = np.array([sum(nets[name]["global"][LAYERS.index(l)] * flow_layers[l][1] * 1e3 for l in ROUTING)
                      for name in fitted])
    estimated = np.array([sources["global"][name][0] for name in fitted])
    usable = model > 0
    counted = np.where(usable, estimated / np.where(usable, model, 1.0), 0.0)
    routes = np.array([nets[name]["global"][1:] for name in fitted]) * counted[:, None]
    for layer in ROUTING:
        count = int((routes[:, ROUTING.index(layer)] >= options.min_length).sum())
        if count < options.min_nets:
            fail(f"{layer} carries {options.min_length:.0f} um or more of global route on {count} nets, "
                 f"fewer than {options.min_nets}")
    global_c = least_squares(routes[usable], capacitance[usable], ROUTING)
    for layer in ROUTING:
        if global_c[layer] <= 0:
            fail(f"{layer} fitted on global route lengths to a value of zero or less")
    written = {layer: (res_fit[layer] / 1e3, global_c[layer] / 1e3) for layer in ROUTING}
    print("\n== fit on global route lengths, for the flow")
    print(f"flow's estimate over its layer values times the router's lengths: median "
          f"{np.median(counted[usable]):.3f}, 10% {np.percentile(counted[usable], 10):.3f}, "
          f"90% {np.percentile(counted[usable], 90):.3f}")
    print(f"counted over routed length of the fitted nets: {routes.sum() / lengths.sum():.3f}")
    print(f"{'layer':10} {'C flow':>8} {'C set':>8} {'scale':>6} {'R flow':>8} {'R set':>8} {'scale':>6}")
    for layer in ROUTING:
        flow_r, flow_c, _ = flow_layers[layer]
        print(f"{layer:10} {flow_c * 1e3:8.4f} {global_c[layer]:8.4f} {global_c[layer] / 1e3 / flow_c:6.2f} "
              f"{flow_r * 1e3:8.3f} {res_fit[layer]:8.3f} {res_fit[layer] / 1e3 / flow_r:6.2f}")

    wires = {}
    for kind in ("signal", "clock"):
        names = [name for name in common if (nets[name]["clock"] if kind == "clock" else not nets[name]["clock"])]
        estimate = np.array([sources["placement"][name] for name in names])
        target = np.array([signoff[name] for name in names])
        scale_c = (estimate[:, 0] @ target[:, 0]) / (estimate[:, 0] @ estimate[:, 0])
        scale_r = (estimate[:, 1] @ target[:, 1]) / (estimate[:, 1] @ estimate[:, 1])
        wires[kind] = (flow_wires[kind][0] * scale_r, flow_wires[kind][1] * scale_c)
        print(f"placement {kind}: capacitance x{scale_c:.2f}, resistance x{scale_r:.2f} over {len(names)} nets")

    # ----------------------------------------------------------------------
    # Correlation before and after
    # ----------------------------------------------------------------------

    def after(name, source):
        if source == "rcx":
            return sources[source][name][0]
        if source == "placement":
            kind = "clock" if nets[name]["clock"] else "signal"
            return sources[source][name][0] * wires[kind][1] / flow_wires[kind][1]
        route = nets[name]["global"]
        old = sum(route[LAYERS.index(l)] * flow_layers[l][1] for l in ROUTING)
        new = sum(route[LAYERS.index(l)] * written[l][1] for l in ROUTING)
        return sources[source][name][0] * new / old if old > 0 else sources[source][name][0]

    print("\n== net capacitance over sign-off's, slow: median 10% 90% nets")
    for source in SOURCES:
        for group in GROUPS:
            names = [name for name in common if in_group(nets[name], group) and signoff[name][0] >= 1.0]
            before = [sources[source][name][0] / signoff[name][0] for name in names]
            later = [after(name, source) / signoff[name][0] for name in names]
            print(f"{source:9} {group:12} before {spread(before)}  after {spread(later)}")

    print("\n== net resistance over sign-off's: median 10% 90% nets")
    for source in SOURCES:
        names = [name for name in common if in_group(nets[name], "signal") and signoff[name][1] >= 10.0]
        print(f"{source:9} {spread([sources[source][name][1] / signoff[name][1] for name in names])}")

    # ----------------------------------------------------------------------
    # Slack on the worst setup endpoints
    # ----------------------------------------------------------------------

    slacks = {name: read_slack(os.path.join(options.work, f"{name}_slack.rpt")) for name in SOURCES + ["signoff"]}
    worst = sorted(slacks["signoff"], key=slacks["signoff"].get)[:200]
    print(f"\n== setup slack at slow on the {len(worst)} worst sign-off endpoints (ns)")
    print(f"{'source':10} {'worst':>7} {'failing':>7} {'shift median':>12} {'10%':>6} {'90%':>6} {'unlisted':>8}")
    for source in SOURCES + ["signoff"]:
        listed = [name for name in worst if name in slacks[source]]
        shift = [slacks[source][name] - slacks["signoff"][name] for name in listed]
        print(f"{source:10} {min(slacks[source].values()):7.3f} "
              f"{sum(1 for name in listed if slacks[source][name] < 0):7d} {np.median(shift):12.3f} "
              f"{np.percentile(shift, 10):6.3f} {np.percentile(shift, 90):6.3f} {len(worst) - len(listed):8d}")

    if options.write:
        write_rc(options.write, options.run, len(fitted), written, wires, res_fit, flow_layers, fast_unit / slow_unit)


def read_spef_unit(path):
    with open(need(path)) as spef:
        for line in spef:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                return float(value) * {"PF": 1e3, "FF": 1.0}[unit]
            if line.startswith("*D_NET"):
                break
    fail(f"{path} has no capacitance unit")


def write_rc(path, run, count, layers, wires, res_fit, flow_layers, fast_ratio):
    lines = [
        "# " + "=" * 78,
        "# rc.tcl  -  wire and cut RC of the flow's estimates",
        "# " + "=" * 78,
        "",
        f"# Written by scripts/rc_fit.py, fitted to the sign-off command's extraction",
        f"# of run {run}, {count:,} nets. Fit again rather than editing the values.",
        "",
        "# Metal1 carries pin access alone and keeps the platform's values",
        f"set_layer_rc -layer Metal1    -resistance {flow_layers['Metal1'][0]:.5E} -capacitance 1e-10",
    ]
    for corner, ratio in (("slow", 1.0), ("fast", fast_ratio)):
        lines += ["", f"# Wires by layer, {corner} corner (kohm/um, pF/um)"]
        for layer, (resistance, capacitance) in layers.items():
            lines.append(f"set_layer_rc -corner {corner} -layer {layer:9} -resistance {resistance:.5E} "
                         f"-capacitance {capacitance * ratio:.5E}")
        for kind in ("signal", "clock"):
            resistance, capacitance = wires[kind]
            lines.append(f"set_wire_rc  -corner {corner} -{kind:6} -resistance {resistance:.5E} "
                         f"-capacitance {capacitance * ratio:.5E}")
    lines += ["", "# Cuts (kohm)"]
    for cut in CUTS:
        lines.append(f"set_layer_rc -via {cut:7} -resistance {res_fit[cut] / 1e3:.3E}")
    # No signal net reaches TopMetal2
    lines.append("set_layer_rc -via TopVia2 -resistance 2.200E-03")
    with open(path, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"wrote {path}")


if __name__ == "__main__":
    main()
