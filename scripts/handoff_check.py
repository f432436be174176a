#!/usr/bin/env python3
# ==============================================================================
# handoff_check.py  -  hand-off views against each other and the layout
# ==============================================================================

import argparse
import csv
import functools
import itertools
import os
import re
import sys
from collections import Counter
from pathlib import Path

BLOCK = "flinders_cov"
VIEWS = [
    f"{BLOCK}.gds",
    f"{BLOCK}.lef",
    f"{BLOCK}_antenna.csv",
    f"{BLOCK}.v",
    f"{BLOCK}_pins.csv",
    f"{BLOCK}_slow.spef",
    f"{BLOCK}_fast.spef",
    f"{BLOCK}_slow.lib",
    f"{BLOCK}_fast.lib",
    f"{BLOCK}_func.sdc",
    f"{BLOCK}_shift.sdc",
    f"{BLOCK}_spares.csv",
]
CORNERS = ("slow", "fast")
CLOCK_TO_OUTPUT = ("rising_edge", "falling_edge")
CLOCK_TREE = ("min_clock_tree_path", "max_clock_tree_path")
EDGES = ("north", "south", "east", "west")
MACROS = 8
SUPPLY_LAYER = "TopMetal1"
BLOCKED_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")

# Edge and layer of each interface, by port name without its bit
EDGE_RULE = [
    (re.compile(r"(snap|mat)_\w+"), "north", "Metal2"),
    (re.compile(r"ring_\w+|clk|rst_n|test_mode|scan_(en|in|out)"), "west", "Metal3"),
]

# Clock-to-output of the fast model at the lightest load, as a share of the
# slow model's at most
FAST_TO_SLOW_LIMIT = 0.8

# A model's arcs against the sign-off's timing of the same arcs. Both are
# timed on the same wires, so they agree to about 1 ps; the capacitance
# spread of the corners alone moves these arcs by 26 ps or more.
ARC_TOLERANCE_NS = 0.005

# Coordinates are written to the nanometre
TOLERANCE_UM = 0.0015

# Antenna areas are written to 0.0001 um2 and summed from the kit's values
AREA_TOLERANCE_UM2 = 0.001
KIT_LEF = ("ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef", "ihp-sg13g2/libs.ref/sg13g2_sram/lef")

results = []


def report(status, name, message):
    results.append((status, name))
    print(f"{status:<4} {name}: {message}")


def check(condition, name, passed, failed):
    report("PASS" if condition else "FAIL", name, passed if condition else failed)
    return condition


def check_items(name, failures, passed):
    for item, message in failures:
        report("FAIL", name, f"{item}: {message}")
    if not failures:
        report("PASS", name, passed)


def one_side_only(first, first_name, second, second_name):
    return [(name, f"in the {first_name} only") for name in sorted(set(first) - set(second))] + \
           [(name, f"in the {second_name} only") for name in sorted(set(second) - set(first))]


def guarded(name, function, *args):
    try:
        function(*args)
    except Exception as error:
        report("FAIL", name, f"cannot be checked: {type(error).__name__}: {error}")


# ------------------------------------------------------------------------------
# Readers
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


@functools.lru_cache(maxsize=None)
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


def liberty_cell(path):
    cells = [cell for cell in walk(parse_liberty(path), "cell") if cell.args == [BLOCK]]
    if len(cells) != 1:
        raise ValueError(f"{path.name} has {len(cells)} cells {BLOCK}")
    return cells[0]


@functools.lru_cache(maxsize=None)
def read_lef(path):
    macro = {"size": None, "pins": {}, "obstructions": set()}
    inside = obstructing = False
    pin = layer = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if not inside:
            inside = words[:2] == ["MACRO", BLOCK]
            continue

        if words == ["END", BLOCK]:
            break
        elif keyword == "SIZE":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "ORIGIN" and (float(words[1]), float(words[2])) != (0, 0):
            raise ValueError(f"{path.name} line {number}: origin away from 0 0")
        elif keyword == "PIN":
            pin = words[1]
            macro["pins"][pin] = {"direction": None, "use": "SIGNAL", "shapes": [], "antenna": []}
        elif keyword == "OBS":
            obstructing = True
        elif keyword == "LAYER":
            layer = words[1]
            if obstructing:
                macro["obstructions"].add(layer)
        elif keyword == "END":
            if words[1:] == [pin]:
                pin = None
            elif obstructing:
                obstructing = False
        elif pin is not None and keyword in ("DIRECTION", "USE"):
            macro["pins"][pin][keyword.lower()] = words[1]
        elif pin is not None and keyword == "RECT":
            macro["pins"][pin]["shapes"].append((layer, tuple(float(word) for word in words[-4:])))
        elif pin is not None and keyword.startswith("ANTENNA"):
            macro["pins"][pin]["antenna"].append((keyword, words[1:]))
        elif pin is not None and keyword in ("POLYGON", "VIA"):
            raise ValueError(f"{path.name} line {number}: {keyword} in a pin is not read")
        elif keyword not in ("RECT", "PORT", "FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE", "SHAPE",
                             "PROPERTY") and not keyword.startswith("ANTENNA"):
            raise ValueError(f"{path.name} line {number}: unparsed statement {keyword}")

    if not inside:
        raise ValueError(f"{path.name} has no MACRO {BLOCK}")
    if macro["size"] is None:
        raise ValueError(f"{path.name} gives no SIZE")
    return macro


