# ============================================================================
# abstract.tcl : partition LEF abstract and slow-corner timing view
# ============================================================================

# The constraints leave out their port drivers for views, since the clock
# driver would otherwise enter every arc of the timing view
set abstract_view 1
set load_stage 2_place
source $::env(FLOW_DIR)/common/setup.tcl

set abstract_dir build/$::env(DESIGN_NAME)/abstract
file mkdir $abstract_dir

# Layers in use are blocked over the whole block, leaving M7 and up to the top
write_abstract_lef -bloat_occupied_layers $abstract_dir/$::env(DESIGN_NAME).lef

# Timing view from the placed block with ideal clocks
estimate_parasitics -placement
write_timing_model -library_name $::env(DESIGN_NAME)_ss $abstract_dir/$::env(DESIGN_NAME).lib
