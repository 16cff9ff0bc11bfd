source $::env(PROJECT_DIR)/flow/scripts/load.tcl
load_stage gates_hung.odb 1
set_wire_rc -clock -layer M5
estimate_parasitics -placement
source $::env(PROJECT_DIR)/flow/ptc/clock_arrivals.tcl
source $::env(PROJECT_DIR)/flow/ptc/clock_reach.tcl
set block [ord::get_db_block]
set spine_net [[[$block findInst clk_trunk_spine] findITerm Y] getNet]
# Trial (runs/trials/gate_tree): balance of the gates hung on register
# leaves. The ungated leaves take the gated registers' mean lag in delay
# buffers, and each gate still early by a step takes its own.
proc gate_regs {gate} {
  set regs {}
  set pending [list [[$gate findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {$net eq "NULL"} continue
    foreach it [$net getITerms] {
      if {![$it isInputSignal]} continue
      set m [[[$it getInst] getMaster] getName]
      if {[regexp {^BUF} $m]} { lappend pending [[[$it getInst] findITerm Y] getNet] } elseif {[regexp {^(SDF|DFF)} $m]} { lappend regs $it }
    }
  }
  return $regs
}
proc pin_arr {inst pin} {
  set p [get_pins "[$inst getName]/$pin"]
  set t [::clock_arrival::at_vertex [lindex [$p vertices] 0] rise]
  return [expr {[dict get $t clk slow] * 1e12}]
}
proc gate_report {label} {
  set ungated {}
  foreach leaf [dict get [leaf_buffers] {port:clk register}] { foreach p [register_clock_pins $leaf] { lappend ungated $p } }
  estimate_parasitics -placement
  set target [mean_arrival_ps $ungated slow]
  set all [mean_clock_arrival clk slow]
  set worst 0; set best 0; set n 0; set sum 0.0
  foreach g $::all_gates {
    set regs [gate_regs $g]
    if {![llength $regs]} continue
    set late [expr {[mean_arrival_ps $regs slow] - $target}]
    set worst [expr {max($worst,$late)}]; set best [expr {min($best,$late)}]
    set sum [expr {$sum + abs($late)}]; incr n
  }
  puts [format "%s: ungated mean %.1f ps, all registers %.1f ps, gates %d, late %+.1f to %+.1f ps, mean |error| %.1f ps" $label $target $all $n $best $worst [expr {$sum/$n}]]
  return $target
}
proc um_to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc global_connect_inst {inst} {
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {$name eq "VDD"} {
      $iterm connect [[ord::get_db_block] findNet VDD]
      $iterm setSpecial
    } elseif {$name eq "VSS"} {
      $iterm connect [[ord::get_db_block] findNet VSS]
      $iterm setSpecial
    }
  }
}

# ----------------------------------------------------------------------
# Buffers placed by hand
# ----------------------------------------------------------------------

# A buffer at (x, y) in um from in_net to a new net, marked as clock.
proc place_buffer {name master_name x y in_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  set out_net [odb::dbNet_create $block ${name}_net]
  $out_net setSigType CLOCK
  [$inst findITerm A] connect $in_net
  [$inst findITerm Y] connect $out_net
  $inst setLocation [um_to_dbu $x] [um_to_dbu $y]
  $inst setPlacementStatus PLACED
  global_connect_inst $inst
  return $inst
}

proc out_net {inst} {
  return [[$inst findITerm Y] getNet]
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "no location for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set d [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double($x) / $d}] [expr {double($y) / $d}]]
}

# One delay buffer ahead of inst, at the same place: the buffer takes
# inst's input net and inst then hangs on the buffer's own net.
set delay_count 0
proc delay_ahead {inst} {
  global delay_count
  set input [[$inst findITerm A] getNet]
  lassign [$inst getLocation] x y
  set d [[ord::get_db_block] getDbUnitsPerMicron]
  set buffer [place_buffer clk_delay_$delay_count $::env(TREE_DELAY_BUFFER) \
    [expr {double($x) / $d}] [expr {double($y) / $d}] $input]
  incr delay_count
  [$inst findITerm A] disconnect
  [$inst findITerm A] connect [out_net $buffer]
  return $buffer
}


set all_gates {}
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
  set n [[$inst findITerm CLK] getNet]
  if {$n eq "NULL"} continue
  if {[clock_source $n] eq "port:clk"} { lappend all_gates $inst }
}
puts "Gates under the clk port: [llength $all_gates]"
set target [gate_report "Gates on leaves"]
# gated registers' mean lateness
set gated {}
foreach g $all_gates { foreach p [gate_regs $g] { lappend gated $p } }
set lag [expr {[mean_arrival_ps $gated slow] - $target}]
set count [expr {round($lag / $::env(TREE_DELAY_STEP_PS))}]
puts [format "Gated registers %.1f ps after the ungated ones: %d delay buffers ahead of each register-only leaf" $lag $count]
set padded 0
foreach leaf [dict get [leaf_buffers] {port:clk register}] {
  set only 1
  foreach it [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$it isInputSignal] && [regexp {^ICG} [[[$it getInst] getMaster] getName]]} { set only 0 }
  }
  if {!$only} continue
  set top $leaf
  for {set k 0} {$k < $count} {incr k} { set top [delay_ahead $top] }
  incr padded
}
puts "Leaves padded: $padded"
gate_report "After padding"

# v3: each gate early by more than the tolerance gets delay buffers ahead of its clock pin
set target_now [gate_report "Before gate padding"]
set gate_delays 0
set gi 0
foreach g $all_gates {
  set regs [gate_regs $g]
  if {![llength $regs]} continue
  set late [expr {[mean_arrival_ps $regs slow] - $target_now}]
  set n [expr {int(floor((-$late) / $::env(TREE_DELAY_STEP_PS)))}]
  if {$n < 1} continue
  set ck [$g findITerm CLK]
  lassign [$g getLocation] x y
  for {set k 0} {$k < $n} {incr k} {
    set buf [place_buffer gate_delay_$gi $::env(TREE_DELAY_BUFFER) [expr {$x/1000.0}] [expr {$y/1000.0}] [$ck getNet]]
    incr gi
    $ck disconnect
    $ck connect [out_net $buf]
  }
  incr gate_delays $n
}
puts "Gate delay buffers: $gate_delays"
gate_report "After gate padding"
# distribution of all clk register arrivals
set arr {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set p [get_pins "[$inst getName]/CLK"]
  set t [::clock_arrival::at_vertex [lindex [$p vertices] 0] rise]
  if {[dict exists $t clk slow]} { lappend arr [expr {[dict get $t clk slow]*1e12}] }
}
set arr [lsort -real $arr]
set n [llength $arr]
set sum 0.0; foreach v $arr { set sum [expr {$sum+$v}] }
set mean [expr {$sum/$n}]
set sq 0.0; foreach v $arr { set sq [expr {$sq+($v-$mean)**2}] }
puts [format "clk registers %d: mean %.1f, sd %.1f, min %.1f, 5%% %.1f, 95%% %.1f, max %.1f ps" $n $mean [expr {sqrt($sq/$n)}] [lindex $arr 0] [lindex $arr [expr {$n/20}]] [lindex $arr [expr {$n*19/20}]] [lindex $arr end]]

write_db $::env(RESULTS_DIR)/balance.odb
