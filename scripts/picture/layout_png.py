# Floorplan picture of a level from its GDS: placed logic as density, the
# memories, the partitions and the top supply straps drawn faintly.
#   $PYTHON_EXE scripts/picture/layout_png.py GDS TOP PARTITION STRAP_LAYER PNG WIDTH
# A partition drawn alone names itself as TOP and PARTITION.
import sys

import klayout.db as db
import klayout.lay as lay

gds, top_name, partition_name, strap_layer, png, width = sys.argv[1:7]
width = int(width)

layout = db.Layout()
layout.read(gds)
top = layout.cell(top_name)
die = top.dbbox()
scale = die.width() / width
height = max(1, round(die.height() / scale))

WHITE = (255, 255, 255)
OUTLINE = (40, 40, 40)
PARTITION = (222, 230, 240)
PARTITION_EDGE = (53, 80, 110)
PARTITION_LOGIC = (52, 101, 164)
TOP_LOGIC = (47, 132, 72)
MEMORY = (222, 128, 40)
MEMORY_EDGE = (130, 70, 15)
STRAP = (150, 150, 150)


def box_pixels(box):
    x1 = max(0, int((box.left - die.left) / scale))
    x2 = min(width - 1, int((box.right - die.left) / scale))
    y1 = max(0, int((box.bottom - die.bottom) / scale))
    y2 = min(height - 1, int((box.top - die.bottom) / scale))
    return x1, y1, x2, y2


def is_memory(name):
    return name.startswith("RM_IHPSG13")


def is_logic(name):
    return name.startswith("sg13g2_") and not name.startswith(("sg13g2_fill", "sg13g2_decap"))


# Cell area in each pixel, kept apart for the top's own cells and the
# partitions' cells
logic = {"top": [0.0] * (width * height), "partition": [0.0] * (width * height)}
memories = []
partitions = []


def add_cells(cell, transform, kind):
    for instance in cell.each_inst():
        child = layout.cell(instance.cell_index)
        box = instance.dbbox().transformed(transform)
        if child.name == partition_name:
            partitions.append(box)
            add_cells(child, transform * instance.dcplx_trans, "partition")
        elif is_memory(child.name):
            memories.append(box)
        elif is_logic(child.name):
            center = box.center()
            column = int((center.x - die.left) / scale)
            row = int((center.y - die.bottom) / scale)
            if 0 <= column < width and 0 <= row < height:
                logic[kind][row * width + column] += box.area()


# Drawn alone, a partition is its own background.
alone = partition_name == top_name
add_cells(top, db.DCplxTrans(), "partition" if alone else "top")
if alone:
    partitions.append(die)

image = [WHITE] * (width * height)


def blend(color, over, share):
    return tuple(round(c * (1 - share) + o * share) for c, o in zip(color, over))


def fill(box, color):
    x1, y1, x2, y2 = box_pixels(box)
    for row in range(y1, y2 + 1):
        for column in range(x1, x2 + 1):
            image[row * width + column] = color


def frame(box, color):
    x1, y1, x2, y2 = box_pixels(box)
    for column in range(x1, x2 + 1):
        image[y1 * width + column] = color
        image[y2 * width + column] = color
    for row in range(y1, y2 + 1):
        image[row * width + x1] = color
        image[row * width + x2] = color


# Partitions first, then the logic density over them and the top
for box in partitions:
    fill(box, PARTITION)
pixel_area = scale * scale
for kind, color in (("partition", PARTITION_LOGIC), ("top", TOP_LOGIC)):
    for index, area in enumerate(logic[kind]):
        if area > 0:
            image[index] = blend(image[index], color, min(1.0, 0.25 + area / pixel_area))

# Supply straps, faint, and only the level's own
layer_number, datatype = (int(part) for part in strap_layer.split("/"))
strap_index = layout.find_layer(layer_number, datatype)
if strap_index is not None:
    for shape in top.shapes(strap_index).each():
        x1, y1, x2, y2 = box_pixels(shape.dbbox())
        for row in range(y1, y2 + 1):
            for column in range(x1, x2 + 1):
                index = row * width + column
                image[index] = blend(image[index], STRAP, 0.15)

for box in memories:
    fill(box, MEMORY)
    frame(box, MEMORY_EDGE)
for box in partitions:
    frame(box, PARTITION_EDGE)
frame(die, OUTLINE)

# Rows of the picture run from the north edge down.
buffer = lay.PixelBuffer(width, height)
for row in range(height):
    for column in range(width):
        red, green, blue = image[row * width + column]
        buffer.set_pixel(column, height - 1 - row, 0xFF000000 | red << 16 | green << 8 | blue)
buffer.write_png(png)
print(f"{png}: {width} x {height} px, {len(partitions)} partitions, {len(memories)} memories")
