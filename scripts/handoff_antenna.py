# ==============================================================================
# handoff_antenna.py  -  antenna model of the abstract's signal pins
# ==============================================================================

import csv
import os
import sys
from collections import defaultdict

import odb

GENERATOR = "scripts/handoff_antenna.py"
OXIDE = "OXIDE1"

# ANTENNACUMDIFFAREARATIO of every metal layer of the kit's technology LEF
METAL_DIFFUSION_RATIO = ((0.0, 200.0), (0.159, 200.0), (0.16, 3200.0), (100.0, 2000000.0))

# Raw wire opcodes, for the patch rectangles that the decoder can't hand to
# Python
WIRE_RECT = 14
WIRE_OPCODE_MASK = 0x1F


class Shape:
    def __init__(self, layer, box, level):
        self.layer = layer
        self.box = box
        self.level = level


def touching(first, second):
    return (first[0] <= second[2] and second[0] <= first[2] and
            first[1] <= second[3] and second[1] <= first[3])


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    ys = sorted({y for box in boxes for y in (box[1], box[3])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        middle_x = (left + right) / 2
        spans = sorted((box[1], box[3]) for box in boxes if box[0] <= middle_x <= box[2])
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


# ------------------------------------------------------------------------------
# Wire shapes of one net
# ------------------------------------------------------------------------------

def wire_shapes(net, problems):
    wire = net.getWire()
    if wire is None:
        problems.append("no routed wire")
        return [], []

    raw_rects = [index for index in range(wire.length()) if wire.getOpcode(index) & WIRE_OPCODE_MASK == WIRE_RECT]
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    shapes = []
    vias = []
    layer = None
    last = None
    rect_count = 0

    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break

        if opcode == odb.dbWireDecoder.PATH:
            layer = decoder.getLayer()
            last = None
        elif opcode in (odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            problems.append("junction in the wire is not read")
            layer = decoder.getLayer()
            last = None
        elif opcode in (odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.RULE):
            problems.append("virtual wire or non-default rule is not read")
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = list(decoder.getPoint() if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext())
            half = layer.getWidth() // 2
            extension = point[2] if len(point) > 2 else half
            if last is not None:
                (x1, y1, end1), (x2, y2) = last, point[:2]
                low_x, high_x = sorted((x1, x2))
                low_y, high_y = sorted((y1, y2))
                if low_y == high_y:
                    box = (low_x - (end1 if x1 < x2 else extension), low_y - half,
                           high_x + (extension if x1 < x2 else end1), high_y + half)
                else:
                    box = (low_x - half, low_y - (end1 if y1 < y2 else extension),
                           high_x + half, high_y + (extension if y1 < y2 else end1))
                shapes.append(Shape(layer, box, layer.getRoutingLevel()))
            last = (point[0], point[1], extension)
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
            x, y = last[0], last[1]
            top = via.getTopLayer()
            bottom = via.getBottomLayer()
            level = top.getRoutingLevel()
            # The two metal enclosures of a via are joined through its cut
            joint = Shape(None, (x, y, x, y), level)
            joint.joins = (bottom, top)
            shapes.append(joint)
            for via_box in via.getBoxes():
                box = (x + via_box.xMin(), y + via_box.yMin(), x + via_box.xMax(), y + via_box.yMax())
                via_layer = via_box.getTechLayer()
                if via_layer.getType() == "CUT":
                    vias.append((via_layer, (box[2] - box[0]) * (box[3] - box[1]), joint))
                else:
                    shapes.append(Shape(via_layer, box, via_layer.getRoutingLevel()))
            layer = top if layer.getName() == bottom.getName() else bottom
            half = layer.getWidth() // 2
            last = (x, y, half)
        elif opcode == odb.dbWireDecoder.RECT:
            if rect_count >= len(raw_rects):
                problems.append("patch rectangle not found in the raw wire")
                continue
            index = raw_rects[rect_count]
            rect_count += 1
            dx1, dy1, dx2, dy2 = (wire.getData(index + offset) for offset in range(4))
            x, y = last[0], last[1]
            shapes.append(Shape(layer, (x + dx1, y + dy1, x + dx2, y + dy2), layer.getRoutingLevel()))
        elif opcode in (odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM):
            pass

    if rect_count != len(raw_rects):
        problems.append(f"{len(raw_rects) - rect_count} patch rectangles not decoded")
    return shapes, vias


# ------------------------------------------------------------------------------
# Connectivity up to a routing level
# ------------------------------------------------------------------------------

def reached(shapes, terminals, pin_boxes, level):
    """Shapes and terminals joined to the pin through levels up to LEVEL."""
    kept = [shape for shape in shapes if shape.level <= level]
    nodes = [("shape", shape) for shape in kept] + [("terminal", terminal) for terminal in terminals
                                                     if terminal["level"] <= level]
    parent = list(range(len(nodes) + 1))
    pin = len(nodes)

    def find(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    def join(first, second):
        parent[find(first)] = find(second)

    def layer_boxes(node):
        kind, item = node
        if kind == "shape":
            if item.layer is None:
                return [(layer.getName(), item.box) for layer in item.joins]
            return [(item.layer.getName(), item.box)]
        return item["boxes"]

    boxes = [layer_boxes(node) for node in nodes]
    for first in range(len(nodes)):
        for second in range(first + 1, len(nodes)):
            if nodes[first][0] == "terminal" and nodes[second][0] == "terminal":
                continue
            if any(layer_a == layer_b and touching(box_a, box_b)
                   for layer_a, box_a in boxes[first] for layer_b, box_b in boxes[second]):
                join(first, second)
        if any(layer_a == layer_b and touching(box_a, box_b)
               for layer_a, box_a in boxes[first] for layer_b, box_b in pin_boxes):
            join(first, pin)

    root = find(pin)
    return [node for index, node in enumerate(nodes) if find(index) == root]


# ------------------------------------------------------------------------------
# Model of one pin
# ------------------------------------------------------------------------------

def names_of(levels):
    return {level: name for name, level in levels.items()}


def metal_ratio(diffusion):
    """The kit's cumulative metal ratio for a gate with this diffusion."""
    points = METAL_DIFFUSION_RATIO
    if diffusion <= points[0][0]:
        return points[0][1]
    for (low, low_ratio), (high, high_ratio) in zip(points, points[1:]):
        if diffusion <= high:
            return low_ratio + (diffusion - low) * (high_ratio - low_ratio) / (high - low)
    return points[-1][1]


def terminal_areas(iterm):
    mterm = iterm.getMTerm()
    gate = 0.0
    if mterm.hasDefaultAntennaModel():
        gate = sum(area for area, _ in mterm.getDefaultAntennaModel().getGateArea())
    diffusion = sum(area for area, _ in mterm.getDiffArea())
    return gate, diffusion


def pin_model(bterm, levels, units):
    problems = []
    net = bterm.getNet()
    pin_boxes = []
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            pin_boxes.append((box.getTechLayer().getName(),
                              (box.xMin(), box.yMin(), box.xMax(), box.yMax())))
    pin_level = min(levels[layer] for layer, _ in pin_boxes)

    terminals = []
    for iterm in net.getITerms():
        gate, diffusion = terminal_areas(iterm)
        if gate == 0 and diffusion == 0:
            problems.append(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}: "
                            f"{iterm.getInst().getMaster().getName()} gives no gate or diffusion area")
        geometries = [(layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
                      for layer, rect in iterm.getGeometries()]
        if not geometries:
            problems.append(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()} has no pin shape")
            continue
        level = min(levels.get(layer, 0) for layer, _ in geometries)
        terminals.append({"name": f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}",
                          "master": iterm.getInst().getMaster().getName(), "gate": gate,
                          "diffusion": diffusion, "boxes": geometries, "level": level})

    shapes, vias = wire_shapes(net, problems)

    # Gate and diffusion joined at each level from the pin's own upwards
    by_level = {}
    for level in range(pin_level, max(levels.values()) + 1):
        nodes = reached(shapes, terminals, pin_boxes, level)
        joined = [item for kind, item in nodes if kind == "terminal"]
        by_level[level] = (sum(item["gate"] for item in joined), sum(item["diffusion"] for item in joined),
                           [item for kind, item in nodes if kind == "shape"], joined)

    all_joined = by_level[max(by_level)][3]
    if len(all_joined) != len(terminals):
        missing = sorted({item["name"] for item in terminals} - {item["name"] for item in all_joined})
        problems.append(f"not joined by the wire: {', '.join(missing)}")

    gate_level = next((level for level, value in sorted(by_level.items()) if value[0] > 0), None)
    diffusion_level = next((level for level, value in sorted(by_level.items()) if value[1] > 0), None)
    direction = bterm.getIoType()
    if direction in ("INPUT", "INOUT") and gate_level is None:
        problems.append("no gate area behind the input")
    if direction in ("OUTPUT", "INOUT") and diffusion_level is None:
        problems.append("no diffusion area behind the output")
    if gate_level is None and diffusion_level is None and not problems:
        problems.append("neither gate nor diffusion area")

    # Metal and cut on each layer, as joined once that layer is made
    metal = {}
    for layer_name, level in levels.items():
        joined_shapes = by_level[max(level, pin_level)][2]
        boxes = [shape.box for shape in joined_shapes if shape.layer is not None and shape.layer.getName() == layer_name]
        if boxes:
            metal[layer_name] = union_area(boxes) / units ** 2
    cut = defaultdict(float)
    for via_layer, area, joint in vias:
        if any(shape is joint for shape in by_level[max(joint.level, pin_level)][2]):
            cut[via_layer.getName()] += area / units ** 2

    # Block metal charged into the gate up to the pin's own layer: the
    # pin's piece on that layer, and below it only the pieces that already
    # reach the gate while each lower layer is made
    block_metal = None
    if gate_level is not None and gate_level > pin_level:
        block_metal = 0.0
    elif gate_level is not None:
        seeds = [box for item in by_level[gate_level][3] if item["gate"] > 0 for box in item["boxes"]]
        block_metal = metal.get(names_of(levels)[pin_level], 0.0)
        for level in range(1, pin_level):
            nodes = reached(shapes, terminals, seeds, level)
            boxes = [item.box for kind, item in nodes
                     if kind == "shape" and item.layer is not None and item.layer.getRoutingLevel() == level]
            block_metal += union_area(boxes) / units ** 2 if boxes else 0.0

    top = by_level[max(by_level)]
    model = {"direction": direction, "pin_level": pin_level, "metal": metal, "cut": dict(cut),
             "gate": None, "diffusion": None, "problems": problems, "loads": len(terminals),
             "gate_net": top[0], "diffusion_net": top[1], "block_metal": block_metal}
    if gate_level is not None:
        model["gate"] = (by_level[gate_level][0], gate_level)
        if by_level[gate_level][1] > 0:
            model["diffusion"] = (by_level[gate_level][1], gate_level)
    if direction in ("OUTPUT", "INOUT") and diffusion_level is not None:
        model["diffusion"] = (by_level[diffusion_level][1], diffusion_level)
    return model


# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

def statements(model, names):
    lines = []
    for layer, area in sorted(model["metal"].items(), key=lambda item: item[0]):
        lines.append(f"    ANTENNAPARTIALMETALAREA {area:.4f} LAYER {layer} ;")
    for layer, area in sorted(model["cut"].items(), key=lambda item: item[0]):
        lines.append(f"    ANTENNAPARTIALCUTAREA {area:.4f} LAYER {layer} ;")
    if model["diffusion"]:
        area, level = model["diffusion"]
        lines.append(f"    ANTENNADIFFAREA {area:.4f} LAYER {names[level]} ;")
    if model["gate"]:
        area, level = model["gate"]
        lines.append(f"    ANTENNAMODEL {OXIDE} ;")
        lines.append(f"      ANTENNAGATEAREA {area:.4f} LAYER {names[level]} ;")
    return lines


def write_abstract(source, target, models):
    pin = None
    written = set()
    out = [f"# Antenna statements of the signal pins added by {GENERATOR}"]
    for line in open(source).read().splitlines():
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        out.append(line)
        if pin in models and words[:2] == ["USE", "SIGNAL"]:
            out.extend(statements(models[pin], models["__names__"]))
            written.add(pin)
        if words[:1] == ["END"] and words[1:] == [pin]:
            pin = None
    missing = set(models) - written - {"__names__"}
    if missing:
        raise SystemExit(f"pins not found in {source}: {', '.join(sorted(missing))}")
    with open(target, "w") as handle:
        handle.write("\n".join(out) + "\n")


def main():
    database = odb.dbDatabase.create()
    odb.read_db(database, os.environ["HANDOFF_ODB"])
    block = database.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    tech = database.getTech()
    levels = {layer.getName(): layer.getRoutingLevel() for layer in tech.getLayers()
              if layer.getType() == "ROUTING"}
    names = {level: name for name, level in levels.items()}

    models = {}
    failed = False
    for bterm in sorted(block.getBTerms(), key=lambda item: item.getName()):
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        model = pin_model(bterm, levels, units)
        models[bterm.getName()] = model
        for problem in model["problems"]:
            print(f"FAIL {bterm.getName()}: {problem}")
            failed = True
    if failed:
        sys.exit(1)

    with open(os.environ["HANDOFF_TABLE"], "w", newline="") as handle:
        table = csv.writer(handle)
        table.writerow(["pin", "direction", "gate_um2", "gate_layer", "diffusion_um2", "diffusion_layer",
                        "block_metal_um2", "chip_metal_um2"])
        for name, model in models.items():
            gate, gate_level = model["gate"] or (0.0, None)
            diffusion, diffusion_level = model["diffusion"] or (0.0, None)
            block_metal = chip_metal = ""
            if gate_level is not None:
                block_metal = f"{model['block_metal']:.4f}"
                chip_metal = f"{max(0.0, metal_ratio(diffusion) * gate - model['block_metal']):.4f}"
            table.writerow([name, model["direction"], f"{gate:.4f}", names.get(gate_level, ""),
                            f"{diffusion:.4f}", names.get(diffusion_level, ""), block_metal, chip_metal])

    models["__names__"] = names
    write_abstract(os.environ["HANDOFF_LEF"], os.environ["HANDOFF_OUT"], models)
    print(f"antenna model written for {len(models) - 1} signal pins")


main()
