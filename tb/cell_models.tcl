# The arguments follow "--" on the Yosys command line: the model file to
# write, the cell list, the platform settings with LIB_FILES, and the file of
# hand-written cell models. The cell list has one line a cell, its name and
# then "pins", or "empty" where no instance connects a pin.
lassign $argv models cell_list platform hand_models
source $platform

set source [open $cell_list]
set wanted [dict create]
foreach line [split [read $source] "\n"] {
  if {[llength $line] == 2} {
    dict set wanted {*}$line
  }
}
close $source

# HAND MODELS
# The clock gate's function is a state table, which the Liberty reader skips,
# so it is modelled by hand and not asked for below.
set source [open $hand_models]
set hand {}
foreach {match cell} [regexp -all -inline -line {^module\s+(\w+)} [read $source]] {
  lappend hand $cell
}
close $source

# LIBERTY MODELS
# The Liberty files of every corner hold the same functions, so the slow
# corner's list serves.
foreach library $LIB_FILES {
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
  if {$cell in $hand} {
    continue
  } elseif {$cell in $known} {
    lappend kept $cell
  } elseif {$use eq "empty"} {
    lappend empty $cell
  } else {
    lappend missing $cell
  }
}
if {[llength $missing]} {
  puts stderr "cell models: no model for [join $missing { }]"
  exit 1
}
if {![llength $kept]} {
  puts stderr "cell models: no cell of the list has a Liberty model"
  exit 1
}

yosys select {*}$kept
yosys write_verilog -noattr -selected $models

set sink [open $models a]
foreach cell $empty {
  puts $sink "\nmodule $cell ();\nendmodule"
}
close $sink
yosys log "cell models: [llength $kept] from Liberty, [llength $empty] empty"
