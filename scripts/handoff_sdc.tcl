# ============================================================================
# handoff_sdc.tcl : self-contained hand-off SDCs of one level
# ============================================================================

# The constraints take their port delays from the mean clock arrival through
# a helper of the sign-off installation, which an integrator does not have.
# This session times the routed level at SS, TT and FF together, lets the
# helper pick each clock's reference register, and writes a copy of each
# mode's SDC with those pins written out and the helper left out.
source $::env(FLOW_DIR)/common/procs.tcl
source $::env(FLOW_DIR)/common/corners.tcl
set_thread_count $::env(NUM_CORES)

set sources    $::env(HANDOFF_SDC_SOURCES)
set outputs    $::env(HANDOFF_SDC_OUTPUTS)
set layout     $::env(HANDOFF_SDC_DEF)
set parasitics $::env(HANDOFF_SDC_SPEF)
set corners    {SS TT FF}
if {[llength $sources] != [llength $outputs]} {
  error "handoff sdc: [llength $sources] SDCs for [llength $outputs] copies"
}

# ----------------------------------------------------------------------------
# Routed layout
# ----------------------------------------------------------------------------
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $layout

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# A partition's timing view comes in one file a corner, like the kit's, so
# each scene takes the view of its own corner.
proc scene_libs {corner} {
  set lower [string tolower $corner]
  set macros $::env(ADDITIONAL_LIBS)
  if {$corner ne "SS"} {
    set macros [lmap lib $macros {regsub {/abstract/(\w+)\.lib$} $lib "/abstract/\\1_$lower.lib"}]
  }
  return [concat [corner_libs $corner] $macros]
}

# The slow views go first, since the first library read sets the units
suppress_message STA 1212
set read_libs {}
foreach corner $corners {
  foreach lib [scene_libs $corner] {
    if {$lib ni $read_libs} {
      read_liberty $lib
      lappend read_libs $lib
    }
  }
}
foreach corner $corners {
  define_scene [string tolower $corner] -liberty [scene_libs $corner]
}
foreach corner $corners {
  set spef [string map [list % $corner] $parasitics]
  if {![file readable $spef]} {
    error "handoff sdc: no parasitics $spef"
  }
  read_spef -corner [string tolower $corner] $spef
}

# ----------------------------------------------------------------------------
# Reference registers
# ----------------------------------------------------------------------------
# The helper is read through the first SDC (func), as sign-off reads it. With
# the three corners loaded it picks, for each clock, the register that lies
# nearest the mean arrival at every corner. The same registers serve every
# mode, since the tree is the same in each: in shift mode the kit's clock
# gate views, with the scan enable held high, pass no edge, which would leave
# every gated register out of the mean.
set ::clock_tree_built 1
read_sdc [lindex $sources 0]

proc reference_pin {clock} {
  lassign [at_mean_arrival $clock] - - - pin
  if {$pin eq ""} {
    error "handoff sdc: $clock has no clock tree in $::layout, so no reference register"
  }
  set name [get_full_name $pin]
  if {[string match {*[{}]*} $name]} {
    error "handoff sdc: $name cannot be written in braces"
  }
  return $name
}

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------
# The grade table's numbers for GRADE, which the copies carry as plain
# assignments in place of the table's source line
proc grade_numbers {} {
  source constraints/grades.tcl
  set numbers {}
  foreach name {clk_period axi_period partition_input_max partition_output_max} {
    lappend numbers $name [set $name]
  }
  return $numbers
}
puts "handoff sdc: grade numbers [grade_numbers]"

# ----------------------------------------------------------------------------
# Self-contained copies
# ----------------------------------------------------------------------------
# The banner names the copy, and the lines below it name the generator and
# what it read. The helper's source line goes, and each assignment from the
# helper becomes the words it returns.
set rule [string repeat = 76]
set picked {}
foreach source_sdc $sources out_sdc $outputs {
  set lines {}
  foreach line [split [string trimright [read_file $source_sdc] \n] \n] {
    if {[regexp {^(\s*)source\s+(\S+)\s*$} $line -> indent sourced]} {
      if {$sourced eq "constraints/grades.tcl"} {
        lappend lines "${indent}# From constraints/grades.tcl, grade [expr {[info exists ::env(GRADE)] && $::env(GRADE) ne {} ? $::env(GRADE) : {130gbd}}]"
        foreach {name value} [grade_numbers] {
          lappend lines "${indent}set $name $value"
        }
        continue
      }
      if {[file tail $sourced] ne "sdc.tcl"} {
        error "handoff sdc: $source_sdc sources $sourced, which the hand-off cannot carry"
      }
      continue
    }
    if {[regexp {^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> indent variable clock]} {
      if {![dict exists $picked $clock]} {
        dict set picked $clock [reference_pin $clock]
      }
      lappend lines "${indent}# $clock register nearest the mean clock arrival at SS, TT and FF"
      lappend lines "${indent}set $variable \[list -clock $clock -reference_pin \[get_pins {[dict get $picked $clock]}\]\]"
      continue
    }
    if {[regexp {\m(at_mean_arrival|mean_clock_arrival)\M} $line -> helper]} {
      error "handoff sdc: $source_sdc calls $helper outside a plain assignment: $line"
    }
    lappend lines $line
  }

  if {[lindex $lines 0] ne "# $rule" || [lindex $lines 2] ne "# $rule"
      || ![regexp {^# \S+ : (.*)$} [lindex $lines 1] -> description]} {
    error "handoff sdc: $source_sdc does not open with its banner"
  }
  set header [list "# $rule" "# [file tail $out_sdc] : $description" "# $rule" \
    "# Generated by scripts/handoff_sdc.tcl from $source_sdc." \
    "# Reference registers from the mean clock arrival under [lindex $sources 0]" \
    "# on $layout" \
    "# with [string map {% CORNER} $parasitics] at SS, TT and FF."]
  file mkdir [file dirname $out_sdc]
  write_file $out_sdc "[join [concat $header [lrange $lines 3 end]] \n]\n"
  puts "handoff sdc: wrote $out_sdc"
}

if {![dict size $picked]} {
  error "handoff sdc: [join $sources {, }] take no reference from the mean clock arrival"
}
dict for {clock name} $picked {
  puts "handoff sdc: $clock from $name"
}
