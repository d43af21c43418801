# ============================================================================
# scan_swap.tcl : plain flops replaced by their scan twins
# ============================================================================
# The database cannot swap masters whose pins differ, so each flop is taken
# out and a scan flop of the same drive and flavour is put in under its name,
# on its nets. The scan input stays open until the chains are stitched.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  error "scan swap: $::env(DESIGN_NAME) has no scan_en port"
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

set swapped      0
set asynchronous 0
set unknown      {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]

  # Flops with asynchronous set or clear are the reset synchronizer stages
  if {[regexp {^DFFASRHQN} $master]} {
    incr asynchronous
    continue
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    if {[regexp {^(DFF|SDF|DHL|DLL)} $master] && ![regexp {^SDFH} $master]} {
      lappend unknown "[$inst getName] ($master)"
    }
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$twin eq "NULL"} {
    lappend unknown "[$inst getName] ($master)"
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

if {[llength $unknown]} {
  error "scan swap: [llength $unknown] sequential cells without a scan twin: [lrange $unknown 0 9]"
}
global_connect
puts "scan swap: $swapped flops replaced by scan flops, $asynchronous synchronizer stages kept"
