# ======================================================================
# view_arcs_check.tcl : self-check of the timing views' arc merge
# ======================================================================

# usage: tclsh scripts/view_arcs_check.tcl [view_arcs.tcl]
# Merges small Liberty texts with flow/scripts/view_arcs.tcl and checks
# that delay arcs come from the nominal model, shifted by the given
# offsets in cell_rise and cell_fall only, that constraint arcs stay the
# derated model's, and that every malformed input stops the merge.
# Ends with VIEW ARCS PASS or VIEW ARCS FAIL.

set script [expr {$argc > 0 ? [lindex $argv 0] : "flow/scripts/view_arcs.tcl"}]
if {[catch {source $script} message]} {
  puts "FAIL  cannot source $script: $message"
  puts "VIEW ARCS FAIL"
  exit 1
}

set folder [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] \
  view_arcs_check.[pid]]
file mkdir $folder
set failures 0

proc fail {text} {
  puts "FAIL  $text"
  incr ::failures
}

proc write_text {name text} {
  set path [file join $::folder $name]
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
  return $path
}

# A small model: one input with setup and hold, one output with its
# clock-edge arc. The constraint and delay numbers are given.
proc model {setup hold rise fall rise_tran} {
  return [string map [list @S $setup @H $hold @R $rise @F $fall @T $rise_tran] {library (m) {
  cell (m) {
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("100.0");
        }
      }
    }
    pin("d") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("@S");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("@H");
        }
      }
    }
    pin("q[0]") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.0, 2.0");
          values("@R");
        }
        rise_transition(template_1) {
          index_1("1.0, 2.0");
          values("@T");
        }
        cell_fall(template_1) {
          index_1("1.0, 2.0");
          values("@F");
        }
      }
    }
  }
}
}]
}

proc values_of {text pin group} {
  set at [string first "pin(\"$pin\")" $text]
  set at [string first "$group" $text $at]
  set at [string first "values(" $text $at]
  set end [string first ")" $text $at]
  return [string range $text [expr {$at + 8}] [expr {$end - 2}]]
}

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# ----------------------------------------------------------------------
# Good input
# ----------------------------------------------------------------------

set derated [write_text derated.lib [model 11.0 22.0 "200.0,210.0" "205.0,215.0" "7.0,9.0"]]
set nominal [write_text nominal.lib [model 13.0 24.0 "190.0,200.0" "195.0,205.0" "6.0,8.0"]]
set merged  [file join $folder merged.lib]

if {[catch {view_merge_arcs $derated $nominal $merged} count]} {
  fail "nominal merge stopped: $count"
} else {
  set text [read_text $merged]
  if {$count != 1} { fail "nominal merge replaced $count arcs, not 1" }
  if {[values_of $text q\[0\] cell_rise] ne "190.0,200.0"} { fail "cell_rise not the nominal model's" }
  if {[values_of $text d setup_rising] ne "11.0"} { fail "setup constraint not the derated model's" }
  if {[values_of $text d hold_rising] ne "22.0"} { fail "hold constraint not the derated model's" }
  if {[values_of $text clk min_clock_tree_path] ne "100.0"} { fail "clock tree path changed" }
}

set offsets [dict create {q[0]} {rise -10.0 fall -2.5}]
if {[catch {view_merge_arcs $derated $nominal $merged $offsets} count]} {
  fail "shifted merge stopped: $count"
} else {
  set text [read_text $merged]
  if {[values_of $text q\[0\] cell_rise] ne "180.00000,190.00000"} { fail "cell_rise not shifted by -10: [values_of $text q\[0\] cell_rise]" }
  if {[values_of $text q\[0\] cell_fall] ne "192.50000,202.50000"} { fail "cell_fall not shifted by -2.5: [values_of $text q\[0\] cell_fall]" }
  if {[values_of $text q\[0\] rise_transition] ne "6.0,8.0"} { fail "transition shifted: [values_of $text q\[0\] rise_transition]" }
  if {[values_of $text d hold_rising] ne "22.0"} { fail "hold constraint shifted" }
}

# ----------------------------------------------------------------------
# Bad inputs: each must stop the merge
# ----------------------------------------------------------------------

proc must_stop {name derated_text nominal_text offsets} {
  set derated [write_text $name.derated.lib $derated_text]
  set nominal [write_text $name.nominal.lib $nominal_text]
  if {![catch {view_merge_arcs $derated $nominal [file join $::folder $name.lib] $offsets} message]} {
    fail "$name: merge did not stop"
  } elseif {![string match "view_arcs:*" $message]} {
    fail "$name: merge stopped with an unexpected message: $message"
  } else {
    puts "stops  $name: $message"
  }
}

set good [model 11.0 22.0 "200.0,210.0" "205.0,215.0" "7.0,9.0"]
must_stop groups_differ $good [string map {setup_rising hold_falling} $good] {}
must_stop pin_renamed $good [string map {q\[0\] q\[1\]} $good] {}
must_stop group_missing $good [regsub {timing\(\) \{\s*related_pin : "clk";\s*timing_type : hold_rising;[^\}]*\}\s*\}} $good ""] {}
must_stop no_delay_arc [string map {rising_edge setup_falling} $good] [string map {rising_edge setup_falling} $good] {}
must_stop unterminated $good [string range $good 0 end-8] {}
must_stop no_type $good [string map {"timing_type : rising_edge;" ""} $good] {}
must_stop no_offset $good $good [dict create other {rise 0 fall 0}]
must_stop bad_entry $good [string map {"190.0,200.0" "190.0,n/a"} [model 13.0 24.0 "190.0,200.0" "195.0,205.0" "6.0,8.0"]] $offsets

file delete -force $folder
if {$failures > 0} {
  puts "VIEW ARCS FAIL"
  exit 1
}
puts "VIEW ARCS PASS"
