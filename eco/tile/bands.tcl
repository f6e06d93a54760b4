# RELEASE 1.1'S ABSTRACT AS A KEEP-IN FOR THE TILE'S NEW WIRES
# Release 1.1's top was routed against release 1.1's tile abstract, whose
# obstruction on each of M1 to M6 is one rectangle: the extent of the
# tile's shapes (write_abstract_lef -bloat_occupied_layers), from y 1.057 to
# 99.644 um over the tile's whole width. The top keeps its wires, so the
# tile's new wires must stay inside that rectangle. The first complete build
# of the splice routed 15 signal nets below it (M2, M3 and VIA23 down to
# y 0.877 um, under the first row), its abstract grew to them, and the top's
# sign-off trial on that build found 8 shorts of top nets into the tiles
# (lvs).
#
# Each routing session of the tile's ECO therefore holds routing
# obstructions outside release 1.1's obstruction on each of its layers, up
# to the die's edge: they are made after every read_db and taken away around
# every write_db and write_def, so that no written database or DEF holds
# them, and the abstract that the views step writes does not grow by them.
# make eco-tile-abstract checks the new abstract against release 1.1's.
#   BANDS_LEF: release 1.1's tile LEF (the tile's views of make tile-views)

set ::bands {}

# The obstruction rectangles of a LEF's only macro, in um, by layer; a layer
# with more than one rectangle is an error, as is a LEF without them.
proc lef_obstructions {path} {
  set f [open $path]
  set text [read $f]
  close $f
  if {![regexp {\n\s*OBS\s*\n(.*?)\n\s*END\s*\n} $text -> body]} {
    error "bands: no OBS section in $path"
  }
  set rects [dict create]
  set layer ""
  foreach line [split $body "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;\s*$} $line -> layer]} {
      continue
    }
    if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> x1 y1 x2 y2]} {
      if {$layer eq "" || [dict exists $rects $layer]} {
        error "bands: more than one obstruction on layer '$layer' in $path"
      }
      dict set rects $layer [list $x1 $y1 $x2 $y2]
      continue
    }
    if {[string trim $line] ne ""} {
      error "bands: unparsed line in the OBS section of $path: $line"
    }
  }
  if {[dict size $rects] == 0} {
    error "bands: no obstruction in $path"
  }
  return $rects
}

proc hold_bands {} {
  if {[llength $::bands] > 0} {
    return
  }
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set unit [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set dx1 [$die xMin]
  set dy1 [$die yMin]
  set dx2 [$die xMax]
  set dy2 [$die yMax]
  set routing 0
  dict for {name rect} [lef_obstructions $::env(BANDS_LEF)] {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
      error "bands: no layer $name in the technology"
    }
    if {[$layer getType] ne "ROUTING"} {
      continue
    }
    incr routing
    lassign [lmap v $rect {expr {round($v * $unit)}}] x1 y1 x2 y2
    foreach box [list [list $dx1 $dy1 $dx2 $y1] [list $dx1 $y2 $dx2 $dy2] \
                      [list $dx1 $y1 $x1 $y2] [list $x2 $y1 $dx2 $y2]] {
      lassign $box bx1 by1 bx2 by2
      if {$bx2 > $bx1 && $by2 > $by1} {
        lappend ::bands [odb::dbObstruction_create $block $layer $bx1 $by1 $bx2 $by2]
      }
    }
  }
  if {$routing == 0} {
    error "bands: no routing layer among the obstructions of $::env(BANDS_LEF)"
  }
  puts "bands: [llength $::bands] routing obstructions outside release 1.1's abstract on $routing layers"
}

proc drop_bands {} {
  foreach obstruction $::bands {
    odb::dbObstruction_destroy $obstruction
  }
  set ::bands {}
}

if {![info exists ::env(BANDS_LEF)]} {
  error "bands: BANDS_LEF is not set"
}
lef_obstructions $::env(BANDS_LEF)
foreach command {read_db write_db write_def} {
  if {[info commands ::bands_${command}_plain] eq ""} {
    rename ::$command ::bands_${command}_plain
  }
}
proc ::read_db {args} {
  ::bands_read_db_plain {*}$args
  hold_bands
}
proc ::write_db {args} {
  set held [expr {[llength $::bands] > 0}]
  drop_bands
  ::bands_write_db_plain {*}$args
  if {$held} {
    hold_bands
  }
}
proc ::write_def {args} {
  set held [expr {[llength $::bands] > 0}]
  drop_bands
  ::bands_write_def_plain {*}$args
  if {$held} {
    hold_bands
  }
}
