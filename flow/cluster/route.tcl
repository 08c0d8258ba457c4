source flow/common/openroad.tcl
source flow/cluster/views.tcl
source flow/cluster/summary.tcl

set build_dir build/cluster
set report_dir $build_dir/reports

read_db $build_dir/6_groute.odb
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
if {![grt::have_routes]} {
  utl::error FLW 602 "6_groute.odb holds no global route"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# detailed route
# The router's passes on stubborn tiles outgrow the machine: in the first
# such pass it grew from 19 GB to 49 GB in ten minutes until the kernel
# stopped it. They start once the markers stop falling (pass 9 with rail
# stacks of seven cuts, where 63 markers were left). With two-cut stacks the
# markers fall to 2 by pass 4, so pass 5 is the last (the one that
# -droute_end_iter names), and the ECO stage's routing takes up what is left.
detailed_route \
  -output_drc $report_dir/6_route_drc.rpt \
  -droute_end_iter 5 \
  -drc_report_iter_step 4 \
  -verbose 1
check_antennas -report_file $report_dir/6_route_antennas.txt

# Extraction drops the router's patches from the database, so the database
# is written first.
write_db $build_dir/6_route.odb

# Wire length per net comes from the router, by layer number: routing layers
# in database units, cut layers as via counts.
set routing_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layers [$layer getNumber]
  }
}
set wire_length 0
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set lengths [drt::route_layer_lengths $wire]
    foreach number $routing_layers {
      incr wire_length [lindex $lengths $number]
    }
  } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}

# The extraction is read back for each corner, since extract_parasitics
# alone leaves the timer of a two-corner session without parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/6_route.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/6_route.spef
}
report_checks -path_delay max -scenes SS -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
  > $report_dir/6_route_setup_ss.txt
report_checks -path_delay min -scenes FF -group_path_count 5 -digits 1 > $report_dir/6_route_hold_ff.txt
write_stage_summary 6_route [concat [list \
  "drc markers" [drt::detailed_route_num_drvs] \
  "unrouted" $unrouted \
  "wire length" [format "%.0f um" [expr {double($wire_length) / $dbu}]]] [core_clock_lines]]
