# ======================================================================
# pdn.tcl : power grid from the level's grid definition
# ======================================================================

source [file dirname [info script]]/load.tcl
load_stage 2_2_scan.odb

source $::env(PDN_TCL)
pdngen

# Supply pins on the pin layer alone
# pdngen also promotes M1, M2 and M6 shapes at the die edge of the top
# to pins. The chip grid joins a block only from above, so each pin is
# rebuilt from its shapes on the pin layer.
set removed 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  set kept {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getName] eq $::env(SUPPLY_PIN_LAYER)} {
        lappend kept [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      } else {
        incr removed
      }
    }
    odb::dbBPin_destroy $pin
  }
  if {[llength $kept] == 0} {
    error "[$bterm getName] has no pin shape on $::env(SUPPLY_PIN_LAYER)"
  }
  set pin [odb::dbBPin_create $bterm]
  foreach shape $kept {
    odb::dbBox_create $pin {*}$shape
  }
  $pin setPlacementStatus FIRM
}
puts "Supply pin shapes off $::env(SUPPLY_PIN_LAYER) removed: $removed"

check_power_grid -net VDD
check_power_grid -net VSS

save_stage
