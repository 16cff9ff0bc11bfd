# ======================================================================
# view_arcs.tcl : timing views whose delay arcs are nominal
# ======================================================================

# write_timing_model writes one delay arc for each output, from the late
# arrival under the session's derates, and keeps the SDC's output load
# inside it. The level above derates that arc again with its own
# 5% on-chip variation, so a view written under the SDC's derates gave
# the fast corner's hold the late arrival (9.0 ps too late at a tile
# output) and the slow corner's setup the derate twice; the 4 fF load
# was counted once more by the real load above (5.3 ps). Flat timing
# read the difference as a hold miss across the tile boundary.
#
# A view is therefore written twice in one session with one corner
# loaded: once under the SDC's derates and once with the global derates
# at 1.0. The merged view takes the delay arcs (clock to output,
# combinational) from the nominal model, so that the level above derates
# them once, early for hold and late for setup, as flat timing does. It
# keeps the constraint arcs (setup and hold at inputs) and the clock
# tree paths from the derated model, because the level above does not
# derate timing checks. Output loads are kept out while the SDC is read.
#
# The model's arc is the maximum arrival even with the derates at 1.0,
# and at FF a tile output's minimum arrival lies about 10 ps below it
# (the library's pin capacitance ranges, through the block's clock
# tree). Views that judge hold (fast and typical) therefore take each
# output's clock-edge arcs shifted by the output's minimum less maximum
# arrival, for each edge, read in the same session at derates of 1.0;
# the slow view keeps the maximum, since it judges setup, and its hold
# across the boundary is judged flat.

# Output loads: set_load on output ports is dropped while the SDC is
# read; a load on any other object is kept.
proc view_drop_output_loads {} {
  rename set_load set_load_on_all
  proc set_load {args} {
    set kept {}
    foreach object [lindex $args end] {
      if {[get_property $object direction] ne "output"} {
        lappend kept $object
      }
    }
    if {[llength $kept] > 0} {
      set_load_on_all {*}[lrange $args 0 end-1] $kept
    }
  }
}

# Timing groups of a Liberty text: a list of {first last pin type
# related} with line indices, the pin being the innermost pin() around.
proc view_timing_groups {lines} {
  set groups {}
  set pin ""
  set n [llength $lines]
  for {set i 0} {$i < $n} {incr i} {
    set line [lindex $lines $i]
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      set pin $name
    }
    if {![regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
      continue
    }
    set depth 0
    set type ""
    set related ""
    for {set j $i} {$j < $n} {incr j} {
      set text [lindex $lines $j]
      regexp {timing_type\s*:\s*([a-z_]+)} $text -> type
      regexp {related_pin\s*:\s*"([^"]+)"} $text -> related
      incr depth [expr {[llength [split $text "\{"]] - 1}]
      incr depth [expr {1 - [llength [split $text "\}"]]}]
      if {$depth == 0} {
        break
      }
    }
    if {$depth != 0} {
      error "view_arcs: unterminated timing group at line [expr {$i + 1}]"
    }
    if {$type eq ""} {
      error "view_arcs: timing group without timing_type at line [expr {$i + 1}]"
    }
    lappend groups [list $i $j $pin $type $related]
    set i $j
  }
  return $groups
}

# Lines of a Liberty text; a text whose braces do not balance (a
# truncated model) stops the view.
proc view_read_lines {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  set open_count  [expr {[llength [split $text "\{"]] - 1}]
  set close_count [expr {[llength [split $text "\}"]] - 1}]
  if {$open_count == 0 || $open_count != $close_count} {
    error "view_arcs: $path has $open_count opening and $close_count closing braces"
  }
  return [split [string trimright $text "\n"] "\n"]
}

# Arrival at an output port for one edge and one analysis, parsed from
# the full path report; a port without a path stops the view.
proc view_port_arrival {port edge delay} {
  # The body runs in the redirect's own scope: pass it substituted.
  sta::with_output_to_variable text [list report_checks \
    -${edge}_to [get_ports $port] -path_delay $delay \
    -unconstrained -format full -digits 4]
  if {![regexp {\n\s*(-?[0-9.]+)\s+data arrival time} $text -> arrival]} {
    error "view_arcs: no $delay $edge path to output $port"
  }
  return $arrival
}

# Outputs with a clock-edge arc in a model. Constant outputs have none.
proc view_clock_edge_pins {model} {
  set pins {}
  foreach group [view_timing_groups [view_read_lines $model]] {
    lassign $group first last pin type related
    if {$type in {rising_edge falling_edge} && $pin ni $pins} {
      lappend pins $pin
    }
  }
  return $pins
}

# Minimum less maximum arrival of each given output and edge, as a dict
# port -> {rise offset fall offset}.
proc view_output_offsets {names} {
  set offsets [dict create]
  foreach name $names {
    set entry {}
    foreach edge {rise fall} {
      set minimum [view_port_arrival $name $edge min]
      set maximum [view_port_arrival $name $edge max]
      lappend entry $edge [expr {$minimum - $maximum}]
    }
    dict set offsets $name $entry
  }
  return $offsets
}

