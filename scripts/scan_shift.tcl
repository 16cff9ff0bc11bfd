# ======================================================================
# scan_shift.tcl : netlist and traced chains for scan shift
# ======================================================================

# usage: LEVEL=ptc_tile DESIGN=placed.odb OUT=folder \
#          [TILE_CHAINS=ptc_tile_chains.txt TILE_LEF=ptc_tile.lef] \
#          openroad -no_init -no_splash -exit scripts/scan_shift.tcl

proc fail {text} {
  puts "FAIL  $text"
  exit 1
}

foreach name {LEVEL DESIGN OUT} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
set level  $::env(LEVEL)
set design $::env(DESIGN)
set out    $::env(OUT)

switch $level {
  ptc_tile { set chains 4 }
  ptc      { set chains 17 }
  default  { fail "unknown level $level" }
}

# ----------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------

if {![file readable $design]} {
  fail "cannot read $design"
}

if {[string match *.odb $design]} {
  if {[catch {read_db $design} message]} {
    fail "cannot read $design: $message"
  }
} else {
  set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
  set lefs [list $lef_dir/asap7_tech_1x_201209.lef]
  foreach flavour {R L SL} {
    lappend lefs $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  if {$level eq "ptc"} {
    if {![info exists ::env(TILE_LEF)]} {
      fail "TILE_LEF is not set for a top-level netlist"
    }
    lappend lefs $lef_dir/fakeram7_64x256.lef $::env(TILE_LEF)
  }
  foreach lef $lefs {
    if {![file readable $lef]} {
      fail "cannot read $lef"
    }
    read_lef $lef
  }
  if {[catch {read_verilog $design; link_design $level} message]} {
    fail "cannot link $design: $message"
  }
}

set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  fail "$design does not hold $level"
}

# ----------------------------------------------------------------------
# Netlist for simulation
# ----------------------------------------------------------------------

# Tap and filler cells have no Verilog model, so empty modules of their
# masters are written beside the netlist.
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      set signal 1
    }
  }
  if {!$signal && [lsearch -exact $physical [$master getName]] < 0} {
    lappend physical [$master getName]
  }
}

file mkdir $out
write_verilog $out/$level.v
set stubs [open $out/${level}_physical.v w]
foreach name $physical {
  puts $stubs "module $name (); endmodule"
}
close $stubs

# ----------------------------------------------------------------------
# Tile chains at the top
# ----------------------------------------------------------------------

set tile_length {}
set tile_inverted {}
if {$level eq "ptc"} {
  if {![info exists ::env(TILE_CHAINS)] || ![file readable $::env(TILE_CHAINS)]} {
    fail "no traced tile chains for the top"
  }
  set listing [open $::env(TILE_CHAINS)]
  while {[gets $listing line] >= 0} {
    if {![regexp {^(\d+) (\d+) ([01])$} $line -> chain length inverted]} {
      fail "unparsed line in $::env(TILE_CHAINS): $line"
    }
    dict set tile_length $chain $length
    dict set tile_inverted $chain $inverted
  }
  close $listing
  if {[dict size $tile_length] != 4} {
    fail "$::env(TILE_CHAINS) lists [dict size $tile_length] tile chains, not 4"
  }
}

# ----------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------

# Scan loads of a net: SI pins, tile scan inputs and scan output ports,
# reached directly or through buffers and inverters that placement may
# have put on the way. Each entry is {kind object inversions}.
proc scan_loads {net inversions depth} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend loads [list port $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SI"} {
      lappend loads [list flop $inst $inversions]
    } elseif {$master eq "ptc_tile" && [string match scan_in* $pin]} {
      lappend loads [list tile $iterm $inversions]
    } elseif {$depth < 100 && [regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      set step [expr {[string match INV* $master] ? 1 : 0}]
      lappend loads {*}[scan_loads $output [expr {$inversions + $step}] [expr {$depth + 1}]]
    }
  }
  return $loads
}

