# ==============================================================================
# fill_base.py  Activ and GatPoly fill of the block's GDS
# ==============================================================================

import os
import sys
import time
import xml.etree.ElementTree as tree

try:
    import klayout.db as db
except ImportError:
    import pya as db


def stop(message):
    print("fill_base: FAIL", message)
    sys.exit(1)


# Arguments from the command line, or from -rd input=... -rd output=... under klayout -b -r
if "input" in globals() and "output" in globals():
    input_gds, output_gds = globals()["input"], globals()["output"]
elif len(sys.argv) == 3:
    input_gds, output_gds = sys.argv[1:]
else:
    stop("usage: fill_base.py INPUT_GDS OUTPUT_GDS")
if not os.path.isfile(input_gds):
    stop(f"no GDS {input_gds}")
if os.path.abspath(input_gds) == os.path.abspath(output_gds):
    stop("the output must not overwrite the input")
if "PDK_ROOT" not in os.environ:
    stop("PDK_ROOT is not set")

start = time.time()

# ------------------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------------------

# SG13G2 Layout Rules, sections 5.6 (Activ:filler) and 5.9 (GatPoly:filler), in um
ACTIV_FILL_TO_ACTIV      = 0.42   # AFil.c1
ACTIV_FILL_TO_GATE       = 1.10   # AFil.c, to Cont and GatPoly
ACTIV_FILL_TO_WELL       = 1.00   # AFil.d, to NWell and nBuLay
ACTIV_FILL_TO_TRANS      = 1.00   # AFil.e
ACTIV_FILL_TO_PWELLBLOCK = 1.50   # AFil.i
ACTIV_FILL_SPACE         = 0.42   # AFil.b
POLY_FILL_TO_FRONT       = 1.10   # GFil.d, to Activ, GatPoly, Cont, pSD, nSD:block, SalBlock
POLY_FILL_TO_WELL        = 1.10   # GFil.e, to NWell and nBuLay
POLY_FILL_TO_TRANS       = 1.10   # GFil.f
POLY_FILL_SPACE          = 0.80   # GFil.c

# Sized corners and rounding to the database unit can bring a keep-out edge a
# few nanometres closer than the rule, so every keep-out gets one grid step more.
MARGIN = 0.005

# The largest keep-out of either table, so that the block can abut any
# neighbour, drawn shapes or fill, without a fill rule breaking at its edge
DIE_EDGE = ACTIV_FILL_TO_PWELLBLOCK

# ------------------------------------------------------------------------------
# Pattern
# ------------------------------------------------------------------------------

# One tile of 5 x 5 um: an Activ square, and a GatPoly bar in the gap beside
# it. The bar keeps 0.2 um from the squares on both sides, so that GatPoly
# fill never crosses Activ fill (no gate, and GFil.j does not arise). Squares
# stand 1.2 um apart (AFil.b), bars 1.2 um end to end and 4.2 um side by side
# (GFil.c). Widths lie within AFil.a and AFil.a1, and GFil.a and GFil.b.
PITCH       = 5.0
ACTIV_BOX   = (0.0, 0.0, 3.8, 3.8)
POLY_BOX    = (4.0, 0.0, 4.8, 3.8)

# The lattice is anchored at the layout origin, so that a layout with the same
# base layers gets the same tiles whatever its metal holds
ORIGIN = (0.0, 0.0)

# ------------------------------------------------------------------------------
# Layer numbers from the kit's layer properties
# ------------------------------------------------------------------------------

properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
if not os.path.isfile(properties):
    stop(f"no layer properties {properties}")

kit_layers = {}
for entry in tree.parse(properties).getroot().iter("properties"):
    name = entry.findtext("name") or ""
    source = (entry.findtext("source") or "").split("@")[0]
    try:
        layer, datatype = source.split("/")
        kit_layers[name] = (int(layer), int(datatype))
    except ValueError:
        continue

NAMES = ["Activ.drawing", "Activ.pin", "Activ.mask", "Activ.filler", "Activ.nofill",
         "GatPoly.drawing", "GatPoly.pin", "GatPoly.filler", "GatPoly.nofill",
         "Cont.drawing", "NWell.drawing", "nBuLay.drawing", "TRANS.drawing", "PWell.block",
         "pSD.drawing", "nSD.block", "SalBlock.drawing", "prBoundary.boundary"]
for name in NAMES:
    if name not in kit_layers:
        stop(f"{properties} has no layer {name}")

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

layout = db.Layout()
try:
    layout.read(input_gds)
except RuntimeError as error:
    stop(f"{input_gds} cannot be read: {error}")
tops = list(layout.top_cells())
if len(tops) != 1:
    stop(f"{input_gds} has {len(tops)} top cells")
top = tops[0]
dbu = layout.dbu


def index(name):
    layer, datatype = kit_layers[name]
    return layout.layer(layer, datatype)


def um(value):
    return int(round(value / dbu))


activ_fill_layer = index("Activ.filler")
poly_fill_layer = index("GatPoly.filler")
if not top.shapes(activ_fill_layer).is_empty() or not top.shapes(poly_fill_layer).is_empty():
    stop(f"the top cell of {input_gds} already holds Activ or GatPoly fill")

# The die is the top cell's own boundary shape, else its extent
boundary = db.Region(top.shapes(index("prBoundary.boundary")))
die = boundary.merged() if not boundary.is_empty() else db.Region(top.bbox())
print(f"fill_base: {os.path.basename(input_gds)}, top cell {top.name}, die {die.bbox().to_dtype(dbu)} um")

# ------------------------------------------------------------------------------
# Free area
# ------------------------------------------------------------------------------

