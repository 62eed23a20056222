# Read back the hand-off's GDS in KLayout: its top cell, the partitions and
# the memories placed in it
import sys

import klayout.db as db

gds, top_name, partition_name, partitions, memories = sys.argv[1:6]

layout = db.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    sys.exit(f"read-back: {gds} cannot be read: {error}")

tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    sys.exit(f"read-back: top cells {tops}, expected only {top_name}")
top = layout.cell(top_name)
partition = layout.cell(partition_name)
if partition is None:
    sys.exit(f"read-back: {gds} has no cell {partition_name}")

# Memories placed in the top and in each partition
def placements(cell):
    counts = {}
    for instance in cell.each_inst():
        name = layout.cell(instance.cell_index).name
        counts[name] = counts.get(name, 0) + instance.size()
    return counts


def memories_in(counts):
    return sum(count for name, count in counts.items() if name.startswith("RM_IHPSG13"))


in_top = placements(top)
partition_count = in_top.get(partition_name, 0)
memory_count = memories_in(in_top) + partition_count * memories_in(placements(partition))
if partition_count != int(partitions) or memory_count != int(memories):
    sys.exit(f"read-back: {partition_count} {partition_name} and {memory_count} memories "
             f"in {top_name}, expected {partitions} and {memories}")

box = top.dbbox()
print(f"read-back: {gds.split('/')[-1]} holds {top_name}, {box.width():.2f} x {box.height():.2f} um, "
      f"with {partitions} {partition_name} and {memory_count} memories, {layout.cells()} cells")
