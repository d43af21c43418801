# ============================================================================
# eco1_image.tcl : pictures of the top after ECO1 with the patch's cells marked
# ============================================================================
# Two pictures of the final DEF: the whole die and a window around the
# patch. Wires and supplies are hidden so that the cells show, and the cells
# that the ECO stage added (eco1_cell_*) are highlighted. IMAGE_FILE names the
# die's picture; the window's picture takes the same name with _window.

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/5_final.def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The patch's cells and their bounding box, in microns
set added {}
foreach inst [$block getInsts] {
  if {[string match "eco1_cell_*" [$inst getName]]} {
    lappend added $inst
  }
}
if {[llength $added] == 0} {
  error "eco1_image: no cell named eco1_cell_* in $::env(RESULTS_DIR)/5_final.def"
}
set x0 1e9; set y0 1e9; set x1 -1e9; set y1 -1e9
foreach inst $added {
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin] / double($dbu))}]
  set y0 [expr {min($y0, [$box yMin] / double($dbu))}]
  set x1 [expr {max($x1, [$box xMax] / double($dbu))}]
  set y1 [expr {max($y1, [$box yMax] / double($dbu))}]
}
puts [format "eco1_image: %d added cells within (%.2f %.2f) (%.2f %.2f) um" [llength $added] $x0 $y0 $x1 $y1]

# The window: the patch's box with 10 um on every side, inside the die
set die [$block getDieArea]
set margin 10.0
set window [list [expr {max([$die xMin] / double($dbu), $x0 - $margin)}] \
                 [expr {max([$die yMin] / double($dbu), $y0 - $margin)}] \
                 [expr {min([$die xMax] / double($dbu), $x1 + $margin)}] \
                 [expr {min([$die yMax] / double($dbu), $y1 + $margin)}]]

set pixels 1600
if {[info exists ::env(IMAGE_PIXELS)]} {
  set pixels $::env(IMAGE_PIXELS)
}
set die_size [expr {max([$die dx], [$die dy]) / double($dbu)}]
set window_size [expr {max([lindex $window 2] - [lindex $window 0], [lindex $window 3] - [lindex $window 1])}]
set picture $::env(IMAGE_FILE)
set window_picture "[file rootname $picture]_window[file extension $picture]"

# Display settings take effect only inside the viewer, which runs offscreen.
gui::show [list apply {{picture window_picture window die_res window_res} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  select -type Inst -name "eco1_cell_*" -highlight 0
  save_image -resolution $die_res $picture
  save_image -area $window -resolution $window_res $window_picture
}} $picture $window_picture $window [expr {$die_size / double($pixels)}] [expr {$window_size / double($pixels)}]] false
