# ======================================================================
# clock_means.tcl : register mean arrival of each top clock
# ======================================================================

# usage: CORNER=SS|FF NETLIST=final.v SPEF=CORNER.spef TILE_LIB=view.lib
#        sta -no_init -exit scripts/clock_means.tcl
# The means are those that the SDC's port budgets count from (sign-off's
# functional mode), on the given extraction.

proc stop {text} {
  puts "FAIL  $text"
  puts "CLOCK MEANS FAIL"
  exit 1
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

foreach name {CORNER NETLIST SPEF TILE_LIB} {
  if {[env_or $name ""] eq ""} {
    stop "$name is not set"
  }
}
set corner $::env(CORNER)
if {$corner ni {SS FF}} {
  stop "CORNER must be SS or FF, not $corner"
}
foreach file [list $::env(NETLIST) $::env(SPEF) $::env(TILE_LIB) constraints/ptc.sdc] {
  if {![file readable $file]} {
    stop "cannot read $file"
  }
}

# ----------------------------------------------------------------------
# Liberty, netlist, parasitics
# ----------------------------------------------------------------------

set flow_home [env_or FLOW_HOME /opt/orfs/flow]
set platform  $flow_home/platforms/asap7
set list_name [dict get {SS WC_NLDM_LIB_FILES FF BC_NLDM_LIB_FILES} $corner]
set work      [file normalize build/clock_means/orfs]
if {[catch {exec make --no-print-directory -C $flow_home \
              DESIGN_CONFIG=[file normalize flow/ptc/config.mk] \
              WORK_HOME=$work print-$list_name} printed]} {
  stop "cannot get $list_name from the platform: $printed"
}
if {![regexp -line "^$list_name: (.*)$" $printed -> libraries] || [llength $libraries] == 0} {
  stop "no $list_name in: $printed"
}
lappend libraries $platform/lib/NLDM/fakeram7_64x256.lib $::env(TILE_LIB)

if {[llength [info commands suppress_message]]} {
  source $platform/liberty_suppressions.tcl
}
foreach library $libraries {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design ptc
read_spef $::env(SPEF)

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/ptc.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Means
# ----------------------------------------------------------------------

foreach clock {clk aclk} {
  set mean [mean_clock_arrival $clock]
  if {$mean == 0.0} {
    stop "$clock has no register mean"
  }
  set means($clock) $mean
  puts [format "%-5s %-3s register mean %7.1f ps" $clock $corner $mean]
}
puts [format "aclk less clk at %s: %+.1f ps" $corner [expr {$means(aclk) - $means(clk)}]]
puts "CLOCK MEANS DONE"
