# SCAN ENABLE IN THE FLOW
# The flow leaves scan_en free, so that it gets a buffer tree and the shift
# paths get hold repair with the functional ones. The enable changes only
# between shift and capture, and its setup is judged in the shift mode at
# 100 MHz, so here it keeps only its hold checks.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}
