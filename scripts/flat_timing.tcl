# ======================================================================
# flat_timing.tcl : top and tiles timed flat, one corner
# ======================================================================

# usage: MODE=func CORNER=SS TOP_NETLIST=top.v TILE_NETLIST=tile.v \
#          TOP_SPEF=top_SS.spef TILE_SPEF=tile_SS.spef FIGURES=levels.txt \
#          sta -no_init -exit scripts/flat_timing.tcl
# FIGURES has one line a figure: LEVEL MODE CORNER setup|hold SLACK_NS.

set failures 0
proc fail {text} {
  puts "FAIL  $text"
  incr ::failures
}
proc stop {text} {
  puts "FAIL  $text"
  puts "FLAT TIMING FAIL"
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

foreach name {MODE CORNER TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF FIGURES} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set mode         $::env(MODE)
set corner       $::env(CORNER)
set top_netlist  $::env(TOP_NETLIST)
set tile_netlist $::env(TILE_NETLIST)
set top_spef     $::env(TOP_SPEF)
set tile_spef    $::env(TILE_SPEF)
set figures      $::env(FIGURES)
set sdc          [env_or SDC constraints/ptc.sdc]
set out          [env_or OUT build/flat_timing]
set path_count   [env_or PATHS 5]

# Ideal clocks serve only databases without a clock tree.
set clocks [env_or CLOCKS propagated]

if {$mode ni {func shift}} {
  stop "MODE must be func or shift, not $mode"
}
if {$corner ni {SS FF}} {
  stop "CORNER must be SS or FF, not $corner"
}
if {$clocks ni {propagated ideal}} {
  stop "CLOCKS must be propagated or ideal, not $clocks"
}
foreach file [list $top_netlist $tile_netlist $top_spef $tile_spef $sdc $figures] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}
file mkdir $out
set stem $out/flat_${mode}_$corner

# Setup is judged at the slow corner, hold at both.
set checks [dict get {SS {setup hold} FF {hold}} $corner]

if {[llength [info commands set_thread_count]]} {
  set_thread_count [env_or THREADS 1]
} else {
  sta::set_thread_count [env_or THREADS 1]
}

# ----------------------------------------------------------------------
# Figures of each level's own sign-off
# ----------------------------------------------------------------------

set level_slack [dict create]
set channel [open $figures]
set line_number 0
while {[gets $channel line] >= 0} {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} continue
  if {[llength $line] != 5 || ![string is double -strict [lindex $line 4]]} {
    close $channel
    stop "$figures line $line_number is not LEVEL MODE CORNER CHECK SLACK_NS: $line"
  }
  lassign $line level figure_mode figure_corner check value
  dict set level_slack $level $figure_mode $figure_corner $check $value
}
close $channel

# ----------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------

# The cell lists are the platform's, as each level's flow settings
# select them. The tiles come in as netlists, so no tile view is read.
set flow_home [env_or FLOW_HOME /opt/orfs/flow]
set platform  $flow_home/platforms/asap7
set list_name [dict get {SS WC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]

set libraries [env_or LIBERTY ""]
if {$libraries eq ""} {
  foreach level {ptc_tile ptc} {
    set config [file normalize flow/$level/config.mk]
    if {[catch {exec make --no-print-directory -C $flow_home DESIGN_CONFIG=$config \
                  WORK_HOME=[file normalize $out/orfs] print-$list_name} printed]} {
      stop "cannot get $list_name of $level from the platform: $printed"
    }
    if {![regexp -line "^$list_name: (.*)$" $printed -> level_libraries] ||
        [llength $level_libraries] == 0} {
      stop "no $list_name of $level in: $printed"
    }
    lappend libraries {*}$level_libraries
  }
  set libraries [lsort -unique $libraries]
}
lappend libraries $platform/lib/NLDM/fakeram7_64x256.lib

if {[llength [info commands suppress_message]]} {
  source $platform/liberty_suppressions.tcl
}
foreach library $libraries {
  if {![file readable $library]} {
    stop "cannot read $library"
  }
  read_liberty $library
}
if {[llength [get_lib_cells -quiet */ptc_tile]]} {
  stop "a Liberty view of ptc_tile is loaded, so the tiles would not be timed as netlists"
}

# ----------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------

read_verilog $top_netlist
read_verilog $tile_netlist
if {![link_design ptc]} {
  stop "cannot link ptc from $top_netlist and $tile_netlist"
}

# Taps and fillers have no Liberty. Any other cell without one, a
# missing tile module among them, would leave its paths untimed.
set black_boxes {}
foreach instance [get_cells -hierarchical *] {
  if {[get_property $instance is_hierarchical]} continue
  if {[get_property $instance liberty_cell] ne "NULL"} continue
  set reference [get_property $instance ref_name]
  if {[string match TAPCELL* $reference] || [string match FILLER* $reference]} continue
  dict incr black_boxes $reference
}
dict for {reference count} $black_boxes {
  fail "$count instances of $reference have neither Liberty nor a netlist"
}
if {[dict size $black_boxes]} {
  stop "the flat netlist is not fully linked"
}

set tiles [get_cells -filter "ref_name == ptc_tile" *]
if {[llength $tiles] != 8} {
  stop "the top holds [llength $tiles] ptc_tile instances, not 8"
}
foreach tile $tiles {
  if {![get_property $tile is_hierarchical]} {
    stop "[get_full_name $tile] is not linked to the tile netlist"
  }
}

# ----------------------------------------------------------------------
# Parasitics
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

proc spef_design {file} {
  set channel [open $file]
  set header [read $channel 4000]
  close $channel
  if {![regexp {\*DESIGN\s+"([^"]+)"} $header -> design]} {
    stop "no *DESIGN line in $file"
  }
  return $design
}
foreach {file level} [list $top_spef ptc $tile_spef ptc_tile] {
  set design [spef_design $file]
  if {$design ne $level} {
    stop "$file is the parasitics of $design, not of $level"
  }
}

# The top goes first. A tile's nets that leave through its pins are then
# joined to the top's networks of those nets, where reading the top
# afterwards would replace them.
set spef_messages [capture {
  read_spef $top_spef
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $tile_spef
  }
}]

