# The arguments follow "--" on the Yosys command line: the model file to
# write, the cell list and the Liberty files. The cell list has one line a
# cell, its name and then "pins", or "empty" where no instance connects a pin.
lassign $argv models cell_list
set libraries [lrange $argv 2 end]

set source [open $cell_list]
set wanted {}
foreach line [split [read $source] "\n"] {
  if {[llength $line] == 2} {
    dict set wanted {*}$line
  }
}
close $source

# LIBERTY MODELS
# The clock gates have a state table, which the reader skips. They are
# modelled by hand and must not be asked for here.
foreach library $libraries {
  yosys read_liberty -ignore_miss_func $library
}
set known [yosys tee -q -s result.string select -list-mod *]

# PHYSICAL CELLS
# Tap, filler and decap cells have no Liberty entry. They are given empty
# modules, but only where no pin of theirs is connected.
set kept {}
set empty {}
set missing {}
dict for {cell use} $wanted {
  if {$cell in $known} {
    lappend kept $cell
  } elseif {$use eq "empty"} {
    lappend empty $cell
  } else {
    lappend missing $cell
  }
}
if {[llength $missing]} {
  puts stderr "no Liberty model for: [join $missing { }]"
  exit 1
}
if {![llength $kept]} {
  puts stderr "no cell of the list has a Liberty model"
  exit 1
}

yosys select {*}$kept
yosys write_verilog -noattr -selected $models

set sink [open $models a]
foreach cell $empty {
  puts $sink "\nmodule $cell ();\nendmodule"
}
close $sink
puts "cell models: [llength $kept] from Liberty, [llength $empty] empty"
