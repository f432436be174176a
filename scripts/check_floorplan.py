#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py  -  floorplan and scan targets on the layout
# ==============================================================================

import argparse
import json
import os
import re
import sys
import tomllib
from pathlib import Path

try:
    import odb
except ImportError:
    # The database module comes with OpenROAD's own Python
    os.execvp("openroad", ["openroad", "-python", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:])

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------

# Outline fixed at RTL freeze, as x0 y0 x1 y1
FROZEN_DIE_UM = (0.0, 0.0, 2417.76, 1523.34)
FROZEN_CORE_UM = (10.08, 11.34, 2407.68, 1512.00)
DIE_AREA_GOAL = "die_area_um2"
MAX_HALO_UM = 5.0
BANK_CHANNEL_UM = (110.0, 130.0)
MIN_NORTH_STRIP_UM = 100.0
TOP_SIGNAL_LAYER = "TopMetal1"
CHIP_LAYER = "TopMetal2"
SUPPLY_PIN_LAYER = "TopMetal1"

BANK_MASTER = "RM_IHPSG13_2P_256x32_c2_bm_bist"
SCHEDULE_MASTER = "RM_IHPSG13_1P_256x64_c2_bm_bist"
WEIGHT_MASTER = "RM_IHPSG13_1P_256x32_c2_bm_bist"
MACRO_COUNTS = {BANK_MASTER: 6, SCHEDULE_MASTER: 1, WEIGHT_MASTER: 1}
MACRO_SUPPLIES = {"VDD!": "VDD", "VDDARRAY!": "VDD", "VSS!": "VSS"}

SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
PLAIN_FLOP = re.compile(r"sg13g2_df\w+")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*")
INVERTER = re.compile(r"sg13g2_inv_\d+")


def bits(name, first, last):
    return [f"{name}[{bit}]" for bit in range(first, last + 1)]


def north_order():
    order = ["snap_valid", "snap_ready", "snap_first"] + bits("snap_ctx", 0, 3)
    for group in range(6):
        order += bits("snap_data", 16 * group, 16 * group + 15) + bits("mat_data", 16 * group, 16 * group + 15)
    order += bits("mat_data", 96, 127) + ["mat_valid", "mat_ready"]
    order += bits("mat_row", 0, 5) + bits("mat_colgrp", 0, 3) + bits("mat_ctx", 0, 3) + bits("mat_mask", 0, 3)
    return order


WEST_GROUPS = [
    ["ring_clk", "ring_rst_n", "ring_si", "ring_so", "ring_capture", "ring_shift", "ring_update"],
    ["clk", "rst_n"],
    ["test_mode", "scan_en"] + bits("scan_in", 0, 7) + bits("scan_out", 0, 7),
]

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

results = []


def report(status, name, message):
    results.append((status, name))
    print(f"{status:<4} {name}: {message}")


def check(condition, name, passed, failed):
    report("PASS" if condition else "FAIL", name, passed if condition else failed)
    return condition


# ------------------------------------------------------------------------------
# Loading
# ------------------------------------------------------------------------------

def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = found.group(2)
    return settings


