# ============================================================================
# image.tcl : picture of a stage, drawn from its DEF
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/$::env(IMAGE_OF).def

# About 1,600 pixels along the longer side unless IMAGE_PIXELS says otherwise.
# Display settings take effect only inside the viewer, which runs offscreen.
set pixels 1600
if {[info exists ::env(IMAGE_PIXELS)]} {
  set pixels $::env(IMAGE_PIXELS)
}
set die [[ord::get_db_block] getDieArea]
set longer [expr {max([$die dx], [$die dy]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set resolution [expr {$longer / double($pixels)}]
set picture $::env(REPORTS_DIR)/$::env(IMAGE_OF).png
if {[info exists ::env(IMAGE_FILE)]} {
  set picture $::env(IMAGE_FILE)
}
# IMAGE_MARK names instances by glob patterns (spare_g*, say), separated by
# spaces, to be drawn highlighted over the placement, with the wires hidden.
set mark ""
if {[info exists ::env(IMAGE_MARK)]} {
  set mark $::env(IMAGE_MARK)
}
# IMAGE_AROUND names instances exactly, separated by spaces. The picture is
# then the window of their bounding box with IMAGE_MARGIN um on every side
# (2 um unless set), at IMAGE_PIXELS along its longer side.
set area ""
if {[info exists ::env(IMAGE_AROUND)]} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set x0 1e9; set y0 1e9; set x1 -1e9; set y1 -1e9
  foreach name $::env(IMAGE_AROUND) {
    set inst [$block findInst $name]
    # read_def keeps the escaped brackets of a DEF name, so look that form up too
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
      error "image: no instance $name in $::env(IMAGE_OF).def"
    }
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin] / $dbu)}]
    set y0 [expr {min($y0, [$box yMin] / $dbu)}]
    set x1 [expr {max($x1, [$box xMax] / $dbu)}]
    set y1 [expr {max($y1, [$box yMax] / $dbu)}]
  }
  set margin 2.0
  if {[info exists ::env(IMAGE_MARGIN)]} {
    set margin $::env(IMAGE_MARGIN)
  }
  set area [list [expr {max([$die xMin] / $dbu, $x0 - $margin)}] \
                 [expr {max([$die yMin] / $dbu, $y0 - $margin)}] \
                 [expr {min([$die xMax] / $dbu, $x1 + $margin)}] \
                 [expr {min([$die yMax] / $dbu, $y1 + $margin)}]]
  set resolution [expr {max([lindex $area 2] - [lindex $area 0], [lindex $area 3] - [lindex $area 1]) / double($pixels)}]
  puts [format "image: %d instances within (%.2f %.2f) (%.2f %.2f) um, window (%.2f %.2f) (%.2f %.2f) um" \
    [llength $::env(IMAGE_AROUND)] $x0 $y0 $x1 $y1 {*}$area]
}
gui::show [list apply {{picture resolution mark area} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  if {$mark ne ""} {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Layers/*" visible false
    foreach pattern $mark {
      select -type Inst -name $pattern -highlight 0
    }
  }
  if {$area eq ""} {
    save_image -resolution $resolution $picture
  } else {
    save_image -area $area -resolution $resolution $picture
  }
}} $picture $resolution $mark $area] false
