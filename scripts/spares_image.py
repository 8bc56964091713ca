import sys

import klayout.db as db
import klayout.lay as lay

boxes_file = sys.argv[1]
image_file = sys.argv[2]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("spares")
layers = {}
for index, kind in enumerate(["die", "macro", "cell", "spare", "spare_flop"]):
    layers[kind] = layout.layer(index + 1, 0)

counts = {}
with open(boxes_file) as boxes:
    for line in boxes:
        kind, *values = line.split()
        x0, y0, x1, y1 = (float(value) for value in values)
        shape = db.DBox(x0, y0, x1, y1)
        if kind == "spare" or kind == "spare_flop":
            # a spare is a few sites wide, so it is drawn 1 um larger all round
            shape = shape.enlarged(1.0, 1.0)
        top.shapes(layers[kind]).insert(shape)
        counts[kind] = counts.get(kind, 0) + 1

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().cell("spares").cell_index(), index)

styles = {
    "die": ("#000000", "#ffffff", 1),
    "macro": ("#3a7d44", "#9fd3a6", 0),
    "cell": ("#b0b0b0", "#d8d8d8", 0),
    "spare": ("#c0392b", "#e74c3c", 0),
    "spare_flop": ("#1f3a93", "#2e5bd1", 0),
}
for kind, (frame, fill, pattern) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source_layer = layers[kind] + 1
    properties.source = "%d/0@%d" % (layers[kind] + 1, index + 1)
    properties.frame_color = int(frame[1:], 16)
    properties.fill_color = int(fill[1:], 16)
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)

view.zoom_fit()
view.max_hier()
view.save_image(image_file, 1200, 620)
print("spares_image: %d cells, %d spare gates and ties, %d spare flip-flops, %s"
      % (counts.get("cell", 0), counts.get("spare", 0), counts.get("spare_flop", 0), image_file))
