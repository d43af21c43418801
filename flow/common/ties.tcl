# ============================================================================
# ties.tcl : one tie cell for each tied input
# ============================================================================

set tie_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^TIE(HI|LO)x1_ASAP7_75t_\w+$} $name] && $name ni $tie_masters} {
    lappend tie_masters $name
  }
}
foreach name $tie_masters {
  set port [expr {[string match TIEHI* $name] ? "H" : "L"}]
  set library [get_name [get_property [lindex [get_lib_cells */$name] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$name/$port
}
