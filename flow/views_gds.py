# =============================================================================
# views_gds.py
# Read-back of a revision's GDS view
# =============================================================================

import collections
import os
import sys

import klayout.db as db

views = os.environ["HPE_VIEWS_OUT"]
expected_macros = {
    name: int(count)
    for name, count in (item.split("=") for item in os.environ["HPE_CHECK_MACRO_COUNTS"].split())
}

path = os.path.join(views, "natrolite_hpe.gds")
layout = db.Layout()
try:
    layout.read(path)
except Exception as error:
    print(f"views-check: FAIL natrolite_hpe.gds: {error}")
    sys.exit(1)

failures = []
tops = [cell.name for cell in layout.top_cells()]
if tops != ["natrolite_hpe"]:
    failures.append(f"top cells are {tops}, not natrolite_hpe alone")

# Macros placed directly in the top, by cell name
placed = collections.Counter()
if layout.has_cell("natrolite_hpe"):
    top = layout.cell("natrolite_hpe")
    for instance in top.each_inst():
        placed[instance.cell.name] += instance.size()
for name, count in expected_macros.items():
    if placed[name] != count:
        failures.append(f"{placed[name]} instances of {name}, not {count}")

print(f"views-check: natrolite_hpe.gds has {layout.cells()} cells, top {tops}, "
      + ", ".join(f"{placed[name]} {name}" for name in expected_macros))
for failure in failures:
    print(f"views-check: FAIL natrolite_hpe.gds: {failure}")
sys.exit(1 if failures else 0)
