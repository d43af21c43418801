# ============================================================================
# cts.tcl : dpd_ident clock trunk, trees and repair behind them
# ============================================================================

set load_stage 3_1_repair
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/corners.tcl
source $::env(FLOW_DIR)/common/clock_tree.tcl
source $::env(FLOW_DIR)/common/layout_checks.tcl
source $::env(FLOW_DIR)/common/summary.tcl
source $::env(FLOW_DIR)/dpd_ident/corners.tcl
source $::env(FLOW_DIR)/dpd_ident/clock_figures.tcl
source $::env(FLOW_DIR)/dpd_ident/checks.tcl

set reports $::env(REPORTS_DIR)
load_top_corners
estimate_parasitics -placement

# The loopback memories leave the clock net while the trees are built and are
# hung on the register tree afterwards, as in the partition, or their clock
# gates do where MEMORY_CLOCK_GATES is on.
set memory_gates [expr {[info exists ::env(MEMORY_CLOCK_GATES)] && $::env(MEMORY_CLOCK_GATES) eq "on"}]
if {$memory_gates} {
  set macro_clocks [detach_memory_gates {fakeram_256x64}]
} else {
  set macro_clocks [detach_macro_clocks {fakeram_256x64}]
}

# Spare flops are sinks like any register, so their mark against repair is
# lifted while the trunk, the trees and the delay chains rewire the clock nets
set spare_flops [spare_flops]
mark_instances $spare_flops 0

# ----------------------------------------------------------------------------
# clk trunk
# ----------------------------------------------------------------------------
# clk enters on the north edge and runs down the strip's east column, beside
# the partitions' west edges. A root buffer at the north end drives a spine
# buffer halfway down the column, which drives one tap for each partition at
# the height of its clock pin. Each tap takes the partition's clock pin and
# the strip's clock sinks (registers and clock gates) nearest to that
# partition in height. The tree builder keeps the trunk and builds the trees
# below the taps, balanced through the trunk. The light bands at the ends of
# the column take the long spine branches, and the heavy middle bands, with
# their deeper trees, the short ones.
set trunk_buffer BUFx16f_ASAP7_75t_L
lassign [core_box] core_llx core_lly core_urx core_ury
set lanes [lmap name {xi xq yi yq} {find_macro dpd_lane *u_lane_$name}]
set lane_west [microns [[[lindex $lanes 0] getBBox] xMin]]
set trunk_x   [expr {$lane_west - $::env(MACRO_HALO) - 5.0}]

proc input_pin {inst} {
  return [get_pins -of_objects $inst -filter "direction == input"]
}