def load_odb(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    return database


def load_def(path):
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    sram = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
    platform = flow_home / "platforms/ihp-sg13g2/lef"
    database = odb.dbDatabase.create()
    for lef in [platform / "sg13g2_tech.lef", platform / "sg13g2_stdcell.lef"] + \
            [sram / f"{master}.lef" for master in MACRO_COUNTS]:
        odb.read_lef(database, str(lef))
    odb.read_def(database.getTech(), str(path))
    return database


class Layout:
    def __init__(self, database):
        self.database = database
        self.block = database.getChip().getBlock()
        self.dbu = self.block.getDbUnitsPerMicron()
        core = self.block.getCoreArea()
        self.core = [core.xMin(), core.yMin(), core.xMax(), core.yMax()]
        die = self.block.getDieArea()
        self.die = [die.xMin(), die.yMin(), die.xMax(), die.yMax()]

    def um(self, dbu):
        return dbu / self.dbu

    def macros(self, master=None):
        found = [inst for inst in self.block.getInsts() if inst.getMaster().isBlock()]
        if master:
            found = [inst for inst in found if inst.getMaster().getName() == master]
        return sorted(found, key=lambda inst: inst.getName())

    def box(self, inst):
        box = inst.getBBox()
        return [box.xMin(), box.yMin(), box.xMax(), box.yMax()]


def bank_macro(layout, bank, part):
    found = [inst for inst in layout.macros(BANK_MASTER)
             if re.search(rf"bank_?{bank}(?!\d)", inst.getName(), re.I)
             and re.search(rf"(^|[._/])(mem_)?{part}([._/]|$)", inst.getName(), re.I)]
    return found[0] if len(found) == 1 else None


def table_macro(layout, master, pattern):
    found = [inst for inst in layout.macros(master) if re.search(pattern, inst.getName(), re.I)]
    return found[0] if len(found) == 1 else None


# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

def cell_area(layout):
    area = 0
    for inst in layout.block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL") or \
                master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        area += master.getWidth() * master.getHeight()
    return area


def locked_die_area(path):
    """Upper bound of the die area among the goals of the locked limits."""
    goals = tomllib.loads(Path(path).read_text()).get("goal", [])
    bounds = [goal["max"] for goal in goals if goal.get("figure") == DIE_AREA_GOAL and "max" in goal]
    if len(bounds) != 1:
        raise ValueError(f"{path} holds {len(bounds)} goals with a maximum of {DIE_AREA_GOAL}, not one")
    return float(bounds[0])


def check_outline(floorplan, placed, outline, limits):
    die = [floorplan.um(value) for value in floorplan.die]
    core = [floorplan.um(value) for value in floorplan.core]
    wrong = []
    if any(round(value * floorplan.dbu) != round(frozen * floorplan.dbu) for value, frozen in zip(die, FROZEN_DIE_UM)):
        wrong.append(f"die {die} is not the frozen {list(FROZEN_DIE_UM)}")
    if any(round(value * floorplan.dbu) != round(frozen * floorplan.dbu) for value, frozen in zip(core, FROZEN_CORE_UM)):
        wrong.append(f"core {core} is not the frozen {list(FROZEN_CORE_UM)}")
    width, height = core[2] - core[0], core[3] - core[1]
    check(not wrong, "outline", f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um and core "
          f"{width:.2f} x {height:.2f} um as frozen", "; ".join(wrong))

    die_area = (die[2] - die[0]) * (die[3] - die[1])
    goal = locked_die_area(limits)
    check(die_area <= goal, "die-area", f"{die_area:,.0f} um2, goal at most {goal:,.0f} um2",
          f"{die_area:,.0f} um2 over the goal of {goal:,.0f} um2")

    if outline:
        planned = json.loads(Path(outline).read_text())["core_um"]
        check(all(abs(a - b) < 0.01 for a, b in zip(core, planned)), "outline-derived",
              "core is the one of the outline stage",
              f"core {core} differs from the outline stage's {planned}")

    # Utilization is reported only, since the RTL may grow inside the frozen outline
    x0, y0, x1, y1 = floorplan.core
    report("NOTE", "utilization", f"{100.0 * cell_area(floorplan) / ((x1 - x0) * (y1 - y0)):.2f}% of the core "
           "after scan replacement")
    if placed is not floorplan:
        px0, py0, px1, py1 = placed.core
        placed_utilization = 100.0 * cell_area(placed) / ((px1 - px0) * (py1 - py0))
        report("NOTE", "utilization-placed", f"{placed_utilization:.2f}% after placement and repair")


# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

def pin_edge(layout, inst):
    """Edge of the instance that its signal pins lie on."""
    x0, y0, x1, y1 = layout.box(inst)
    distance = {"south": 0, "north": 0, "west": 0, "east": 0}
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = iterm.getBBox()
        gaps = {"south": box.yMin() - y0, "north": y1 - box.yMax(), "west": box.xMin() - x0, "east": x1 - box.xMax()}
        distance[min(gaps, key=gaps.get)] += 1
    return max(distance, key=distance.get)


def check_macros(layout):
    counts = {master: len(layout.macros(master)) for master in MACRO_COUNTS}
    check(counts == MACRO_COUNTS, "macro-count", "six bank macros and two tables",
          f"found {counts}, expected {MACRO_COUNTS}")

    wrong = [f"{inst.getName()} {inst.getOrient()}" for inst in layout.macros() if inst.getOrient() not in ("R0", "MX")]
    planned = {}
    for bank in range(3):
        planned[bank_macro(layout, bank, "re")] = ("R0", "south")
        planned[bank_macro(layout, bank, "im")] = ("MX", "north")
    planned[table_macro(layout, SCHEDULE_MASTER, "sched")] = ("MX", "north")
    planned[table_macro(layout, WEIGHT_MASTER, "weight")] = ("MX", "north")
    missing = [inst for inst in planned if inst is None]
    for inst, (orient, edge) in planned.items():
        if inst is None or inst.getOrient() not in ("R0", "MX"):
            continue
        if inst.getOrient() != orient:
            wrong.append(f"{inst.getName()} {inst.getOrient()} (planned {orient})")
        elif pin_edge(layout, inst) != edge:
            wrong.append(f"{inst.getName()} has its pins {pin_edge(layout, inst)} (planned {edge})")
    check(not wrong and not missing, "macro-orientation",
          "none rotated, real bank macros R0 with pins south, imaginary ones and tables MX with pins north",
          "; ".join(wrong) or f"{len(missing)} macros not found by name")
    if missing:
        report("FAIL", "macro-place", "macros not found by bank, part or table name")
        return

    grid = layout.database.getTech().getManufacturingGrid()
    x0, y0, x1, y1 = layout.core
    problems = []
    for inst in layout.macros():
        bx0, by0, bx1, by1 = layout.box(inst)
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"{inst.getName()} is {inst.getPlacementStatus()}, not fixed")
        if bx0 < x0 or by0 < y0 or bx1 > x1 or by1 > y1:
            problems.append(f"{inst.getName()} leaves the core")
        if any(value % grid for value in (bx0, by0)):
            problems.append(f"{inst.getName()} is off the manufacturing grid")
        for other in layout.macros():
            ox0, oy0, ox1, oy1 = layout.box(other)
            if other.getName() > inst.getName() and bx0 < ox1 and ox0 < bx1 and by0 < oy1 and oy0 < by1:
                problems.append(f"{inst.getName()} overlaps {other.getName()}")

    # Bank column: flush east, bank 2 at the south edge, bank 0 on top
    column = []
    for bank in (2, 1, 0):
        column += [bank_macro(layout, bank, "im"), bank_macro(layout, bank, "re")]
    for inst in column:
        if layout.box(inst)[2] != x1:
            problems.append(f"{inst.getName()} is not flush with the east edge")
    if layout.box(column[0])[1] != y0:
        problems.append("bank 2 does not sit on the south edge")
    for lower, upper in zip(column, column[1:]):
        if layout.box(upper)[1] < layout.box(lower)[3]:
            problems.append(f"{upper.getName()} is not above {lower.getName()}")
    for bank in range(3):
        channel = layout.um(layout.box(bank_macro(layout, bank, "re"))[1] - layout.box(bank_macro(layout, bank, "im"))[3])
        if not BANK_CHANNEL_UM[0] <= channel <= BANK_CHANNEL_UM[1]:
            problems.append(f"bank {bank} channel is {channel:.1f} um")
    strip = layout.um(y1 - layout.box(column[-1])[3])
    if strip < MIN_NORTH_STRIP_UM:
        problems.append(f"strip above the column is {strip:.1f} um")

    # Tables on the south edge, schedule west, weight counts beside it
    schedule = table_macro(layout, SCHEDULE_MASTER, "sched")
    weight = table_macro(layout, WEIGHT_MASTER, "weight")
    if layout.box(schedule)[0] != x0 or layout.box(schedule)[1] != y0:
        problems.append("schedule table is not in the south-west corner")
    if layout.box(weight)[1] != y0 or layout.box(weight)[0] < layout.box(schedule)[2] \
            or layout.box(weight)[2] > layout.box(column[0])[0]:
        problems.append("weight-count table is not on the south edge between the schedule table and the column")

    check(not problems, "macro-place",
          f"bank sandwiches stacked on the east edge, tables on the south edge, strip of {strip:.0f} um above",
          "; ".join(problems))


