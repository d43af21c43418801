# ============================================================================
# repair.tcl : dpd_ident timing repair on the placement
# ============================================================================

set load_stage 2_place
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/common/layout_checks.tcl
source $::env(FLOW_DIR)/common/summary.tcl
source $::env(FLOW_DIR)/dpd_ident/checks.tcl

set reports $::env(REPORTS_DIR)

# ----------------------------------------------------------------------------
# scan_en to the partitions
# ----------------------------------------------------------------------------
# The flow times scan_en as a functional input, and the partitions ask for it
# 600 ps after their clock. Deep inside the strip's scan_en tree, the pin of
# the southern partition, 340 um from the port, missed that by 40 ps behind
# the tree. The four partition pins therefore leave that tree and get a
# branch of their own from the port's input buffer, which repair then
# buffers along the column.
set port_net     [get_nets -of_objects [get_ports scan_en]]
set input_buffer [get_cells -of_objects [get_pins -of_objects $port_net -filter "direction == input"]]
if {[llength $input_buffer] != 1} {
  error "scan_en: the port drives [llength $input_buffer] cells, not its one input buffer"
}
set source_net [sta::sta_to_db_net [get_nets -of_objects [get_pins -of_objects $input_buffer -filter "direction == output"]]]
set lane_pins [get_pins u_lane_*/scan_en]
set left_nets {}
foreach pin $lane_pins {
  set iterm [sta::sta_to_db_pin $pin]
  lappend left_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect $source_net
}

# Buffers of the old tree that now drive nothing go, up to the first one that
# still has a load
set removed 0
set queue $left_nets
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[$net getITerms] eq "" || [llength [$net getITerms]] > 1} {
    continue
  }
  set driver [lindex [$net getITerms] 0]
  set inst [$driver getInst]
  if {![$driver isOutputSignal] || ![get_property [get_lib_cells -of_objects [get_cells [$inst getName]]] is_buffer]} {
    continue
  }
  set upstream {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set upstream [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  if {$upstream ne ""} {
    lappend queue $upstream
  }
}

lassign [[sta::sta_to_db_inst $input_buffer] getLocation] buffer_x buffer_y
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $lane_pins \
  -location [list [microns $buffer_x] [microns $buffer_y]] \
  -buffer_name scan_en_partitions -net_name scan_en_partitions
puts "scan_en: the partitions take a branch of their own, $removed buffers of the old tree removed"

# ----------------------------------------------------------------------------
# Repair, ideal clocks, slow corner
# ----------------------------------------------------------------------------
# The placement misses by up to 5% in the normalizer's pair adders, the window
# counter and the rounding of the partitions' tap read data. The margin is
# kept for the tree, the wires across the strip and the partition's real
# insertion. Hold waits for the tree.
set setup_margin 25

estimate_parasitics -placement
report_stage_summary 3_1_repair_placed
repair_design
repair_timing -setup -setup_margin $setup_margin
buffer_port_loads
detailed_placement

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
set failures {}
if {[catch {check_placement -verbose -report_file_name $reports/3_1_repair_placement.txt} message]} {
  lappend failures "placement: $message"
}
estimate_parasitics -placement
lappend failures {*}[check_top_constraints $reports/3_1_repair_check_setup.txt]
lappend failures {*}[check_cell_list]
lappend failures {*}[check_buffer_tree scan_en 64]

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set timing $reports/3_1_repair_timing.txt
tee -file $timing -quiet [list report_checks -path_delay max -group_path_count 10 \
  -endpoint_path_count 1 -format full_clock_expanded -fields {slew capacitance fanout} -digits 1]

report_stage_summary 3_1_repair
save_stage 3_1_repair $failures 1
