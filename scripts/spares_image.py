import re
import sys

import klayout.db as db
import klayout.lay as lay

boxes_file = sys.argv[1]
image_file = sys.argv[2]

# optional: a metal-only change file and its routed DEF, to mark the used
# spares and draw the wires of the nets that the change names
change_file = sys.argv[3] if len(sys.argv) > 3 else None
def_file = sys.argv[4] if len(sys.argv) > 4 else None
window = [float(value) for value in sys.argv[5].split(",")] if len(sys.argv) > 5 else None
used = set()
nets = set()
if change_file:
    with open(change_file) as change:
        for line in change:
            words = line.split("#")[0].split()
            if len(words) == 3 and words[0] == "connect":
                used.add(words[1].rsplit("/", 1)[0])
                nets.add(words[2])

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("spares")
layers = {}
for index, kind in enumerate(["die", "macro", "cell", "spare", "spare_flop", "route", "used"]):
    layers[kind] = layout.layer(index + 1, 0)

counts = {}
with open(boxes_file) as boxes:
    for line in boxes:
        kind, *values = line.split()
        name = values.pop() if len(values) == 5 else None
        x0, y0, x1, y1 = (float(value) for value in values)
        shape = db.DBox(x0, y0, x1, y1)
        if name in used:
            kind = "used"
        if kind in ("spare", "spare_flop", "used"):
            # a spare is a few sites wide, so it is drawn 1 um larger all round
            shape = shape.enlarged(1.0, 1.0)
        top.shapes(layers[kind]).insert(shape)
        counts[kind] = counts.get(kind, 0) + 1

# routed segments of the named nets, 0.3 um wide
if def_file:
    text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for entry in section.split("\n    - ")[1:]:
        if entry.split()[0] not in nets:
            continue
        for run in re.split(r"\+ ROUTED|NEW", entry)[1:]:
            run = re.sub(r"RECT \([^)]*\)", "", run)
            points = []
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)", run):
                x = float(points[-1][0] if x == "*" else int(x) / units)
                y = float(points[-1][1] if y == "*" else int(y) / units)
                points.append((x, y))
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                box = db.DBox(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)).enlarged(0.15, 0.15)
                top.shapes(layers["route"]).insert(box)
                counts["route"] = counts.get("route", 0) + 1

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
    "route": ("#e67e22", "#f39c12", 0),
    "used": ("#000000", "#f1c40f", 0),
}
for kind, (frame, fill, pattern) in styles.items():
    properties = lay.LayerPropertiesNode()
    properties.source_layer = layers[kind] + 1
    properties.source = "%d/0@%d" % (layers[kind] + 1, index + 1)
    properties.frame_color = int(frame[1:], 16)
    properties.fill_color = int(fill[1:], 16)
    properties.dither_pattern = pattern
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
if window:
    view.zoom_box(db.DBox(*window))
    view.save_image(image_file, 900, 900)
else:
    view.zoom_fit()
    view.save_image(image_file, 1200, 620)
print("spares_image: %d cells, %d spare gates and ties, %d spare flip-flops, %d used spares, %d wire segments, %s"
      % (counts.get("cell", 0), counts.get("spare", 0), counts.get("spare_flop", 0), counts.get("used", 0),
         counts.get("route", 0), image_file))