def check_keepouts(layout, settings):
    halo_setting = float(settings.get("MACRO_HALO", "nan"))
    problems = []
    if not halo_setting <= MAX_HALO_UM:
        problems.append(f"MACRO_HALO is {settings.get('MACRO_HALO')}")
    x0, y0, x1, y1 = layout.core
    for inst in layout.macros():
        boxes = [blockage.getBBox() for blockage in layout.block.getBlockages()
                 if blockage.getInstance() and blockage.getInstance().getName() == inst.getName()]
        if not boxes:
            problems.append(f"{inst.getName()} has no keep-out")
            continue
        bx0, by0, bx1, by1 = layout.box(inst)
        sides = {
            "west": max(bx0 - box.xMin() for box in boxes) if bx0 > x0 else 0,
            "south": max(by0 - box.yMin() for box in boxes) if by0 > y0 else 0,
            "east": max(box.xMax() - bx1 for box in boxes) if bx1 < x1 else 0,
            "north": max(box.yMax() - by1 for box in boxes) if by1 < y1 else 0,
        }
        edge = pin_edge(layout, inst)
        if layout.um(sides[edge]) > MAX_HALO_UM:
            problems.append(f"{inst.getName()} keeps {layout.um(sides[edge]):.2f} um on its pin edge")
        if any(value < 0 for value in sides.values()):
            problems.append(f"{inst.getName()} keep-out does not cover it")
    check(not problems, "keep-out", f"halos of {halo_setting:g} um, none over {MAX_HALO_UM:g} um on pin edges",
          "; ".join(problems))


