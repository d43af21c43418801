# ============================================================================
# sdc_read_check.tcl : hand-off SDC read alone by the timer
# ============================================================================

# The SDC is read as an integrator would read it: the level's netlist linked
# with the kit's, the memories' and the partitions' Liberty views, and nothing
# else. Every warning or error of the read fails the check, and so does any
# file that the SDC sources, since the hand-off carries none.
source $::env(FLOW_DIR)/common/procs.tcl

set sdc      $::env(CHECK_SDC)
set netlist  $::env(CHECK_NETLIST)
set design   $::env(DESIGN_NAME)
set label    "sdc read [file tail $sdc]"

# ----------------------------------------------------------------------------
# Netlist and views
# ----------------------------------------------------------------------------
suppress_msg 1212
foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_verilog $netlist
link_design $design

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------
rename ::source ::sdc_check_source
proc ::source {args} {
  error "sources [lindex $args end], which the hand-off does not carry"
}

sta::redirect_string_begin
set failed [catch {read_sdc $sdc} result]
set messages [sta::redirect_string_end]

rename ::source {}
rename ::sdc_check_source ::source

set problems [regexp -all -inline -line -nocase {^.*\m(warning|error)\M.*$} $messages]
set problems [lmap {line kind} $problems {string trim $line}]
if {$failed} {
  lappend problems [string trim $result]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
proc plural {count noun} {
  return "$count $noun[expr {$count == 1 ? {} : {s}}]"
}

set references [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} [read_file $sdc]]
if {[llength $problems]} {
  foreach problem $problems {
    puts "$label: $problem"
  }
  puts "$label: FAIL with $netlist, [plural [llength $problems] problem]"
  exit 1
}
puts "$label: PASS with $netlist, [plural [llength $references] {reference register}]"
