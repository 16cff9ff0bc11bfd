# ======================================================================
# scan_swap.tcl : swap every flip-flop for its scan twin
# ======================================================================

# ASAP7 has no working scan_replace, and swapMaster refuses masters
# with different pins, so each flip-flop is replaced by a new SDFH
# instance of the same name. SI stays open until the chains are
# stitched after global placement.

source [file dirname [info script]]/load.tcl
load_stage 2_1_floorplan.odb

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]

set swapped 0
set left {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavor]} {
    # Macros (SRAMs, hardened tiles) carry their own test.
    if {[[$inst getMaster] isSequential] && ![string match ICG* $name] && ![[$inst getMaster] isBlock]} {
      lappend left "[$inst getName] ($name)"
    }
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $name"
  }
  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $inst_name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

if {[llength $left]} {
  error "flip-flops without a scan twin: [join $left {, }]"
}
puts "Swapped $swapped flip-flops to SDFH"

save_stage
