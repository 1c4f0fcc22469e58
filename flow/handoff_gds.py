# Cells of a GDS with their extents in um (klayout -b -rd gds=FILE -rd out=FILE -r)
import pya

layout = pya.Layout()
layout.read(gds)
with open(out, "w") as file:
    for cell in layout.top_cells():
        box = cell.dbbox()
        file.write(f"top {cell.name} {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}\n")
    for cell in layout.each_cell():
        if not cell.is_top():
            box = cell.dbbox()
            file.write(f"cell {cell.name} {box.width():.3f} {box.height():.3f}\n")
