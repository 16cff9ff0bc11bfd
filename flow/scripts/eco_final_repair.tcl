# ======================================================================
# eco_final_repair.tcl : hold and slew misses of the final database,
#                        mended by Vt swap
# ======================================================================

# The final stage (eco_final.tcl) swaps cells for setup on the ECO's
# route and has no hold or slew repair. On run P16 its extraction, which
# sign-off's matched to the picosecond, left one hold miss at FF
# (-3.5 ps, a tile output through one buffer to a register) and one
# slew miss at SS (329.9 ps against 320) (runs/top_route.rst section
# 16.6). A buffer or a larger cell would need a new detailed route, which
# takes the top about three hours. A Vt twin keeps every pin and wire,
# so this session mends such misses by swaps alone:
#
#   hold  a cell on the failing path is made slower (SLVT to LVT, or LVT
#         to RVT where the level loads RVT, which the top does not)
#         where all its pins keep a setup slack of at least
#         ECO_REPAIR_SETUP_GUARD_PS;
#   clock where no cell of the path can be slowed, the capturing
#         register's clock buffers, leaf first, one Vt faster, each kept
#         only if no endpoint misses that did not before;
#   slew  the driver of a pin over its slew limit is made faster (RVT to
#         LVT, LVT to SLVT) where all its pins keep a hold slack of at
#         least ECO_SWAP_HOLD_GUARD_PS.
#
# It reads the parasitics of the swap session (5_4_final.spef, extracted
# from the ECO's route; swaps change no wire), writes the database over
# 5_4_final.odb and lists its swaps in 5_4_final_repairs.txt. A miss
# that no swap can mend is reported and left to sign-off. On P16 the
# slew miss was mended (its driver to SLVT) and the hold miss was not:
# its path holds one LVT buffer between the tile's pin and the register.

source [file dirname [info script]]/load_extracted.tcl
load_routed 5_4_final.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_final.spef
}
read_constraints

proc env_number {name} {
  if {![info exists ::env($name)] || ![string is double -strict $::env($name)]} {
    error "ECO repair: $name is not set to a number"
  }
  return $::env($name)
}
set setup_guard [env_number ECO_REPAIR_SETUP_GUARD_PS]
set hold_guard  [env_number ECO_SWAP_HOLD_GUARD_PS]
set hold_target [env_number ECO_REPAIR_HOLD_TARGET_PS]
set rounds      [env_number ECO_ROUNDS]

set db    [ord::get_db]
set block [ord::get_db_block]
set swaps {}

# Pins over their slew limit at any corner, parsed from the checker's
# own report. A line that is not understood stops the session.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line] \
        || [regexp {^-+$} $line]} {
      continue
    }
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
      lappend pins $name
      continue
    }
    error "ECO repair: unparsed line in the slew report: $line"
  }
  return $pins
}

