# ============================================================================
# views.tcl : dpd_ident abstract and timing view of one corner
# ============================================================================

# One corner a session (VIEW_CORNER), as for the partition: with several
# corners loaded, the fast view would take the slow clock to output and hide
# hold at the level above. Each partition is timed by its own view of the
# same corner.
source $::env(FLOW_DIR)/common/corners.tcl
set corner [string tolower $::env(VIEW_CORNER)]
use_corner $corner
if {$corner ne "ss"} {
  set ::env(ADDITIONAL_LIBS) [string map [list dpd_lane.lib dpd_lane_$corner.lib] $::env(ADDITIONAL_LIBS)]
}

# The constraints leave out their port drivers for views, since the clock
# driver would otherwise enter every arc of the view.
set abstract_view 1
set clock_tree_built 1
set load_stage 5_final
source $::env(FLOW_DIR)/common/setup.tcl

set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# ----------------------------------------------------------------------------
# Routed timing of the corner
# ----------------------------------------------------------------------------
set parasitics [routed_parasitics]
read_constraints_with_tree
puts "views: corner $corner, parasitics $parasitics"
puts "views: [join [lsearch -all -inline $::env(ADDITIONAL_LIBS) *.lib] {, }]"

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The top routes signals to M7 and its grid to M9, so the abstract blocks
# every layer over the whole block.
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$::env(DESIGN_NAME).lef
}
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $view_dir/$::env(DESIGN_NAME)_$corner.lib
