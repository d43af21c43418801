# ============================================================================
# corners.tcl : dpd_ident scenes with the partition's corner views
# ============================================================================

# As load_corners, but each scene takes the partition's view of its own
# corner. ADDITIONAL_LIBS holds only the slow view, and a scene that is
# defined twice is timed twice, so the scenes are made here once. Hold at the
# fast corner then sees the partition's fast clock to output.
proc load_top_corners {} {
  set slow_view  [lsearch -inline $::env(ADDITIONAL_LIBS) */dpd_lane.lib]
  set view_dir   [file dirname $slow_view]
  set macro_libs [lsearch -all -inline -not $::env(ADDITIONAL_LIBS) */dpd_lane.lib]

  foreach corner {TT FF} {
    foreach lib [concat [corner_libs $corner] [list $view_dir/dpd_lane_[string tolower $corner].lib]] {
      read_liberty $lib
    }
  }
  foreach corner {SS TT FF} {
    set view [expr {$corner eq "SS" ? $slow_view : "$view_dir/dpd_lane_[string tolower $corner].lib"}]
    define_scene [string tolower $corner] -liberty [concat [corner_libs $corner] $macro_libs $view]
  }

  # Cell list, wire values and layers again, for the new libraries and scenes
  set_dont_use $::dont_use_cells
  source $::env(SET_RC_TCL)
  source $::env(FLOW_DIR)/$::env(DESIGN_NAME)/setup.tcl
}
