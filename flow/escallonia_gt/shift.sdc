# CORE CLOCK
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# FABRIC CLOCK
create_clock -name fab_clk -period 10000 [get_ports fab_clk]
set_clock_uncertainty -setup 120 [get_clocks fab_clk]
set_clock_uncertainty -hold 10 [get_clocks fab_clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Scan shift: both clocks run at the tester's 100 MHz. scan_en is timed from
# its pin to every scan enable and clock-gate test enable (SCAN ENABLE below),
# so it is not held by case analysis.

# PORT LOADS AND DRIVERS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fab_clk]

# OBJECT PORTS
set_input_delay {*}$core -max 400 [get_ports obj_*]
set_input_delay {*}$core -min 0 [get_ports obj_*]

# ALGORITHM WORD AND READOUT
set_output_delay {*}$core -max 450 [get_ports alg_*]
set_output_delay {*}$core -min 0 [get_ports alg_*]
set_output_delay {*}$core -max 500 [get_ports ro_*]
set_output_delay {*}$core -min 0 [get_ports ro_*]

# AHB-LITE
# HRESETn is released in step with the fabric clock and is the fabric
# domain's synchronous reset, so it is timed with the other AHB inputs.
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$fabric -max 2000 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 2000 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# SCAN
# Chains 0 to 15 shift on the core clock and chain 16 on the fabric clock.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 2000 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 2000 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$fabric -max 2000 [get_ports {scan_in[16]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$fabric -max 2000 [get_ports {scan_out[16]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[16]}]

# SCAN ENABLE
# The tester changes scan_en between shift and capture in step with the clock
# of each chain, so it has the scan ports' budget from both clocks. Where it
# reaches the other clock's registers it is bounded by one shift period
# rather than by the crossings' core period, and has no hold check there.
set_input_delay {*}$core -max 2000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_input_delay {*}$fabric -max 2000 -add_delay [get_ports scan_en]
set_input_delay {*}$fabric -min 0 -add_delay [get_ports scan_en]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks fab_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks fab_clk] -through [get_ports scan_en] -to [get_clocks core_clk]

# CLOCK CROSSINGS
# The two clocks are asynchronous. Every crossing is a four-phase handshake
# through two-flop synchronizers, with address, data and read data held
# stable while the request or acknowledge is up. The held bits must reach the
# far side within one core period, so that they settle before the
# synchronized strobe that qualifies them. Hold has no meaning across
# asynchronous clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]

# CORE RESET
# core_rst_n is asynchronous to core_clk and is sampled by the two flops of
# the reset synchronizer, which resolve a late edge. Its route from the pin
# is bounded to 800 ps, within one core period, and it has no hold check.
set_max_delay 800 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
