# ============================================================================
# spares.tcl : spare cell groups for metal-only changes
# ============================================================================

set load_stage 1_floorplan
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl

set block   [ord::get_db_block]
set db      [ord::get_db]
set reports $::env(REPORTS_DIR)

# ----------------------------------------------------------------------------
# Group contents
# ----------------------------------------------------------------------------
# Cells in row order, west to east, with the tie of each input. The ties sit
# in the middle so that no tie wire is longer than half the group.
set flavour L
set group_cells {
  inv0   INVx2   {A low}
  inv1   INVx2   {A low}
  buf0   BUFx4   {A low}
  nand0  NAND2x1 {A high B high}
  nand1  NAND2x1 {A high B high}
  nor0   NOR2x1  {A low B low}
  nor1   NOR2x1  {A low B low}
  tielo0 TIELOx1 {}
  tiehi0 TIEHIx1 {}
  and0   AND2x2  {A high B high}
  or0    OR2x2   {A low B low}
  xor0   XOR2x1  {A high B high}
  ao0    AO22x1  {A1 low A2 low B1 low B2 low}
  oa0    OA22x2  {A1 high A2 high B1 high B2 high}
  sdf0   SDFHx1  {D low}
  sdf1   SDFHx1  {D low}
}

set group_width 0
foreach {name cell ties} $group_cells {
  set master [$db findMaster ${cell}_ASAP7_75t_$flavour]
  if {$master eq "NULL"} {
    error "spares: no master ${cell}_ASAP7_75t_$flavour"
  }
  if {[lsearch -exact $::dont_use_cells [$master getName]] >= 0} {
    error "spares: [$master getName] is barred by the cell list"
  }
  set masters($name) $master
  incr group_width [$master getWidth]
}

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------
# Sites are at most SPARE_PITCH apart in each direction over the core, west of
# any partition and its halo.
set pitch_limit [dbu $::env(SPARE_PITCH)]
set halo        [dbu $::env(MACRO_HALO)]
set keepout     [dbu $::env(SPARE_PIN_KEEPOUT)]

set core [$block getCoreArea]
set region_llx [$core xMin]
set region_lly [$core yMin]
set region_urx [$core xMax]
set region_ury [$core yMax]
foreach partition [find_macros dpd_lane *] {
  set region_urx [expr {min($region_urx, [[$partition getBBox] xMin] - $halo)}]
}

