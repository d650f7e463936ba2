# ==============================================================================
# layer_xor.py  base-layer XOR of two GDS files
# ==============================================================================

import os
import sys
import xml.etree.ElementTree as tree

try:
    import klayout.db as db
except ImportError:
    print("layer_xor: FAIL the klayout module is not installed for", sys.executable)
    sys.exit(1)

# Front-end masks, which a metal-only change must leave as they are
BASE_LAYERS = ["Activ", "GatPoly", "Cont", "pSD", "nSD", "NWell", "PWell", "nBuLay", "ThickGateOx", "SalBlock"]


def stop(message):
    print("layer_xor: FAIL", message)
    sys.exit(1)


if len(sys.argv) != 3:
    stop("usage: layer_xor.py BASE_GDS RESPIN_GDS")
base_gds, respin_gds = sys.argv[1:]
for path in (base_gds, respin_gds):
    if not os.path.isfile(path):
        stop(f"no GDS {path}")
if "PDK_ROOT" not in os.environ:
    stop("PDK_ROOT is not set")

# ------------------------------------------------------------------------------
# Layer numbers from the kit's layer properties
# ------------------------------------------------------------------------------

properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
if not os.path.isfile(properties):
    stop(f"no layer properties {properties}")

numbers = {}
for entry in tree.parse(properties).getroot().iter("properties"):
    name = (entry.findtext("name") or "").split(".")[0]
    source = entry.findtext("source") or ""
    if name in BASE_LAYERS:
        try:
            layer, datatype = source.split("@")[0].split("/")
            numbers.setdefault(name, set()).add(int(layer))
        except ValueError:
            stop(f"unparsed layer source '{source}' of {name} in {properties}")
for name in BASE_LAYERS:
    if len(numbers.get(name, ())) != 1:
        stop(f"{properties} gives {name} as layer numbers {sorted(numbers.get(name, ()))}, not one")
names = {numbers[name].pop(): name for name in BASE_LAYERS}

# ------------------------------------------------------------------------------
# Layouts
# ------------------------------------------------------------------------------

def load(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"{path} cannot be read: {error}")
    tops = list(layout.top_cells())
    if len(tops) != 1:
        stop(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


base, base_top = load(base_gds)
respin, respin_top = load(respin_gds)
if base_top.name != respin_top.name:
    stop(f"top cells differ: {base_top.name} and {respin_top.name}")
if base.dbu != respin.dbu:
    stop(f"database units differ: {base.dbu} and {respin.dbu}")

# Every datatype of a base layer found in either file is compared, fill too
pairs = set()
for layout in (base, respin):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in names:
            pairs.add((info.layer, info.datatype))
if not pairs:
    stop("neither file has any shape on a base layer")
absent = [name for number, name in sorted(names.items()) if number not in {layer for layer, datatype in pairs}]

# ------------------------------------------------------------------------------
# XOR
# ------------------------------------------------------------------------------

# Deep regions keep the hierarchy, so that the macros are compared once
store = db.DeepShapeStore()


def region(layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index), store)


print(f"layer_xor: {os.path.basename(base_gds)} against {os.path.basename(respin_gds)}, top cell {base_top.name}")
print(f"  {'layer':<20} {'base':>10} {'respin':>10} {'xor':>8}")
different = []
for layer, datatype in sorted(pairs):
    first = region(base, base_top, layer, datatype)
    second = region(respin, respin_top, layer, datatype)
    difference = (first ^ second).merged()
    count = difference.count()
    label = f"{names[layer]} {layer}/{datatype}"
    print(f"  {label:<20} {first.count():>10} {second.count():>10} {count:>8}")
    if count > 0:
        box = difference.bbox()
        different.append(f"{label} ({count} polygons within {box.left * base.dbu:.1f},{box.bottom * base.dbu:.1f} "
                         f"to {box.right * base.dbu:.1f},{box.top * base.dbu:.1f} um)")

if absent:
    print(f"  absent from both files: {', '.join(absent)}")

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if different:
    stop("base layers differ: " + "; ".join(different))
print(f"layer_xor: PASS {len(pairs)} base layers and datatypes XOR clean")
