# ======================================================================
# clone.tcl : register cloning by placed location
# ======================================================================

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/fanout.tcl
load_stage 3_1_global_place.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# One load of every register is kept free for its scan successor, which
# is connected after cloning.
set group_limit [expr {$::env(CLONE_FANOUT_LIMIT) - 1}]
set inverter    [$db findMaster $::env(CLONE_INVERTER)]
set port_buffer [$db findMaster $::env(CLONE_BUFFER)]

proc exempt {name} {
  foreach pattern $::env(CLONE_EXEMPT_REGISTERS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# ----------------------------------------------------------------------
# Clone wide registers
# ----------------------------------------------------------------------

set cloned_registers 0
set clones 0
set inverters 0

# A clone's D pin is one more load on the register that feeds it, so
# cloning repeats until no register is left above its limit.
proc free_clone_name {block name index} {
  set number $index
  while {[$block findInst "${name}_clone$number"] ne "NULL"} {
    incr number
  }
  return "${name}_clone$number"
}

for {set pass 1} {$pass <= 6} {incr pass} {
  set cloned_this_pass 0

  # Reset registers are exempt from the load limit. Where a level gives
  # them a group size of their own, they are still cloned by location into
  # regional copies, so that no single register reaches across the die.
  foreach register [scan_registers $block] {
    set name [$register getName]
    set limit $group_limit
    if {[exempt $name]} {
      if {![info exists ::env(CLONE_EXEMPT_GROUP_LIMIT)]} continue
      set limit $::env(CLONE_EXEMPT_GROUP_LIMIT)
    }

    set sinks {}
    set repeaters {}
    set output [[$register findITerm QN] getNet]
    trace_loads $output 0 sinks repeaters
    if {[llength $sinks] <= $limit} continue

    # Take the old tree apart, then give each group its own register and,
    # where the group needs the other polarity, its own inverter. A port
    # keeps its net and is driven again from the register that stays.
    foreach sink $sinks {
      if {[lindex $sink 0] eq "iterm"} {
        [lindex $sink 1] disconnect
      }
    }
    foreach repeater [lsort -unique $repeaters] {
      set nets {}
      foreach iterm [$repeater getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [$iterm getNet]
        }
      }
      odb::dbInst_destroy $repeater
      foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
    }

    set groups [split_sinks $sinks [expr {int(ceil(double([llength $sinks]) / $limit))}]]

    # The group with the port, or else the group nearest the register,
    # stays with it.
    lassign [$register getLocation] rx ry
    set nearest 0
    set best -1
    set index 0
    foreach group $groups {
      lassign [centroid $group] cx cy
      set distance [expr {abs($cx - $rx) + abs($cy - $ry)}]
      if {[lsearch -index 0 $group bterm] >= 0} {
        set distance -1
      }
      if {$best < 0 || $distance < $best} {
        set best $distance
        set nearest $index
      }
      incr index
    }

    set index 0
    foreach group $groups {
      lassign [centroid $group] cx cy
      if {$index == $nearest} {
        set driver $register
        set driver_net $output
      } else {
        set clone_name [free_clone_name $block $name $index]
        set driver [odb::dbInst_create $block [$register getMaster] $clone_name]
        foreach pin {D CLK SE} {
          set net [[$register findITerm $pin] getNet]
          if {$net ne "NULL"} {
            [$driver findITerm $pin] connect $net
          }
        }
        set driver_net [odb::dbNet_create $block "${clone_name}_qn"]
        [$driver findITerm QN] connect $driver_net
        $driver setLocation $cx $cy
        $driver setPlacementStatus PLACED
        incr clones
      }

      set inverted_net NULL
      foreach sink $group {
        lassign $sink kind iterm parity
        if {$kind eq "bterm"} {
          if {[$iterm getNet] eq $driver_net} continue
          set repeater [expr {$parity ? $inverter : $port_buffer}]
          set port_driver [odb::dbInst_create $block $repeater "${name}_port"]
          foreach pin [$port_driver getITerms] {
            if {[$pin isInputSignal]} {
              $pin connect $driver_net
            } elseif {[$pin isOutputSignal]} {
              $pin connect [$iterm getNet]
            }
          }
          $port_driver setLocation $cx $cy
          $port_driver setPlacementStatus PLACED
          continue
        }
        if {!$parity} {
          $iterm connect $driver_net
          continue
        }
        if {$inverted_net eq "NULL"} {
          set stem "${name}_clone${index}"
          while {[$block findInst "${stem}_inv"] ne "NULL" || [$block findNet "${stem}_q"] ne "NULL"} {
            append stem _1
          }
          set inverter_inst [odb::dbInst_create $block $inverter "${stem}_inv"]
          set inverted_net [odb::dbNet_create $block "${stem}_q"]
          foreach pin [$inverter_inst getITerms] {
            if {[$pin isInputSignal]} {
              $pin connect $driver_net
            } elseif {[$pin isOutputSignal]} {
              $pin connect $inverted_net
            }
          }
          $inverter_inst setLocation $cx $cy
          $inverter_inst setPlacementStatus PLACED
          incr inverters
        }
        $iterm connect $inverted_net
      }
      incr index
    }
    incr cloned_registers
    incr cloned_this_pass
  }
  puts "Pass $pass: $cloned_this_pass registers cloned"
  if {$cloned_this_pass == 0} break
}

if {$cloned_this_pass} {
  error "registers still above the load limit after $pass passes"
}
puts "Cloned $cloned_registers registers: $clones new registers, $inverters inverters"

# New cells sit at the centre of their loads and are legalized by
# detailed placement.
estimate_parasitics -placement
report_worst_slack -max -digits 1

save_stage