# Every cell with front-end shapes is kept free over its whole extent: fill
# goes beside cells, never over one. Vias and the metal fill cell have none,
# so a change on the metal layers cannot move the fill.
front_names = [name for name in NAMES if name != "prBoundary.boundary"]
front_layers = [index(name) for name in front_names]

has_front = {}
for cell_index in layout.each_cell_bottom_up():
    cell = layout.cell(cell_index)
    has_front[cell_index] = any(not cell.shapes(layer).is_empty() for layer in front_layers) or \
        any(has_front[child] for child in cell.each_child_cell())

outlines = db.Region()
for instance in top.each_inst():
    if has_front[instance.cell_index]:
        extent = instance.cell.bbox()
        for trans in instance.cell_inst.each_cplx_trans():
            outlines.insert(extent.transformed(trans))
outlines.merge()

inner = die.sized(-um(DIE_EDGE))
free = inner - outlines
print(f"  free area outside the cells {free.area() * dbu * dbu:.0f} um2")

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# Only shapes near the free area can reach into it, so the search stops there
reach = max(ACTIV_FILL_TO_PWELLBLOCK, POLY_FILL_TO_FRONT) + 4 * MARGIN
search = free.sized(um(reach))


def shapes(*names):
    region = db.Region()
    for name in names:
        iterator = db.RecursiveShapeIterator(layout, top, index(name), search, True)
        region.insert(iterator)
    region.merge()
    return region


def grown(region, distance):
    return region.sized(um(distance + MARGIN))


activ = shapes("Activ.drawing", "Activ.pin", "Activ.mask")
poly = shapes("GatPoly.drawing", "GatPoly.pin")
contact = shapes("Cont.drawing")
wells = shapes("NWell.drawing", "nBuLay.drawing")
trans = shapes("TRANS.drawing")
pwell_block = shapes("PWell.block")
implant = shapes("pSD.drawing", "nSD.block", "SalBlock.drawing")
activ_fill = shapes("Activ.filler")
poly_fill = shapes("GatPoly.filler")
activ_nofill = shapes("Activ.nofill")
poly_nofill = shapes("GatPoly.nofill")

# Fill inside a well or a PWell:block is left out altogether, which also
# settles the enclosure rules of AFil.d and AFil.j. Fill drawn inside a cell
# keeps the pattern's own gap from fill of the other layer.
activ_keepout = grown(activ, ACTIV_FILL_TO_ACTIV) + grown(poly + contact, ACTIV_FILL_TO_GATE) + \
    grown(wells, ACTIV_FILL_TO_WELL) + grown(trans, ACTIV_FILL_TO_TRANS) + \
    grown(pwell_block, ACTIV_FILL_TO_PWELLBLOCK) + grown(activ_fill, ACTIV_FILL_SPACE) + \
    grown(poly_fill, POLY_BOX[0] - ACTIV_BOX[2]) + activ_nofill

poly_keepout = grown(activ + poly + contact + implant, POLY_FILL_TO_FRONT) + \
    grown(wells, POLY_FILL_TO_WELL) + grown(trans, POLY_FILL_TO_TRANS) + \
    grown(poly_fill, POLY_FILL_SPACE) + grown(activ_fill, POLY_BOX[0] - ACTIV_BOX[2]) + poly_nofill

activ_area = free - activ_keepout
poly_area = free - poly_keepout

# ------------------------------------------------------------------------------
# Density
# ------------------------------------------------------------------------------

# Layer sets as the kit's density rules count them, over the die
DENSITY_LAYERS = {"Activ": ["Activ.drawing", "Activ.mask", "Activ.filler"],
                  "GatPoly": ["GatPoly.drawing", "GatPoly.filler"]}


def density(names):
    store = db.DeepShapeStore()
    region = db.Region()
    for name in names:
        region += db.Region(top.begin_shapes_rec(index(name)), store)
    return 100 * region.area() / die.area()


before = {label: density(names) for label, names in DENSITY_LAYERS.items()}

# ------------------------------------------------------------------------------
# Tiles
# ------------------------------------------------------------------------------

def tiles(shape, area):
    box = area.bbox()
    columns = range(int((box.left * dbu - ORIGIN[0]) // PITCH) - 1, int((box.right * dbu - ORIGIN[0]) // PITCH) + 1)
    rows = range(int((box.bottom * dbu - ORIGIN[1]) // PITCH) - 1, int((box.top * dbu - ORIGIN[1]) // PITCH) + 1)
    candidates = db.Region()
    for row in rows:
        y = ORIGIN[1] + row * PITCH
        for column in columns:
            x = ORIGIN[0] + column * PITCH
            candidates.insert(db.Box(um(x + shape[0]), um(y + shape[1]), um(x + shape[2]), um(y + shape[3])))
    kept = candidates.inside(area)
    return sorted((polygon.bbox() for polygon in kept.each()), key=lambda box: (box.bottom, box.left))


activ_tiles = tiles(ACTIV_BOX, activ_area)
poly_tiles = tiles(POLY_BOX, poly_area)
for box in activ_tiles:
    top.shapes(activ_fill_layer).insert(box)
for box in poly_tiles:
    top.shapes(poly_fill_layer).insert(box)

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------

# No time stamps, so that the same layout in writes the same bytes out
options = db.SaveLayoutOptions()
options.format = "GDS2"
options.gds2_write_timestamps = False
layout.write(output_gds, options)

after = {label: density(names) for label, names in DENSITY_LAYERS.items()}
count = {"Activ": len(activ_tiles), "GatPoly": len(poly_tiles)}
print(f"  {'layer':<10} {'tiles':>8} {'before %':>9} {'after %':>8}")
for label in DENSITY_LAYERS:
    print(f"  {label:<10} {count[label]:>8} {before[label]:>9.2f} {after[label]:>8.2f}")
print(f"fill_base: wrote {output_gds} in {time.time() - start:.0f} s")
