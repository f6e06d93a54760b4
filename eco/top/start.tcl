# START OF THE TOP'S ECO
# Release 1.1's routed top with the ECO's tile abstract: the libraries of
# release 1.1's top, the new gt_tile LEF in place of release 1.1's, and
# release 1.1's final DEF (7_eco.def, written from the same database as
# 7_eco.odb). A copy of 7_eco.odb would keep the abstract of release 1.1's
# tile inside it; signoff's macros check compares that abstract with the
# LEF that the configuration names, and found 10 differences (obstructions
# on the implant layers and on M1 to M6) on the first build of the ECO.
#   env START_PLATFORM START_TILE_LEF START_DEF START_DB openroad -exit eco/top/start.tcl
source $::env(START_PLATFORM)
read_lef $TECH_LEF
set replaced 0
foreach lef [concat $SC_LEF $ADDITIONAL_LEFS] {
  if {[file tail $lef] eq "gt_tile.lef"} {
    set lef $::env(START_TILE_LEF)
    incr replaced
  }
  read_lef $lef
}
if {$replaced != 1} {
  puts stderr "start: release 1.1's platform names $replaced gt_tile LEFs, not one"
  exit 1
}
read_def $::env(START_DEF)
set master [[ord::get_db] findMaster gt_tile]
if {$master eq "NULL"} {
  puts stderr "start: no gt_tile master after reading $::env(START_DEF)"
  exit 1
}
set tiles 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "gt_tile"} {
    incr tiles
  }
}
if {$tiles != 16} {
  puts stderr "start: $tiles gt_tile instances, not 16"
  exit 1
}
write_db $::env(START_DB)
puts "start: $::env(START_DEF) read with $::env(START_TILE_LEF), 16 tiles, written to $::env(START_DB)"