# A name in a SPEF that the netlist lacks, or a pin on another net, is
# only a warning of read_spef.
set spef_warnings [regexp -all -line {^(Warning|Error)} $spef_messages]
if {$spef_warnings > 0} {
  set channel [open $stem.spef.log w]
  puts $channel $spef_messages
  close $channel
  stop "the SPEF files do not match the netlists, $spef_warnings warnings in $stem.spef.log"
}

set annotation [capture {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "cannot read the annotation report: $annotation"
}
set channel [open $stem.annotation w]
puts $channel $annotation
close $channel
set loaded [unannotated_loaded $annotation]
puts "Annotation: $unannotated drivers unannotated ($loaded with a load), $partial in part"
if {$loaded > 0 || $partial > 0} {
  stop "$loaded loaded drivers unannotated and $partial in part (list in $stem.annotation)"
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built [expr {$clocks eq "propagated"}]

# The SDC counts the port budgets from the register nearest the clock's
# mean arrival (at_mean_arrival of the installed helper it sources). In
# the top's own session the tiles are black boxes and the macros are
# left out, so only the top's registers take part. Here the tiles'
# registers and the SRAMs are in the netlist too, so the helper's
# register list is cut to the top's registers as soon as the SDC has
# sourced it, and the budgets stay the top's.
proc top_register {pin} {
  set name [sta::get_full_name $pin]
  if {[regexp {^u_tile_\d+/} $name]} {
    return 0
  }
  set cell [[[$pin instance] cell] name]
  return [expr {![string match fakeram* $cell]}]
}

proc restrict_registers {} {
  if {[info commands ::clock_arrival::latencies] eq ""} {
    stop "the SDC's helper has no ::clock_arrival::latencies to restrict"
  }
  if {[info commands ::clock_arrival::flat_helper_latencies] ne ""} {
    rename ::clock_arrival::flat_helper_latencies {}
  }
  rename ::clock_arrival::latencies ::clock_arrival::flat_helper_latencies
  proc ::clock_arrival::latencies {{skip {}}} {
    set kept {}
    set ::left_out 0
    dict for {clock pins} [::clock_arrival::flat_helper_latencies $skip] {
      dict for {pin corners} $pins {
        if {[top_register $pin]} {
          dict set kept $clock $pin $corners
        } else {
          incr ::left_out
        }
      }
    }
    return $kept
  }
  # In shift the SDC holds scan_en at 1, and an ICG whose SE is
  # constant 1 passes no rising edge in OpenSTA, so the registers behind
  # the gates would have no arrival. The reference register is chosen
  # with the case lifted, over every register of the top, as in the
  # functional mode.
  if {[info commands ::clock_arrival::flat_helper_mean] ne ""} {
    rename ::clock_arrival::flat_helper_mean {}
  }
  rename ::at_mean_arrival ::clock_arrival::flat_helper_mean
  proc ::at_mean_arrival {clock} {
    set held [expr {$::mode eq "shift"}]
    if {$held} {
      unset_case_analysis [get_ports scan_en]
    }
    set words [::clock_arrival::flat_helper_mean $clock]
    if {$held} {
      set_case_analysis 1 [get_ports scan_en]
    }
    return $words
  }
  incr ::restricted
}

set restricted 0
rename ::source ::flat_source
proc ::source {args} {
  set status [catch {uplevel 1 [list ::flat_source {*}$args]} result options]
  if {$status == 0 && [file tail [lindex $args end]] eq "sdc.tcl"} {
    restrict_registers
  }
  return -options $options $result
}
read_sdc $sdc
rename ::source {}
rename ::flat_source ::source
if {$restricted == 0} {
  stop "$sdc did not source the port budgets' helper, so its reference registers were not restricted"
}
# For the same reason the shift sessions time with scan_en free, as
# scripts/shift_timing.tcl does, so that the gated registers' scan and
# data paths are timed at the shift clock.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
foreach {clock words} [array get ::clock_arrival::chosen] {
  puts "Reference register of [lindex [split $clock ,] 0]: [lindex [split $clock ,] 1] ($left_out tile and SRAM pins left out)"
}
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------

proc level_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_tile_\d+)/} $name -> tile]} {
    return $tile
  }
  return top
}

