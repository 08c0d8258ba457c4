source flow/common/openroad.tcl

# Depth of the routed tile behind each test and control input at SS: the
# latest path from the pin to a register's data pin, setup included, with
# the late derate and without clock latency. A crossing bound at the top
# ignores clock latency, so flat timing needs exactly this much of it,
# while the timing view's setup value at the pin has the capturing
# register's insertion delay taken off. The top's ECO reads these depths.
# test_se is left out, because its paths are bounded by the scan-enable gap
# and not by one clk period. The pins are driven with a 60 ps edge, the
# most that the top's ECO leaves at a tile pin.
read_kit_liberty SS
read_db build/tile/7_final.odb
read_spef build/tile/7_final_SS.spef

create_clock -name clk -period 909 [get_ports clk]
set_propagated_clock [all_clocks]
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

set test_pins {}
foreach port [get_ports -filter "direction == input"] {
  set name [get_full_name $port]
  if {[regexp {^(chan_in|chan_win_in|test_)} $name] && $name ne "test_se"} {
    lappend test_pins $port
  }
}
set_input_delay 0 -clock clk $test_pins
set_input_transition 60 $test_pins
set_max_delay 909 -ignore_clock_latency -from $test_pins

set report [open build/tile/reports/8_pin_depth_SS.txt.[pid] w]
foreach port $test_pins {
  set depths {}
  foreach edge {rise fall} {
    set ends [find_timing_paths -${edge}_from $port -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      lappend depths $edge -
      continue
    }
    lappend depths $edge [format %.1f [expr {909 - [get_property [lindex $ends 0] slack]}]]
  }
  puts $report "[get_full_name $port] $depths"
}
close $report
file rename -force build/tile/reports/8_pin_depth_SS.txt.[pid] build/tile/reports/8_pin_depth_SS.txt
