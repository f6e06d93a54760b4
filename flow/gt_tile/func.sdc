# CORE CLOCK
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Scan shift is timed in its own mode, so the scan enable and the test enable
# of every clock gate are held at their functional value.
set_case_analysis 0 [get_ports scan_en]

# PORT LOADS AND DRIVERS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Every tile port is a register in the top's hub at the far end of a route of
# about 400 um with repeaters in the channels. That route, the hub register's
# clock to output and its setup, derates and uncertainty take about 600 ps at
# SS, and 50 ps more cover the skew between the top's tree and the tile's
# registers. The top owns 650 ps of the cycle on both sides, and the tile keeps
# 350 ps from its pins to its first register and from its last register to its
# pins. No minimum delay is credited to the top's wiring.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set_input_delay {*}$outside -max 650 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 650 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
