# Saves a small picture of a placed or routed database: cells, macros and pins.
#   openroad -gui -no_init -no_splash flow/scripts/picture.tcl  (PICTURE_DB, PICTURE_PNG, PICTURE_RESOLUTION)
# With PICTURE_MARKERS set to a category of the router's markers (DRC), those
# markers are drawn too, and a category without markers writes no picture.
# openroad -gui returns 0 even when this script stops, so a caller checks
# that the picture exists.
if {![gui::enabled]} {
  puts stderr "picture: needs openroad -gui (QT_QPA_PLATFORM=offscreen)"
  exit 1
}
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]

if {[info exists ::env(PICTURE_MARKERS)]} {
  set category $::env(PICTURE_MARKERS)
  set found 0
  foreach c [$block getMarkerCategories] {
    if {[$c getName] eq $category} {
      set found [$c getMarkerCount]
    }
  }
  if {$found == 0} {
    puts stderr "picture: no marker in category $category"
    exit 1
  }
  puts "picture: $found markers in $category"
}

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
if {[info exists category]} {
  gui::select_marker_category $category
}
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  $::env(PICTURE_PNG)
exit
