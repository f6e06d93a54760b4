# Usage: env LAYOUT_DB=DESIGN.odb LAYOUT_DUMP=DESIGN.txt openroad -no_init -no_splash -exit flow/scripts/layout_dump.tcl
# With LAYOUT_MARK, a file of instance names (one a line), those cells are of
# kind "new" (an ECO's added cells, drawn in their own colour).
foreach name {LAYOUT_DB LAYOUT_DUMP} {
  if {![info exists ::env($name)]} {
    puts stderr "layout_dump: $name is not set"
    exit 1
  }
}
if {![file isfile $::env(LAYOUT_DB)]} {
  puts stderr "layout_dump: $::env(LAYOUT_DB) is missing"
  exit 1
}
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts stderr "layout_dump: $::env(LAYOUT_DB) holds no design"
  exit 1
}

proc box_text {box} {
  return "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

set marked [dict create]
if {[info exists ::env(LAYOUT_MARK)] && $::env(LAYOUT_MARK) ne ""} {
  set f [open $::env(LAYOUT_MARK)]
  foreach name [split [string trim [read $f]] "\n"] {
    if {[$block findInst $name] eq "NULL"} {
      puts stderr "layout_dump: $name of $::env(LAYOUT_MARK) is not in $::env(LAYOUT_DB)"
      exit 1
    }
    dict set marked $name 1
  }
  close $f
}

set dump [open $::env(LAYOUT_DUMP) w]
puts $dump "design [$block getName] [$block getDbUnitsPerMicron]"
puts $dump "die [box_text [$block getDieArea]]"

# INSTANCES
# Fill, tap, endcap and antenna cells carry no logic and are only counted.
set cells 0
set skipped 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  if {[$master isBlock]} {
    puts $dump "block [$master getName] [$inst getOrient] [box_text [$inst getBBox]] [$inst getName]"
    continue
  }
  if {[string match ENDCAP* $type] || $type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
    incr skipped
    continue
  }
  set name [$master getName]
  if {[dict exists $marked [$inst getName]]} {
    set kind new
  } elseif {[string match ICG* $name]} {
    set kind gate
  } elseif {[regexp {^(ASYNC_)?DFF|^SDF|^D[HL]L} $name]} {
    set kind flop
  } else {
    set kind logic
  }
  puts $dump "cell $kind [box_text [$inst getBBox]]"
  incr cells
}
puts $dump "skipped $skipped"

# KEEP-OUTS AND REGIONS
# Soft blockages only mark channels as free of logic and are left out.
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    puts $dump "blockage [box_text [$blockage getBBox]]"
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer ne "NULL"} {
    puts $dump "obstruction [$layer getName] [box_text $box]"
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    puts $dump "region [$region getName] [box_text $box]"
  }
}
puts $dump end
close $dump

puts "layout_dump: $::env(LAYOUT_DUMP) from $::env(LAYOUT_DB), $cells cells, $skipped fill and tap cells left out"
if {$unplaced > 0} {
  puts "layout_dump: $unplaced instances are not placed and are left out"
}
exit
