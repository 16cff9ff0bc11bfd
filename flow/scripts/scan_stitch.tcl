# ======================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# ======================================================================

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/fanout.tcl
load_stage 3_2_clone.odb

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# The core is cut into one vertical strip per chain, west to east. Each
# chain runs down the west half of its strip and back up the east half
# in horizontal bands, so that both of its ends lie near the pin edge.
set band_height [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [$inst getBlock] "[$inst getName]_qn"]
    $iterm connect $net
  }
  return $net
}

proc by_axis {insts axis} {
  set keyed {}
  foreach inst $insts {
    lappend keyed [list [lindex [$inst getLocation] $axis] $inst]
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

proc slices {insts count} {
  set pieces {}
  set total [llength $insts]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$total * $i / $count}]
    set last  [expr {$total * ($i + 1) / $count - 1}]
    lappend pieces [lrange $insts $first $last]
  }
  return $pieces
}

proc serpentine {insts band_height downward} {
  set bands [dict create]
  foreach inst $insts {
    dict lappend bands [expr {[lindex [$inst getLocation] 1] / $band_height}] $inst
  }
  set order {}
  set eastward 1
  set keys [lsort -integer [dict keys $bands]]
  if {$downward} {
    set keys [lreverse $keys]
  }
  foreach key $keys {
    set band [by_axis [dict get $bands $key] 0]
    if {!$eastward} {
      set band [lreverse $band]
    }
    lappend order {*}$band
    set eastward [expr {!$eastward}]
  }
  return $order
}

# A level with its own chain plan, such as the top with its tile
# chains, stitches in its hook instead.
if {[info exists ::env(LEVEL_SCAN_STITCH_TCL)]} {
  source $::env(LEVEL_SCAN_STITCH_TCL)
  save_stage
  exit
}

# ----------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------

set registers [by_axis [scan_registers $block] 0]
set listing [open $::env(REPORTS_DIR)/scan_chains.txt w]

set chain 0
foreach strip [slices $registers $chains] {
  lassign [slices [by_axis $strip 0] 2] west east
  set order [concat [serpentine $west $band_height 1] [serpentine $east $band_height 0]]

  # ----------------------------------------------------------------------
  # Stitch
  # ----------------------------------------------------------------------

  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan ports of chain $chain are missing"
  }

  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $scan_in connect $previous
  }
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # The RTL ties the scan outputs low. The tie cell goes with the old net.
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal] && [llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect $previous

  puts $listing "chain $chain [llength $order]"
  foreach inst $order {
    puts $listing "  [$inst getName]"
  }
  puts [format "Chain %d: %5d flip-flops" $chain [llength $order]]
  incr chain
}
close $listing

save_stage
