# ----------------------------------------------------------------------------
# gds_layer_diff.py  Layers on which two GDS files differ
# ----------------------------------------------------------------------------
# klayout -b -r scripts/gds_layer_diff.py -rd old=A.gds -rd new=B.gds -rd top=sld
# Prints one line per layer and datatype with the XOR area in um2, and the
# list of layers that differ. A report for the mask list, not a check.
import pya

names = {
    (1, 0): "Activ", (5, 0): "GatPoly", (6, 0): "Cont", (8, 0): "Metal1", (19, 0): "Via1",
    (10, 0): "Metal2", (29, 0): "Via2", (30, 0): "Metal3", (49, 0): "Via3", (50, 0): "Metal4",
    (66, 0): "Via4", (67, 0): "Metal5", (125, 0): "TopVia1", (126, 0): "TopMetal1",
    (133, 0): "TopVia2", (134, 0): "TopMetal2",
}

layouts = {}
for key, path in (("old", old), ("new", new)):
    layout = pya.Layout()
    layout.read(path)
    layouts[key] = layout

old_layout = layouts["old"]
new_layout = layouts["new"]
old_top = old_layout.cell(top)
new_top = new_layout.cell(top)
if old_top is None or new_top is None:
    raise SystemExit("gds_layer_diff: top cell %s missing" % top)

layers = set()
for layout in (old_layout, new_layout):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers.add((info.layer, info.datatype))

changed = []
store = pya.DeepShapeStore()
for layer, datatype in sorted(layers):
    regions = []
    for layout, cell in ((old_layout, old_top), (new_layout, new_top)):
        index = layout.find_layer(layer, datatype)
        if index is None:
            regions.append(pya.Region())
        else:
            regions.append(pya.Region(cell.begin_shapes_rec(index), store))
    difference = regions[0] ^ regions[1]
    area = difference.area() * old_layout.dbu * old_layout.dbu
    count = difference.count()
    name = names.get((layer, datatype), "")
    print("layer %3d/%-3d %-10s xor polygons %8d  area %12.3f um2" % (layer, datatype, name, count, area))
    if count:
        changed.append("%s (%d/%d)" % (name or "layer", layer, datatype))

print("layers that differ: %s" % (", ".join(changed) if changed else "none"))
