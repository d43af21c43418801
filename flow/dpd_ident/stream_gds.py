# ============================================================================
# stream_gds.py : dpd_ident GDS with the partition's own layout
# ============================================================================
# Run by KLayout (klayout -zz -r) in the environment of flow/common/stage.mk,
# with PARTITION_GDS naming the partition's final GDS.

import os
import runpy
import sys

import pya

environment = os.environ
partition = "dpd_lane"
partition_gds = environment["PARTITION_GDS"]


def fail(message):
    print(f"stream: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Top cells and wiring
# ----------------------------------------------------------------------------
# The common stream writes the top with the kit's cells, the memories and
# partitions as black boxes. Its layout is taken over here.
common = runpy.run_path(os.path.join(environment["FLOW_DIR"], "common", "stream_gds.py"))
layout = common["layout"]
top = common["top"]
output = common["output"]
if not layout.has_cell(partition):
    fail(f"the top places no {partition}")

# ----------------------------------------------------------------------------
# Partition layout
# ----------------------------------------------------------------------------
# Cells of the partition's GDS that the top holds already are taken from the
# top: the kit's cells, and vias that the same LEF defines. Each such via must
# draw the same shapes in both, or the partition would change shape.
source = pya.Layout()
source.read(partition_gds)
if not source.has_cell(partition):
    fail(f"{partition_gds} holds no cell {partition}")
if abs(source.dbu - layout.dbu) > 1e-12:
    fail(f"{partition_gds} has a unit of {source.dbu} um against the top's {layout.dbu} um")

# The partition's register files must arrive with the pins that the common
# stream draws, since sign-off fills only the top's own black boxes.
drawn_memories = common["drawn_memories"]
empty = sorted(name for name in drawn_memories if source.has_cell(name) and source.cell(name).is_empty())
if empty:
    fail(f"{partition_gds} has no pins in {' '.join(empty)}")


def shapes_differ(ours, theirs):
    for index in ours.layout().layer_indexes():
        info = ours.layout().get_info(index)
        other = theirs.layout().find_layer(info)
        here = pya.Region(ours.begin_shapes_rec(index))
        there = pya.Region(theirs.begin_shapes_rec(other)) if other is not None else pya.Region()
        if not (here ^ there).is_empty():
            return True
    return False


shared = []
for cell in source.each_cell():
    if cell.name == partition or not layout.has_cell(cell.name) or "_ASAP7_75t_" in cell.name:
        continue
    if shapes_differ(layout.cell(cell.name), cell):
        fail(f"cell {cell.name} differs between the top and {partition_gds}")
    shared.append(cell.name)

# The black box becomes a ghost cell again, which the reader fills, while
# every other cell of the same name keeps the top's copy.
layout.cell(partition).ghost_cell = True
options = pya.LoadLayoutOptions()
options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
layout.read(partition_gds, options)
merged = layout.cell(partition)
if merged.is_empty() or merged.is_ghost_cell():
    fail(f"{partition} is still empty after reading {partition_gds}")

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
save.select_cell(top.cell_index())
layout.write(output, save)
print(f"stream: {output}: {partition} from {partition_gds} ({merged.child_instances()} instances, "
      f"cells shared with the top: {' '.join(shared) or 'none'})")
