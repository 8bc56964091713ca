# usage: klayout -zz -r scripts/mask_check.py -rd old_gds=GDS -rd new_gds=GDS
#     -rd out_file=LIST [-rd top=fce_top] [-rd kit_dir=DIR]
#     [-rd digest_file=FILE] [-rd recorded=FILE]

import hashlib
import os
import re
import sys
import time

try:
    import pya as kdb
except ImportError:
    import klayout.db as kdb

METAL = re.compile(r"(M[2-9]|V[1-9])\b")

# The merge writes the DEF's soft placement blockages on 31/0, a number that the
# kit leaves free. They are not a mask but must not move either, so they count
# as base.
FLOW_LAYERS = {(31, 0): "placement blockage"}


def fail(message):
    print(f"mask_check: FAIL {message}")
    sys.exit(1)


def kit_names(kit_dir):
    names = {}
    with open(os.path.join(kit_dir, "asap7.lyp")) as handle:
        for found in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+(.+?)\s*</name>", handle.read()):
            names[(int(found.group(1)), int(found.group(2)))] = found.group(3)
    with open(os.path.join(kit_dir, "asap7.lyt")) as handle:
        for found in re.finditer(r"'([\w.]+) : (\d+)/(\d+)'", handle.read()):
            names.setdefault((int(found.group(2)), int(found.group(3))), found.group(1))
    return names


def read(path, top):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path} cannot be read ({str(error).splitlines()[0]})")
    if not layout.has_cell(top):
        fail(f"{path} has no cell {top}")
    return layout


def black_boxes(layout, top):
    """Placements of the cells that carry no shapes, such as the SRAM macros."""
    cell = layout.cell(top)
    placed = set()
    for instance in cell.each_inst():
        child = instance.cell
        if child.bbox().empty():
            for trans in instance.cell_inst.each_cplx_trans():
                placed.add((child.name, str(trans)))
    return placed


def base_digests(layout, top, layers):
    """A digest of the merged flat shapes of each base layer."""
    digests = {}
    for (layer, datatype), kind in layers.items():
        if kind != "base":
            continue
        region = kdb.Region(layout.begin_shapes(layout.cell(top), layout.layer(layer, datatype)))
        region.merge()
        text = "\n".join(sorted(str(polygon) for polygon in region.each()))
        digests[f"{layer}/{datatype}"] = hashlib.sha256(text.encode()).hexdigest()
    return digests


old_gds = globals().get("old_gds")
new_gds = globals().get("new_gds")
out_file = globals().get("out_file")
top = globals().get("top") or "fce_top"
kit_dir = globals().get("kit_dir") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/KLayout")
if not (old_gds and new_gds and out_file):
    fail("old_gds, new_gds and out_file must all be given")
if os.path.exists(out_file):
    os.remove(out_file)

# layer names from the kit
try:
    names = kit_names(kit_dir)
except OSError as error:
    fail(f"the kit's layer names cannot be read ({error})")
names.update(FLOW_LAYERS)

# both layouts
start = time.time()
old = read(old_gds, top)
new = read(new_gds, top)
if old.dbu != new.dbu:
    fail(f"the database units differ ({old.dbu} and {new.dbu} um)")

# Every layer is XORed in one tiled pass, since flat booleans on the whole block
# take minutes. Polygons cut at tile edges are joined again by the final merge.
layers = sorted({(info.layer, info.datatype) for layout in (old, new) for info in layout.layer_infos()})
tiles = kdb.TilingProcessor()
tiles.dbu = old.dbu
tiles.tile_size(40, 40)
tiles.threads = 8
differences = []
for number, (layer, datatype) in enumerate(layers):
    for prefix, layout in (("a", old), ("b", new)):
        tiles.input(f"{prefix}{number}", layout.begin_shapes(layout.cell(top), layout.layer(layer, datatype)))
    differences.append(kdb.Region())
    tiles.output(f"o{number}", differences[-1])
    tiles.queue(f"_output(o{number}, a{number} ^ b{number})")
tiles.execute("mask_check")

rows = []
for (layer, datatype), difference in zip(layers, differences):
    difference.merge()
    count = difference.count()
    area = difference.area() * old.dbu * old.dbu
    name = names.get((layer, datatype))
    if name is None:
        kind = "unknown"
    elif METAL.match(name):
        kind = "metal"
    else:
        kind = "base"
    rows.append((f"{layer}/{datatype}", name or "-", kind, count, area, count > 0))

# The start is rebuilt from the kit, so its base layers are also held to the
# digests recorded from the released GDS: a changed cell layout in the kit would
# otherwise be in both files and pass.
classes = {(int(spec.split("/")[0]), int(spec.split("/")[1])): kind for spec, name, kind, *rest in rows}
digest_file = globals().get("digest_file")
recorded = globals().get("recorded")
drifted = []
if digest_file or recorded:
    digests = base_digests(old, top, classes)
    if digest_file:
        with open(digest_file, "w") as handle:
            handle.write(f"# base-layer digests of {os.path.basename(old_gds)}, written by scripts/mask_check.py\n")
            for spec, digest in sorted(digests.items()):
                handle.write(f"{spec} {digest}\n")
    if recorded:
        if not os.path.isfile(recorded):
            fail(f"{recorded} is missing")
        expected = {}
        with open(recorded) as handle:
            for line in handle:
                if line.strip() and not line.startswith("#"):
                    spec, digest = line.split()
                    expected[spec] = digest
        for spec in sorted(set(expected) | set(digests)):
            if expected.get(spec) != digests.get(spec):
                drifted.append(spec)

old_boxes = black_boxes(old, top)
new_boxes = black_boxes(new, top)
moved = len(old_boxes ^ new_boxes)

# mask list
with open(out_file, "w") as handle:
    handle.write(f"{'layer':<8} {'name':<20} {'class':<8} {'polygons':>9} {'area_um2':>12}  changed\n")
    for spec, name, kind, count, area, flag in rows:
        handle.write(f"{spec:<8} {name:<20} {kind:<8} {count:>9} {area:>12.4f}  {'yes' if flag else 'no'}\n")
    handle.write(f"black boxes: {len(new_boxes)} placements, {moved} differ\n")
    if recorded:
        handle.write(f"base layers of the start against {os.path.basename(recorded)}: "
                     f"{len(drifted)} differ{': ' if drifted else ''}{' '.join(drifted)}\n")

# verdict
changed = [f"{name} ({spec})" for spec, name, kind, count, area, flag in rows if flag]
base = [f"{name} ({spec})" for spec, name, kind, count, area, flag in rows if flag and kind == "base"]
unknown = [spec for spec, name, kind, count, area, flag in rows if kind == "unknown"]
problems = []
if base:
    problems.append(f"base layers changed: {', '.join(base)}")
if unknown:
    problems.append(f"layers unknown to the kit: {' '.join(unknown)}")
if moved:
    problems.append(f"{moved} black-box placements differ")
if drifted:
    problems.append(f"base layers of {old_gds} differ from the recorded release: {' '.join(drifted)}")
if problems:
    fail(f"{'; '.join(problems)} (see {out_file})")
if recorded:
    print(f"mask_check: the base layers of {old_gds} equal those recorded in {recorded}")
print(f"mask_check: PASS {len(changed)} of {len(rows)} layers changed, all at V1 or above"
      f"{': ' if changed else ''}{', '.join(changed)} ({time.time() - start:.0f} s)")