def lef_pins(path):
    pins = read_lef(path)["pins"]
    signal = [name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")]
    supply = [name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")]
    return signal, supply


@functools.lru_cache(maxsize=None)
def netlist_module(path):
    text = Path(path).read_text()
    module = re.search(rf"^module {BLOCK}\b(.*?)^endmodule", text, flags=re.S | re.M)
    if not module:
        raise ValueError(f"{path.name} has no module {BLOCK}")
    return module.group(1)


def netlist_ports(path):
    ports = {}
    for direction, first, last, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", netlist_module(path), flags=re.M):
        for name in (name.strip() for name in names.split(",")):
            if first:
                low, high = sorted((int(first), int(last)))
                ports.update({f"{name}[{bit}]": direction for bit in range(low, high + 1)})
            else:
                ports[name] = direction
    return ports


def netlist_masters(path):
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
    instances = re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(",
                           netlist_module(path), flags=re.M)
    return Counter(master for master in instances if master not in keywords)


@functools.lru_cache(maxsize=None)
def kit_pin_areas():
    """Gate and diffusion area of every pin of the kit's cells and SRAMs."""
    root = Path(os.environ["PDK_ROOT"])
    files = [root / KIT_LEF[0]] + sorted((root / KIT_LEF[1]).glob("*.lef"))
    areas = {}
    master = pin = None
    for path in files:
        for line in path.read_text().splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["MACRO"]:
                master = words[1]
                areas[master] = {}
            elif words[:1] == ["PIN"] and master:
                pin = words[1]
                areas[master][pin] = [0.0, 0.0]
            elif words[:1] == ["END"] and words[1:] == [pin]:
                pin = None
            elif pin and words[:1] == ["ANTENNAGATEAREA"]:
                areas[master][pin][0] += float(words[1])
            elif pin and words[:1] == ["ANTENNADIFFAREA"]:
                areas[master][pin][1] += float(words[1])
    return areas


@functools.lru_cache(maxsize=None)
def netlist_connections(path):
    """Instance pins on each net, with the nets that assign joins to ports."""
    module = netlist_module(path)
    aliases = dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", module, flags=re.M))
    loads = {}
    for master, body in re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);",
                                   module, flags=re.M | re.S):
        for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+|[^\s()]+)\s*\)", body):
            loads.setdefault(net, []).append((master, pin))
    return aliases, loads


@functools.lru_cache(maxsize=None)
def read_layout(path):
    layout = {"die": None, "pins": {}, "masters": {}, "instances": None, "spares": {}, "spare_pins": {}}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if words[:1] == ["die"] and len(words) == 5:
            layout["die"] = tuple(float(word) for word in words[1:])
        elif words[:1] == ["pin"] and len(words) == 9:
            pin = layout["pins"].setdefault(words[1], {"use": words[2], "direction": words[3], "shapes": []})
            pin["shapes"].append((words[4], tuple(float(word) for word in words[5:])))
        elif words[:1] == ["master"] and len(words) == 4:
            layout["masters"][words[1]] = (words[2], int(words[3]))
        elif words[:1] == ["instances"] and len(words) == 2:
            layout["instances"] = int(words[1])
        elif words[:1] == ["spare"] and len(words) == 6:
            layout["spares"][words[1]] = (words[2], float(words[3]), float(words[4]), words[5])
        elif words[:1] == ["spare_pin"] and len(words) == 6:
            net = None if words[4] == "-" else words[4].replace("\\", "")
            layout["spare_pins"].setdefault(words[1], {})[words[2]] = (words[3], net, int(words[5]))
        else:
            raise ValueError(f"{path.name} line {number}: unparsed line")
    if layout["die"] is None or layout["instances"] is None:
        raise ValueError(f"{path.name} lacks the die or the instance count")
    if layout["die"][:2] != (0, 0):
        raise ValueError(f"{path.name}: die origin away from 0 0")
    return layout


