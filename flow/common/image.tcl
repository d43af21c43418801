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
gui::show [list apply {{picture resolution mark} {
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
  save_image -resolution $resolution $picture
}} $picture $resolution $mark] false