# Shift the numbers of the values() lines inside cell_rise and cell_fall
# groups of one timing group's lines.
proc view_shift_group {group_lines rise fall} {
  set out {}
  set table ""
  foreach line $group_lines {
    if {[regexp {^\s*(cell_rise|cell_fall)\s*\(} $line -> name]} {
      set table $name
    } elseif {[regexp {^\s*[a-z_]+\s*\(} $line] && ![regexp {^\s*(values|index_[0-9])\s*\(} $line]} {
      set table ""
    }
    if {$table ne "" && [regexp {^(\s*values\s*\()(.*)(\)\s*;?\s*)$} $line -> head body tail]} {
      set offset [expr {$table eq "cell_rise" ? $rise : $fall}]
      set shifted {}
      foreach field [split $body ","] {
        if {![regexp {^(\s*"?\s*)(-?[0-9.eE+-]+)(\s*"?\s*)$} $field -> pre number post]} {
          error "view_arcs: unparsed table entry '$field'"
        }
        lappend shifted "$pre[format %.5f [expr {$number + $offset}]]$post"
      }
      set line "$head[join $shifted ,]$tail"
    }
    lappend out $line
  }
  return $out
}

# Merge: the constraint model's text with the delay groups of the
# nominal model. Both must hold the same groups in the same order;
# anything else stops the view.
proc view_merge_arcs {derated nominal merged {offsets {}}} {
  set constraint_lines [view_read_lines $derated]
  set delay_lines      [view_read_lines $nominal]
  set constraint_groups [view_timing_groups $constraint_lines]
  set delay_groups      [view_timing_groups $delay_lines]
  if {[llength $constraint_groups] != [llength $delay_groups]} {
    error "view_arcs: $derated has [llength $constraint_groups] timing groups,\
      $nominal has [llength $delay_groups]"
  }
  set delay_types {rising_edge falling_edge combinational combinational_rise
    combinational_fall three_state_enable three_state_disable}
  set out {}
  set next 0
  set replaced 0
  set shifted 0
  foreach c $constraint_groups d $delay_groups {
    lassign $c c_first c_last c_pin c_type c_related
    lassign $d d_first d_last d_pin d_type d_related
    if {$c_pin ne $d_pin || $c_type ne $d_type || $c_related ne $d_related} {
      error "view_arcs: timing groups differ: $c_pin $c_type $c_related\
        (line [expr {$c_first + 1}]) against $d_pin $d_type $d_related"
    }
    if {$c_type ni $delay_types} {
      continue
    }
    lappend out {*}[lrange $constraint_lines $next [expr {$c_first - 1}]]
    set group [lrange $delay_lines $d_first $d_last]
    if {[dict size $offsets] > 0 && $c_type in {rising_edge falling_edge}} {
      if {![dict exists $offsets $c_pin]} {
        error "view_arcs: no arrival offset for output $c_pin"
      }
      set entry [dict get $offsets $c_pin]
      set group [view_shift_group $group [dict get $entry rise] [dict get $entry fall]]
      incr shifted
    }
    lappend out {*}$group
    set next [expr {$c_last + 1}]
    incr replaced
  }
  lappend out {*}[lrange $constraint_lines $next end]
  if {$replaced == 0} {
    error "view_arcs: no delay arc in $nominal"
  }
  if {[dict size $offsets] > 0 && $shifted == 0} {
    error "view_arcs: no clock-edge arc in $nominal to shift"
  }
  set note "Delay arcs written with the global derates at 1.0"
  if {$shifted > 0} {
    append note ", clock-edge arcs at the minimum arrival"
  }
  set channel [open $merged w]
  puts $channel "/* $note; constraint arcs and clock tree paths under the\
    SDC's derates. Generated by flow/scripts/view_arcs.tcl. */"
  puts $channel [join $out "\n"]
  close $channel
  return $replaced
}

# Write the view of the loaded design and corner to path. Corners in
# min_corners get clock-edge arcs at the minimum arrival.
proc view_write {design corner path {min_corners {fast typical}}} {
  set derated $path.derated
  set nominal $path.nominal
  write_timing_model -library_name ${design}_$corner -cell_name $design $derated
  foreach edge {-early -late} {
    foreach kind {-cell_delay -net_delay} {
      set_timing_derate $edge $kind 1.0
    }
  }
  write_timing_model -library_name ${design}_$corner -cell_name $design $nominal
  set offsets [dict create]
  if {$corner in $min_corners} {
    set offsets [view_output_offsets [view_clock_edge_pins $nominal]]
    set spread {}
    dict for {port entry} $offsets {
      lappend spread [dict get $entry rise] [dict get $entry fall]
    }
    set spread [lsort -real $spread]
    puts [format "view_arcs: minimum less maximum arrival at %d outputs: %.2f to %.2f ps" \
      [dict size $offsets] [lindex $spread 0] [lindex $spread end]]
  }
  set replaced [view_merge_arcs $derated $nominal $path $offsets]
  file delete $derated $nominal
  puts "view_arcs: $path: $replaced delay arcs nominal"
}