set on_chain [dict create]
set table [open $out/${level}_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is missing or open"
  }

  set net        [$port getNet]
  set length     0
  set own        0
  set inversions 0
  set segments   {}
  while 1 {
    set loads [scan_loads $net 0 0]
    if {[llength $loads] != 1} {
      fail "chain $chain: [llength $loads] scan loads on net [$net getName] after $length flip-flops"
    }
    lassign [lindex $loads 0] kind object step
    incr inversions $step

    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        fail "chain $chain: scan_in\[$chain\] reaches [$object getName]"
      }
      break
    }

    if {$kind eq "tile"} {
      if {![regexp {scan_in\[(\d)\]} [[$object getMTerm] getName] -> tile_chain]} {
        fail "chain $chain: unexpected tile pin [[$object getMTerm] getName]"
      }
      set tile [$object getInst]
      incr length     [dict get $tile_length $tile_chain]
      incr inversions [dict get $tile_inverted $tile_chain]
      lappend segments "[$tile getName]/$tile_chain"
      set exit [$tile findITerm "scan_out\[$tile_chain\]"]
      if {$exit eq "NULL" || [$exit getNet] eq "NULL"} {
        fail "chain $chain: scan_out\[$tile_chain\] of [$tile getName] is open"
      }
      set net [$exit getNet]
      continue
    }

    if {[dict exists $on_chain [$object getName]]} {
      fail "chain $chain: [$object getName] is reached twice"
    }
    dict set on_chain [$object getName] $chain
    incr length
    incr own
    incr inversions
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail "chain $chain: QN of [$object getName] is open"
    }
  }

  if {$length == 0} {
    fail "chain $chain holds no flip-flop"
  }
  set inverted [expr {$inversions % 2}]
  puts $table "$chain $length $inverted"
  puts [format "Chain %2d: %5d flip-flops (%d own%s), %s" $chain $length $own \
    [expr {[llength $segments] ? ", through [join $segments {, }]" : ""}] \
    [expr {$inverted ? "inverted" : "not inverted"}]]
}
close $table

# ----------------------------------------------------------------------
# Flip-flops off every chain
# ----------------------------------------------------------------------

set scan_flops 0
set missing {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(SDF|DFF|DHL|DLL)} $master]} continue
  incr scan_flops
  if {![dict exists $on_chain [$inst getName]]} {
    lappend missing "[$inst getName] ($master)"
  }
}
if {[llength $missing]} {
  fail "[llength $missing] of $scan_flops flip-flops are on no chain, first [lindex $missing 0]"
}
puts "Traced all $scan_flops flip-flops of $level on $chains chains"

# ----------------------------------------------------------------------
# Clock of every flip-flop and tile
# ----------------------------------------------------------------------

# An open clock pin reads unknown in simulation, and so does every later
# flip-flop of its chain. Each clock is walked back through buffers,
# inverters and clock gates to a port, so that such a pin is named here.
set clocked [dict create]
set clock_pins 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF|DHL|DLL)} $master]} {
    set pin CLK
  } elseif {$master eq "ptc_tile"} {
    set pin clk
  } else {
    continue
  }
  incr clock_pins
  set from "[$inst getName]/$pin"
  set net  [[$inst findITerm $pin] getNet]
  set path {}
  while 1 {
    if {$net eq "NULL"} {
      fail "clock of [$inst getName]: $from is open"
    }
    if {[dict exists $clocked [$net getName]]} break
    lappend path [$net getName]
    if {[llength [$net getBTerms]]} break
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      fail "clock of [$inst getName]: net [$net getName] has no driver"
    }
    set source [$driver getInst]
    set source_master [[$source getMaster] getName]
    if {[string match ICG* $source_master]} {
      set pin CLK
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $source_master]} {
      set pin A
    } else {
      fail "clock of [$inst getName]: net [$net getName] is driven by $source_master"
    }
    set from "[$source getName]/$pin"
    set net  [[$source findITerm $pin] getNet]
  }
  foreach name $path {
    dict set clocked $name 1
  }
}
puts "Clock of all $clock_pins flip-flops and tiles reaches a port"
