import re

import pya

# KLayout ends with status 0 after sys.exit, so a failed check raises.
with open(lef) as stream:
    size = re.search(r"MACRO mce\b.*?SIZE ([0-9.]+) BY ([0-9.]+) ;", stream.read(), re.S)
if not size:
    raise RuntimeError(f"handoff: no size for mce in {lef}")

layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["mce"]:
    raise RuntimeError(f"handoff: {gds} has top cells {tops}, expected mce alone")

# A shape may reach slightly past the die edge, so the box is compared
# within 1 um.
box = layout.top_cell().dbbox()
width, height = (float(value) for value in size.groups())
if abs(box.width() - width) > 1.0 or abs(box.height() - height) > 1.0:
    raise RuntimeError(f"handoff: {gds} spans {box.width():.2f} x {box.height():.2f} um, the abstract {width} x {height} um")
print(f"handoff: mce.gds top cell mce, {box.width():.2f} x {box.height():.2f} um, {layout.cells()} cells")