# The worst slack of any pin of an instance, setup (max) or hold (min)
# Slacks are in the library's time unit, picoseconds on this kit.
proc inst_worst_slack {sta_inst property} {
  set worst {}
  foreach pin [get_pins -of_objects $sta_inst] {
    set slack [get_property $pin $property]
    if {[string is double -strict $slack] && ($worst eq {} || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

proc twin {master from to} {
  if {![regsub "_${from}\$" [$master getName] "_${to}" name]} {
    return {}
  }
  set twin [[ord::get_db] findMaster $name]
  if {$twin eq "NULL"} {
    return {}
  }
  return $twin
}

proc report_state {title} {
  puts $title
  report_corner_slack
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

report_state "Before the repair"

# ----------------------------------------------------------------------
# Slew: the driver one Vt faster
# ----------------------------------------------------------------------

set slew_swapped 0
set slew_left {}
foreach name [slew_violators] {
  # The report prints bus brackets bare; the pattern needs them escaped.
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {[llength $pin] != 1} {
    error "ECO repair: slew pin $name not found once"
  }
  set net [get_nets -of_objects $pin]
  set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $drivers] != 1} {
    lappend slew_left "$name (driver not one cell pin)"
    continue
  }
  set sta_inst [[lindex $drivers 0] instance]
  set inst [sta::sta_to_db_inst $sta_inst]
  set master [$inst getMaster]
  set faster [twin $master R L]
  if {$faster eq {}} {
    set faster [twin $master L SL]
  }
  if {$faster eq {}} {
    lappend slew_left "$name (driver [$master getName] has no faster twin)"
    continue
  }
  set hold [inst_worst_slack $sta_inst slack_min]
  if {$hold ne {} && $hold < $hold_guard} {
    lappend slew_left [format "%s (driver %s has %.1f ps of hold slack)" $name [$inst getName] $hold]
    continue
  }
  puts "ECO repair: slew at $name, driver [$inst getName] [$master getName] -> [$faster getName]"
  $inst swapMaster $faster
  lappend swaps [$inst getName] [$faster getName]
  incr slew_swapped
}
puts "ECO repair: $slew_swapped drivers swapped for slew"
foreach item $slew_left {
  puts "ECO repair: slew left: $item"
}

# ----------------------------------------------------------------------
# Hold: one cell of each failing path one Vt slower
# ----------------------------------------------------------------------

# The cells of the data path between the start and the end; registers,
# clock gates and blocks are left as they are.
set hold_swapped 0
for {set round 1} {$round <= $rounds} {incr round} {
  set paths [find_timing_paths -path_delay min -slack_max $hold_target \
    -group_path_count 1000 -sort_by_slack]
  if {![llength $paths]} {
    break
  }
  # Every path's cells are listed before any slack query, which updates
  # the timer and leaves the paths found before it invalid.
  set path_cells {}
  foreach path $paths {
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![regexp {/} [get_full_name $pin]]} continue
      if {[get_property $pin direction] ne "output"} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || $inst eq ""} continue
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} continue
      set slower [twin $master SL L]
      if {$slower eq {}} {
        set slower [twin $master L R]
      }
      if {$slower eq {}} continue
      lappend cells [list [$pin instance] $inst $slower]
    }
    lappend path_cells [get_full_name [get_property $path endpoint]] $cells
  }
  set swapped 0
  set done {}
  foreach {endpoint cells} $path_cells {
    # The cell with the most setup slack, if it has enough
    set best {}
    set best_slack {}
    foreach cell $cells {
      lassign $cell sta_inst inst slower
      if {[dict exists $done [$inst getName]]} {
        set best {}
        break
      }
      set setup [inst_worst_slack $sta_inst slack_max]
      if {$setup eq {}} continue
      if {$setup >= $setup_guard && ($best eq {} || $setup > $best_slack)} {
        set best $cell
        set best_slack $setup
      }
    }
    if {$best eq {}} {
      if {![llength $cells]} {
        puts "ECO repair round $round: hold at $endpoint: no cell with a slower twin on the path"
      }
      continue
    }
    lassign $best sta_inst inst slower
    puts [format "ECO repair round %d: hold at %s, %s %s -> %s (setup slack %.1f ps)" \
      $round $endpoint [$inst getName] [[$inst getMaster] getName] [$slower getName] $best_slack]
    $inst swapMaster $slower
    lappend swaps [$inst getName] [$slower getName]
    dict set done [$inst getName] 1
    incr swapped
  }
  puts "ECO repair round $round: [llength $paths] paths below $hold_target ps of hold slack, $swapped cells one Vt slower"
  incr hold_swapped $swapped
  if {!$swapped} {
    break
  }
}
puts "ECO repair: $hold_swapped cells swapped for hold"

# ----------------------------------------------------------------------
# Hold, where no data-path cell can be slowed: an earlier capture clock
# ----------------------------------------------------------------------