set columns [expr {int(ceil(double($region_urx - $region_llx) / $pitch_limit))}]
set rows    [expr {int(ceil(double($region_ury - $region_lly) / $pitch_limit))}]
set pitch_x [expr {double($region_urx - $region_llx) / $columns}]
set pitch_y [expr {double($region_ury - $region_lly) / $rows}]
set radius  [expr {min($pitch_x, $pitch_y) / 2.0}]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
# Placed instances (memories, partitions, taps and end caps) with the macro
# halo around blocks, every blockage, and a band along each edge that holds
# pins, where the pin registers belong.
set obstacles {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set grow [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
  lappend obstacles [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                          [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set die [$block getDieArea]
set pin_edges {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box xMin] <= [$die xMin]} { dict set pin_edges west 1 }
    if {[$box xMax] >= [$die xMax]} { dict set pin_edges east 1 }
    if {[$box yMin] <= [$die yMin]} { dict set pin_edges south 1 }
    if {[$box yMax] >= [$die yMax]} { dict set pin_edges north 1 }
  }
}
foreach edge [dict keys $pin_edges] {
  switch $edge {
    west  { lappend obstacles [list [$die xMin] [$die yMin] [expr {[$core xMin] + $keepout}] [$die yMax]] }
    east  { lappend obstacles [list [expr {[$core xMax] - $keepout}] [$die yMin] [$die xMax] [$die yMax]] }
    south { lappend obstacles [list [$die xMin] [$die yMin] [$die xMax] [expr {[$core yMin] + $keepout}]] }
    north { lappend obstacles [list [$die xMin] [expr {[$core yMax] - $keepout}] [$die xMax] [$die yMax]] }
  }
}

# ----------------------------------------------------------------------------
# Free stretches of each row
# ----------------------------------------------------------------------------
# Rows and obstacles are filed by row height above the core's foot, so that
# each row meets only the obstacles of its own height.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
proc row_slot {y} {
  global row_height region_lly
  return [expr {int(floor(double($y - $region_lly) / $row_height))}]
}

set rows_by_slot {}
foreach row [$block getRows] {
  dict lappend rows_by_slot [row_slot [[$row getBBox] yMin]] $row
}
set obstacles_by_slot {}
proc file_obstacle {obstacle} {
  global obstacles_by_slot row_height
  lassign $obstacle llx lly urx ury
  for {set slot [row_slot $lly]} {$slot <= [row_slot [expr {$ury - 1}]]} {incr slot} {
    dict lappend obstacles_by_slot $slot $obstacle
  }
}
foreach obstacle $obstacles {
  file_obstacle $obstacle
}

# Intervals of a row, inside the region, that no obstacle covers
proc free_intervals {row} {
  global obstacles_by_slot region_llx region_urx
  set box [$row getBBox]
  set intervals [list [list [expr {max([$box xMin], $region_llx)}] [expr {min([$box xMax], $region_urx)}]]]
  set slot [row_slot [$box yMin]]
  if {![dict exists $obstacles_by_slot $slot]} {
    return $intervals
  }
  foreach obstacle [dict get $obstacles_by_slot $slot] {
    lassign $obstacle llx lly urx ury
    set next {}
    foreach interval $intervals {
      lassign $interval start end
      if {$urx <= $start || $llx >= $end} {
        lappend next $interval
        continue
      }
      if {$llx > $start} { lappend next [list $start $llx] }
      if {$urx < $end}   { lappend next [list $urx $end] }
    }
    set intervals $next
  }
  return $intervals
}

# Nearest legal group origin to a site centre, as {distance row x}, or {}
proc nearest_origin {centre_x centre_y} {
  global rows_by_slot radius group_width row_height
  set best {}
  set low  [row_slot [expr {round($centre_y - $radius - $row_height)}]]
  set high [row_slot [expr {round($centre_y + $radius)}]]
  for {set slot $low} {$slot <= $high} {incr slot} {
    if {![dict exists $rows_by_slot $slot]} {
      continue
    }
    foreach row [dict get $rows_by_slot $slot] {
      set box [$row getBBox]
      set row_centre [expr {([$box yMin] + [$box yMax]) / 2.0}]
      if {abs($row_centre - $centre_y) > $radius} {
        continue
      }
      set site [[$row getSite] getWidth]
      set row_x [$box xMin]
      foreach interval [free_intervals $row] {
        lassign $interval start end
        set first [expr {$row_x + int(ceil(double($start - $row_x) / $site)) * $site}]
        set last  [expr {$row_x + int(floor(double($end - $group_width - $row_x) / $site)) * $site}]
        if {$last < $first} {
          continue
        }
        set wanted [expr {$row_x + round(($centre_x - $group_width / 2.0 - $row_x) / $site) * $site}]
        set x [expr {min(max($wanted, $first), $last)}]
        set distance [expr {hypot($x + $group_width / 2.0 - $centre_x, $row_centre - $centre_y)}]
        if {$distance <= $radius && ($best eq {} || $distance < [lindex $best 0])} {
          set best [list $distance $row $x]
        }
      }
    }
  }
  return $best
}

# ----------------------------------------------------------------------------
# Group places
# ----------------------------------------------------------------------------
# A site that falls on a keep-out moves to the nearest free stretch within
# half a pitch, or is dropped.
set places {}
set dropped {}
for {set row_index 0} {$row_index < $rows} {incr row_index} {
  for {set column 0} {$column < $columns} {incr column} {
    set centre_x [expr {$region_llx + ($column + 0.5) * $pitch_x}]
    set centre_y [expr {$region_lly + ($row_index + 0.5) * $pitch_y}]
    set origin [nearest_origin $centre_x $centre_y]
    if {$origin eq {}} {
      lappend dropped [list $column $row_index]
      continue
    }
    lassign $origin distance row x
    set y [[$row getBBox] yMin]
    lappend places [list $column $row_index $centre_x $centre_y $distance $x $y [$row getOrient]]
    file_obstacle [list $x $y [expr {$x + $group_width}] [[$row getBBox] yMax]]
  }
}

# ----------------------------------------------------------------------------
# Clocks of the spare flops
# ----------------------------------------------------------------------------
# Every group's flops take the first clock of SPARE_CLOCKS, except the
# northernmost groups, which take the second in proportion to its registers.
set clocks $::env(SPARE_CLOCKS)
set group_clock [lrepeat [llength $places] [lindex $clocks 0]]
if {[llength $clocks] > 1} {
  set register_counts {}
  foreach clock $clocks {
    lappend register_counts [llength [all_registers -clock [get_clocks $clock] -edge_triggered -cells]]
  }
  set total [tcl::mathop::+ {*}$register_counts]
  set second_groups [expr {max(1, round([llength $places] * [lindex $register_counts 1] / double($total)))}]
  set by_height [lsort -integer -decreasing -index 1 \
                   [lmap place $places index [lsearch -all $places *] {list $index [lindex $place 6]}]]
  foreach entry [lrange $by_height 0 [expr {$second_groups - 1}]] {
    lset group_clock [lindex $entry 0] [lindex $clocks 1]
  }
  puts "spares: registers by clock $clocks: $register_counts, $second_groups groups on [lindex $clocks 1]"
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "spares: no net at port $name"
  }
  return [$bterm getNet]
}
set scan_enable [port_net scan_en]

