# ============================================================================
# stream_gds.py : final GDS from the DEF and the kit's cells
# ============================================================================
# Run by KLayout (klayout -zz -r) in the environment of flow/common/stage.mk.

import os
import re
import sys

import pya

environment = os.environ
platform = environment["PLATFORM_DIR"]
results = environment["RESULTS_DIR"]
design = environment["DESIGN_NAME"]
definition = os.path.join(results, "5_final.def")
output = os.path.join(results, "5_final.gds")

cell_lefs = environment["SC_LEF"].split()
macro_lefs = environment["ADDITIONAL_LEFS"].split()


def fail(message):
    print(f"stream: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Reader settings
# ----------------------------------------------------------------------------
# The layer map and LEF/DEF settings are the platform's. Its .lyt names the
# technology LEF relative to a flow folder, and a DEF read from elsewhere then
# loses its vias with only a warning, so every LEF is named here by its full
# path. Cells come in as empty ghost cells and take their layout from the
# kit's GDS below, so every cell stays an instance.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in [environment["TECH_LEF"], *cell_lefs, *macro_lefs]]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False

layout = pya.Layout()
layout.read(definition, options)
top = layout.cell(design)
if top is None:
    fail(f"{definition} holds no cell {design}")

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
# One GDS for each Vt flavour whose LEF the flow reads
for lef in cell_lefs:
    name = os.path.basename(lef).replace("_1x_", "_").replace(".lef", ".gds")
    path = os.path.join(platform, "gds", name)
    if not os.path.exists(path):
        fail(f"no cell layout {path} for {lef}")
    layout.read(path)

# Macros without a layout are black boxes, named as in their LEF. Any other
# cell without a layout is a fault.
black_boxes = set()
for lef in macro_lefs:
    with open(lef) as handle:
        black_boxes.update(re.findall(r"^\s*MACRO\s+(\S+)", handle.read(), re.MULTILINE))

used = set(top.called_cells()) | {top.cell_index()}
missing = []
boxes = []
for index in sorted(used):
    cell = layout.cell(index)
    if cell.is_ghost_cell() or cell.is_empty():
        if cell.name in black_boxes:
            cell.ghost_cell = False
            boxes.append(cell.name)
        else:
            missing.append(cell.name)
if missing:
    fail(f"{len(missing)} cells have no layout: {' '.join(sorted(missing)[:20])}")

# ----------------------------------------------------------------------------
# Memory pins
# ----------------------------------------------------------------------------
# Sign-off fills only the black boxes of the level it checks. At the top the
# grid's V4 pads over the register file's M4 supply bars would stand alone
# and break M4.W.3, so its LEF pins are drawn here as metal. The 256x64 memory
# stays empty, because its LEF bars sit 24 nm from its signal pins (M4.S.2),
# which sign-off passes only in a box that it fills itself.
drawn_memories = {"fakeregfile_32x46"}

kit_lef_folder = os.path.realpath(os.path.join(platform, "lef"))
memory_lefs = [lef for lef in macro_lefs if os.path.dirname(os.path.realpath(lef)) == kit_lef_folder]

pin_options = technology.load_layout_options
pin_lefdef = pin_options.lefdef_config
pin_lefdef.lef_files = [os.path.abspath(environment["TECH_LEF"])]
pin_options.lefdef_config = pin_lefdef

drawn = {}
for lef in memory_lefs:
    views = pya.Layout()
    views.read(lef, pin_options)
    scale = pya.ICplxTrans(views.dbu / layout.dbu)
    for view in views.each_cell():
        if view.name not in drawn_memories or view.name not in boxes:
            continue
        target = layout.cell(view.name)
        for index in views.layer_indexes():
            info = views.get_info(index)
            if not info.name.endswith(".PIN"):
                continue
            pins = pya.Region(view.shapes(index)).transformed(scale)
            target.shapes(layout.layer(info.layer, 0)).insert(pins)
            drawn[view.name] = drawn.get(view.name, 0) + pins.count()

bare = sorted(name for name in boxes if name in drawn_memories and not drawn.get(name))
if bare:
    fail(f"no LEF pins drawn in {' '.join(bare)}")
boxes = sorted(name for name in boxes if name not in drawn)

# ----------------------------------------------------------------------------
# Checks and output
# ----------------------------------------------------------------------------
# Vias must have come through from the DEF. The cells hold no via above V1,
# so shapes on V2 to V6 are the router's.
via_shapes = 0
for number in (25, 35, 45, 55, 65):
    index = layout.find_layer(number, 0)
    if index is None:
        continue
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        via_shapes += 1
        shapes.next()
if via_shapes == 0:
    fail("no via shapes from V2 to V6, so the vias of the LEF were not found")

instances = sum(1 for _ in top.each_inst())
# Without a time stamp the same DEF gives the same file.
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
save.select_cell(top.cell_index())
layout.write(output, save)
pin_counts = " ".join(f"{name} ({count} shapes)" for name, count in sorted(drawn.items()))
print(f"stream: {output}: {instances} instances of {len(used) - 1} cells, {via_shapes} via shapes, "
      f"memory pins {pin_counts or 'none'}, black boxes {' '.join(boxes) or 'none'}")