def pin_order_rows(path):
    with open(path, newline="") as table:
        rows = list(csv.DictReader(table))
    for row in rows:
        row["position_um"] = float(row["position_um"])
    return rows


def sdc_clock_ports(path):
    return set(re.findall(r"^create_clock .*\[get_ports \{?([^}\]\s]+)\}?\]", Path(path).read_text(), flags=re.M))


def sdc_constant_ports(path):
    return set(re.findall(r"^set_case_analysis \S+ \[get_ports \{?([^}\]\s]+)\}?\]", Path(path).read_text(),
                          flags=re.M))


# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

def clock_to_output_arcs(path):
    arcs = {}
    for pin in walk(liberty_cell(path), "pin"):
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


def check_liberty_ports(folder, corner):
    pins = {pin.args[0]: pin for pin in walk(liberty_cell(folder / f"{BLOCK}_{corner}.lib"), "pin")}
    ports = netlist_ports(folder / f"{BLOCK}.v")
    clocks = sdc_clock_ports(folder / f"{BLOCK}_func.sdc")
    constants = sdc_constant_ports(folder / f"{BLOCK}_func.sdc")

    failures = []
    for name, direction in sorted(ports.items()):
        if name not in pins:
            failures.append((name, "no pin in the cell"))
        elif pins[name].attributes.get("direction") != direction:
            failures.append((name, f"direction {pins[name].attributes.get('direction')}, {direction} in the netlist"))
    check_items(f"liberty_ports_{corner}", failures, f"all {len(ports)} ports are pins with their direction")

    # The model is written in functional mode, so the ports that its
    # constraints hold constant have no arcs
    failures = []
    for name in sorted(set(ports) - clocks - constants):
        timings = [group for group in pins.get(name, Group("pin", [])).groups if group.kind == "timing"]
        if not any(group.attributes.get("timing_type", "combinational") not in CLOCK_TREE for group in timings):
            failures.append((name, "no timing arc"))
    check_items(f"liberty_timing_{corner}", failures,
                f"every port but the clocks and the constant {', '.join(sorted(constants))} has an arc")

    failures = [(name, "clock port not marked as clock") for name in sorted(clocks)
                if pins.get(name, Group("pin", [])).attributes.get("clock") != "true"]
    failures += [(name, "marked as clock, but no clock enters there") for name, pin in sorted(pins.items())
                 if pin.attributes.get("clock") == "true" and name not in clocks]
    check_items(f"liberty_clocks_{corner}", failures, f"clock pins {', '.join(sorted(clocks))}")


# The sign-off's timing of an arc is read as "ARC PIN RELATED KIND TABLE
# VALUE", where KIND is max or min for a clock-to-output arc and setup or hold
# for a constraint
ARC_TYPES = {"max": "rising_edge", "min": "rising_edge", "setup": "setup_rising", "hold": "hold_rising"}
IDEAL_EDGE = ("input_net_transition", "related_pin_transition", "constrained_pin_transition")
LOAD = "total_output_net_capacitance"


def axis_value(index, values, point):
    # Linear between the two nearest points, and beyond the ends along the
    # nearest two
    if len(index) == 1:
        return values[0]
    upper = next((position for position, value in enumerate(index) if value >= point), len(index) - 1)
    upper = min(max(upper, 1), len(index) - 1)
    first, second = index[upper - 1], index[upper]
    share = (point - first) / (second - first)
    return values[upper - 1] + share * (values[upper] - values[upper - 1])


def table_value(table, templates, load):
    numbers = lambda text: [float(value) for value in text.replace(",", " ").split()]
    template = templates.get(table.args[0], Group("lu_table_template", []))
    variables = [template.attributes.get(f"variable_{axis}") for axis in (1, 2)]
    indexes = [numbers(table.attributes.get(f"index_{axis}") or template.attributes.get(f"index_{axis}", ""))
               for axis in (1, 2)]
    values = numbers(table.attributes["values"])
    points = []
    for variable in variables:
        if variable is None:
            continue
        if variable in IDEAL_EDGE:
            points.append(0.0)
        elif variable == LOAD:
            points.append(load)
        else:
            raise ValueError(f"table {table.kind} has the unknown variable {variable}")
    if not points:
        return values[0]
    if len(points) == 1:
        return axis_value(indexes[0], values, points[0])
    columns = len(indexes[1])
    rows = [axis_value(indexes[1], values[row * columns:(row + 1) * columns], points[1])
            for row in range(len(indexes[0]))]
    return axis_value(indexes[0], rows, points[0])


