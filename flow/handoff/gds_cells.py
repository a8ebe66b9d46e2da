import sys

import pya


# klayout returns 0 for sys.exit with a message, so the message is printed and the code given
def fail(message):
    print(f"{gds}: {message}", file=sys.stderr)
    sys.exit(1)


layout = pya.Layout()
layout.read(gds)
count = int(count)

tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    fail(f"top cells {tops}, expected {top} alone")

parent = layout.cell(top)
child = layout.cell(block)
if child is None:
    fail(f"no cell {block}")

own_shapes = sum(child.shapes(layer).size() for layer in layout.layer_indexes())
placed = sum(1 for instance in parent.each_inst() if instance.cell_index == child.cell_index())
print(f"{top}: {parent.child_cells()} child cells, {layout.cells()} cells in the file")
print(f"{block}: {placed} instances in {top}, {own_shapes} shapes of its own, "
      f"{child.child_cells()} child cells, {child.dbbox().width():.3f} x {child.dbbox().height():.3f} um")

# cells with no layout at all, such as macros that have an abstract only
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
print(f"empty cells: {' '.join(empty) if empty else 'none'}")

if placed != count or own_shapes == 0 or child.child_cells() == 0:
    fail(f"{block} must be placed {count} times with its own layout")
