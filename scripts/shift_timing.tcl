# ======================================================================
# shift_timing.tcl : scan-input checks in shift with gates open
# ======================================================================

# usage: LEVEL=ptc_tile CORNER=SS NETLIST=final.v SPEF=SS.spef \
#          sta -no_init -exit scripts/shift_timing.tcl
# The top (LEVEL=ptc) is timed with the tile's Liberty view of the same
# corner, TILE_LIB. The tile's own registers are checked in its own run.

set failures 0
proc fail {text} {
  puts "FAIL  $text"
  incr ::failures
}
proc stop {text} {
  puts "FAIL  $text"
  puts "SHIFT TIMING FAIL"
  exit 1
}

# Report text of a command, which must not fail.
proc capture {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  if {$status} {
    stop "$script: $message"
  }
  return $text
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

foreach name {LEVEL CORNER NETLIST SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set level   $::env(LEVEL)
set corner  $::env(CORNER)
set netlist $::env(NETLIST)
set spef    $::env(SPEF)
set sdc     [env_or SDC constraints/$level.sdc]
set out     [env_or OUT build/shift_timing]

# Ideal clocks serve only databases without a clock tree.
set clocks [env_or CLOCKS propagated]

if {$level ni {ptc_tile ptc}} {
  stop "LEVEL must be ptc_tile or ptc, not $level"
}
if {$corner ni {SS FF}} {
  stop "CORNER must be SS or FF, not $corner"
}
if {$clocks ni {propagated ideal}} {
  stop "CLOCKS must be propagated or ideal, not $clocks"
}

set inputs [list $netlist $spef $sdc]
if {$level eq "ptc"} {
  if {[env_or TILE_LIB ""] eq ""} {
    stop "TILE_LIB is not set"
  }
  lappend inputs $::env(TILE_LIB)
}
foreach file $inputs {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}
file mkdir $out
set stem $out/${level}_$corner

if {[llength [info commands set_thread_count]]} {
  set_thread_count [env_or THREADS 1]
} else {
  sta::set_thread_count [env_or THREADS 1]
}

# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

# The cell lists are the platform's, as the level's flow settings
# select them.
set flow_home [env_or FLOW_HOME /opt/orfs/flow]
set platform  $flow_home/platforms/asap7
set list_name [dict get {SS WC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]

set libraries [env_or LIBERTY ""]
if {$libraries eq ""} {
  set config [file normalize flow/$level/config.mk]
  if {[catch {exec make --no-print-directory -C $flow_home DESIGN_CONFIG=$config \
                WORK_HOME=[file normalize $out/orfs] print-$list_name} printed]} {
    stop "cannot get $list_name from the platform: $printed"
  }
  if {![regexp -line "^$list_name: (.*)$" $printed -> libraries] || [llength $libraries] == 0} {
    stop "no $list_name in: $printed"
  }
}
if {$level eq "ptc"} {
  lappend libraries $platform/lib/NLDM/fakeram7_64x256.lib $::env(TILE_LIB)
}

if {[llength [info commands suppress_message]]} {
  source $platform/liberty_suppressions.tcl
}
foreach library $libraries {
  if {![file readable $library]} {
    stop "cannot read $library"
  }
  read_liberty $library
}

# ----------------------------------------------------------------------
# Netlist and parasitics
# ----------------------------------------------------------------------

# An unused input bit drives no net in the SPEF, so only drivers with
# a load must be annotated. A name that is not found counts as loaded.
proc has_load {name} {
  if {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } elseif {[llength [get_pins -quiet $name]]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } else {
    return 1
  }
  if {$net eq ""} {
    return 0
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  return [expr {[llength $loads] + [llength $outputs] > 0}]
}

proc unannotated_loaded {annotation} {
  set count 0
  set listing 0
  foreach line [split $annotation \n] {
    if {[string match "Found * unannotated drivers*" $line]} {
      set listing 1
    } elseif {[string match "Found *" $line]} {
      set listing 0
    } elseif {$listing && [regexp {^ (\S+)$} $line -> name] && [has_load $name]} {
      incr count
    }
  }
  return $count
}

read_verilog $netlist
if {![link_design $level]} {
  stop "cannot link $level"
}

# Taps and fillers have no Liberty. Any other cell without one would
# leave its paths untimed.
set black_boxes {}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} continue
  if {[get_property $instance liberty_cell] ne "NULL"} continue
  set reference [get_property $instance ref_name]
  if {[string match TAPCELL* $reference] || [string match FILLER* $reference]} continue
  dict incr black_boxes $reference
}
dict for {reference count} $black_boxes {
  fail "$count instances of $reference have no Liberty"
}
if {[dict size $black_boxes]} {
  stop "the netlist is not fully linked"
}

set channel [open $spef]
set header [read $channel 4000]
close $channel
if {![regexp {\*DESIGN\s+"([^"]+)"} $header -> spef_design]} {
  stop "no *DESIGN line in $spef"
}
if {$spef_design ne $level} {
  stop "$spef is the parasitics of $spef_design, not of $level"
}
# A name in the SPEF that the netlist lacks, or a pin on another net, is
# only a warning of read_spef.
set spef_messages [capture {read_spef $spef}]
set spef_warnings [regexp -all -line {^(Warning|Error)} $spef_messages]
if {$spef_warnings > 0} {
  set channel [open $stem.spef.log w]
  puts $channel $spef_messages
  close $channel
  stop "$spef does not match $netlist, $spef_warnings warnings in $stem.spef.log"
}

set annotation [capture {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "cannot read the annotation report: $annotation"
}
set loaded [unannotated_loaded $annotation]
puts "Annotation: $unannotated drivers unannotated ($loaded with a load), $partial in part"
if {$loaded > 0 || $partial > 0} {
  set channel [open $stem.annotation w]
  puts $channel $annotation
  close $channel
  stop "$spef leaves $loaded loaded drivers unannotated and $partial in part (list in $stem.annotation)"
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

set ::env(SIGNOFF_MODE) shift
set ::clock_tree_built [expr {$clocks eq "propagated"}]
read_sdc $sdc
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

foreach clock [all_clocks] {
  set period [get_property $clock period]
  if {abs($period - 5000.0) > 0.5} {
    fail "clock [get_name $clock] has a period of $period ps in shift, not 5000"
  }
}

# The shift SDC holds scan_en at 1, and an ICG whose SE is constant 1
# passes no rising edge here, so the case is removed to clock the
# registers behind the gates.
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------
# Scan-input checks
# ----------------------------------------------------------------------

set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDFH*"]
set scan_inputs [get_pins -of_objects $scan_flops -filter "lib_pin_name == SI"]
set flop_count [llength $scan_flops]
if {$flop_count == 0} {
  stop "no SDFH flip-flop in $netlist"
}
if {[llength $scan_inputs] != $flop_count} {
  fail "$flop_count scan flip-flops but [llength $scan_inputs] SI pins"
}

set setup_checks 0
set hold_checks  0
set setup_failing 0
set hold_failing  0
set worst_setup   INF
set worst_hold    INF
set worst_setup_pin ""
set worst_hold_pin  ""
set unchecked {}
foreach pin $scan_inputs {
  set name [get_full_name $pin]
  set setup [get_property $pin slack_max]
  set hold  [get_property $pin slack_min]
  if {$setup eq "INF" || $setup eq "-INF"} {
    lappend unchecked "$name setup"
  } else {
    incr setup_checks
    if {$setup < 0} {
      incr setup_failing
    }
    if {$worst_setup eq "INF" || $setup < $worst_setup} {
      set worst_setup $setup
      set worst_setup_pin $pin
    }
  }
  if {$hold eq "INF" || $hold eq "-INF"} {
    lappend unchecked "$name hold"
  } else {
    incr hold_checks
    if {$hold < 0} {
      incr hold_failing
    }
    if {$worst_hold eq "INF" || $hold < $worst_hold} {
      set worst_hold $hold
      set worst_hold_pin $pin
    }
  }
}

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

set report [open $stem.rpt w]
puts $report "Shift timing of $level at $corner, clocks $clocks, scan_en free"
puts $report "netlist $netlist"
puts $report "spef    $spef"
puts $report ""
foreach item $unchecked {
  puts $report "unchecked  $item"
}
close $report
if {$worst_setup_pin ne ""} {
  report_checks -path_delay max -to $worst_setup_pin -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 1 >> $stem.rpt
}
if {$worst_hold_pin ne ""} {
  report_checks -path_delay min -to $worst_hold_pin -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 1 >> $stem.rpt
}

proc ps {value} {
  if {$value eq "INF"} {
    return "none"
  }
  return [format %.1f $value]
}

puts ""
puts [format "%-9s %-5s %8s %8s %8s %10s %10s" level corner flops "SI setup" "SI hold" \
  "setup ps" "hold ps"]
puts [format "%-9s %-5s %8d %8d %8d %10s %10s" $level $corner $flop_count $setup_checks \
  $hold_checks [ps $worst_setup] [ps $worst_hold]]
puts ""
foreach {check pin} [list setup $worst_setup_pin hold $worst_hold_pin] {
  if {$pin ne ""} {
    puts [format "worst SI %-6s %s" $check [get_full_name $pin]]
  }
}
puts "paths and unchecked pins in $stem.rpt"
puts ""

set missing [llength $unchecked]
if {$missing > 0} {
  fail "$missing SI checks have no clocked path, the first [lindex $unchecked 0]"
}
if {$setup_failing > 0} {
  fail "$setup_failing SI setup checks fail, the worst [ps $worst_setup] ps at [get_full_name $worst_setup_pin]"
}
if {$hold_failing > 0} {
  fail "$hold_failing SI hold checks fail, the worst [ps $worst_hold] ps at [get_full_name $worst_hold_pin]"
}

if {$::failures > 0} {
  puts "SHIFT TIMING FAIL"
  exit 1
}
puts "SHIFT TIMING PASS"
exit 0
