# ======================================================================
# report_place.tcl : area, fanout and stage slack of a stage
# ======================================================================

source [file dirname [info script]]/load_extracted.tcl
source [file dirname [info script]]/fanout.tcl
# After the tree the clocks are propagated, and the final database is
# timed on its extracted parasitics.
set source 3_5_detail_place
if {[info exists ::env(REPORT_SOURCE)]} {
  set source $::env(REPORT_SOURCE)
}
set placed [expr {$source eq "3_5_detail_place"}]
set spef $::env(RESULTS_DIR)/$source.spef
if {[file exists $spef]} {
  # The SDC after the parasitics (load_extracted.tcl)
  load_routed $source.odb
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  read_constraints
  set clocks "extracted, propagated clock"
} elseif {$placed} {
  load_stage $source.odb 0
  estimate_parasitics -placement
  set clocks "ideal clock"
} else {
  load_stage $source.odb 1
  estimate_parasitics -placement
  set clocks "propagated clock"
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set report [open $::env(REPORTS_DIR)/${source}_report.txt w]

proc say {text} {
  puts $text
  puts $::report $text
}

# ----------------------------------------------------------------------
# Area and cells
# ----------------------------------------------------------------------

set cells 0
set slvt_cells 0
set cell_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
  set cell_area [expr {$cell_area + $area}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set die [$block getDieArea]

say "Design $::env(DESIGN_NAME) at $source"
say [format "  die                  %8.3f x %.3f um" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
say [format "  core area            %8.1f um2" $core_area]
say [format "  cell area            %8.1f um2 (taps %.1f um2 more)" $cell_area $tap_area]
say [format "  utilization          %8.1f %%" [expr {100.0 * ($cell_area + $tap_area) / $core_area}]]
say [format "  cells                %8d (budget %d)" $cells $::env(CELL_BUDGET)]
say [format "  SLVT cells           %8d (%.1f %%)" $slvt_cells [expr {100.0 * $slvt_cells / $cells}]]

# ----------------------------------------------------------------------
# Register fanout
# ----------------------------------------------------------------------

set limit $::env(CLONE_FANOUT_LIMIT)
set widest {}
set over {}
foreach register [scan_registers $block] {
  set loads [llength [register_loads $register]]
  lappend widest [list $loads [$register getName]]
  if {$loads > $limit} {
    set exempt 0
    foreach pattern $::env(CLONE_EXEMPT_REGISTERS) {
      if {[string match $pattern [$register getName]]} {
        set exempt 1
      }
    }
    lappend over [list $loads [$register getName] $exempt]
  }
}

say ""
say "Register fanout (loads through buffers and inverters, limit $limit)"
say [format "  registers            %8d" [llength $widest]]
say [format "  above the limit      %8d" [llength [lsearch -all -index 2 $over 0]]]
foreach entry [lsort -integer -decreasing -index 0 $over] {
  lassign $entry loads name exempt
  if {$exempt} {
    say [format "  %6d  %s (reset, exempt)" $loads $name]
  } else {
    say [format "  %6d  %s" $loads $name]
  }
}
say "  widest registers"
foreach entry [lrange [lsort -integer -decreasing -index 0 $widest] 0 9] {
  say [format "  %6d  %s" {*}$entry]
}

# ----------------------------------------------------------------------
# Setup slack by pipeline stage
# ----------------------------------------------------------------------

source $::env(PIPELINE_STAGES_FILE)

set worst [dict create]
set count [dict create]
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF"} continue
  set name [get_full_name $pin]
  set stage unmatched
  if {[get_ports -quiet $name] ne ""} {
    set stage "output ports"
  } else {
    set inst_name [file dirname $name]
    dict for {label patterns} $pipeline_stages {
      foreach pattern $patterns {
        if {[string match $pattern $inst_name]} {
          set stage $label
          break
        }
      }
      if {$stage ne "unmatched"} break
    }
    if {$stage eq "unmatched" && [string match ICG* [get_property [get_cells $inst_name] ref_name]]} {
      set stage "clock gate enables"
    }
  }
  dict incr count $stage
  if {![dict exists $worst $stage] || $slack < [dict get $worst $stage]} {
    dict set worst $stage $slack
  }
}

say ""
say "Setup slack at the slow corner by stage (ns, $clocks)"
say [format "  %-24s %10s %10s" stage endpoints "worst"]
foreach stage [concat [dict keys $pipeline_stages] {"clock gate enables" "output ports" unmatched}] {
  if {![dict exists $worst $stage]} continue
  say [format "  %-24s %10d %10.3f" $stage [dict get $count $stage] [expr {[dict get $worst $stage] / 1000.0}]]
}

close $report

# ----------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 -corner slow