# ----------------------------------------------------------------------------
# Insertion
# ----------------------------------------------------------------------------
# Cells are fixed in place and marked, so that no placement, repair, buffer
# removal or resizing touches them.
set record {}
set group 0
foreach place $places clock $group_clock {
  lassign $place column row_index centre_x centre_y distance x y orient
  set prefix spare_g$group

  set tie_low  [odb::dbNet_create $block ${prefix}_low]
  set tie_high [odb::dbNet_create $block ${prefix}_high]
  set cursor $x
  foreach {name cell ties} $group_cells {
    set inst [odb::dbInst_create $block $masters($name) ${prefix}_$name]
    $inst setOrient $orient
    $inst setLocation $cursor $y
    $inst setPlacementStatus FIRM

    switch $cell {
      TIELOx1 { [$inst findITerm L] connect $tie_low }
      TIEHIx1 { [$inst findITerm H] connect $tie_high }
      SDFHx1 {
        [$inst findITerm CLK] connect [port_net $clock]
        [$inst findITerm SE] connect $scan_enable
      }
    }
    foreach {pin level} $ties {
      [$inst findITerm $pin] connect [expr {$level eq "low" ? $tie_low : $tie_high}]
    }
    set_dont_touch [$inst getName]

    lappend record [format "%s\t%s\t%d\t%d,%d\t%.3f\t%.3f\t%s\t%s" [$inst getName] [$masters($name) getName] \
                      $group $column $row_index [microns $cursor] [microns $y] $orient [expr {$cell eq "SDFHx1" ? $clock : "-"}]]
    incr cursor [$masters($name) getWidth]
  }
  set_dont_touch [list [$tie_low getName] [$tie_high getName]]
  puts [format "spares: group %3d  site %d,%-2d  at %7.2f %7.2f  %.2f um from the site  %s" $group $column $row_index \
          [microns $x] [microns $y] [microns $distance] [expr {[llength $clocks] > 1 ? $clock : ""}]]
  incr group
}
global_connect

# ----------------------------------------------------------------------------
# Record and summary
# ----------------------------------------------------------------------------
write_file $reports/spares.tsv [join [concat \
  [list "# Generated by flow/common/spares.tcl: spare cells as inserted" \
        "# instance\tcell\tgroup\tsite\tx_um\ty_um\torient\tclock"] $record] \n]\n

set cell_area 0.0
foreach {name cell ties} $group_cells {
  set cell_area [expr {$cell_area + [microns [$masters($name) getWidth]] * [microns [$masters($name) getHeight]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set summary [list \
  [format "grid          %d x %d sites, pitch %.2f x %.2f um, region %.2f %.2f %.2f %.2f um" $columns $rows \
     [microns $pitch_x] [microns $pitch_y] [microns $region_llx] [microns $region_lly] [microns $region_urx] [microns $region_ury]] \
  [format "groups        %d placed, %d dropped %s" [llength $places] [llength $dropped] $dropped] \
  [format "cells         %d" [expr {[llength $places] * [llength $group_cells] / 3}]] \
  [format "area          %.2f um2, %.3f %% of the core" [expr {[llength $places] * $cell_area}] \
     [expr {100.0 * [llength $places] * $cell_area / $core_area}]]]
write_file $reports/spares.txt "[join $summary \n]\n"
puts [join $summary \n]

if {[llength $places] == 0} {
  error "spares: no group could be placed"
}
save_stage 1_2_spares {}
