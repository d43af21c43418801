# ============================================================================
# floorplan.tcl : dpd_ident outline, partitions, memories, pins, scan flops
# ============================================================================

set load_stage ""
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/pins.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

set site_width 0.054
set halo       $::env(MACRO_HALO)
set margin     $::env(CORE_MARGIN)

# ----------------------------------------------------------------------------
# Outline from the partition column
# ----------------------------------------------------------------------------
# The partitions are stacked XI to YQ from north to south along the east edge.
# Their pins sit on their own M4 and M6 tracks, so each partition's corner
# lies on a 0.192 um step in y, a common multiple of both track pitches. The
# channel is the largest that keeps that step and stays within its limit.
set lanes [lmap name {xi xq yi yq} {find_macro dpd_lane *u_lane_$name}]
set lane_master [[lindex $lanes 0] getMaster]
set lane_width  [microns [$lane_master getWidth]]
set lane_height [microns [$lane_master getHeight]]

set track_step 0.192
set lane_pitch [snap_down [expr {$lane_height + $::env(PARTITION_CHANNEL)}] $track_step]
set channel    [expr {$lane_pitch - $lane_height}]
set column_y   [snap_up $margin $track_step]
set column_top [expr {$column_y + 3 * $lane_pitch + $lane_height}]

# A 2:1 outline, long edge west, on a 2.16 um step so that both sides hold
# whole rows and sites
set die_height [snap_up [expr {$column_top + $margin}] 2.16]
set die_width  [expr {$die_height / 2.0}]

# A speed grade that drops into the released chip takes the released outline
# (DIE_SIZE) instead, which must still hold the column.
if {[info exists ::env(DIE_SIZE)] && $::env(DIE_SIZE) ne ""} {
  puts [format "  derived die               %8.2f x %.2f um" $die_width $die_height]
  lassign $::env(DIE_SIZE) die_width die_height
  if {$die_height < $column_top + $margin} {
    error "floorplan: DIE_SIZE $::env(DIE_SIZE) does not hold the partition column"
  }
}
set core_box   [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

puts "outline derivation"
puts [format "  partition                 %8.2f x %.2f um" $lane_width $lane_height]
puts [format "  channel                   %8.2f um, pitch %.3f um" $channel $lane_pitch]
puts [format "  column                    %8.2f um tall" [expr {$column_top - $column_y}]]
puts [format "  die, 2:1                  %8.2f x %.2f um" $die_width $die_height]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] -core_area $core_box
source $::env(MAKE_TRACKS)
source $::env(FLOW_DIR)/dpd_ident/setup.tcl

lassign [core_box] core_llx core_lly core_urx core_ury

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
set lane_x [snap_down [expr {$core_urx - $lane_width}] $site_width]
set index 0
foreach lane $lanes {
  set lane_y [expr {$column_y + (3 - $index) * $lane_pitch}]
  place_macro -macro_name [$lane getName] -location [list $lane_x $lane_y] -orientation R0
  incr index
}

# Channels between partitions take no cells at global placement, only the
# buffers that later repairs may need there
for {set index 0} {$index < 3} {incr index} {
  set bottom [expr {$column_y + $index * $lane_pitch + $lane_height}]
  create_blockage -soft -region [list [expr {$lane_x - $halo}] $bottom $core_urx [expr {$bottom + $channel}]]
}

# ----------------------------------------------------------------------------
# Loopback memories
# ----------------------------------------------------------------------------
# One memory beside each partition in the middle of the strip, mirrored so
# that the pins face east to the streamer, the normalizer and the partitions.
# Each lies in its own 50 um bump row, which spreads their current.
set memories [find_macros fakeram_256x64 *u_lpb_mem*]
if {[llength $memories] != 4} {
  error "floorplan: [llength $memories] loopback memories found"
}
set memory_master [[lindex $memories 0] getMaster]
set memory_width  [microns [$memory_master getWidth]]
set memory_height [microns [$memory_master getHeight]]
set strip_middle  [expr {($core_llx + $lane_x - $halo) / 2.0}]
set memory_x [expr {$core_llx + [snap_down [expr {$strip_middle - $memory_width / 2.0 - $core_llx}] $site_width]}]
foreach memory $memories {
  regexp {u_lpb_mem(\d)} [$memory getName] -> lane
  set lane_y [expr {$column_y + (3 - $lane) * $lane_pitch}]
  set memory_y [snap_down [expr {$lane_y + ($lane_height - $memory_height) / 2.0}] 2.16]
  place_macro -macro_name [$memory getName] -location [list $memory_x $memory_y] -orientation MY
}

