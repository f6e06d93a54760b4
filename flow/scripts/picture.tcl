# Saves a small picture of a placed or routed database: cells, macros and pins.
#   openroad -gui -no_init -no_splash flow/scripts/picture.tcl  (PICTURE_DB, PICTURE_PNG, PICTURE_RESOLUTION)
if {![gui::enabled]} {
  puts stderr "picture: needs openroad -gui (QT_QPA_PLATFORM=offscreen)"
  exit 1
}
read_db $::env(PICTURE_DB)

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  $::env(PICTURE_PNG)
exit
