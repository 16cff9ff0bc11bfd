# ======================================================================
# layout_picture.tcl : PNG picture of a placed or routed database
# ======================================================================
# usage: openroad -no_splash -exit scripts/layout_picture.tcl
#        with ODB, PNG and optionally RESOLUTION (um per pixel), LAYERS
#        and NETS set

read_db $::env(ODB)

# The picture must be drawn from inside the GUI's event loop.
set picture_commands [join [list \
  {gui::set_display_controls "*" visible false} \
  {gui::set_display_controls "Layers/*" visible [expr {[info exists ::env(LAYERS)] ? "true" : "false"}]} \
  {gui::set_display_controls "Instances/*" visible true} \
  {gui::set_display_controls "Nets/*" visible [expr {[info exists ::env(NETS)] ? "true" : "false"}]} \
  {gui::set_display_controls "Misc/Instances/Blockages" visible true} \
  {gui::set_display_controls "Misc/Scale bar" visible true} \
  {gui::fit} \
  "save_image -resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 0.3}] $::env(PNG)"] "\n"]
gui::show $picture_commands false

if {![file exists $::env(PNG)]} {
  puts "picture not written: $::env(PNG)"
  exit 1
}
