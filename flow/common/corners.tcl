# ============================================================================
# corners.tcl : timing scenes and constraints behind the tree
# ============================================================================

# ----------------------------------------------------------------------------
# Scenes
# ----------------------------------------------------------------------------
# setup.tcl reads the slow corner. The typical and fast views are read beside
# it, and each corner becomes a scene of its own, so that repair sees hold at
# the fast corner and the reports see clock slew at the typical one. The
# memories have a typical view only, which every scene takes.
proc corner_libs {corner} {
  return [string map [list _SS_ _${corner}_] $::env(LIB_FILES)]
}

proc load_corners {} {
  foreach corner {TT FF} {
    foreach lib [corner_libs $corner] {
      read_liberty $lib
    }
  }
  foreach corner {SS TT FF} {
    define_scene [string tolower $corner] -liberty [concat [corner_libs $corner] $::env(ADDITIONAL_LIBS)]
  }

  # Cell list, wire values and layers again, for the new libraries and scenes
  set_dont_use $::dont_use_cells
  source $::env(SET_RC_TCL)
  source $::env(FLOW_DIR)/$::env(DESIGN_NAME)/setup.tcl
}

# A session of one corner takes that corner's views in place of the slow ones.
# It is called ahead of setup.tcl.
proc use_corner {corner} {
  set ::env(LIB_FILES) [corner_libs [string toupper $corner]]
}

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------
# Port delays count from the mean clock arrival at the registers once the tree
# is built, so the constraints are read again when the tree's wires are
# estimated. As at the first reading, a warning fails the stage.
proc read_constraints_with_tree {} {
  set ::clock_tree_built 1
  tee -variable ::constraint_messages [list read_sdc $::env(SDC_FILE)]
  set warnings [constraint_warnings $::constraint_messages]
  if {[llength $warnings]} {
    puts [join $warnings \n]
    error "constraints: [llength $warnings] warnings while reading $::env(SDC_FILE) behind the tree"
  }
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Parasitics of routed wires
# ----------------------------------------------------------------------------
# The extractor takes via resistance from the technology alone, which the
# ASAP7 LEF leaves at zero. These are the platform's values from setRC.tcl,
# in ohms per cut, as the timer's wire values use them.
set via_resistance {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

proc set_via_resistance {} {
  set tech [ord::get_db_tech]
  dict for {layer ohms} $::via_resistance {
    [$tech findLayer $layer] setResistance $ohms
  }
}

# Extraction with the platform's rules, or estimates from the global routes if
# it fails. Returns the source that was used.
proc routed_parasitics {} {
  set_via_resistance
  set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
  if {[catch {extract_parasitics -ext_model_file $rules -for_timing} message]} {
    puts "parasitics: extraction failed ($message), estimated from the global routes"
    estimate_parasitics -global_routing
    return "estimated from global routes"
  }
  return "extracted with [file tail $rules]"
}

# Extraction into a SPEF file, which fails the stage if it fails
proc write_routed_spef {path} {
  set_via_resistance
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  file delete -force $path
  write_spef $path
}
