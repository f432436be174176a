# ==============================================================================
# rc_layers.py  -  routed length per layer of each signal net
# ==============================================================================
#
# Run as: openroad -python -exit scripts/rc_layers.py DATABASE OUTPUT.csv

import csv
import re
import sys

import odb

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CUTS = ["Via1", "Via2", "Via3", "Via4", "TopVia1"]
BANK_MASTER = "RM_IHPSG13_2P_256x32_c2_bm_bist"

database_path, output_path = sys.argv[1:3]
database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
scale = float(block.getDbUnitsPerMicron())

# Bank channels
pairs = {}
for inst in block.getInsts():
    if inst.getMaster().getName() == BANK_MASTER:
        bank = re.search(r"bank_?(\d)", inst.getName())
        if bank is None:
            sys.exit(f"no bank number in {inst.getName()}")
        pairs.setdefault(bank.group(1), []).append(inst.getBBox())
channels = []
for bank, boxes in sorted(pairs.items()):
    if len(boxes) != 2:
        sys.exit(f"bank {bank} has {len(boxes)} macros, not 2")
    low, high = sorted(boxes, key=lambda box: box.yMin())
    channels.append((bank, min(b.xMin() for b in boxes) / scale, low.yMax() / scale,
                     max(b.xMax() for b in boxes) / scale, high.yMin() / scale))
if len(channels) != 3:
    sys.exit(f"found {len(channels)} bank channels, not 3")
for bank, x0, y0, x1, y1 in channels:
    print(f"channel bank{bank} {x0:.1f} {y0:.1f} {x1:.1f} {y1:.1f}")


def via_cut(via):
    cut = via.getBottomLayer().getUpperLayer()
    return cut.getName() if cut is not None else None


def other_layer(via, layer):
    bottom, top = via.getBottomLayer(), via.getTopLayer()
    return top if layer is not None and layer.getName() == bottom.getName() else bottom


# Walk the wire encoding: each path starts on a layer, points extend it, and a
# via moves it to the via's other layer at the same point
def measure(wire):
    lengths = dict.fromkeys(LAYERS, 0.0)
    cuts = dict.fromkeys(CUTS, 0)
    box = [None, None, None, None]
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer, last = None, None
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            layer, last = decoder.getLayer(), None
        elif opcode == odb.dbWireDecoder.JUNCTION:
            layer = decoder.getLayer()
            last = tuple(wire.getCoord(decoder.getJunctionValue()))
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = tuple(decoder.getPoint()[:2])
            if last is not None and layer is not None and layer.getName() in lengths:
                lengths[layer.getName()] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / scale
            last = point
            x, y = point[0] / scale, point[1] / scale
            box = [x if box[0] is None else min(box[0], x), y if box[1] is None else min(box[1], y),
                   x if box[2] is None else max(box[2], x), y if box[3] is None else max(box[3], y)]
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            cut = via_cut(via)
            if cut in cuts:
                cuts[cut] += 1
            layer = other_layer(via, layer)
    return lengths, cuts, box


def in_channel(box):
    if box[0] is None:
        return ""
    x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
    for bank, x0, y0, x1, y1 in channels:
        if x0 <= x <= x1 and y0 <= y <= y1:
            return f"bank{bank}"
    return ""


rows, routed, mismatch, decoded, stored = [], 0, 0, 0.0, 0.0
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    lengths, cuts, box = measure(wire)
    total = sum(lengths.values())
    decoded, stored = decoded + total, stored + wire.getLength() / scale
    if abs(total - wire.getLength() / scale) > 0.05 * total + 2.0:
        mismatch += 1
    routed += 1
    macro = any(term.getInst().getMaster().isBlock() for term in net.getITerms())
    clock = net.getSigType() == "CLOCK" or net.getName().startswith("clknet")
    rows.append([net.getName(), int(macro), int(clock), in_channel(box), len(net.getITerms()) + len(net.getBTerms())]
                + [f"{lengths[name]:.3f}" for name in LAYERS] + [cuts[name] for name in CUTS])

if routed == 0:
    sys.exit("no routed signal net")
# The decoder's sum must agree with the database's own wire length, which
# runs about a micron longer a net
if mismatch > 0.01 * routed or abs(decoded - stored) > 0.03 * stored:
    sys.exit(f"length per layer disagrees with the wire length on {mismatch} of {routed} nets, "
             f"{decoded:.0f} against {stored:.0f} um in all")

with open(output_path, "w", newline="") as output:
    writer = csv.writer(output)
    writer.writerow(["net", "macro", "clock", "channel", "pins"] + LAYERS + CUTS)
    writer.writerows(rows)
print(f"{routed} routed nets, {decoded:.0f} um decoded, {stored:.0f} um by the database, "
      f"{mismatch} nets apart by more than 5%")
