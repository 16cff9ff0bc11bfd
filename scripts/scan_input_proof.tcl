# ======================================================================
# scan_input_proof.tcl : tile scan inputs reach only SI pins
# ======================================================================

# With scan_en at 0 every scan flip-flop takes D. A scan input whose net
# reaches nothing but SI pins, through buffers and inverters, of scan
# flip-flops whose SE is scan_en through buffers alone therefore has no
# path in functional mode. The top's SDC relies on this for its setup
# false path from scan_in[0:15] to the tiles' scan inputs.

set database $::env(DATABASE)
set pattern  [expr {[info exists ::env(PORTS)] ? $::env(PORTS) : "scan_in*"}]

read_db $database
set block [ord::get_db_block]
set failures 0

proc fail {text} {
  puts "FAIL  $text"
  incr ::failures
}

proc repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# The port that drives a net through buffers alone, or "" if none does
proc source_port {net} {
  while 1 {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq {}} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
}

# ----------------------------------------------------------------------
# Trace each scan input
# ----------------------------------------------------------------------

set ports {}
foreach bterm [$block getBTerms] {
  if {[string match $pattern [$bterm getName]] && [$bterm getIoType] eq "INPUT"} {
    lappend ports $bterm
  }
}
if {![llength $ports]} {
  fail "no input port of [$block getName] matches $pattern"
}

foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $ports] {
  set name [$bterm getName]
  set net  [$bterm getNet]
  if {$net eq "NULL"} {
    fail "$name drives nothing"
    continue
  }

  set pending  [list $net]
  set seen     [dict create]
  set buffers  0
  set flops    0
  set wrong    {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {[llength [$net getBTerms]] && $net ne [$bterm getNet]} {
      lappend wrong "port [[lindex [$net getBTerms] 0] getName]"
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[repeater $inst]} {
        incr buffers
        lappend pending [[$inst findITerm Y] getNet]
        continue
      }
      if {![string match SDFH* $master] || [[$iterm getMTerm] getName] ne "SI"} {
        lappend wrong "[$inst getName]/[[$iterm getMTerm] getName] ($master)"
        continue
      }
      set enable [[$inst findITerm SE] getNet]
      if {$enable eq "NULL" || [source_port $enable] ne "scan_en"} {
        lappend wrong "[$inst getName]/SE not driven by scan_en through buffers"
        continue
      }
      incr flops
    }
  }

  if {[llength $wrong]} {
    fail "$name reaches [llength $wrong] loads other than SI pins enabled by scan_en: [lrange $wrong 0 4]"
  } elseif {$flops == 0} {
    fail "$name reaches no scan flip-flop"
  } else {
    puts [format "ok    %-14s %d SI pin(s) through %d buffer(s), SE from scan_en" $name $flops $buffers]
  }
}

if {$failures} {
  puts "PROOF FAIL ($failures)"
  exit 1
}
puts "PROOF PASS"