def sdc_output_load(path, port):
    for line in path.read_text().splitlines():
        match = re.match(r"\s*set_load\s+(?:-pin_load\s+)?([\d.eE+-]+)\s+(.*)$", line)
        if match and re.search(rf"[{{\s]{re.escape(port)}[}}\s\]]", match.group(2) + " "):
            return float(match.group(1))
    raise ValueError(f"{path.name} sets no load on {port}")


def check_signoff_arcs(folder, arcs_folder, corner):
    library = parse_liberty(folder / f"{BLOCK}_{corner}.lib")
    units = [group.attributes.get("capacitive_load_unit", "") for group in walk(library, "library")]
    templates = {group.args[0]: group for group in walk(library, "lu_table_template")}
    pins = {pin.args[0]: pin for pin in walk(liberty_cell(folder / f"{BLOCK}_{corner}.lib"), "pin")}
    path = arcs_folder / f"signoff_arcs_{corner}.txt"
    lines = [line.split() for line in path.read_text().splitlines() if line.strip()]
    if not lines or any(len(line) != 6 or line[0] != "ARC" or line[3] not in ARC_TYPES for line in lines):
        raise ValueError(f"{path.name} holds no arcs or an unparsed line")
    if [unit.lower() for unit in units] != ["1,pf"]:
        raise ValueError(f"capacitive_load_unit {units}, not 1 pF")

    failures = []
    shown = []
    for _, pin, related, kind, table_kind, value in lines:
        timings = [group for group in pins.get(pin, Group("pin", [])).groups if group.kind == "timing"
                   and group.attributes.get("related_pin") == related
                   and group.attributes.get("timing_type") == ARC_TYPES[kind]]
        tables = [table for timing in timings for table in timing.groups if table.kind == table_kind]
        if len(tables) != 1:
            failures.append((f"{pin} {table_kind}", f"{len(tables)} tables of {ARC_TYPES[kind]} from {related}"))
            continue
        load = sdc_output_load(folder / f"{BLOCK}_func.sdc", pin) if table_kind.startswith("cell_") else 0.0
        model = table_value(tables[0], templates, load)
        difference = model - float(value)
        shown.append(f"{pin} {table_kind} {model:.3f}/{float(value):.3f}")
        if abs(difference) > ARC_TOLERANCE_NS:
            failures.append((f"{pin} {table_kind}", f"model {model:.4f} ns, sign-off {float(value):.4f} ns,"
                                                    f" {difference * 1000:+.1f} ps"))
    check_items(f"liberty_signoff_{corner}", failures,
                f"model/sign-off within {ARC_TOLERANCE_NS * 1000:.0f} ps: {', '.join(shown)}")


# ------------------------------------------------------------------------------
# Pins: LEF, netlist, pin order and layout
# ------------------------------------------------------------------------------

def placement(name, shapes, width, height):
    if len(shapes) != 1:
        raise ValueError(f"{name} has {len(shapes)} pin shapes, expected one")
    layer, (west, south, east, north) = shapes[0]
    touching = [edge for edge, bound, limit in (("north", north, height), ("south", south, 0),
                                                 ("east", east, width), ("west", west, 0))
                if abs(bound - limit) < TOLERANCE_UM]
    edge = touching[0] if len(touching) == 1 else "none"
    position = (west + east) / 2 if edge in ("north", "south") else (south + north) / 2
    return edge, layer, position


