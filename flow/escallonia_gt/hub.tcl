# HUB FENCE
# New buffers join no group. Those that land in the hub are added to it, so
# that the legalizer keeps them there instead of pushing them out of the
# fence into the channels.
proc join_hub {} {
  set block [ord::get_db_block]
  set group [$block findGroup hub]
  set box [lindex [[$block findRegion hub] getBoundaries] 0]
  set added 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      $group addInst $inst
      incr added
    }
  }
  puts "hub: $added new cells joined the fence"
}
