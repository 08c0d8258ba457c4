source flow/common/openroad.tcl
source flow/tile/settings.tcl
source flow/tile/summary.tcl

read_kit_liberty {SS FF}
read_db build/tile/4_place.odb
read_sdc constraints/tile_flow.sdc
set_kit_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_place
set_dont_touch [get_cells u_test/g_chain*u_link.u_buffer]

# clock tree
# The tree runs from the north clk pin through the 133 clock gates to about
# 2,250 flops, in the first flavour, so that its buffers do not count towards
# the SLVT share.
repair_clock_inverters
clock_tree_synthesis \
  -root_buf [kit_cell BUFx12f] \
  -buf_list [list [kit_cell BUFx4f] [kit_cell BUFx8] [kit_cell BUFx12f]] \
  -sink_clustering_enable \
  -repair_clock_nets
set_placement_padding -global -left 0 -right 0
detailed_placement

# Port budgets count from the mean clock arrival at the registers, which only
# exists now, so the constraints are read again with the tree marked as built,
# once the tree's wires are estimated.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/tile_flow.sdc
set_propagated_clock [all_clocks]

# repair
# Hold is repaired at both corners with a margin, since flat timing of the
# cluster reads hold inside a tile a few ps worse than the tile alone. Slew
# keeps a tenth of its limit free, because the routed Booth select nets came
# out 1% over it at FF with no margin.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -skip_last_gasp
repair_timing -hold -hold_margin 12
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# reports
set reports build/tile/reports
report_clock_skew -setup -scenes SS -digits 1 > $reports/5_cts_skew.txt
report_clock_skew -hold -scenes FF -digits 1 >> $reports/5_cts_skew.txt
report_clock_latency -scenes SS -digits 1 > $reports/5_cts_latency.txt
report_checks -path_delay max -scenes SS -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/5_cts_setup_ss.txt
report_checks -path_delay min -scenes FF -group_path_count 5 -digits 1 > $reports/5_cts_hold_ff.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_cts_electrical.txt

set extra {}
foreach scene {SS FF} {
  lassign [clock_sink_figures $scene] earliest mean latest
  lappend extra "latency $scene" [format "%.1f to %.1f ps, mean %.1f ps" $earliest $latest $mean]
  lappend extra "skew $scene" [format "%.1f ps" [expr {$latest - $earliest}]]
}
lappend extra "clock slew" [format "%.1f ps at most, at SS" [clock_sink_slew]]
write_stage_summary 5_cts $extra

source flow/common/picture.tcl
write_layout_picture $reports/5_cts.png

write_db build/tile/5_cts.odb