def check_macro_supplies(layout):
    problems = []
    for inst in layout.macros():
        for iterm in inst.getITerms():
            pin = iterm.getMTerm().getName()
            if pin in MACRO_SUPPLIES:
                net = iterm.getNet()
                if net is None or net.getName() != MACRO_SUPPLIES[pin]:
                    problems.append(f"{inst.getName()}/{pin} on {net.getName() if net else 'no net'}")
                elif not net.isSpecial() or not net.getSWires():
                    problems.append(f"{inst.getName()}/{pin}: {net.getName()} has no grid")
    check(not problems, "macro-supply", "VDD!, VDDARRAY! and VSS! of every macro on VDD and VSS with a grid",
          "; ".join(problems[:10]))


# ------------------------------------------------------------------------------
# Pins and layers
# ------------------------------------------------------------------------------

def check_pins(layout, partial):
    x0, y0, x1, y1 = layout.die
    sides = {"north": [], "south": [], "east": [], "west": []}
    layers = {}
    unplaced = []
    for bterm in layout.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]
        if not boxes:
            unplaced.append(bterm.getName())
            continue
        box = boxes[0]
        gaps = {"north": y1 - box.yMax(), "south": box.yMin() - y0, "east": x1 - box.xMax(), "west": box.xMin() - x0}
        side = min(gaps, key=gaps.get)
        position = (box.xMin() + box.xMax()) / 2 if side in ("north", "south") else (box.yMin() + box.yMax()) / 2
        sides[side].append((position, bterm.getName()))
        layers[bterm.getName()] = box.getTechLayer().getName()

    expected_north = north_order()
    expected_west = [name for group in WEST_GROUPS for name in group]
    north = [name for _, name in sorted(sides["north"])]
    west = [name for _, name in sorted(sides["west"], reverse=True)]

    check(not unplaced, "pins-placed", "every port has a place", f"unplaced: {' '.join(unplaced[:10])}")
    misplaced = [name for name in north if name not in expected_north] + \
                [name for name in west if name not in expected_west] + \
                [name for _, name in sides["south"] + sides["east"]]
    absent = [] if partial else [name for name in expected_north + expected_west if name not in north + west]
    check(not misplaced and not absent, "pin-sides",
          f"{len(north)} ports on the north edge, {len(west)} on the west edge",
          f"on a wrong edge: {' '.join(misplaced[:10])}; missing: {' '.join(absent[:10])}")

    wanted = [name for name in expected_north if name in north]
    first = next((index for index, (a, b) in enumerate(zip(north, wanted)) if a != b), None)
    check(first is None, "north-pin-order", "north ports in the planned order, west to east",
          f"position {first}: {north[first] if first is not None else ''} where "
          f"{wanted[first] if first is not None else ''} belongs")

    split = []
    for group in WEST_GROUPS:
        places = [west.index(name) for name in group if name in west]
        if places and max(places) - min(places) + 1 != len(places):
            split.append(group[0])
    check(not split, "west-pin-groups", "ring, clock and reset, test and scan ports each together",
          f"groups broken up: {' '.join(split)}")

    wrong_layer = [f"{name} {layers[name]}" for name in north if layers.get(name) != "Metal2"] + \
                  [f"{name} {layers[name]}" for name in west if layers.get(name) != "Metal3"]
    supply = [box.getTechLayer().getName() for bterm in layout.block.getBTerms()
              if bterm.getSigType() in ("POWER", "GROUND") for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    if not partial and (not supply or set(supply) != {SUPPLY_PIN_LAYER}):
        wrong_layer.append(f"supply pins on {sorted(set(supply)) or 'no layer'}")
    check(not wrong_layer, "pin-layers", f"north pins on Metal2, west on Metal3, supply on {SUPPLY_PIN_LAYER}",
          "; ".join(wrong_layer[:10]))


def check_layers(layout, settings):
    tech = layout.database.getTech()
    levels = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers()}
    problems = []
    low = settings.get("MIN_ROUTING_LAYER", "")
    high = settings.get("MAX_ROUTING_LAYER", "")
    if levels.get(low, 0) < levels["Metal1"]:
        problems.append(f"MIN_ROUTING_LAYER is {low or 'unset'}")
    if not 0 < levels.get(high, 0) <= levels[TOP_SIGNAL_LAYER]:
        problems.append(f"MAX_ROUTING_LAYER is {high or 'unset'}")

    used = set()
    for net in layout.block.getNets():
        for swire in net.getSWires():
            used |= {box.getTechLayer().getName() for box in swire.getWires() if not box.isVia()}
        wire = net.getWire()
        if wire:
            used |= {box.getTechLayer().getName() for box in wire.getBoxes() if box.getTechLayer()}
    for bterm in layout.block.getBTerms():
        used |= {box.getTechLayer().getName() for bpin in bterm.getBPins() for box in bpin.getBoxes()}
    if CHIP_LAYER in used:
        problems.append(f"{CHIP_LAYER} is used")
    check(not problems, "routing-layers", f"signals on {low} to {high}, {CHIP_LAYER} left to the chip",
          "; ".join(problems))


# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def source_port(net, through, inverters=True):
    """Port that drives the net through buffers, inverters and the given cells."""
    for _ in range(64):
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ports[0]
        iterm = driver(net)
        if iterm is None:
            return None
        master = iterm.getInst().getMaster().getName()
        if BUFFER.fullmatch(master) or (inverters and INVERTER.fullmatch(master)):
            net = iterm.getInst().findITerm("A").getNet()
        elif through.fullmatch(master):
            net = iterm.getInst().findITerm("CLK").getNet()
        else:
            return None
    return None


def check_scan(layout, settings):
    flops = [inst for inst in layout.block.getInsts() if SCAN_FLOP.fullmatch(inst.getMaster().getName())]
    plain = [inst.getName() for inst in layout.block.getInsts() if PLAIN_FLOP.fullmatch(inst.getMaster().getName())]
    check(flops and not plain, "scan-flops", f"all {len(flops)} registers are scan flip-flops",
          f"{len(plain)} registers without scan, e.g. {' '.join(plain[:3])}" if plain else "no scan flip-flops")

    gates = [inst for inst in layout.block.getInsts() if CLOCK_GATE.fullmatch(inst.getMaster().getName())]
    loose = [inst.getName() for inst in gates if source_port(inst.findITerm("SCE").getNet(), re.compile("^$"), False) != "scan_en"]
    check(gates and not loose, "clock-gate-test-enable", f"{len(gates)} clock gates with scan_en on SCE",
          f"SCE not driven from scan_en: {' '.join(loose[:5])}" if loose else "no clock gates")

    chains = int(settings.get("SCAN_CHAINS", "0"))
    if settings.get("SCAN_STITCHED", "0") != "1":
        report("NOTE", "scan-chains", "not yet stitched: stitching follows placement in a later stage")
        return
    problems = []
    lengths = []
    for chain in range(chains):
        port = layout.block.findBTerm(f"scan_in[{chain}]")
        net = port.getNet() if port else None
        clocks = set()
        length = 0
        while net is not None and length <= len(flops):
            loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
            scan_loads = [iterm for iterm in loads if iterm.getMTerm().getName() in ("SCD", "SI")]
            if [bterm for bterm in net.getBTerms() if bterm.getName() == f"scan_out[{chain}]"]:
                break
            if len(loads) == 1 and BUFFER.fullmatch(loads[0].getInst().getMaster().getName()):
                net = loads[0].getInst().findITerm("X").getNet()
                continue
            port_buffers = [iterm for iterm in loads if BUFFER.fullmatch(iterm.getInst().getMaster().getName())
                            and any(bterm.getName() == f"scan_out[{chain}]"
                                    for bterm in iterm.getInst().findITerm("X").getNet().getBTerms())]
            if port_buffers and not scan_loads:
                net = port_buffers[0].getInst().findITerm("X").getNet()
                continue
            if len(scan_loads) != 1:
                problems.append(f"chain {chain} breaks after {length} flops")
                net = None
                break
            flop = scan_loads[0].getInst()
            clocks.add(source_port(flop.findITerm("CLK").getNet(), CLOCK_GATE))
            length += 1
            net = flop.findITerm("Q").getNet()
        if net is None:
            continue
        lengths.append(length)
        wanted = {"ring_clk"} if chain == chains - 1 else {"clk"}
        if clocks != wanted:
            problems.append(f"chain {chain} holds flops of {sorted(str(clock) for clock in clocks)}")
    if chains != 8:
        problems.append(f"SCAN_CHAINS is {chains}, not 8")
    check(not problems, "scan-chains", f"{chains} chains of {lengths} flops, chain 7 on ring_clk alone",
          "; ".join(problems))


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Hold the layout to the floorplan and scan targets.")
    parser.add_argument("--floorplan", help="database after the floorplan stage")
    parser.add_argument("--placed", help="database after placement")
    parser.add_argument("--outline", help="outline.json of flow/outline.py")
    parser.add_argument("--config", default="flow/config.mk", help="flow settings")
    parser.add_argument("--limits", default="signoff/flinders_cov.limits.toml", help="locked limits with the die area goal")
    parser.add_argument("--case", help="folder with floorplan.def and settings.mk, in place of the databases")
    args = parser.parse_args()

    partial = False
    if args.case:
        floorplan = placed = Layout(load_def(Path(args.case) / "floorplan.def"))
        settings = read_settings(Path(args.case) / "settings.mk")
        partial = True
    else:
        if not args.floorplan or not args.placed:
            parser.error("give --floorplan and --placed, or --case")
        floorplan = Layout(load_odb(args.floorplan))
        placed = Layout(load_odb(args.placed))
        settings = read_settings(args.config)

    check_outline(floorplan, placed, args.outline, args.limits)
    check_macros(placed)
    check_keepouts(placed, settings)
    check_macro_supplies(placed)
    check_pins(placed, partial)
    check_layers(placed, settings)
    check_scan(placed, settings)

    failed = [name for status, name in results if status == "FAIL"]
    print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    sys.stdout.flush()
    os._exit(1 if failed else 0)


if __name__ == "__main__":
    try:
        main()
    except Exception as error:
        print(f"FAIL check_floorplan: {type(error).__name__}: {error}")
        sys.stdout.flush()
        os._exit(2)
