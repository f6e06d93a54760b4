set out $::env(TOP_BUILD)
set flow $::env(TOP_FLOW)
source $::env(TOP_PLATFORM)

# DATABASE
read_db $out/6_groute.odb
foreach lib [concat $LIB_FILES $TILE_SLOW_LIB] {
  read_liberty $lib
}

# ANTENNAS
# The kit has no diode cell, so antennas are repaired by layer jumpers.
repair_antennas -jumper_only -iterations 3
check_antennas

# DETAILED ROUTE
set_routing_layers -signal M2-M7
detailed_route -output_drc $out/reports/route_drc.rpt -droute_end_iter 64 \
  -drc_report_iter_step 10 -verbose 1
check_antennas -report_file $out/reports/antenna.rpt

write_db $out/6_route.odb
