# ============================================================================
# pdn.tcl : dpd_lane power grid, M1 to M6
# ============================================================================

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails on M1 and M2 follow the rows. M5 runs north-south and M6 east-west;
# the M6 straps are the block's supply pins, which the top's M7 straps meet.
#
# Rows cut by a tap memory's halo are fed from one end only, and the memory
# clock buffers sit at those ends. A VSS and VDD pair of M5 straps therefore
# stands just west of the tap memories' halo, over the row ends, and the pitch
# is chosen so that another pair stands just east of it. One more pair
# stands at the west core edge, where the input registers sit at the pins.
set core_pitch  3.6
set pair_width  [expr {0.12 + 0.072 + 0.12}]
set tap_memory  [lindex [find_macros fakeregfile_32x46 *] 0]
set halo_west   [expr {[microns [[$tap_memory getBBox] xMin]] - $::env(MACRO_HALO)}]
set halo_east   [expr {[microns [[$tap_memory getBBox] xMax]] + $::env(MACRO_HALO)}]
set span        [expr {$halo_east - $halo_west + $pair_width}]
set slack       [expr {$core_pitch * ceil($span / $core_pitch) - $span}]
set pair_west   [expr {$halo_west - $pair_width + 0.06 - $slack / 2}]
lassign [core_box] core_llx
set core_offset [expr {fmod($pair_west - $core_llx, $core_pitch)}]
puts [format "pdn: core M5 pairs every %.2f um, %.3f um clear of the tap memory halos" \
        $core_pitch [expr {$slack / 2}]]

define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $core_pitch -offset $core_offset
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $core_pitch -offset 0.1 \
  -number_of_straps 1
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
# Memory supplies are M4 bars across the macro. Wide M5 straps, VSS and VDD
# in turn, cross the bars and meet the core's M6 straps. The drop inside a
# memory is set by how far its current runs along the bars, so each pattern
# is centred on the macro with a VDD and a VSS strap either side of the
# middle, and the outer straps stay on the bars.
set strap_width   0.216
set strap_spacing 0.072

# Offset of the first VDD strap and the number of sets that fit the bars
proc memory_straps {master pitch bar_start} {
  set width  [microns [[[ord::get_db] findMaster $master] getWidth]]
  set margin [expr {$bar_start + $::strap_width / 2}]
  set middle [expr {$width / 2 - ($::strap_width + $::strap_spacing) / 2}]
  set offset [expr {$margin + fmod($middle - $margin, $pitch)}]
  set last   [expr {$width - $margin - $::strap_width - $::strap_spacing}]
  return [list $offset [expr {int(($last - $offset) / $pitch) + 1}]]
}

# Tap memories: each register file draws 12 mA through eleven bars a supply,
# so the straps cover the macro, a VDD strap every 0.576 um.
lassign [memory_straps fakeregfile_32x46 0.576 0.096] tap_offset tap_sets
define_pdn_grid -name tap_memories -voltage_domains CORE -macro \
  -cells fakeregfile_32x46 -halo 0.1
add_pdn_stripe -grid tap_memories -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch 0.576 -offset $tap_offset -starts_with POWER -number_of_straps $tap_sets
add_pdn_connect -grid tap_memories -layers {M4 M5}
add_pdn_connect -grid tap_memories -layers {M5 M6}

# Reference memory: 13 mA over fifty-six bars a supply
lassign [memory_straps fakeram_256x64 2.304 0.048] reference_offset reference_sets
define_pdn_grid -name reference_memory -voltage_domains CORE -macro \
  -cells fakeram_256x64 -halo 0.1
add_pdn_stripe -grid reference_memory -layer M5 -width $strap_width -spacing $strap_spacing \
  -pitch 2.304 -offset $reference_offset -starts_with POWER -number_of_straps $reference_sets
add_pdn_connect -grid reference_memory -layers {M4 M5}
add_pdn_connect -grid reference_memory -layers {M5 M6}

pdngen
