# Saves a small picture of a routed database with the router's markers of
# one category drawn over its cells: where a reroute left its markers.
#   QT_QPA_PLATFORM=offscreen openroad -gui -no_init -no_splash flow/scripts/marker_picture.tcl
#   (PICTURE_DB, PICTURE_PNG, PICTURE_RESOLUTION in um per pixel, PICTURE_MARKERS: the category, DRC by default)
# With no marker in the category it writes no picture and says so. openroad
# -gui returns 0 even then (seen on the fourth build's 6_route.odb), so a
# caller checks that the picture exists.
if {![gui::enabled]} {
  puts stderr "marker_picture: needs openroad -gui (QT_QPA_PLATFORM=offscreen)"
  exit 1
}
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
set category [expr {[info exists ::env(PICTURE_MARKERS)] ? $::env(PICTURE_MARKERS) : "DRC"}]
set found 0
foreach c [$block getMarkerCategories] {
  if {[$c getName] eq $category} {
    set found [$c getMarkerCount]
  }
}
if {$found == 0} {
  puts stderr "marker_picture: no marker in category $category"
  exit 1
}
puts "marker_picture: $found markers in $category"
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::select_marker_category $category
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -resolution $::env(PICTURE_RESOLUTION) \
  -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  $::env(PICTURE_PNG)
exit
