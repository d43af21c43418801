# ============================================================================
# setup.tcl : kit views, design and constraints of a stage
# ============================================================================

set_thread_count $::env(NUM_CORES)
source $::env(FLOW_DIR)/common/procs.tcl

# ----------------------------------------------------------------------------
# Kit and macro views
# ----------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}

# Macro views last, since the first library read sets the units
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
if {![info exists load_stage] || $load_stage eq ""} {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_NAME)
} else {
  read_db $::env(RESULTS_DIR)/$load_stage.odb
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Every warning while the SDC is read fails the stage, so a constraint that
# matches nothing is caught here and not at sign-off.
tee -variable sdc_messages [list read_sdc $::env(SDC_FILE)]
set sdc_warnings [constraint_warnings $sdc_messages]
if {[llength $sdc_warnings]} {
  puts [join $sdc_warnings \n]
  error "constraints: [llength $sdc_warnings] warnings while reading $::env(SDC_FILE)"
}

# Cell list, as far as its cells are in the libraries read
set dont_use_cells {}
foreach line [split [read_file $::env(DONT_USE_FILE)] \n] {
  set name [string trim $line]
  if {$name ne "" && ![string match #* $name] && [llength [get_lib_cells -quiet */$name]]} {
    lappend dont_use_cells $name
  }
}
if {[llength $dont_use_cells] == 0} {
  error "cell list: $::env(DONT_USE_FILE) names no cell of the libraries read"
}
set_dont_use $dont_use_cells
puts "cell list: [llength $dont_use_cells] cells barred"

# Wire values
source $::env(SET_RC_TCL)

source $::env(FLOW_DIR)/$::env(DESIGN_NAME)/setup.tcl

# Settings of the layout tool itself, which a level can give in tools/
if {[info exists ::env(TOOL_HOOK_TCL)] && $::env(TOOL_HOOK_TCL) ne ""} {
  source $::env(TOOL_HOOK_TCL)
}
