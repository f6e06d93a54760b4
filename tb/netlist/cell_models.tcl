# CELL LIST
# One line a cell type: its name, then "pins" if any instance connects a pin,
# or "empty" if none does.
set cell_list $::env(CELL_LIST)
set models $::env(CELL_MODELS)
source $::env(CELL_PLATFORM)

set source [open $cell_list]
set wanted [dict create]
foreach line [split [read $source] "\n"] {
  if {[llength $line] == 2} {
    dict set wanted {*}$line
  }
}
close $source

# LIBERTY MODELS
# The Liberty files of every corner hold the same functions, so the slow
# corner's list serves. Cells that the reader cannot build (the clock gate,
# whose function is a state table) are left out here.
foreach library $LIB_FILES {
  yosys read_liberty -ignore_miss_func $library
}
set known [yosys tee -q -s result.string select -list-mod *]

# HAND MODELS AND PHYSICAL CELLS
# The clock gate has a model of its own. Tap, filler and decap cells have no
# Liberty entry and get empty modules, but only where no pin is connected.
set hand {ICGx1_ASAP7_75t_L}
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
  puts stderr "cell_models: no model for [join $missing { }]"
  exit 1
}
if {![llength $kept]} {
  puts stderr "cell_models: no cell of the netlists has a Liberty model"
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