foreach inst [concat $lanes $memories] {
  set box [$inst getBBox]
  puts [format "macro %-32s %-16s %-3s at %7.2f %7.2f" [$inst getName] \
          [[$inst getMaster] getName] [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]]]
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo -halo_width_y $halo

# ----------------------------------------------------------------------------
# West pins
# ----------------------------------------------------------------------------
# The three buses interleave bit by bit (lpb, ref, tex) at one even pitch over
# the whole edge, bit 0 at the south end. The valid and ready pins sit in the
# middle of the edge, between bits 127 and 128, where they are nearest on
# average to the pin registers of their buses. The pitch is a whole number of
# M4 tracks, so every pin lands on a track.
set west_ports {}
for {set bit 0} {$bit < 256} {incr bit} {
  if {$bit == 128} {
    lappend west_ports lpb_valid ref_valid tex_valid tex_ready
  }
  lappend west_ports "lpb_data\[$bit\]" "ref_data\[$bit\]" "tex_data\[$bit\]"
}
set m4_pitch  0.048
set m4_offset 0.012
set span [expr {$core_ury - $core_lly - 2.0}]
set west_pitch [snap_down [expr {$span / ([llength $west_ports] - 1)}] $m4_pitch]
set west_start [expr {$m4_offset + [snap_down [expr {($core_lly + $core_ury - $west_pitch * ([llength $west_ports] - 1)) / 2.0}] $m4_pitch]}]
puts [format "pins west  %d ports from %.3f um at a pitch of %.3f um" [llength $west_ports] $west_start $west_pitch]
place_pin_row $west_ports west $west_start $west_pitch $::env(PIN_LAYERS)

# ----------------------------------------------------------------------------
# North pins
# ----------------------------------------------------------------------------
# From the west: the register port over the strip's north end, then clocks
# and resets at the head of the clock trunk, then test and scan, whose
# partition chains run down to the partitions' west edges.
set scan_ports {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set north_groups [list \
  axi   [ports_matching {s_axi_aw* s_axi_w* s_axi_b* s_axi_ar* s_axi_r* irq}] \
  clock [list axi_clk axi_rst_n clk rst_n] \
  test  [concat [list scan_en test_mode] $scan_ports]]
place_pin_groups $north_groups north [expr {$core_llx + 2.0}] [expr {$core_urx - 2.0}] 4.0 \
  $::env(NORTH_PIN_LAYERS)
check_ports_placed

# ----------------------------------------------------------------------------
# Power grid and scan flops
# ----------------------------------------------------------------------------
source $::env(FLOW_DIR)/dpd_ident/pdn.tcl
source $::env(FLOW_DIR)/common/scan_swap.tcl
source $::env(FLOW_DIR)/common/ties.tcl

# ----------------------------------------------------------------------------
# Utilization and checks
# ----------------------------------------------------------------------------
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {($core_urx - $core_llx) * ($core_ury - $core_lly)}]
puts [format "floorplan: core %.2f x %.2f um, die %.2f x %.2f um" \
        [expr {$core_urx - $core_llx}] [expr {$core_ury - $core_lly}] $die_width $die_height]
puts [format "floorplan: cells, taps, memories and partitions %.1f um2, %.1f %% of the core" \
        $used [expr {100.0 * $used / $core_area}]]

set failures [concat [check_macros] [check_supplies $::env(REPORTS_DIR)/1_floorplan_grid 1]]
save_stage 1_floorplan $failures
