source flow/common/openroad.tcl
source flow/cluster/views.tcl
source flow/cluster/summary.tcl

set build_dir build/cluster
set report_dir $build_dir/reports
set source $build_dir/6_eco3_route
set stem 6_marker

read_db $source.odb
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

# nets of the last round's markers
# The last ECO round's router can end with a marker that its own passes
# do not clear (an M2 spacing against a tile's pin edge, seen at tile 2 in two
# clean builds). The wires of every net that a marker names are cleared and
# the router routes them afresh, as after a stop on DRT-1231.
set report [open $report_dir/6_eco3_route_drc.rpt]
set names {}
set markers 0
foreach line [split [read $report] \n] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    if {$name ni $names} {
      lappend names $name
    }
  }
}
close $report

set cleared 0
foreach name $names {
  set net NULL
  foreach candidate [list $name [string map {\\ {}} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} break
  }
  if {$net eq "NULL"} {
    utl::error FLW 812 "no net $name in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "marker route: $cleared nets cleared, [llength $names] named by markers"

# detailed route of the cleared nets
# With no marker the database and its extraction pass on unchanged.
if {$cleared == 0} {
  write_db $build_dir/${stem}_route.odb
  file copy -force $source.spef $build_dir/${stem}_route.spef
  file copy -force $report_dir/6_eco3_route_drc.rpt $report_dir/${stem}_route_drc.rpt
} else {
  detailed_route -output_drc $report_dir/${stem}_route_drc.rpt -droute_end_iter 6 -verbose 1
  check_antennas -report_file $report_dir/${stem}_route_antennas.txt
  set markers [drt::detailed_route_num_drvs]
  write_db $build_dir/${stem}_route.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $build_dir/${stem}_route.spef
}

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}

foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/${stem}_route.spef
}
write_stage_summary ${stem}_route [concat [list \
  "nets cleared" $cleared \
  "drc markers" $markers \
  "unrouted" $unrouted] [core_clock_lines]]
