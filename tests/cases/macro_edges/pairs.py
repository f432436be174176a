# ==============================================================================
# pairs.py  -  bank and table macro pairs at a given spacing
# ==============================================================================

import os
import sys

import klayout.db as db

SRAM_GDS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/gds")
BANK = ("RM_IHPSG13_2P_256x32_c2_bm_bist", 702.83, 136.97)
SCHEDULE = ("RM_IHPSG13_1P_256x64_c2_bm_bist", 784.48, 118.78)
WEIGHT = ("RM_IHPSG13_1P_256x32_c2_bm_bist", 416.64, 118.78)


# Placed as DEF places them: (x, y) is the lower left corner of the LEF box
def place(layout, top, macro, x, y, orientation):
    name, width, height = macro
    cell = layout.cell(name).cell_index()
    if orientation == "R0":
        trans = db.DCplxTrans(1, 0, False, x, y)
    else:
        trans = db.DCplxTrans(1, 0, True, x, y + height)
    top.insert(db.DCellInstArray(cell, trans))


def main():
    spacing, path = float(sys.argv[1]), sys.argv[2]
    layout = db.Layout()
    layout.dbu = 0.001
    for name, width, height in (BANK, SCHEDULE, WEIGHT):
        layout.read(os.path.join(SRAM_GDS, f"{name}.gds"))
    top = layout.create_cell("PAIRS")

    # Back edges of a real and an imaginary bank macro, as between two bank
    # sandwiches of the column
    place(layout, top, BANK, 0.0, 0.0, "R0")
    place(layout, top, BANK, 0.0, BANK[2] + spacing, "MX")

    # Schedule and weight-count tables side by side, 100 um above
    base = 2 * BANK[2] + spacing + 100.0
    place(layout, top, SCHEDULE, 0.0, base, "MX")
    place(layout, top, WEIGHT, SCHEDULE[1] + spacing, base, "MX")

    layout.write(path)


if __name__ == "__main__":
    main()
