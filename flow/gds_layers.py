import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="List the GDS layers whose shapes differ between two layouts of one top cell, "
                                             "and fail where a layer below the first metal differs.")
parser.add_argument("before", help="GDS of the released layout")
parser.add_argument("after", help="GDS of the changed layout")
parser.add_argument("--top", required=True)
parser.add_argument("--map", required=True, help="layer map of the LEF and DEF layers, which names the interconnect layers")
parser.add_argument("--properties", help="KLayout layer properties, for the layers' names")
arguments = parser.parse_args()

# Every layer number that the map gives a metal or via is interconnect, whatever its datatype
# (drawing, pin, label, fill). Every other layer belongs to the base masks.
interconnect = set()
for line in open(arguments.map):
    words = line.split()
    if len(words) >= 4 and not words[0].startswith("#") and re.fullmatch(r"(Top)?(Metal|Via)\d", words[0]):
        interconnect.add(int(words[2]))
if not interconnect:
    sys.exit(f"gds_layers: no metal or via layer in {arguments.map}")

names = {}
if arguments.properties:
    text = open(arguments.properties).read()
    for name, layer, datatype in re.findall(r"<name>([^<]+)</name>\s*<source>(\d+)/(\d+)", text):
        names[(int(layer), int(datatype))] = name


def label(info):
    name = names.get((info.layer, info.datatype))
    return f"{info.layer}/{info.datatype}" + (f" ({name})" if name else "")


layouts = []
for path in (arguments.before, arguments.after):
    layout = db.Layout()
    layout.read(path)
    if layout.cell(arguments.top) is None:
        sys.exit(f"gds_layers: no cell {arguments.top} in {path}")
    layouts.append(layout)
before, after = layouts
print(f"gds_layers: {before.cells()} cells in {arguments.before}, {after.cells()} in {arguments.after}")

# differences per layer, and the cells that hold them
shapes = {}
cells = {}
current = {"cell": None, "layer": None}


def count(info, amount=1):
    key = (info.layer, info.datatype)
    shapes[key] = shapes.get(key, 0) + amount
    cells.setdefault(key, set()).add(current["cell"])


# An instance that only one layout holds, or holds elsewhere, changes every layer of the cell
# that it places.
def instance_differs(layout, instance):
    cell = layout.cell(instance.cell_index)
    for index in layout.layer_indexes():
        if not cell.bbox(index).empty():
            count(layout.get_info(index))


diff = db.LayoutDiff()
diff.on_begin_cell = lambda cell_a, cell_b: current.update(cell=(cell_a or cell_b).name)
diff.on_begin_layer = lambda info, index_a, index_b: current.update(layer=info)
for kind in ("polygon", "path", "box", "text", "edge"):
    for side in ("a", "b"):
        setattr(diff, f"on_{kind}_in_{side}_only", lambda *shape: count(current["layer"]))
diff.on_layer_in_a_only = lambda info: count(info)
diff.on_layer_in_b_only = lambda info: count(info)
diff.on_instance_in_a_only = lambda instance, properties: instance_differs(before, instance)
diff.on_instance_in_b_only = lambda instance, properties: instance_differs(after, instance)
diff.on_cell_in_a_only = lambda cell: print(f"cell {cell.name} only in {arguments.before}")
diff.on_cell_in_b_only = lambda cell: print(f"cell {cell.name} only in {arguments.after}")
diff.on_dbu_differs = lambda dbu_a, dbu_b: sys.exit(f"gds_layers: database units differ ({dbu_a} and {dbu_b})")

flags = db.LayoutDiff.Verbose | db.LayoutDiff.DontSummarizeMissingLayers | db.LayoutDiff.NoLayerNames
diff.compare(before.cell(arguments.top), after.cell(arguments.top), flags)

base = []
for key in sorted(shapes):
    info = db.LayerInfo(*key)
    kind = "interconnect" if key[0] in interconnect else "base"
    if kind == "base":
        base.append(label(info))
    where = ", ".join(sorted(cells[key])[:4]) + (" ..." if len(cells[key]) > 4 else "")
    print(f"layer {label(info)} {kind}: {shapes[key]} differences, in {where}")

if base:
    print(f"GDS LAYERS FAIL: {len(base)} base layers differ ({', '.join(base)})")
    sys.exit(1)
print(f"GDS LAYERS PASS: {len(shapes)} interconnect layers differ, no base layer")
