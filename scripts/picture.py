# ==============================================================================
# picture.py  -  placement picture, cells coloured by unit
# ==============================================================================
# Run as: klayout -zz -r scripts/picture.py -rd placed_def=PLACED.def -rd output=OUT.png

import os
import re

import pya

UNITS = [
    ("snapshot buffer", r"u_accumulation\.u_buffer\.", 0x2f7fd8),
    ("issue sequencer", r"u_accumulation\.u_issue\.", 0x8c4fd0),
    ("product lane 0", r"u_accumulation\.u_lane0", 0xf08c00),
    ("product lane 1", r"u_accumulation\.u_lane1", 0xd0c000),
    ("product lane 2", r"u_accumulation\.gen_lane2\.u_lane2", 0x8c4a10),
    ("scatter-add banks", r"u_accumulation\.(gen_lane\d\.)?u_bank\d", 0xd03c3c),
    ("readout and scaler", r"u_readout\.", 0x3ca050),
    ("matrix store and streamer", r"u_matrix\.", 0x20b0b0),
    ("control and ring", r"u_(control|ring|core_reset|ring_reset)\.", 0xd060a0),
    ("logic, buffers and ties", r"", 0xb0b0b0),
]
MACRO_COLOUR = 0x404040

flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
sram = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
masters = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]

# Placed design, instance names kept as a property
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [os.path.join(flow_home, "platforms/ihp-sg13g2/lef", name)
                    for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef")] + \
                   [os.path.join(sram, master + ".lef") for master in masters]
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.create_other_layers = True
config.produce_cell_outlines = True
config.produce_routing = False
config.produce_special_routing = False
config.instance_property_name = 1
placed = pya.Layout()
placed.read(placed_def, options)
top = placed.top_cell()

# One layer of boxes for each unit
picture = pya.Layout()
picture.dbu = placed.dbu
cell = picture.create_cell("place")
layers = [picture.layer(index, 0) for index in range(len(UNITS) + 1)]
macro_layer = layers[-1]
for instance in top.each_inst():
    box = instance.bbox()
    name = str(instance.property(1) or "")
    if instance.cell.name in masters:
        cell.shapes(macro_layer).insert(box)
        continue
    if not instance.cell.name.startswith("sg13g2_"):
        continue
    # Flat synthesis keeps the hierarchy only in the flip-flops' names
    flop = instance.cell.name.startswith("sg13g2_sdf")
    for index, (_, pattern, _) in enumerate(UNITS):
        if (flop or not pattern) and re.match(pattern, name):
            cell.shapes(layers[index]).insert(box)
            break
outline = picture.layer(len(UNITS) + 1, 0)
cell.shapes(outline).insert(pya.Box(top.bbox()).enlarged(1, 1))

# Legend under the die
legend = picture.layer(len(UNITS) + 2, 0)
die = top.bbox()
step = int(die.width() / 3)
entries = [unit[0] for unit in UNITS] + ["SRAM macros"]
for index, label in enumerate(entries):
    x = die.left + (index % 3) * step
    y = die.bottom - int(40 / picture.dbu) - (index // 3) * int(45 / picture.dbu)
    cell.shapes(layers[index]).insert(pya.Box(x, y, x + int(25 / picture.dbu), y + int(25 / picture.dbu)))
    cell.shapes(legend).insert(pya.Text(label, pya.Trans(x + int(35 / picture.dbu), y)))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-font", "0")
view.set_config("default-text-size", "30")
view.show_layout(picture, False)
view.clear_layers()

for number, colour in enumerate([unit[2] for unit in UNITS] + [MACRO_COLOUR, 0x000000, 0x000000]):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0"
    properties.fill_color = colour
    # Abutting macros keep a white edge between them
    properties.frame_color = 0xffffff if colour == MACRO_COLOUR else colour
    properties.dither_pattern = 0 if number < len(UNITS) + 1 else 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.save_image(output, 1000, 720)
