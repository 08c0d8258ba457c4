source flow/common/openroad.tcl
source flow/cluster/views.tcl
source flow/cluster/summary.tcl

set build_dir build/cluster
set report_dir $build_dir/reports

set stem 6_eco
if {[info exists ::env(CLUSTER_ECO_ROUND)] && $::env(CLUSTER_ECO_ROUND) != 1} {
  set stem 6_eco$::env(CLUSTER_ECO_ROUND)
}

read_db $build_dir/$stem.odb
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
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# nets named by an earlier attempt
# The router can stop with DRT-1231 (a pin without an access point) on a pin
# that the ECO did not touch. The make rule then records that pin in
# the round's _clear.txt file and starts again, and the wires of its net are cleared
# here so that the net is routed afresh.
proc find_escaped {kind name} {
  set block [ord::get_db_block]
  foreach candidate [list $name [string map {\\ {}} $name]] {
    set found [$block find$kind $candidate]
    if {$found ne "NULL"} {
      return $found
    }
  }
  return NULL
}
set clear_file $report_dir/${stem}_clear.txt
set cleared 0
if {[file exists $clear_file]} {
  set channel [open $clear_file]
  foreach name [split [string trim [read $channel]] \n] {
    set iterm [find_escaped ITerm $name]
    if {$iterm eq "NULL"} {
      utl::error FLW 811 "no pin $name in the database"
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  close $channel
}
puts "eco route: $cleared nets cleared after an earlier stop"

# detailed route
set unrouted_before 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted_before
  }
}
puts "eco route: $unrouted_before nets to route"
# No pass on stubborn tiles, for their memory (see the route stage). Here
# the router started them at pass 7, after 43 markers at passes 5 and 6,
# and grew from 21 GB to 49 GB in six minutes until the kernel stopped it.
# The last pass that the router runs is the one that -droute_end_iter names.
detailed_route -output_drc $report_dir/${stem}_route_drc.rpt -droute_end_iter 6 -verbose 1
check_antennas -report_file $report_dir/${stem}_route_antennas.txt
write_db $build_dir/${stem}_route.odb

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}

# The extraction is read back for each corner, since extract_parasitics
# alone leaves the timer of a two-corner session without parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/${stem}_route.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/${stem}_route.spef
}
report_checks -path_delay max -scenes SS -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
  > $report_dir/${stem}_route_setup_ss.txt
report_checks -path_delay min -scenes FF -group_path_count 40 -endpoint_path_count 1 -format end \
  > $report_dir/${stem}_route_hold_ff.txt
write_stage_summary ${stem}_route [concat [list \
  "drc markers" [drt::detailed_route_num_drvs] \
  "unrouted" $unrouted] [core_clock_lines]]