def check_pins(folder):
    signal, supply = lef_pins(folder / f"{BLOCK}.lef")
    ports = netlist_ports(folder / f"{BLOCK}.v")
    check(len(signal) == len(ports), "lef_pin_count",
          f"{len(signal)} signal pins in the LEF, {len(ports)} ports in the netlist",
          f"{len(signal)} signal pins in the LEF against {len(ports)} ports in the netlist")
    check_items("lef_pin_names", one_side_only(signal, "LEF", ports, "netlist"),
                "LEF pins and netlist ports have the same names")
    check(sorted(supply) == ["VDD", "VSS"], "lef_supply_pins", "supply pins VDD and VSS",
          f"supply pins {sorted(supply)}, expected VDD and VSS")

    lef = read_lef(folder / f"{BLOCK}.lef")["pins"]
    failures = [(name, f"{lef[name]['direction']} in the LEF, {ports[name]} in the netlist")
                for name in sorted(set(signal) & set(ports)) if (lef[name]["direction"] or "").lower() != ports[name]]
    check_items("lef_pin_directions", failures, "LEF directions are those of the netlist")

    rows = pin_order_rows(folder / f"{BLOCK}_pins.csv")
    names = [row["pin"] for row in rows]
    check(sorted(names) == sorted(ports), "pin_order_ports", f"{len(rows)} rows, one for each port",
          f"{len(rows)} rows against {len(ports)} ports, or other names")
    keys = [(EDGES.index(row["edge"]) if row["edge"] in EDGES else -1, row["position_um"]) for row in rows]
    check(all(key[0] >= 0 for key in keys) and keys == sorted(keys), "pin_order_sorted",
          "sorted by edge, then west to east or south to north",
          "rows out of order or on an unknown edge")

    failures = []
    for row in rows:
        base = re.sub(r"\[\d+\]$", "", row["pin"])
        rule = [(edge, layer) for pattern, edge, layer in EDGE_RULE if pattern.fullmatch(base)]
        if not rule:
            failures.append((row["pin"], "port of no known interface"))
        elif (row["edge"], row["layer"]) != rule[0]:
            failures.append((row["pin"], f"{row['edge']} {row['layer']}, the rule is {rule[0][0]} {rule[0][1]}"))
    check_items("pin_edge_rule", failures, "data interfaces north on Metal2, ring, clocks and test west on Metal3")