proc delay_type {check} {
  return [dict get {setup max hold min} $check]
}

set boundary [get_pins -of_objects $tiles]
set rows {}
set crossing {}
foreach check $checks {
  set paths [find_timing_paths -path_delay [delay_type $check] -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    fail "no $check path in $mode at $corner"
    continue
  }
  set worst [lindex $paths 0]
  set slack [expr {[get_property $worst slack] / 1000.0}]
  lappend rows [list $check $slack [get_full_name [get_property $worst endpoint]]]

  set paths [find_timing_paths -path_delay [delay_type $check] -through $boundary \
               -group_path_count $path_count -sort_by_slack]
  if {[llength $paths] == 0} {
    fail "no $check path crosses a tile boundary in $mode at $corner"
    continue
  }
  foreach path $paths {
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    lappend crossing [list $check [expr {[get_property $path slack] / 1000.0}] \
      "[level_of $start] to [level_of $end]" [get_full_name $start] [get_full_name $end]]
  }
  report_checks -path_delay [delay_type $check] -through $boundary -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 1 > $stem.$check.rpt
  if {![file exists $stem.$check.rpt] || [file size $stem.$check.rpt] == 0} {
    fail "the $check report across the tile boundary is empty"
  }
}

# ----------------------------------------------------------------------
# Against each level alone
# ----------------------------------------------------------------------

proc figure {level check} {
  global level_slack mode corner
  if {![dict exists $level_slack $level $mode $corner $check]} {
    fail "no $check figure of $level in $mode at $corner"
    return ""
  }
  return [dict get $level_slack $level $mode $corner $check]
}

proc ns {value} {
  if {$value eq ""} {
    return "-"
  }
  return [format %.3f [expr {abs($value) < 0.0005 ? 0.0 : $value}]]
}

puts ""
puts "Flat timing of ptc with 8 ptc_tile netlists, $mode at $corner, clocks $clocks"
puts ""
puts [format "%-6s %-6s %-6s %9s %9s %9s %9s  %s" mode corner check "flat ns" "top ns" \
  "tile ns" "flat-min" endpoint]
set results [open $stem.txt w]
foreach row $rows {
  lassign $row check slack endpoint
  set top  [figure ptc $check]
  set tile [figure ptc_tile $check]
  set difference ""
  if {$top ne "" && $tile ne ""} {
    set difference [expr {$slack - min($top, $tile)}]
  }
  set line [format "%-6s %-6s %-6s %9s %9s %9s %9s  %s" $mode $corner $check [ns $slack] \
    [ns $top] [ns $tile] [ns $difference] $endpoint]
  puts $line
  puts $results $line
  if {$slack < 0} {
    fail "$check slack [ns $slack] ns in $mode at $corner, at $endpoint"
  }
}
close $results

puts ""
puts "Worst paths across a tile boundary"
puts [format "%-6s %9s  %-22s %s" check "slack ns" levels "startpoint / endpoint"]
foreach path $crossing {
  lassign $path check slack levels start end
  puts [format "%-6s %9s  %-22s %s" $check [ns $slack] $levels $start]
  puts [format "%-6s %9s  %-22s %s" "" "" "" $end]
}
puts ""
puts "paths in $stem.*.rpt"

if {$::failures > 0} {
  puts "FLAT TIMING FAIL"
  exit 1
}
puts "FLAT TIMING PASS"
exit 0
