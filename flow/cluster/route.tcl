source flow/common/openroad.tcl
source flow/cluster/views.tcl
source flow/cluster/strip.tcl
source flow/cluster/summary.tcl

set build_dir build/cluster
set report_dir $build_dir/reports

read_db $build_dir/5_cts.odb
read_kit_liberty {SS FF}
foreach corner {SS FF} {
  read_liberty -corner $corner [tile_liberty $corner]
}
set ::clock_tree_built 1
read_sdc constraints/cluster_clocks.sdc
read_sdc constraints/cluster_flow.sdc
set_propagated_clock [all_clocks]
set_kit_parasitics
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use_place

set tile_cells [get_cells -filter "ref_name == ct_tile" *]
set_dont_touch [get_nets -of_objects [get_pins -of_objects $tile_cells -filter "direction == output"]]

# global route
# The strip is sized for 70% of its M4 and M6 tracks, so those layers keep
# only a tenth of their capacity in reserve. The lower layers, which take
# the pin access of the dense channels, keep a quarter. Without
# -allow_congestion, global_route stops on any overflow, and the congestion
# report then shows where.
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
pin_access
global_route -congestion_iterations 100 -congestion_report_file $report_dir/6_congestion.rpt -verbose

# repair on global-route parasitics
estimate_parasitics -global_routing
report_checks -path_delay max -scenes SS -group_path_count 5 -digits 1 > $report_dir/6_groute_setup_ss.txt
# A hold buffer that repair puts over a tile is lifted into the strip by
# legalization, which lengthens its wires, so a second round repairs what the
# first one's legalization moved.
global_route -start_incremental
repair_design
foreach round {1 2} {
  repair_timing -setup -setup_margin 0 -skip_last_gasp
  repair_timing -hold -hold_margin 5
  lift_into_strip
  detailed_placement -max_displacement {60 100}
}
set violations [check_placement -verbose]
if {$violations > 0} {
  utl::error FLW 601 "$violations placement violations"
}
# The incremental router routes only the changed nets and gives up on the
# overflow they leave (GRT-0116 after 221 hold buffers, where the first
# route had needed four extra iterations to reach none), so every net is
# routed again from scratch once the repair is done.
global_route -end_incremental -allow_congestion
global_route -congestion_iterations 100 -congestion_report_file $report_dir/6_congestion_repaired.rpt -verbose
global_connect

estimate_parasitics -global_routing
write_stage_summary 6_groute [list overflow 0]

# detailed route
detailed_route \
  -output_drc $report_dir/6_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
check_antennas -report_file $report_dir/6_route_antennas.txt

# Extraction drops the router's patches from the database, so the database
# is written first.
write_db $build_dir/6_route.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set wire_length 0.0
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set wire_length [expr {$wire_length + double([$wire getLength]) / $dbu}]
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
report_checks -path_delay max -scenes SS -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
  > $report_dir/6_route_setup_ss.txt
report_checks -path_delay min -scenes FF -group_path_count 5 -digits 1 > $report_dir/6_route_hold_ff.txt
write_stage_summary 6_route [concat [list \
  "drc markers" [drt::detailed_route_num_drvs] \
  "unrouted" $unrouted \
  "wire length" [format "%.0f um" $wire_length]] [core_clock_lines]]
