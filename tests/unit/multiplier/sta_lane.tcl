# ----------------------------------------------------------------------------
# sta_lane.tcl  Slow-corner timing of one synthesized lane
# ----------------------------------------------------------------------------
read_liberty $::env(SLOW_LIB)
read_verilog $::env(OUT_DIR)/lane.v
link_design lane_harness

# core_clk with its setup uncertainty and 5% late derate
create_clock -name core_clk -period 7.14 [get_ports clk]
set_clock_uncertainty -setup 0.2142 [get_clocks core_clk]
set_timing_derate -late 1.05

# Ports carry no delay, so only paths between registers are timed
report_checks -path_delay max -format full -digits 3
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end -digits 3
report_wns -digits 3
