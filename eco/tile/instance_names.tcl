# The instance names of a database, fill and tap cells left out, sorted, one
# a line (for the ECO's picture: make eco-pictures).
#   env NAMES_DB=X.odb NAMES_OUT=names.txt openroad -exit eco/tile/instance_names.tcl
read_db $::env(NAMES_DB)
set names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  lappend names [$inst getName]
}
if {[llength $names] == 0} {
  puts stderr "instance_names: $::env(NAMES_DB) holds no instance"
  exit 1
}
set f [open $::env(NAMES_OUT) w]
puts $f [join [lsort $names] "\n"]
close $f
