# ============================================================================
# summary.tcl : stage figures for the run table
# ============================================================================

proc picoseconds {seconds} {
  if {abs($seconds) > 1e-3} {
    return "none"
  }
  return [format "%.1f" [expr {$seconds * 1e12}]]
}

# Cells without taps, fill and macros, their area and the count of each Vt
proc cell_figures {} {
  set count 0
  set area 0.0
  array set flavours {L 0 R 0 SL 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    incr count
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      incr flavours($flavour)
    }
  }
  return [list $count $area $flavours(L) $flavours(R) $flavours(SL)]
}

# Writes reports/STAGE_summary.txt: slack of each scene, cells, area and Vt
# mix, then any extra figures given as name value pairs
proc report_stage_summary {stage {extra {}}} {
  set lines [list "stage $stage"]
  foreach scene [sta::scenes] {
    set name [$scene name]
    lappend lines [format "%-24s %10s ps" "setup_wns_$name" [picoseconds [sta::worst_slack_scene $scene max]]]
    lappend lines [format "%-24s %10s ps" "setup_tns_$name" [picoseconds [sta::total_negative_slack_scene_cmd $scene max]]]
    lappend lines [format "%-24s %10s ps" "hold_wns_$name" [picoseconds [sta::worst_slack_scene $scene min]]]
    lappend lines [format "%-24s %10s ps" "hold_tns_$name" [picoseconds [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  lassign [cell_figures] count area lvt rvt slvt
  lappend lines [format "%-24s %10d" cells $count]
  lappend lines [format "%-24s %10.1f um2" cell_area $area]
  lappend lines [format "%-24s %10d" cells_lvt $lvt]
  lappend lines [format "%-24s %10d" cells_rvt $rvt]
  lappend lines [format "%-24s %10d" cells_slvt $slvt]
  lappend lines [format "%-24s %10.1f %%" slvt_share [expr {$count ? 100.0 * $slvt / $count : 0.0}]]
  foreach {name value} $extra {
    lappend lines [format "%-24s %10s" $name $value]
  }
  set text [join $lines \n]
  puts $text
  write_file $::env(REPORTS_DIR)/${stage}_summary.txt "$text\n"
}
