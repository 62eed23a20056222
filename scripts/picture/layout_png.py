# Small picture of a level's GDS for the README: the die with metal and cells
# drawn in the kit's layer colours. Run with the Python that has klayout:
#   $PYTHON_EXE scripts/picture/layout_png.py GDS LYP PNG WIDTH
import sys

import klayout.db as db
import klayout.lay as lay

gds, lyp, png, width = sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4])

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
cell_view = view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
view.zoom_fit()

box = view.active_cellview().cell.dbbox()
height = max(1, int(width * box.height() / box.width()))
view.save_image(png, width, height)
