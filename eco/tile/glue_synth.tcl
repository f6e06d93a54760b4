# Maps the quality cut's added logic (gt_tile_qual_glue.sv) onto the kit's
# LVT cells for the splice, outside the tile's own synthesis, and writes it
# as JSON. Run as: yosys -c glue_synth.tcl, with GLUE_LIBS (uncompressed
# Liberty files), GLUE_DONT_USE (cell patterns) and GLUE_OUT set.
yosys -import
set libs $::env(GLUE_LIBS)
read_verilog -sv [file join [file dirname [info script]] gt_tile_qual_glue.sv]
foreach lib $libs {
  read_liberty -lib $lib
}
synth -top gt_tile_qual_glue -flatten
set abc_args {}
foreach lib $libs {
  lappend abc_args -liberty $lib
}
foreach pattern $::env(GLUE_DONT_USE) {
  lappend abc_args -dont_use $pattern
}
abc {*}$abc_args
opt_clean -purge
# Any constant left would need a tie cell, which the splice does not place.
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
stat {*}[concat {*}[lmap lib $libs {list -liberty $lib}]]
check -assert
write_json $::env(GLUE_OUT)
write_verilog -noattr [file rootname $::env(GLUE_OUT)].v
