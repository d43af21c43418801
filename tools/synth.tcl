# ============================================================================
# synth.tcl : gatesyn synthesis of one level
# ============================================================================

# ----------------------------------------------------------------------------
# Arguments
# ----------------------------------------------------------------------------
set blackboxes {}
set flavours   {LVT SLVT RVT}
set threads    8
set budget     3600
set effort     high
set rtl_files  {}
for {set index 0} {$index < [llength $argv]} {incr index} {
  set word [lindex $argv $index]
  switch -- $word {
    -top      { set top          [lindex $argv [incr index]] }
    -out      { set out_dir      [lindex $argv [incr index]] }
    -reports  { set report_dir   [lindex $argv [incr index]] }
    -sdc      { set sdc_file     [lindex $argv [incr index]] }
    -dont_use { set dont_use_file [lindex $argv [incr index]] }
    -blackbox { lappend blackboxes [lindex $argv [incr index]] }
    -threads  { set threads      [lindex $argv [incr index]] }
    -flavours { set flavours     [lindex $argv [incr index]] }
    -budget   { set budget       [lindex $argv [incr index]] }
    -effort   { set effort       [lindex $argv [incr index]] }
    --        { set rtl_files    [lrange $argv [expr {$index + 1}] end]; break }
    default   { error "synth.tcl: unknown argument $word" }
  }
}
foreach name {top out_dir report_dir sdc_file dont_use_file} {
  if {![info exists $name]} { error "synth.tcl: -[string map {_dir "" _file ""} $name] is missing" }
}
if {![llength $rtl_files]} { error "synth.tcl: no RTL files after --" }
file mkdir $out_dir $report_dir
set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Slow corner. The base flavour comes first and sets the units (ps, fF), and the
# macros' views, in ns, come last.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_files {}
foreach flavour $flavours {
  foreach family {SIMPLE AO OA INVBUF SEQ} {
    lappend lib_files {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${flavour}_SS_nldm_*.lib*]]
  }
}
foreach macro {fakeram_256x64 fakeregfile_32x46} {
  lappend lib_files $platform/lib/NLDM/$macro.lib
}
read_liberty {*}$lib_files

set list [open $out_dir/libs.txt w]
puts $list "# Liberty files of the synthesis, written by tools/synth.tcl"
puts $list [join $lib_files "\n"]
close $list

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
  set suffix [dict get {LVT L SLVT SL RVT R} $flavour]
  read_lef $platform/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef $platform/lef/fakeregfile_32x46.lef

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Yield-approved list
set dont_use {}
set list [open $dont_use_file]
foreach line [split [read $list] "\n"] {
  set line [string trim $line]
  if {$line ne "" && [string index $line 0] ne "#"} { lappend dont_use $line }
}
close $list
if {![llength $dont_use]} { error "synth.tcl: $dont_use_file lists no cell" }

set_dont_use -quiet $dont_use

# Flops without a scan twin (DFFHQx4, DFFLQx4), the scan flops that layout puts
# in, and latches
set_dont_use {DFFHQx4_* DFFLQx4_* SDFH* SDFL* DHL* DLL*}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set read_options {}
foreach module $blackboxes {
  lappend read_options -blackbox $module
}
read_rtl -top $top {*}$read_options $rtl_files

# Registers keep their names and polarity, so that sign-off's RTL check pairs
# them with the source; constant and equal registers stay too.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The SDC reads its speed grade's periods from constraints/grades.tcl
read_sdc -read_dir /opt/signoff -read_dir constraints $sdc_file

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -effort $effort -stages $out_dir/stages -removed $report_dir/synth_removed.txt
write_netlist $out_dir/$top.v
write_reference -findings $out_dir/$top.ref.findings $out_dir/$top.ref.v

# ----------------------------------------------------------------------------
# Equivalence job
# ----------------------------------------------------------------------------
# eqcheck runs in the level's build folder, with these files one folder below.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports '[get_full_name $source]'
  }
}
set unknowns {}
set findings [open $out_dir/$top.ref.findings]
foreach line [split [read $findings] "\n"] {
  if {[lindex $line 0] in {x undriven full_case parallel_case}} { lappend unknowns $line }
}
close $findings

set eq_dir [file join [file dirname $out_dir] eqcheck]
set in     [file tail $out_dir]
file mkdir $eq_dir
set job [open $eq_dir/job.yaml w]
puts $job "# eqcheck job for $top, written by tools/synth.tcl"
puts $job "input_paths:"
puts $job "  - \['$in/$top.ref.v', '$in/$top.ref.v.boxes'\]"
puts $job "  - \['$in/$top.v', '$in/$top.ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap file $lib_files {format '%s' $file}] {, }]\]"
puts $job "mode: replace"
puts $job "coarse_cells: true"
puts $job "hints: \['$in/stages'\]"
puts $job "clock: \[[join $clock_ports {, }]\]"
if {[llength $clock_ports] > 1} {
  puts $job "# Several clocks: glitches and crossings are left to the crossing check"
  puts $job "control_rule: off"
}
if {[llength [get_ports -quiet scan_en]]} {
  puts $job "constants: {scan_en: 0}"
}
if {[llength $unknowns]} {
  puts $job "# The reference leaves values open: [join $unknowns {; }]"
  puts $job "golden_x: dont_care"
} else {
  puts $job "golden_x: free"
}
puts $job "threads: $threads"
puts $job "budget_wall_s: $budget"
puts $job "report_json: 'eqcheck/report.json'"
puts $job "log_file: 'eqcheck/eqcheck.log'"
close $job

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_results                   > $report_dir/synth_results.txt
report_estimate -path_count 4    > $report_dir/synth_estimate.txt
report_cell_usage -flat          > $report_dir/synth_cells.txt
report_checks -path_count 20     > $report_dir/synth_timing.txt
report_check_types -violators    > $report_dir/synth_electrical.txt

# Threshold mix, by the flavour ending of each library cell
set counts [dict create L 0 SL 0 R 0 other 0]
set areas  [dict create L 0.0 SL 0.0 R 0.0 other 0.0]
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  set area [get_property $cell area]
  set flavour other
  regexp {_ASAP7_75t_(L|SL|R)$} $name -> flavour
  dict incr counts $flavour
  if {$area ne ""} { dict set areas $flavour [expr {[dict get $areas $flavour] + $area}] }
}
set standard [expr {[dict get $counts L] + [dict get $counts SL] + [dict get $counts R]}]
set mix [open $report_dir/synth_vt.txt w]
puts $mix "# Cells by threshold flavour, written by tools/synth.tcl"
puts $mix [format "%-8s %8s %8s %12s" flavour cells share area_um2]
foreach {flavour label} {L LVT SL SLVT R RVT other macro/block} {
  set count [dict get $counts $flavour]
  set share [expr {$flavour eq "other" || !$standard ? "-" : [format %.1f%% [expr {100.0 * $count / $standard}]]}]
  puts $mix [format "%-8s %8d %8s %12.2f" $label $count $share [dict get $areas $flavour]]
}
close $mix
