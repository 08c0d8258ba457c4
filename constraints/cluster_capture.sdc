# capture mode
# test_mode is static through a test session. test_se is left free so that
# its fall ahead of the launch pulse is timed.
set_case_analysis 1 [get_ports test_mode]

# The test clock controller passes clk to the core from the fall of test_se
# to the capture pulse, so the multiplexer select is held low at both of its
# loads.
set_case_analysis 0 [get_pins {u_clock_ctrl.u_core_mux.u_select_inv/A u_clock_ctrl.u_core_mux.u_mux/B2}]

# The test clock controller releases the launch pulse no sooner than five clk
# periods (4.5 ns) after test_se falls, which an assertion in the controller
# checks, so the scan-enable net is bounded by 3.6 ns and not by one period.
set_max_delay 3600 -from [get_ports test_se]

# tclk is stopped low before test_se falls and stays stopped until it rises
# again, which the testbench asserts, so the fabric's registers on tclk are
# steady for the same five clk periods before the launch pulse. Every path
# from tclk into the core starts at one of them and enters a tile at its
# channel or window pins.
set_max_delay 3600 -ignore_clock_latency \
  -from [get_cells {u_channel_fabric.chan_q* u_channel_fabric.se_q*}] \
  -through [get_pins {g_tile*/chan_in[*] g_tile*/chan_win_in}] -to [get_clocks clk]

# The daisy window counter runs on the core clock, so in capture the launch
# and capture pulses clock it. test_se is low at both pulses and for five clk
# periods before them, which the launch-gap assertion in the test clock
# controller checks, and it gates both the counter's next value and tile 0's
# window. Nothing launched from the counter at a pulse therefore reaches a
# register, and its paths are false in this mode.
set_false_path -from [get_cells u_channel_fabric.shift_count*] -to [get_clocks clk]

# ports without a budget in this mode
# The tester holds the operand, result, channel and apb ports through a
# capture, and pwr_req is read by the regulator asynchronously, so each is
# bounded by one period of its own clock. The bound runs from the launching
# register's clock pin or to the capturing one's, so the tree's latency
# (about 550 ps at SS) is not counted against it.
set_max_delay 909 -ignore_clock_latency -from [get_ports {act_valid act_data[*] act_wset wt_valid wt_data[*] wt_addr[*] res_ready}]
set_max_delay 909 -ignore_clock_latency -to [get_ports {act_ready wt_ready res_valid res_data[*]}]
set_max_delay 4000 -ignore_clock_latency -from [get_ports {chan_in[*] test_daisy}]
set_max_delay 4000 -ignore_clock_latency -to [get_ports chan_out[*]]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_max_delay 10000 -ignore_clock_latency -to [get_ports {apb_prdata[*] apb_pready apb_pslverr pwr_req}]