def check_pins_to_layout(folder, layout_path):
    lef = read_lef(folder / f"{BLOCK}.lef")
    width, height = lef["size"]
    layout = read_layout(layout_path)
    signal = {name: pin for name, pin in layout["pins"].items() if pin["use"] not in ("POWER", "GROUND")}

    sources = {
        "LEF": {name: placement(name, pin["shapes"], width, height)
                for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")},
        "pin order": {row["pin"]: (row["edge"], row["layer"], row["position_um"])
                      for row in pin_order_rows(folder / f"{BLOCK}_pins.csv")},
        "layout": {name: placement(name, pin["shapes"], *layout["die"][2:]) for name, pin in signal.items()},
    }
    check(layout["die"][2:] == (width, height), "lef_size", f"SIZE {width} BY {height}, the die of the layout",
          f"SIZE {width} BY {height} against a die of {layout['die'][2]} by {layout['die'][3]}")
    check_items("layout_pin_names", one_side_only(sources["LEF"], "LEF", signal, "layout"),
                f"{len(signal)} signal pins, as in the LEF")

    common = sorted(set.intersection(*(set(pins) for pins in sources.values())))
    for index, (name, quantity) in enumerate((("pin_edges", "edge"), ("pin_layers", "layer"))):
        failures = []
        for pin in common:
            values = {source: pins[pin][index] for source, pins in sources.items()}
            if len(set(values.values())) > 1:
                failures.append((pin, ", ".join(f"{source} {value}" for source, value in values.items())))
        check_items(name, failures, f"LEF, pin order and layout give every pin the same {quantity}")

    failures = []
    for pin in common:
        positions = [pins[pin][2] for pins in sources.values()]
        if max(positions) - min(positions) > TOLERANCE_UM:
            failures.append((pin, ", ".join(f"{source} {pins[pin][2]:.3f} um" for source, pins in sources.items())))
    check_items("pin_positions", failures, "LEF, pin order and layout place every pin alike")

    # The pin order is taken as written, the others by position
    failures = []
    for edge in EDGES:
        orders = {source: [name for name in sorted(pins, key=lambda name: pins[name][2]) if pins[name][0] == edge]
                  for source, pins in sources.items()}
        orders["pin order"] = [name for name, value in sources["pin order"].items() if value[0] == edge]
        places = [place for place, names in enumerate(itertools.zip_longest(*orders.values())) if len(set(names)) > 1]
        if places:
            failures.append((edge, f"place {places[0]} is " + ", ".join(
                f"{source} {order[places[0]] if places[0] < len(order) else 'empty'}" for source, order in orders.items())))
    check_items("pin_order", failures, "LEF, pin order and layout list each edge in the same order")


def check_lef_layers(folder, layout_path):
    lef = read_lef(folder / f"{BLOCK}.lef")
    failures = []
    for name in ("VDD", "VSS"):
        layers = {layer for layer, box in lef["pins"].get(name, {"shapes": []})["shapes"]}
        if layers != {SUPPLY_LAYER}:
            failures.append((name, f"on {', '.join(sorted(layers)) or 'no layer'}, expected {SUPPLY_LAYER} only"))
    check_items("lef_supply_layer", failures, f"VDD and VSS on {SUPPLY_LAYER}")

    layout = read_layout(layout_path)
    failures = []
    for name in ("VDD", "VSS"):
        shapes = sorted(lef["pins"].get(name, {"shapes": []})["shapes"])
        expected = sorted(layout["pins"].get(name, {"shapes": []})["shapes"])
        if shapes != expected:
            failures.append((name, f"{len(shapes)} shapes in the LEF, {len(expected)} in the layout, or placed apart"))
    check_items("lef_supply_shapes", failures, "VDD and VSS straps as in the layout")

    failures = [(layer, "no obstruction") for layer in BLOCKED_LAYERS if layer not in lef["obstructions"]]
    check_items("lef_obstructions", failures, f"obstructions on {', '.join(BLOCKED_LAYERS)}")


# ------------------------------------------------------------------------------
# Instances and stream
# ------------------------------------------------------------------------------

def layout_macros(layout_path):
    layout = read_layout(layout_path)
    return {master: count for master, (kind, count) in layout["masters"].items() if kind == "BLOCK"}


def check_instances(folder, layout_path):
    layout = read_layout(layout_path)
    macros = layout_macros(layout_path)
    check(sum(macros.values()) == MACROS, "layout_macros", f"{MACROS} macros in the layout",
          f"{sum(macros.values())} macros in the layout, expected {MACROS}")

    masters = netlist_masters(folder / f"{BLOCK}.v")
    total = sum(masters.values())
    check(total == layout["instances"], "netlist_instances", f"{total} instances, as in the layout",
          f"{total} instances in the netlist against {layout['instances']} in the layout")
    failures = [(master, f"{masters.get(master, 0)} in the netlist, {count} in the layout")
                for master, count in sorted(macros.items()) if masters.get(master, 0) != count]
    check_items("netlist_macros", failures, ", ".join(f"{count} {master}" for master, count in sorted(macros.items())))


def check_spares(folder, layout_path):
    spares = read_layout(layout_path)["spares"]
    with open(folder / f"{BLOCK}_spares.csv", newline="") as table:
        rows = list(csv.DictReader(table))
    listed = {row["name"]: (row["cell"], float(row["x_um"]), float(row["y_um"]), row["orientation"]) for row in rows}
    check(len(listed) == len(rows), "spare_names", f"{len(rows)} spare rows, each name once",
          f"{len(rows) - len(listed)} names listed twice")
    failures = one_side_only(set(listed), "spare list", set(spares), "layout")
    for name in sorted(set(listed) & set(spares)):
        cell, x, y, orientation = listed[name]
        placed = spares[name]
        if cell != placed[0] or orientation != placed[3] or \
           abs(x - placed[1]) > TOLERANCE_UM or abs(y - placed[2]) > TOLERANCE_UM:
            failures.append((name, f"listed as {cell} at {x} {y} {orientation}, placed as "
                                   f"{placed[0]} at {placed[1]} {placed[2]} {placed[3]}"))
    groups = {row["group"] for row in rows}
    for row in rows:
        if not row["name"].startswith(f"spare_{row['group']}_"):
            failures.append((row["name"], f"listed in group {row['group']}"))
    check_items("spare_list", failures, f"{len(rows)} spare cells in {len(groups)} groups, as placed")


def listed_nets(text):
    nets = {}
    for item in text.split():
        pin, separator, net = item.partition("=")
        if not separator or pin in nets:
            raise ValueError(f"unparsed nets '{text}'")
        nets[pin] = None if net == "none" else net
    return nets


def check_spare_use(folder, layout_path):
    pins = read_layout(layout_path)["spare_pins"]
    with open(folder / f"{BLOCK}_spares.csv", newline="") as table:
        rows = list(csv.DictReader(table))

    # Tie nets of each group, as its tie cells drive them
    ties = {}
    for name, cell_pins in pins.items():
        tie = re.fullmatch(r"spare_(g\d+)_tie\d+", name)
        if tie:
            ties.setdefault(tie.group(1), set()).update(
                net for direction, net, others in cell_pins.values() if direction == "OUTPUT" and net)

    use_failures = []
    net_failures = []
    states = Counter()
    for row in rows:
        name, state = row["name"], row["state"]
        states[state] += 1
        cell_pins = pins.get(name, {})
        group_ties = ties.get(row["group"], set())
        loose = sorted(f"{pin} on {net or 'no net'}" for pin, (direction, net, others) in cell_pins.items()
                       if direction == "INPUT" and net not in group_ties)
        loaded = sorted(f"{pin} drives {net}" for pin, (direction, net, others) in cell_pins.items()
                        if direction == "OUTPUT" and net and others)
        driven = [pin for pin, (direction, net, others) in cell_pins.items() if direction == "OUTPUT" and net]
        is_tie = re.fullmatch(r"spare_g\d+_tie\d+", name) is not None
        if state not in ("free", "used", "tie"):
            use_failures.append((name, f"unknown state '{state}'"))
        elif (state == "tie") != is_tie:
            use_failures.append((name, f"listed as {state}"))
        elif state == "free" and (loose or loaded):
            use_failures.append((name, "listed free, but " + ", ".join(loose + loaded)))
        elif state == "used" and not (loose or driven):
            use_failures.append((name, "listed in use, but every input is on a tie net and the output on none"))

        # Every pin off the group's tie nets is listed, with its net
        expected = {pin: net for pin, (direction, net, others) in cell_pins.items()
                    if direction == "INPUT" and net not in group_ties or direction == "OUTPUT" and net}
        listed = listed_nets(row["nets"])
        for pin in sorted(listed.keys() | expected.keys()):
            if pin not in listed:
                net_failures.append((name, f"{pin} not listed, on {expected[pin] or 'no net'} in the layout"))
            elif pin not in expected:
                net_failures.append((name, f"{pin} listed on {listed[pin] or 'no net'}, "
                                           f"on a tie net or unconnected in the layout"))
            elif listed[pin] != expected[pin]:
                net_failures.append((name, f"{pin} listed on {listed[pin] or 'no net'}, "
                                           f"on {expected[pin] or 'no net'} in the layout"))

    check_items("spare_use", use_failures, f"{states['used']} spare cells in use, {states['free']} free with every "
                f"input on its group's tie nets and no load, {states['tie']} tie cells")
    check_items("spare_nets", net_failures, f"the nets of {states['used']} spare cells in use and {states['tie']} tie "
                "cells, as in the layout")


def check_gds(folder, layout_path):
    import klayout.db

    stream = klayout.db.Layout()
    stream.read(str(folder / f"{BLOCK}.gds"))
    tops = [cell.name for cell in stream.top_cells()]
    if not check(tops == [BLOCK], "gds_top", f"one top cell {BLOCK}", f"top cells {tops[:5]}"):
        return
    top = stream.cell(BLOCK)

    box = top.dbbox()
    width, height = read_lef(folder / f"{BLOCK}.lef")["size"]
    bounds = (box.left, box.bottom, box.right, box.top)
    check(all(abs(bound - limit) < TOLERANCE_UM for bound, limit in zip(bounds, (0, 0, width, height))),
          "gds_size", f"bounding box {width} by {height} from the origin, the LEF's SIZE",
          f"bounding box {bounds} against SIZE {width} BY {height}")

    macros = layout_macros(layout_path)
    placed = Counter(stream.cell(instance.cell_index).name for instance in top.each_inst())
    failures = [(master, f"{placed.get(master, 0)} in the stream, {count} in the layout")
                for master, count in sorted(macros.items()) if placed.get(master, 0) != count]
    check_items("gds_macros", failures, f"{sum(macros.values())} macros placed in {BLOCK}")


# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------

def antenna_values(statements, keyword):
    values = [float(words[0]) for name, words in statements if name == keyword]
    return sum(values) if values else None


def check_antenna(lef, netlist):
    pins = read_lef(lef)["pins"]
    ports = netlist_ports(netlist)
    aliases, loads = netlist_connections(netlist)
    kit = kit_pin_areas()
    missing = []
    gate_failures = []
    diffusion_failures = []
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        net = aliases.get(name, name)
        terminals = loads.get(net, [])
        unknown = sorted({f"{master}/{pin_name}" for master, pin_name in terminals
                          if pin_name not in kit.get(master, {})})
        if not terminals or unknown:
            missing.append((name, f"netlist gives no kit pin on {net}" if not terminals else
                            f"pins not in the kit's abstracts: {', '.join(unknown)}"))
            continue
        gate = sum(kit[master][pin_name][0] for master, pin_name in terminals)
        diffusion = sum(kit[master][pin_name][1] for master, pin_name in terminals)
        written_gate = antenna_values(pin["antenna"], "ANTENNAGATEAREA")
        written_diffusion = antenna_values(pin["antenna"], "ANTENNADIFFAREA")
        direction = ports.get(name, pin["direction"] or "").lower()
        needed = []
        if direction.startswith("input") and written_gate is None:
            needed.append("ANTENNAGATEAREA")
        if direction.startswith("output") and written_diffusion is None:
            needed.append("ANTENNADIFFAREA")
        if antenna_values(pin["antenna"], "ANTENNAPARTIALMETALAREA") is None:
            needed.append("ANTENNAPARTIALMETALAREA")
        if needed:
            missing.append((name, f"no {', '.join(needed)}"))
        if abs((written_gate or 0.0) - gate) > AREA_TOLERANCE_UM2:
            gate_failures.append((name, f"gate area {written_gate} in the LEF, {gate:.4f} um2 from the netlist"))
        if abs((written_diffusion or 0.0) - diffusion) > AREA_TOLERANCE_UM2:
            diffusion_failures.append((name, f"diffusion area {written_diffusion} in the LEF, "
                                             f"{diffusion:.4f} um2 from the netlist"))
    signal = [name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")]
    table = lef.with_name(f"{BLOCK}_antenna.csv")
    if table.is_file():
        rows = list(csv.DictReader(table.open()))
        failures = one_side_only([row["pin"] for row in rows], "antenna table", signal, "LEF")
        for row in rows:
            pin = pins.get(row["pin"])
            if pin is None:
                continue
            for column, keyword in (("gate_um2", "ANTENNAGATEAREA"), ("diffusion_um2", "ANTENNADIFFAREA")):
                if abs(float(row[column]) - (antenna_values(pin["antenna"], keyword) or 0.0)) > AREA_TOLERANCE_UM2:
                    failures.append((row["pin"], f"{column} {row[column]} against {keyword} in the LEF"))
        check_items("antenna_table", failures, f"{len(rows)} rows, one for each signal pin, with the LEF's areas")
    check_items("lef_antenna", missing, f"all {len(signal)} signal pins carry the antenna values of their direction")
    check_items("lef_antenna_gate", gate_failures, "gate areas equal the netlist's loads")
    check_items("lef_antenna_diffusion", diffusion_failures, "diffusion areas equal the netlist's drivers and diodes")


def check_files(folder):
    missing = [name for name in VIEWS if not (folder / name).is_file() or (folder / name).stat().st_size == 0]
    return check(not missing, "views", f"all {len(VIEWS)} views present and not empty",
                 f"missing or empty: {', '.join(missing)}")


def check_spef(folder):
    for corner in CORNERS:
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
    parser = argparse.ArgumentParser(description="Check the hand-off views against each other and the layout.")
    parser.add_argument("folder", type=Path, help="folder holding the views")
    parser.add_argument("layout", type=Path, nargs="?", help="pins and instances of the database, from handoff_layout.tcl")
    parser.add_argument("--antenna", action="store_true", help="check only the antenna model of the folder's LEF and netlist")
    parser.add_argument("--arcs", type=Path, help="folder holding the sign-off's timing of the arcs at each corner")
    arguments = parser.parse_args()
    folder = arguments.folder

    if arguments.antenna:
        guarded("lef_antenna", check_antenna, folder / f"{BLOCK}.lef", folder / f"{BLOCK}.v")
        failed = [name for status, name in results if status == "FAIL"]
        print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
        return 1 if failed else 0
    if arguments.layout is None:
        parser.error("the layout is needed unless --antenna is given")

    if check_files(folder):
        guarded("gds", check_gds, folder, arguments.layout)
        guarded("spef", check_spef, folder)
        guarded("sdc", check_sdc, folder)
        guarded("liberty", check_liberty_pair, folder)
        for corner in CORNERS:
            guarded(f"liberty_{corner}", check_liberty_ports, folder, corner)
            if arguments.arcs is None:
                report("FAIL", f"liberty_signoff_{corner}", "no sign-off timing of the arcs given (--arcs)")
            else:
                guarded(f"liberty_signoff_{corner}", check_signoff_arcs, folder, arguments.arcs, corner)
        guarded("pins", check_pins, folder)
        guarded("layout_pins", check_pins_to_layout, folder, arguments.layout)
        guarded("lef", check_lef_layers, folder, arguments.layout)
        guarded("lef_antenna", check_antenna, folder / f"{BLOCK}.lef", folder / f"{BLOCK}.v")
        guarded("instances", check_instances, folder, arguments.layout)
        guarded("spares", check_spares, folder, arguments.layout)
        guarded("spare_use", check_spare_use, folder, arguments.layout)

    failed = [name for status, name in results if status == "FAIL"]
    print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"FAIL handoff_check: {type(error).__name__}: {error}")
        sys.exit(1)
