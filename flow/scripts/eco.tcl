# ======================================================================
# eco.tcl : Vt swaps, trunk rule, slew and hold repair applied to the
#           routed database, and the global route of what they changed
#           (the detailed route follows in eco_route.tcl)
# ======================================================================

source [file dirname [info script]]/load_extracted.tcl
load_routed 5_2_route.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set count [apply_swaps $::env(RESULTS_DIR)/5_3_eco_swaps.txt]
puts "ECO: $count cells swapped to SLVT"

# ----------------------------------------------------------------------
# Hold on the extracted wires
# ----------------------------------------------------------------------

# The swaps keep every pin, so the extraction of the swap session (made
# before the swaps) still describes every net. Extraction in this
# session would drop the router's patches, so it is read, not made.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_3_eco.spef
}
read_constraints

proc worst_hold {} {
  set worst {}
  foreach corner $::env(CORNERS) {
    set path [lindex [find_timing_paths -path_delay min -corner $corner -sort_by_slack] 0]
    if {$path eq {}} continue
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set hold_before [worst_hold]
puts "ECO: worst hold before repair [format %.1f $hold_before] ps"
report_corner_slack

# ----------------------------------------------------------------------
# Trunk rule
# ----------------------------------------------------------------------

# The trunk's wide rule may be narrower than the routed database's
# (TRUNK_RULE_WIDTH_LAYERS): the rule is narrowed to it, and the nets
# that carry it are routed again. In run P9 the doubled width on M4 and
# M5 left 27 Rect Only markers where the trunk's vias land.
# Any repair that adds, resizes or unroutes cells ends in a new detailed
# route, which on the top takes about as long as its first route
# (runs/top_route.rst 9.4). ECO_REROUTE = 0 leaves those repairs out and
# reports what they would have to do.
set reroute_allowed [expr {![info exists ::env(ECO_REROUTE)] || $::env(ECO_REROUTE)}]

set reroute {}
if {$reroute_allowed && [info exists ::env(TRUNK_RULE_WIDTH_LAYERS)]} {
  set tech [$db getTech]
  set rule [$block findNonDefaultRule clock_trunk]
  lassign [split $::env(TRUNK_RULE_WIDTH_LAYERS) :] wide_first wide_last
  set wide_min [[$tech findLayer $wide_first] getRoutingLevel]
  set wide_max [[$tech findLayer $wide_last] getRoutingLevel]
  set narrowed 0
  if {$rule ne "NULL"} {
    foreach layer [$tech getLayers] {
      set level [$layer getRoutingLevel]
      if {$level == 0 || ($level >= $wide_min && $level <= $wide_max)} continue
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule eq "NULL"} continue
      if {[$layer_rule getWidth] > [$layer getWidth]} {
        puts "ECO: trunk rule on [$layer getName] from [$layer_rule getWidth] to [$layer getWidth] dbu wide"
        $layer_rule setWidth [$layer getWidth]
        incr narrowed
      }
    }
  }
  if {$narrowed} {
    foreach net [$block getNets] {
      if {[$net getNonDefaultRule] eq $rule} {
        dict set reroute [$net getName] $net
      }
    }
  }
  puts "ECO: trunk rule narrowed on $narrowed layers, [dict size $reroute] trunk nets to route again"
}

# ----------------------------------------------------------------------
# Slew and capacitance, then hold
# ----------------------------------------------------------------------

set repair_design [expr {[info exists ::env(ECO_REPAIR_DESIGN)] && $::env(ECO_REPAIR_DESIGN)}]
if {$repair_design} {
  set_dont_use $::env(DONT_USE_CELLS)
  report_check_types -max_slew -max_capacitance -violators -digits 1 > \
    $::env(REPORTS_DIR)/5_3_eco_slew_before.rpt
  set slew_before [sta::max_slew_violation_count]
  set cap_before  [sta::max_capacitance_violation_count]
  puts "ECO: $slew_before slew and $cap_before capacitance violations on the extracted wires"
  set repair_design [expr {$slew_before + $cap_before > 0}]
}
set repair_hold [expr {$hold_before < 0}]
# Clock arrivals repaired by delay buffers (eco_clock.tcl), a level's
# choice
set repair_clock [expr {$reroute_allowed && [info exists ::env(ECO_CLOCK_REPAIR)] && $::env(ECO_CLOCK_REPAIR)}]

set needs_route 0
if {!$reroute_allowed && ($repair_design || $repair_hold)} {
  puts "ECO: ECO_REROUTE = 0, so no repair that needs a new route is made:\
    hold [format %.1f $hold_before] ps, slew repair [expr {$repair_design ? "needed" : "not needed"}]"
} elseif {!$repair_hold && !$repair_design && ![dict size $reroute] && !$repair_clock} {
  puts "ECO: hold, slew and capacitance met, no cell added"
} else {
  # Only new and resized cells are placed: every other cell that the
  # route placed is locked while the legalizer runs.
  set_dont_use $::env(DONT_USE_CELLS)
  foreach {layers adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layers $adjustment
  }
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }

  # A level may destroy every wire and route every net again from its
  # guides (ECO_ROUTE_ALL), and with that may make the global route
  # anew (ECO_NEW_GLOBAL_ROUTE); otherwise the global route is
  # incremental: only the changed nets get new guides, and every other
  # net keeps the first global route's. On P15's top, 197 clock and 788
  # hold buffers made the incremental global route stop on GRT-0232,
  # where a full one had no overflow; on P16's it passed.
  set route_all [expr {[info exists ::env(ECO_ROUTE_ALL)] && $::env(ECO_ROUTE_ALL)}]
  set new_global [expr {$route_all && [info exists ::env(ECO_NEW_GLOBAL_ROUTE)] && $::env(ECO_NEW_GLOBAL_ROUTE)}]
  if {!$new_global} {
    global_route -start_incremental
  }
  if {$repair_clock} {
    source [file dirname [info script]]/eco_clock.tcl
    eco_clock::repair
    puts "After the clock repair"
    report_corner_slack
  }
  if {$repair_design} {
    repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN_PCT) \
      -cap_margin $::env(REPAIR_SLEW_MARGIN_PCT)
  }
  # The new route moves hold from the figures of this repair, so a level
  # may repair it with a margin of its own (ECO_HOLD_MARGIN_PS). Since
  # this branch routes again in any case, hold is repaired whenever it
  # is below that margin.
  set hold_margin $::env(HOLD_MARGIN_PS)
  if {[info exists ::env(ECO_HOLD_MARGIN_PS)] && $::env(ECO_HOLD_MARGIN_PS) ne ""} {
    set hold_margin $::env(ECO_HOLD_MARGIN_PS)
  }
  set repair_hold [expr {[worst_hold] < $hold_margin}]
  if {$repair_hold} {
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 2
  }

  # New cells, and cells whose master changed to another outline, move;
  # a Vt twin keeps its outline and stays.
  set locked {}
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set changed 1
    if {[dict exists $before $name]} {
      set old [$db findMaster [dict get $before $name]]
      set new [$inst getMaster]
      set changed [expr {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]}]
    }
    if {$changed} {
      incr moved
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # A new cell beside a macro may have no free site within the
  # legalizer's default reach (500 sites, 100 rows). On P16's top the
  # hold buffers of din[320] to din[345] were put at their ports on the
  # west edge, over the SRAM column, and 32 of them had none. The
  # legalizer then runs again with a reach as wide as the widest macro;
  # it moves each cell to the nearest free site.
  if {[catch {detailed_placement} message]} {
    set widest 0
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set widest [expr {max($widest, [[$inst getMaster] getWidth])}]
      }
    }
    set reach [expr {int(ceil(double($widest) / [$block getDbUnitsPerMicron])) + 10}]
    puts "ECO: detailed placement failed ($message); again with a reach of $reach um"
    detailed_placement -max_displacement [list $reach $reach]
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Every net on a new or resized cell lost or gained pins or moved: its
  # wires go, and the incremental global route gives it new guides.
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      incr added
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
      incr resized
    } else {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      dict set reroute [$net getName] $net
    }
  }
  # Signal nets named in the detailed route's markers are routed again
  # too, so that the router can clear them (run P12 left 10 markers).
  set markers $::env(REPORTS_DIR)/5_2_route_drc.rpt
  if {[file exists $markers]} {
    set channel [open $markers]
    set marked 0
    foreach name [regexp -all -inline {net:(\S+)} [read $channel]] {
      if {[string match net:* $name]} continue
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [dict exists $reroute $name]} continue
      dict set reroute $name $net
      incr marked
    }
    close $channel
    puts "ECO: $marked nets of the route's markers to route again"
  } else {
    puts "ECO: no marker report from the detailed route ($markers)"
  }
  # A level may route every net again from the guides
  # (ECO_ROUTE_ALL). On the top the incremental detailed route sweeps
  # the whole die in each iteration anyway, and it stops on pins without
  # an access point (DRT-1231) on nets that the ECO had not touched:
  # twice in run P12f's third iteration, and in P16's at the start of
  # the third iteration in each of its three attempts, each time on
  # other pins. P12g's ECO route and P16's first route, which routed
  # every net, met no such pin.
  set changed [dict size $reroute]
  if {$route_all} {
    foreach net [$block getNets] {
      if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        dict set reroute [$net getName] $net
      }
    }
    puts "ECO: every routed signal and clock net is routed again"
  }
  foreach net [dict values $reroute] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: $added cells added, $resized resized, $moved placed again, [dict size $reroute] nets rerouted"
  # An incremental global route keeps the first route's layers for the
  # nets it does not route again. A new one assigns layers as the
  # global route stage does: with
  # GRT_RESISTANCE_AWARE the nets of the worst paths go on the upper
  # layers. P15's ECO route, made without it, slowed the long nets from
  # the tiles' out_valid to the output stage's clock gate by 110 ps at
  # SS: that path went from +22.5 ps on the first route's extraction to
  # -67.2 ps at sign-off.
  if {$new_global} {
    set route_options {}
    if {[info exists ::env(GRT_RESISTANCE_AWARE)] && $::env(GRT_RESISTANCE_AWARE)} {
      lappend route_options -resistance_aware
    }
    global_route -congestion_report_file $::env(REPORTS_DIR)/5_3_eco_congestion.rpt {*}$route_options
  } else {
    global_route -end_incremental
  }

  set needs_route 1

  # A full global route is timed on its own parasitics, as the first
  # global route stage is, so that a route that would miss can be seen
  # before the detailed route (eco_route.tcl) starts. Nothing is
  # repaired here. An incremental global route gives parasitics only to
  # the nets it routed again; the kept nets have no estimate, so the
  # timer would read them without wires (on P16's top a register mean
  # of 422.5 ps at SS). No figure is printed then: the route's timing is
  # read on the extraction after the detailed route.
  if {$new_global} {
    estimate_parasitics -global_routing
    puts "On the ECO's global route"
    report_corner_slack
    if {$repair_clock} {
      eco_clock::report_ports
    }
  } else {
    puts "ECO: incremental global route: new guides for the $changed changed nets, the first route's for the others; no timing estimate here (the other nets have no global-route parasitics), timing is read after the detailed route"
  }
}

# The detailed route runs in a stage of its own (eco_route.tcl), which
# reads whether this stage left nets to route.
set channel [open $::env(RESULTS_DIR)/$::env(STAGE_OUTPUT)_route.txt w]
puts $channel $needs_route
close $channel
puts "ECO: detailed route [expr {$needs_route ? "needed" : "not needed"}]"

save_stage
