# GDS view read back by KLayout, against the LEF view's outline
import re
import sys

import pya

faults = []

with open(lef) as channel:
    sizes = re.findall(r'^\s*MACRO (\S+)|^\s*SIZE ([\d.]+) BY ([\d.]+) ;', channel.read(), re.M)
macros = [name for name, _, _ in sizes if name]
outline = [(float(width), float(height)) for name, width, height in sizes if not name]
if macros != [design] or len(outline) != 1:
    print(f"check gds FAIL: the LEF view holds {macros} with {len(outline)} sizes, not one macro {design}")
    sys.exit(1)
width, height = outline[0]

# Labels of the cells' layouts may stand on the cell edge, so only shapes count.
options = pya.LoadLayoutOptions()
options.text_enabled = False
layout = pya.Layout()
layout.read(gds, options)

tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    faults.append(f"top cells {tops}, not {design} alone")
else:
    box = layout.top_cells()[0].dbbox()
    grid = layout.dbu
    if box.empty() or box.left < -grid or box.bottom < -grid or box.right > width + grid or box.top > height + grid:
        faults.append(f"shapes over {box}, outside the LEF outline of {width} x {height} um")

allowed = re.compile(empty) if empty else None
for cell in layout.each_cell():
    if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name)):
        faults.append(f"cell {cell.name} has no layout")
for block in blocks.split():
    index = layout.cell_by_name(block) if layout.has_cell(block) else None
    if index is None or layout.cell(index).is_empty():
        faults.append(f"the block {block} is missing or empty")

for fault in faults:
    print(f"check gds FAIL: {fault}")
if faults:
    sys.exit(1)
print(f"check gds PASS: {design}, {layout.cells()} cells, outline {width} x {height} um")
