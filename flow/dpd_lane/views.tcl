# ============================================================================
# views.tcl : dpd_lane abstract and timing view of one corner
# ============================================================================

# One corner a session (VIEW_CORNER): with several corners loaded, every view
# would take the slow corner's clock to output and hide hold at the top.
source $::env(FLOW_DIR)/common/corners.tcl
set corner [string tolower $::env(VIEW_CORNER)]
use_corner $corner

# The constraints leave out their port drivers for views, since the clock
# driver would otherwise enter every arc of the view.
set abstract_view 1
set clock_tree_built 1
set load_stage 5_final
source $::env(FLOW_DIR)/common/setup.tcl

set abstract_dir [file dirname $::env(RESULTS_DIR)]/abstract
file mkdir $abstract_dir

# ----------------------------------------------------------------------------
# Routed timing of the corner
# ----------------------------------------------------------------------------
set parasitics [routed_parasitics]
read_constraints_with_tree
puts "views: corner $corner, parasitics $parasitics"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The slow corner keeps the names that the top reads. Layers in use are
# blocked over the whole block, which leaves M7 and up to the top.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$::env(DESIGN_NAME).lef
  set view $abstract_dir/$::env(DESIGN_NAME).lib
} else {
  set view $abstract_dir/$::env(DESIGN_NAME)_$corner.lib
}
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $view
