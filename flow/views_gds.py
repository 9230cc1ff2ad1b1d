# ----------------------------------------------------------------------------
# views_gds.py -- chip GDS read back against the routed database
# ----------------------------------------------------------------------------

# Run as: klayout -zz -r flow/views_gds.py -rd gds=GDS -rd die=DIE

import sys

import pya


# KLayout exits with 0 on sys.exit with a message, so a failure prints its
# message and exits with 1.
def fail(message):
    print(f"views: {gds}: {message}", file=sys.stderr)  # noqa: F821 (klayout -rd)
    sys.exit(1)


# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

with open(die) as handle:  # noqa: F821
    fields = handle.read().split()
if len(fields) != 5:
    fail(f"unparsed die file {die}")  # noqa: F821
top = fields[0]
die_box = pya.DBox(*[float(value) for value in fields[1:]])

# ----------------------------------------------------------------------------
# Top cell and size
# ----------------------------------------------------------------------------

layout = pya.Layout()
try:
    layout.read(gds)  # noqa: F821
except RuntimeError as error:
    fail(f"unreadable: {error}")

top_cells = [cell.name for cell in layout.top_cells()]
if top_cells != [top]:
    fail(f"top cells {top_cells}, the database has {top}")
cell = layout.cell(top)
box = cell.dbbox()
if box != die_box:
    fail(f"bounding box {box} um, the die {die_box} um")

# ----------------------------------------------------------------------------
# Seal ring and fill
# ----------------------------------------------------------------------------

# GDS layer numbers of the kit: EdgeSeal drawing, and the filler datatype
# of each metal.
seal_layer = (39, 0)
fill_layers = {"Metal1": (8, 22), "Metal2": (10, 22), "Metal3": (30, 22), "Metal4": (50, 22),
               "Metal5": (67, 22), "TopMetal1": (126, 22), "TopMetal2": (134, 22)}


def has_shapes(layer, datatype):
    index = layout.find_layer(layer, datatype)
    return index is not None and not cell.bbox_per_layer(index).empty()


if not has_shapes(*seal_layer):
    fail("no seal ring on EdgeSeal 39/0")
unfilled = [name for name, layer in fill_layers.items() if not has_shapes(*layer)]
if unfilled:
    fail(f"no metal fill on {', '.join(unfilled)}")

print(f"views: {gds}: top cell {top}, {box.width():.3f} x {box.height():.3f} um as the die, "  # noqa: F821
      f"seal ring, fill on {len(fill_layers)} metals")
