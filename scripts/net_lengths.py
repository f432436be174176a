# ==============================================================================
# net_lengths.py  -  routed length and driver of every signal net
# ==============================================================================
# Run as: openroad -python -exit scripts/net_lengths.py DATABASE OUT.tsv

import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
micron = block.getDbUnitsPerMicron()

with open(sys.argv[2], "w") as out:
    for net in block.getNets():
        if net.getSigType() != "SIGNAL":
            continue
        box = net.getTermBBox()
        span = (box.dx() + box.dy()) / micron
        wire = net.getWire()
        routed = wire.getLength() / micron if wire else span
        driver = net.getFirstOutput()
        name = master = ""
        if driver:
            name = driver.getInst().getName()
            master = driver.getInst().getMaster().getName()
        out.write(f"{net.getName()}\t{routed:.1f}\t{span:.1f}\t{name}\t{master}\t{len(net.getITerms())}\n")
