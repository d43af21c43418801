# ============================================================================
# floorplan.tcl : dpd_lane outline, memories, pins and scan flops
# ============================================================================

set load_stage ""
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/pins.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

set row_height  0.27
set site_width  0.054
set halo        $::env(MACRO_HALO)
set margin      $::env(CORE_MARGIN)
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]

# ----------------------------------------------------------------------------
# Core side from the netlist
# ----------------------------------------------------------------------------
# Utilization counts cells, taps and macros over the core, as sign-off does.
# Plain flops are counted at the size of their scan twins, which replace them
# below, so that the planned utilization holds for the scan netlist. The halos
# are kept free out of the remaining area and are listed for reference only.
proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set cell_area  0.0
set macro_area 0.0
set halo_area  0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set width  [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    set macro_area [expr {$macro_area + $width * $height}]
    set halo_area  [expr {$halo_area + ($width + 2 * $halo) * ($height + 2 * $halo) - $width * $height}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  incr cell_count
}

# Taps: one at each row end and about one per tap distance
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set side [expr {sqrt(($cell_area + $macro_area) / $utilization)}]
set taps_per_row [expr {2 + ceil($side / $::env(TAP_DISTANCE))}]
set tap_area [expr {$side / $row_height * $taps_per_row * [master_area $tap_master]}]
set used_area [expr {$cell_area + $tap_area + $macro_area}]
set side [expr {sqrt($used_area / $utilization)}]
set core_side [expr {round($side / 1.08) * 1.08}]

puts "core side derivation"
puts [format "  standard cells, scan flops   %8d cells %10.1f um2" $cell_count $cell_area]
puts [format "  taps, estimated                             %10.1f um2" $tap_area]
puts [format "  macros                                      %10.1f um2" $macro_area]
puts [format "  at %.0f %% utilization: side %.2f um, rounded to %.2f um" \
        [expr {$utilization * 100}] $side $core_side]
puts [format "  macro halos of %.2f um, kept free           %10.1f um2" $halo $halo_area]

# A speed grade that drops into the released top takes the released outline
# (DIE_SIZE) instead, and the derivation above only shows the utilization
# that the netlist asks for.
if {[info exists ::env(DIE_SIZE)] && $::env(DIE_SIZE) ne ""} {
  lassign $::env(DIE_SIZE) die_width die_height
  if {$die_width != $die_height} {
    error "floorplan: the partition outline must be square, DIE_SIZE is $::env(DIE_SIZE)"
  }
  set core_side [expr {$die_width - 2 * $margin}]
  puts [format "  outline given: die %.2f um, core side %.2f um" $die_width $core_side]
}

set die_side [expr {$core_side + 2 * $margin}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area  [list 0 0 $die_side $die_side] \
  -core_area [list $margin $margin [expr {$margin + $core_side}] [expr {$margin + $core_side}]]
source $::env(MAKE_TRACKS)
source $::env(FLOW_DIR)/dpd_lane/setup.tcl

lassign [core_box] core_llx core_lly core_urx core_ury

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
# Macro corners sit on a 2.16 um grid in y, which is both a row boundary and
# an M4 track step, so that every memory pin lies on an M4 track.
set macro_y_grid 2.16

# Reference memory in the north-east corner, pins west towards the error unit
set ref_memory [find_macro fakeram_256x64 *u_ref_mem*]
set ref_width  [microns [[$ref_memory getMaster] getWidth]]
set ref_height [microns [[$ref_memory getMaster] getHeight]]
set ref_x [expr {$core_llx + [snap_down [expr {$core_urx - $ref_width - $core_llx}] $site_width]}]
set ref_y [snap_down [expr {$core_ury - $ref_height}] $macro_y_grid]
place_macro -macro_name [$ref_memory getName] -location [list $ref_x $ref_y] -orientation R0

# Tap memories stacked in the centre-west, mirrored so that their pins face
# the tap slices to the east. Their two halos, rounded up to the macro grid,
# lie between them.
set tap_memories [list [find_macro fakeregfile_32x46 *u_tap_mem0*] [find_macro fakeregfile_32x46 *u_tap_mem1*]]
set tap_width  [microns [[[lindex $tap_memories 0] getMaster] getWidth]]
set tap_height [microns [[[lindex $tap_memories 0] getMaster] getHeight]]
set tap_x [expr {$core_llx + [snap_down [expr {0.35 * $core_side - $tap_width / 2.0}] $site_width]}]
set stack_height [expr {2 * $tap_height + 2 * $halo}]
set tap_y [snap_down [expr {($core_lly + $core_ury - $stack_height) / 2.0}] $macro_y_grid]
set tap_pitch [snap_up [expr {$tap_height + 2 * $halo}] $macro_y_grid]
place_macro -macro_name [[lindex $tap_memories 1] getName] -location [list $tap_x $tap_y] -orientation MY
place_macro -macro_name [[lindex $tap_memories 0] getName] \
  -location [list $tap_x [expr {$tap_y + $tap_pitch}]] -orientation MY

foreach inst [concat [list $ref_memory] $tap_memories] {
  set box [$inst getBBox]
  puts [format "macro %-40s %-18s %-3s at %7.2f %7.2f" [$inst getName] \
          [[$inst getMaster] getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}

# ----------------------------------------------------------------------------
# Rows, taps and keep-outs
# ----------------------------------------------------------------------------
# The halo is cut out of the rows, so no cell can stand on a memory's edges.
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo -halo_width_y $halo

# Along each pin edge, past the row-end caps, a band at half density leaves
# room for the hold buffers that the memory inputs will need.
set pin_band 5.4
set cap_width [expr {2 * [microns [$tap_master getWidth]]}]
foreach inst [concat [list $ref_memory] $tap_memories] {
  set box [$inst getBBox]
  set lly [microns [$box yMin]]
  set ury [microns [$box yMax]]
  if {[$inst getOrient] eq "MY"} {
    set edge [expr {[microns [$box xMax]] + $halo + $cap_width}]
    set band [list $edge $lly [expr {$edge + $pin_band}] $ury]
  } else {
    set edge [expr {[microns [$box xMin]] - $halo - $cap_width}]
    set band [list [expr {$edge - $pin_band}] $lly $edge $ury]
  }
  create_blockage -region $band -max_density 50
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
# All signal pins on the west edge, grouped by interface. From the south:
# scan, stream, tap port, clock and reset, control, error, reference, so that
# the reference and error pins lie near the reference memory and error unit in
# the north-east and the tap port pins near the tap memories.
set pin_groups [list \
  scan      [ports_matching {scan_in* scan_out* scan_en test_mode}] \
  stream    [ports_matching {smp_*}] \
  tap_port  [ports_matching {tap_*}] \
  clock     [ports_matching {clk rst_n}] \
  control   [ports_matching {ctl_*}] \
  error     [ports_matching {err_*}] \
  reference [ports_matching {ref_*}]]
place_pin_groups $pin_groups west [expr {$core_lly + 1.0}] [expr {$core_ury - 1.0}] 1.0 $::env(PIN_LAYERS)
check_ports_placed

# ----------------------------------------------------------------------------
# Power grid and scan flops
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/dpd_lane/pdn.tcl
source $::env(FLOW_DIR)/common/scan_swap.tcl
source $::env(FLOW_DIR)/common/ties.tcl

# ----------------------------------------------------------------------------
# Utilization and checks
# ----------------------------------------------------------------------------
set used 0.0
foreach inst [$block getInsts] {
  set used [expr {$used + [master_area [$inst getMaster]]}]
}
set core_area [expr {$core_side * $core_side}]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um" $core_side $core_side $die_side $die_side]
puts [format "floorplan: cells, taps and macros %.1f um2, %.1f %% of the core" $used [expr {100.0 * $used / $core_area}]]

set failures [concat [check_macros] [check_supplies $::env(REPORTS_DIR)/1_floorplan_grid 1]]
save_stage 1_floorplan $failures