set sinks [get_pins -of_objects [get_nets clk] -filter "direction == input"]
set band_sinks [dict create]
foreach pin $sinks {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set nearest ""
  foreach lane $lanes {
    set box [$lane getBBox]
    set distance [expr {abs($y - ([$box yMin] + [$box yMax]) / 2)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest [$lane getName]
      set nearest_distance $distance
    }
  }
  dict lappend band_sinks $nearest $pin
}

set taps {}
set tap_heights {}
foreach lane $lanes {
  set name [$lane getName]
  lassign [[$lane findITerm clk] getAvgXY] found pin_x pin_y
  set tap_y [microns $pin_y]
  set tap [insert_buffer -buffer_cell $trunk_buffer -load_pins [dict get $band_sinks $name] \
             -location [list $trunk_x $tap_y] -buffer_name clk_tap_$name -net_name clk_tap_$name]
  lappend taps $tap
  lappend tap_heights $tap_y
  puts [format "clock trunk: tap for %-10s at %7.2f %7.2f, %4d sinks" $name $trunk_x $tap_y \
          [llength [dict get $band_sinks $name]]]
}

set spine_y [expr {[tcl::mathop::+ {*}$tap_heights] / [llength $tap_heights]}]
set spine [insert_buffer -buffer_cell $trunk_buffer -load_pins [concat {*}[lmap tap $taps {input_pin $tap}]] \
             -location [list $trunk_x $spine_y] -buffer_name clk_spine -net_name clk_spine]
set root_y [expr {$core_ury - 3.0}]
set root [insert_buffer -buffer_cell $trunk_buffer -load_pins [input_pin $spine] \
            -location [list $trunk_x $root_y] -buffer_name clk_root -net_name clk_root]
puts [format "clock trunk: root at %.2f %.2f, spine at %.2f %.2f" $trunk_x $root_y $trunk_x $spine_y]
detailed_placement

# The trunk stays as placed, and its nets above the taps get no tree of
# their own.
foreach cell [concat $root $spine $taps] {
  set_dont_touch $cell
  set_dont_touch [get_nets -of_objects [input_pin $cell]]
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# LVT buffers of the cell list only. The tree builder reads the partitions'
# clock insertion from the max_clock_tree_path of their views, so each
# partition's pin is clocked ahead of the strip's registers by about that
# much. The skew bound keeps the registers at the ports within the sign-off
# window around the mean arrival, and the slew aim at the slow corner leaves
# the typical corner under 60 ps.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root    BUFx12_ASAP7_75t_L
set clock_skew    25
set clock_slew    60

clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root \
  -max_skew $clock_skew -max_slew $clock_slew
if {$memory_gates} {
  attach_memory_gates $macro_clocks BUFx12_ASAP7_75t_L
} else {
  attach_macro_clocks $macro_clocks BUFx12_ASAP7_75t_L
}
detailed_placement

# ----------------------------------------------------------------------------
# Partition clock trim
# ----------------------------------------------------------------------------
# The tree builder balances each partition pin by its view's insertion, but
# left the registers of the 140 GBd partition, whose own tree is 25 ps
# shorter, up to 44 ps ahead of the strip's at the slow corner, past the 30 ps
# window. Where PARTITION_CLOCK_TRIM is set, buffers in front of each early
# partition's clock pin bring the mean arrival at its registers to within
# half a buffer of the strip's registers.
if {[info exists ::env(PARTITION_CLOCK_TRIM)] && $::env(PARTITION_CLOCK_TRIM)} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set view [lsearch -inline $::env(ADDITIONAL_LIBS) */dpd_lane.lib]
  set trim_buffer BUFx4_ASAP7_75t_L
  proc partition_offset {lane view} {
    set pin [get_pins [get_full_name $lane]/clk]
    lassign [partition_insertion $view [get_property $pin slew_max]] early late
    return [expr {[clock_pin_latency $pin ss] + ($early + $late) / 2.0 - [mean_register_latency clk ss]}]
  }
  foreach lane [get_cells u_lane_*] {
    set name [get_full_name $lane]
    set lane_inst [sta::sta_to_db_inst $lane]
    lassign [[$lane_inst findITerm clk] getAvgXY] found pin_x pin_y
    set start [partition_offset $lane $view]
    set step 20.0
    set trims 0
    while {[partition_offset $lane $view] + $step / 2.0 < 0} {
      set before [partition_offset $lane $view]
      set buffer [insert_buffer -buffer_cell $trim_buffer -load_pins [get_pins $name/clk] \
                    -location [list [expr {[microns $pin_x] - 3.0}] [microns $pin_y]] \
                    -buffer_name clk_trim_$name -net_name clk_trim_$name]
      set_dont_touch $buffer
      estimate_parasitics -placement
      set step [expr {[partition_offset $lane $view] - $before}]
      incr trims
      if {$step <= 0 || $trims > 4} {
        error "clock tree: the clock trim of $name does not converge ($trims buffers, last step $step ps)"
      }
    }
    puts [format "clock tree: %-10s registers %+6.1f ps against clk, %d trim buffers, now %+6.1f ps" \
            $name $start $trims [partition_offset $lane $view]]
  }
  detailed_placement
}

# ----------------------------------------------------------------------------
# axi_clk insertion
# ----------------------------------------------------------------------------
# The axi_clk registers sit at the strip's north end, so their own tree is far
# shorter than that of clk. Buffers between the axi_clk port and its tree
# make up the difference at the slow corner, so that the paths between the two
# clocks need no large hold repair. The chain is of the same LVT buffer as
# the tree, so it follows clk across the corners.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set delay_buffer BUFx4_ASAP7_75t_L
set axi_net [get_nets -of_objects [get_ports axi_clk]]
set target [mean_register_latency clk ss]
set delays 0
set step   20.0
while {[mean_register_latency axi_clk ss] + $step / 2.0 < $target} {
  set before [mean_register_latency axi_clk ss]
  set buffer [insert_buffer -buffer_cell $delay_buffer -net $axi_net \
                -location [list [expr {$trunk_x - 10.0}] $root_y] \
                -buffer_name axi_clk_delay -net_name axi_clk_delay]
  set_dont_touch $buffer
  estimate_parasitics -placement
  set step [expr {[mean_register_latency axi_clk ss] - $before}]
  incr delays
  if {$step <= 0 || $delays > 20} {
    error "clock tree: the axi_clk delay chain does not converge ($delays buffers, last step $step ps)"
  }
}
detailed_placement
puts [format "clock tree: axi_clk delayed by %d buffers, mean latency %.1f ps against clk %.1f ps at ss" \
        $delays [mean_register_latency axi_clk ss] $target]

# ----------------------------------------------------------------------------
# Repair with propagated clocks
# ----------------------------------------------------------------------------
# Hold is repaired at all three corners to a margin of 12 ps, which covers the
# difference between estimated and extracted wires. The cell list bars the
# kit's hold cells, which are below x1, so hold takes plain buffers. Setup
# keeps more in hand than in the partition for the long wires of the strip.
set setup_margin 20
set hold_margin  12

mark_instances $spare_flops 1
estimate_parasitics -placement
read_constraints_with_tree
report_stage_summary 3_cts_tree
report_top_clocks $reports/3_cts_tree_clock.txt
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
buffer_port_loads
detailed_placement

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set failures {}
if {[catch {check_placement -verbose -report_file_name $reports/3_cts_placement.txt} message]} {
  lappend failures "placement: $message"
}
estimate_parasitics -placement
lappend failures {*}[check_top_constraints $reports/3_cts_check_setup.txt]
lappend failures {*}[check_cell_list]
lappend failures {*}[check_buffer_tree scan_en 64]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_clock_figures $reports/3_cts_clock.txt
report_top_clocks $reports/3_cts_top_clock.txt
set timing $reports/3_cts_timing.txt
tee -file $timing -quiet [list report_clock_skew -digits 1]
tee -file $timing -quiet -append [list report_checks -path_delay max -group_path_count 5 \
  -endpoint_path_count 1 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1]
tee -file $timing -quiet -append [list report_checks -path_delay min -group_path_count 5 \
  -endpoint_path_count 1 -format full_clock_expanded -digits 1]

report_stage_summary 3_cts
save_stage 3_cts $failures 1
