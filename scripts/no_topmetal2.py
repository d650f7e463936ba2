# ==============================================================================
# no_topmetal2.py  no TopMetal2 shape anywhere in the block's GDS
# ==============================================================================

import os
import sys

try:
    import klayout.db as db
except ImportError:
    print("no_topmetal2: FAIL the klayout module is not installed for", sys.executable)
    sys.exit(1)


def stop(message):
    print("no_topmetal2: FAIL", message)
    sys.exit(1)


if len(sys.argv) != 2:
    stop("usage: no_topmetal2.py GDS")
gds = sys.argv[1]
if not os.path.isfile(gds):
    stop(f"no GDS {gds}")
if "PDK_ROOT" not in os.environ:
    stop("PDK_ROOT is not set")

# ------------------------------------------------------------------------------
# TopMetal2 in the kit's layer map
# ------------------------------------------------------------------------------

layer_map = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")
if not os.path.isfile(layer_map):
    stop(f"no layer map {layer_map}")

topmetal2 = set()
with open(layer_map) as lines:
    for line in lines:
        fields = line.split()
        if len(fields) == 4 and "TopMetal2" in (fields[0], fields[1].split("/")[0]):
            topmetal2.add(int(fields[2]))
if len(topmetal2) != 1:
    stop(f"the layer map gives TopMetal2 as layer numbers {sorted(topmetal2)}, not one")
number = topmetal2.pop()

# ------------------------------------------------------------------------------
# Shapes by cell
# ------------------------------------------------------------------------------

layout = db.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    stop(f"{gds} cannot be read: {error}")

tops = list(layout.top_cells())
if len(tops) != 1:
    stop(f"{gds} has {len(tops)} top cells")
top = tops[0]

# Every datatype of the layer counts: drawing, pin, fill and the rest
layers = [index for index in layout.layer_indexes() if layout.get_info(index).layer == number]

# Cells of the kit's libraries and everything below them are the kit's
kit = set()
for cell in layout.each_cell():
    if cell.name.startswith(("sg13g2_", "RM_IHPSG13_")):
        kit.add(cell.cell_index())
        kit.update(cell.called_cells())

found = {"block": [], "kit": []}
cells = {"block": 0, "kit": 0}
for index in [top.cell_index()] + list(top.called_cells()):
    owner = "kit" if index in kit else "block"
    cells[owner] += 1
    count = sum(layout.cell(index).shapes(layer).size() for layer in layers)
    if count > 0:
        found[owner].append((layout.cell(index).name, count))

print(f"no_topmetal2: {os.path.basename(gds)}, top cell {top.name}, TopMetal2 is GDS layer {number}, "
      f"{len(layers)} datatypes of it present")
print(f"  {'cells':<8} {'checked':>8} {'with TopMetal2':>15} {'shapes':>8}")
for owner in ("block", "kit"):
    shapes = sum(count for name, count in found[owner])
    print(f"  {owner:<8} {cells[owner]:>8} {len(found[owner]):>15} {shapes:>8}")
for owner in ("block", "kit"):
    for name, count in sorted(found[owner])[:20]:
        print(f"  {owner} cell {name}: {count} shapes")

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if found["block"] or found["kit"]:
    stop(f"TopMetal2 in {len(found['block'])} of the block's cells and {len(found['kit'])} of the kit's cells")
print("no_topmetal2: PASS no TopMetal2 shape in any cell")
