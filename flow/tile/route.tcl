source flow/common/openroad.tcl
source flow/tile/settings.tcl
source flow/tile/summary.tcl

read_kit_liberty {SS FF}
read_db build/tile/5_cts.odb
set_kit_parasitics
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/tile_flow.sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_place
set_dont_touch [get_cells u_test/g_chain*u_link.u_buffer]
set reports build/tile/reports

# global route
# Every layer keeps a quarter of its capacity free, as the kit's own setting
# does. Without -allow_congestion, global_route stops on any overflow, and
# the congestion report then shows where.
set_global_routing_layer_adjustment $signal_layers 0.25
pin_access
global_route -congestion_iterations 100 -congestion_report_file $reports/6_congestion.rpt -verbose

# repair on global-route parasitics
estimate_parasitics -global_routing
report_checks -path_delay max -scenes SS -group_path_count 5 -digits 1 > $reports/6_groute_setup_ss.txt
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -skip_last_gasp
repair_timing -hold -hold_margin 12
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/6_congestion_repaired.rpt
global_connect

estimate_parasitics -global_routing
write_stage_summary 6_groute [list overflow 0]
write_db build/tile/6_groute.odb

# detailed route
detailed_route \
  -output_drc $reports/6_route_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
if {![design_is_routed]} {
  error "nets are left unrouted"
}
check_antennas -report_file $reports/6_route_antennas.txt

# Extraction drops the router's patches from the database, so the database
# is written first.
write_db build/tile/6_route.odb

set violations [drt::detailed_route_num_drvs]
set block [ord::get_db_block]

# Wire length per net comes from the router, by layer number: routing layers
# in database units, cut layers as via counts.
set wire_length 0
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getNumber]
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  set lengths [drt::route_layer_lengths [$net getWire]]
  foreach number $routing_layers {
    incr wire_length [lindex $lengths $number]
  }
}
set wire_length [expr {double($wire_length) / [$block getDbUnitsPerMicron]}]

# The extraction is read back for each corner, since extract_parasitics
# annotates only one of them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef build/tile/6_route.spef
foreach corner {SS FF} {
  read_spef -corner $corner build/tile/6_route.spef
}
report_checks -path_delay max -scenes SS -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/6_route_setup_ss.txt
report_checks -path_delay min -scenes FF -group_path_count 5 -digits 1 > $reports/6_route_hold_ff.txt
write_stage_summary 6_route [list "drc markers" $violations "wire length" [format "%.0f um" $wire_length]]

source flow/common/picture.tcl
write_layout_picture $reports/6_route.png
