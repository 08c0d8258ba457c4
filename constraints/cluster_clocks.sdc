source /opt/signoff/sdc.tcl

# clocks
# All three clocks are defined in every mode, so that no register is left
# unclocked. Case analysis in each mode file picks the one that drives the
# core through the clock multiplexer.
create_clock -name clk -period 909 [get_ports clk]
create_clock -name tclk -period 4000 [get_ports tclk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# crossings between clocks
# pclk is asynchronous to clk and tclk. Every signal that crosses lands on a
# two-stage synchronizer or is a configuration level that holds while the
# other side uses it, so each path is bounded by one clk period.
set_max_delay 909 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks {clk tclk}]
set_max_delay 909 -ignore_clock_latency -from [get_clocks {clk tclk}] -to [get_clocks pclk]
# TEST.TOP_CHAINS qualifies the scan enable of the top's chains and clock
# gates, which reaches several thousand pins along the row. TEST is written
# outside test mode, where test_se is low and nothing uses it, or in test
# mode with test_se high and tclk stopped, and tclk then stays stopped for one
# tclk period after the write, as the interface specification requires (Test)
# and the testbench asserts. Its paths are therefore bounded by that period.
set_max_delay 4000 -ignore_clock_latency -from [get_cells {u_apb_regs.top_chains*}]
# no hold relation between asynchronous clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks {clk tclk}]
set_false_path -hold -from [get_clocks {clk tclk}] -to [get_clocks pclk]

# The channel fabric's registers run on tclk in every mode, and the core
# runs on clk outside shift. Their paths to each other carry configuration
# and idle channel data that hold while the other side is clocked, so they
# are bounded by one clk period.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tclk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks tclk] -to [get_clocks clk]
# no hold relation between clocks that never run the same logic together
set_false_path -hold -from [get_clocks clk] -to [get_clocks tclk]
set_false_path -hold -from [get_clocks tclk] -to [get_clocks clk]

# asynchronous inputs
# Each reset reaches only the clear pins of its own synchronizers (rst_n and
# presetn together also the cold reset's) and is released through them. One
# clk period bounds those wires.
set_max_delay 909 -ignore_clock_latency -from [get_ports {rst_n trst_n presetn}]
# no hold relation for an asynchronous input
set_false_path -hold -from [get_ports {rst_n trst_n presetn}]

# pwr_good enters the power controller's synchronizer only.
set_max_delay 909 -ignore_clock_latency -from [get_ports pwr_good]
# no hold relation for an asynchronous input
set_false_path -hold -from [get_ports pwr_good]

# ready at reset
# act_ready and wt_ready are gated by the asynchronously asserted output of
# a clk reset synchronizer of their own, and apb_pready by that of pclk. The
# timer does not follow a flop's clear arc, so each bound is set on the path
# from the synchronizer's output, which the clear arc drives too. Each is one period
# of the port's clock, from which the timer takes the output budget, so
# ready falls in time for the next edge. The synchronizer's clock latency is
# left out, because the assertion does not wait for a clock edge and the
# port's budget already counts from the mean clock arrival.
set_max_delay 909 -ignore_clock_latency -through [get_pins u_clock_ctrl.u_ready_reset.sync_q*/QN] \
  -to [get_ports {act_ready wt_ready}]
set_max_delay 10000 -ignore_clock_latency -through [get_pins u_clock_ctrl.u_pclk_reset.sync_q*/QN] \
  -to [get_ports apb_pready]