# The capturing register's clock buffers, from its leaf up to
# ECO_REPAIR_CLOCK_LEVELS levels, go one Vt faster (LVT to SLVT) one at
# a time while its hold slack is below ECO_REPAIR_HOLD_TARGET_PS. Such
# a swap moves the clock of every register under the buffer, so it is
# kept only if the endpoint's hold slack and the worst hold slack over
# all endpoints (port paths included) rose, no more endpoints miss setup
# than before, and the worst setup slack stayed at or above zero or did
# not fall; otherwise it is taken back and the endpoint is left there.
set clock_levels [env_number ECO_REPAIR_CLOCK_LEVELS]

# Setup misses at any corner, worst hold slack and worst setup slack
proc timing_state {} {
  set setup [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000]]
  set worst_hold  [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]
  set worst_setup [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
  return [list $setup $worst_hold $worst_setup]
}

# The buffer or inverter that drives a register's clock pin (CLK) or a
# clock buffer's input (A), or {} where the driver is none of these
proc clock_driver {inst} {
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || $iterm eq ""} {
    set iterm [$inst findITerm A]
  }
  if {$iterm eq "NULL" || $iterm eq ""} {
    return {}
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    return {}
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || $driver eq ""} {
    return {}
  }
  set cell [$driver getInst]
  if {![regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
    return {}
  }
  return $cell
}

set clock_swapped 0
set clock_left {}
set hold_left {}
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000] {
  lappend hold_left [get_full_name [get_property $path endpoint]]
}
foreach endpoint $hold_left {
  if {![regexp {/} $endpoint]} {
    lappend clock_left $endpoint
    continue
  }
  set pin [get_pins [string map {[ \\[ ] \\]} $endpoint]]
  set register [sta::sta_to_db_inst [$pin instance]]
  set slack [get_property $pin slack_min]
  lassign [timing_state] setup_misses worst_hold worst_setup
  set cell $register
  for {set level 1} {$level <= $clock_levels && $slack < $hold_target} {incr level} {
    set cell [clock_driver $cell]
    if {$cell eq {}} break
    set master [$cell getMaster]
    set faster [twin $master L SL]
    if {$faster eq {}} continue
    $cell swapMaster $faster
    set new_slack [get_property $pin slack_min]
    lassign [timing_state] new_setup new_worst_hold new_worst_setup
    set state [format "endpoint %.2f -> %.2f ps, worst hold %.2f -> %.2f ps, worst setup %.2f -> %.2f ps, setup misses %d -> %d" \
      $slack $new_slack $worst_hold $new_worst_hold $worst_setup $new_worst_setup $setup_misses $new_setup]
    if {$new_slack > $slack && $new_worst_hold > $worst_hold && $new_setup <= $setup_misses \
        && ($new_worst_setup >= 0 || $new_worst_setup >= $worst_setup)} {
      puts "ECO repair: hold at $endpoint, clock buffer [$cell getName] [$master getName] -> [$faster getName]: $state"
      lappend swaps [$cell getName] [$faster getName]
      incr clock_swapped
      set slack $new_slack
      set setup_misses $new_setup
      set worst_hold $new_worst_hold
      set worst_setup $new_worst_setup
    } else {
      puts "ECO repair: hold at $endpoint, clock buffer [$cell getName] to [$faster getName] taken back: $state"
      $cell swapMaster $master
      break
    }
  }
  if {$slack < 0} {
    lappend clock_left $endpoint
  }
}
puts "ECO repair: $clock_swapped clock buffers swapped for hold"
foreach endpoint $clock_left {
  puts "ECO repair: hold left: $endpoint"
}

report_state "After the repair"
set left_hold [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000]]
set left_slew [llength [slew_violators]]
puts "ECO repair: $left_hold hold misses and $left_slew slew misses left"

set channel [open $::env(RESULTS_DIR)/5_4_final_repairs.txt w]
foreach {name master} $swaps {
  puts $channel [list $name $master]
}
close $channel

save_stage
