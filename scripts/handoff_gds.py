"""Read the delivered GDS back against the abstract and the routed DEF.

Run as
    klayout -zz -r scripts/handoff_gds.py -rd gds_file=GDS -rd lef_file=LEF \
        -rd def_file=DEF -rd top=fce_wide_top
"""

import re
import sys

try:
    import pya as kdb
except ImportError:
    import klayout.db as kdb

failures = []


def fail(message):
    print(f"handoff_check: FAIL {message}")
    failures.append(message)


def die_area(path):
    units = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", line)
            if found and units:
                return [int(value) / units for value in found.groups()]
            if re.match(r"\s*(COMPONENTS|PINS)\s", line):
                break
    return None


def abstract(path, top):
    """Size and pin rectangles of the macro, in um."""
    size = None
    pins = {}
    macro = None
    pin = None
    in_port = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif macro != top:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = []
            elif words[0] == "PORT" and pin:
                in_port = True
            elif words[0] == "RECT" and in_port:
                pins[pin].append([float(value) for value in words[1:5]])
            elif words[0] == "END" and len(words) == 1:
                in_port = False
            elif words[0] == "END" and words[1] == pin:
                pin = None
            elif words[0] == "OBS":
                pin = None
    return size, pins


layout = kdb.Layout()
layout.read(gds_file)
die = die_area(def_file)
size, pins = abstract(lef_file, top)
if die is None:
    fail(f"{def_file} gives no die area")
if size is None or not pins:
    fail(f"{lef_file} has no macro {top} with pins")
if failures:
    sys.exit(1)

# top cell and size
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    fail(f"the GDS has the top cells {tops}, not {top} alone")
    sys.exit(1)
cell = layout.cell(top)
box = cell.dbbox()
found = [box.left, box.bottom, box.right, box.top]
if any(abs(a - b) > 0.001 for a, b in zip(found, die)):
    fail("the GDS spans ({:.3f} {:.3f}) ({:.3f} {:.3f}), and the die is ({:.3f} {:.3f}) ({:.3f} {:.3f})".format(*found, *die))
else:
    print("handoff_check: the GDS top cell {} spans {:.3f} x {:.3f} um, as does the die".format(top, box.width(), box.height()))
if abs(box.width() - size[0]) > 0.001 or abs(box.height() - size[1]) > 0.001:
    fail("the GDS is {:.3f} x {:.3f} um, and the abstract {:.3f} x {:.3f} um".format(box.width(), box.height(), *size))

# no SLVT cell
names = [each.name for each in layout.each_cell()]
slvt = [name for name in names if re.search(r"_(SL|SRAM)$", name)]
if slvt:
    fail(f"the GDS holds {len(slvt)} SLVT or SRAM-threshold cells, first {slvt[0]}")
else:
    print(f"handoff_check: the GDS holds {len(names)} cells, none of them SLVT")

# a label for every pin, inside one of its shapes
labels = {}
for index in layout.layer_indexes():
    for shape in cell.shapes(index).each(kdb.Shapes.STexts):
        text = shape.dtext
        labels.setdefault(text.string, []).append((text.x, text.y))
missing = sorted(set(pins) - set(labels))
extra = sorted(set(labels) - set(pins))
misplaced = []
for name, points in labels.items():
    if name not in pins:
        continue
    for x, y in points:
        if not any(x1 - 0.001 <= x <= x2 + 0.001 and y1 - 0.001 <= y <= y2 + 0.001 for x1, y1, x2, y2 in pins[name]):
            misplaced.append(name)
            break
for found_names, message in ((missing, "lacks the labels of {} pins"), (extra, "has {} labels that name no pin"),
                             (misplaced, "has {} labels outside their pin in the abstract")):
    if found_names:
        fail(f"the GDS {message.format(len(found_names))}, first {found_names[0]}")
if not (missing or extra or misplaced):
    print(f"handoff_check: the GDS labels all {len(pins)} pins of the abstract, each on its pin")

if failures:
    print(f"handoff_check: FAIL {len(failures)} findings in the GDS")
    sys.exit(1)
print("handoff_check: GDS PASS")
