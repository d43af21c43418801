# ============================================================================
# ir.tcl : first static drop of the top, bump-fed, with memory powers
# ============================================================================

set load_stage 2_place
source $::env(FLOW_DIR)/common/setup.tcl

set block   [ord::get_db_block]
set reports $::env(REPORTS_DIR)/ir
file mkdir $reports

# ----------------------------------------------------------------------------
# Powers
# ----------------------------------------------------------------------------
# Memories take the specification's figures in place of their Liberty power.
# A partition takes its own placed logic power, read from its report, plus
# the figures of its three memories.
set macro_power [dict create {*}$::env(MACRO_POWER)]
set lane_logic 0.0
foreach line [split [read_file $::env(PARTITION_BUILD)/reports/2_place_power.txt] \n] {
  if {[regexp {^(Sequential|Combinational|Clock)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group total]} {
    set lane_logic [expr {$lane_logic + $total}]
  }
}
set lane_power [expr {$lane_logic + [dict get $macro_power fakeram_256x64] \
                        + 2 * [dict get $macro_power fakeregfile_32x46]}]

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  } elseif {$master eq "dpd_lane"} {
    set_pdnsim_inst_power -inst [$inst getName] -power $lane_power
  }
}

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------
# Each rail's bumps lie on a 50 um grid, the two grids offset by half a pitch.
# A source is the pad's 16 um footprint on the M9 straps under it.
set pitch $::env(BUMP_PITCH)
set pad   $::env(BUMP_SIZE)
lassign [die_box] die_llx die_lly die_urx die_ury
set volts $::env(SUPPLY_VOLTAGE)
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach {net offset} [list VDD [expr {$pitch / 2.0}] VSS $pitch] {
  set lines {}
  set voltage [expr {$net eq "VDD" ? $volts : 0.0}]
  for {set x [expr {$die_llx + $offset}]} {$x + $pad / 2.0 <= $die_urx} {set x [expr {$x + $pitch}]} {
    for {set y [expr {$die_lly + $offset}]} {$y + $pad / 2.0 <= $die_ury} {set y [expr {$y + $pitch}]} {
      lappend lines [format "%.3f, %.3f, %.1f, %.3f" $x $y $pad $voltage]
    }
  }
  write_file $reports/$net.vsrc "[join $lines \n]\n"
  puts "bumps $net: [llength $lines]"
}

# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------
set summary {}
lappend summary [format "partition power  %.2f mW (logic %.2f mW, memories %.2f mW)" \
                   [expr {1e3 * $lane_power}] [expr {1e3 * $lane_logic}] [expr {1e3 * ($lane_power - $lane_logic)}]]
lappend summary [format "supply           %.3f V" $volts]
foreach net {VDD VSS} {
  tee -variable analysis [list analyze_power_grid -net $net -vsrc $reports/$net.vsrc \
    -voltage_file $reports/$net.voltage.csv -error_file $reports/$net.errors]
  write_file $reports/$net.txt $analysis
  foreach line [split $analysis \n] {
    if {[regexp -nocase {(worst|average|percent|total power)} $line]} {
      lappend summary "$net [string trim $line]"
    }
  }
}
write_file $reports/summary.txt "[join $summary \n]\n"
puts [join $summary \n]
