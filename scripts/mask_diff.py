#------------------------------------------------------------------------------
# mask_diff.py : per-layer XOR of two GDS files
#------------------------------------------------------------------------------
# Run as: klayout -zz -rd reference=OLD.gds -rd layout=NEW.gds
#             -rd allowed=67/44,68/20,... -r scripts/mask_diff.py
# Prints the area that differs on each GDS layer and datatype, and fails when
# a layer outside the allowed list differs or when a file has no top cell.
import sys

import pya

NAMES = {
    (64, 20): "nwell", (65, 20): "diff", (66, 20): "poly", (66, 44): "licon1",
    (67, 20): "li1", (67, 16): "li1 pin", (67, 5): "li1 label", (67, 44): "mcon",
    (68, 20): "met1", (68, 16): "met1 pin", (68, 5): "met1 label", (68, 44): "via",
    (69, 20): "met2", (69, 16): "met2 pin", (69, 5): "met2 label", (69, 44): "via2",
    (70, 20): "met3", (70, 16): "met3 pin", (70, 5): "met3 label", (70, 44): "via3",
    (71, 20): "met4", (71, 16): "met4 pin", (71, 5): "met4 label", (71, 44): "via4",
    (72, 20): "met5", (72, 16): "met5 pin", (72, 5): "met5 label",
}


def fail(message):
    print(f"MASKS FAIL  {message}")
    sys.exit(1)


def load(path):
    layout = pya.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


reference_file = globals().get("reference")
layout_file = globals().get("layout")
if not reference_file or not layout_file:
    fail("give -rd reference=OLD.gds -rd layout=NEW.gds")
allowed_text = globals().get("allowed") or ""
allowed = set()
for item in allowed_text.split(","):
    if item:
        layer, datatype = item.split("/")
        allowed.add((int(layer), int(datatype)))

reference, reference_top = load(reference_file)
new, new_top = load(layout_file)
if reference.dbu != new.dbu:
    fail(f"database units differ: {reference.dbu} and {new.dbu}")

keys = sorted({(info.layer, info.datatype) for info in reference.layer_infos()}
              | {(info.layer, info.datatype) for info in new.layer_infos()})
store = pya.DeepShapeStore()
store.threads = 8

print(f"{'Layer':>8s}  {'Name':12s} {'Changed (um2)':>14s} {'Shapes':>8s}  Bounding box of the change (um)")
changed = []
for key in keys:
    def region(layout, top):
        index = layout.find_layer(pya.LayerInfo(*key))
        if index is None:
            return pya.Region()
        return pya.Region(top.begin_shapes_rec(index), store)

    difference = region(reference, reference_top) ^ region(new, new_top)
    if difference.is_empty():
        continue
    merged = difference.merged()
    area = merged.area() * reference.dbu * reference.dbu
    box = merged.bbox().to_dtype(reference.dbu)
    name = NAMES.get(key, "")
    mark = "" if key in allowed else "  NOT ALLOWED"
    print(f"{key[0]:>5d}/{key[1]:<2d}  {name:12s} {area:14.3f} {merged.count():8d}  "
          f"({box.left:.2f}, {box.bottom:.2f}) to ({box.right:.2f}, {box.top:.2f}){mark}")
    changed.append(key)

print()
print(f"Layers compared: {len(keys)}, layers that differ: {len(changed)}")
outside = [key for key in changed if key not in allowed]
if outside:
    fail("layers outside the allowed list differ: "
         + ", ".join(f"{layer}/{datatype} {NAMES.get((layer, datatype), '')}".strip() for layer, datatype in outside))
print("MASKS PASS  only allowed layers differ: "
      + (", ".join(f"{NAMES.get(key, key)}" for key in changed) if changed else "none"))
