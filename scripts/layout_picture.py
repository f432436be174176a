# ==============================================================================
# layout_picture.py  -  picture of the routed layout stream
# ==============================================================================
# Run as: klayout -zz -r scripts/layout_picture.py -rd gds=FINAL.gds -rd output=OUT.png
#         [-rd spares=flinders_cov_spares.csv [-rd in_use=1]]

import pya

# Routing layers of the kit (GDS layer numbers), lowest first, and their
# colours. Metal1 holds the rails and fill, which would cover the rest.
LAYERS = [
    ("Metal2", 10, 0xc04040),
    ("Metal3", 30, 0x40a040),
    ("Metal4", 50, 0xc0a030),
    ("Metal5", 67, 0x9050c0),
    ("TopMetal1", 126, 0x808080),
]
WIDTH = 1000

view = pya.LayoutView()
view.load_layout(gds, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Only the metals, drawn as their data type 0 shapes
view.clear_layers()
layout = view.cellview(0).layout()
for name, number, colour in LAYERS:
    index = layout.find_layer(number, 0)
    if index is None:
        raise SystemExit(f"layer {name} ({number}/0) is missing from {gds}")
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.name = name
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 5
    view.insert_layer(view.end_layers(), properties)

# Spare groups, each marked by a box over its cells, drawn last on a layer
# of its own. With in_use, the groups that hold a cell in use are boxed in
# red on another layer and named.
marks = globals().get("spares")
if marks:
    import collections
    import csv

    show_use = globals().get("in_use", "0") not in ("", "0", "false")
    corners = collections.defaultdict(list)
    used = set()
    with open(marks) as table:
        for row in csv.DictReader(table):
            corners[row["group"]].append((float(row["x_um"]), float(row["y_um"])))
            if show_use and row["state"] == "used":
                used.add(row["group"])
    if not corners:
        raise SystemExit(f"no spare group in {marks}")

    top = layout.top_cell()
    marked = [(1000, "spare groups", 0x000000, sorted(set(corners) - used)),
              (1001, "spare groups in use", 0xd00000, sorted(used))]
    for number, name, colour, groups in marked:
        if not groups:
            continue
        shapes = top.shapes(layout.layer(number, 0))
        for group in groups:
            xs = [x for x, _ in corners[group]]
            ys = [y for _, y in corners[group]]
            shapes.insert(pya.DBox(min(xs) - 8, min(ys) - 8, max(xs) + 12, max(ys) + 12))
            if group in used:
                shapes.insert(pya.DText(group, pya.DTrans(pya.DVector(max(xs) + 20, max(ys) + 12))))
        properties = pya.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.name = name
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1
        properties.width = 3
        view.insert_layer(view.end_layers(), properties)

    # The labels keep the view's font size at any scale of the picture
    if used:
        view.set_config("text-visible", "true")
        view.set_config("default-font-size", "2")
        print(f"marked {len(corners)} spare groups, {len(used)} in use: {' '.join(sorted(used))}")
    else:
        print(f"marked {len(corners)} spare groups")

view.zoom_fit()
box = layout.top_cell().dbbox()
height = int(WIDTH * box.height() / box.width())
view.save_image(output, WIDTH, height)
print(f"wrote {output}: {WIDTH} x {height} pixels")
