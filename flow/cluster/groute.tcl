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

# The scan links stay don't-touch so that no repair removes them, except
# during hold repair: it stops (RSZ-3009) when the only load that it would
# buffer on a chain's last net is a don't-touch link.
set scan_links [get_cells g_chain*.u_scan_link.u_buffer]


# via stacks beside the tile edges
# Where an M7 strap of the top lies within clearance of a tile's west or
# east edge, its stack from the M2 rails puts M3 to M6 pads next to the
# tile's pins, and the partial-sum wires leaving those pins on M4 break the
# end-of-line rule (203 router markers in channel 6). The stack's vias and
# pads below M6 are removed there, the stack on the channel rail at the
# tile's top edge among them (a short at tile 5's north-west corner). The M6 to M7 vias stay, since they also join the
# tiles' M6 pins, and every channel keeps at least one stack of each rail
# further in, which check_power_grid confirms.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round(0.3 * $dbu)}]
set tile_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ct_tile"} {
    set tile_box [$inst getBBox]
    lappend tile_edges [$tile_box xMin] [$tile_box xMax]
  }
}
set removed_vias 0
foreach net_name {VDD_AO VSS VDD_C} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        set layer [[$via getTopLayer] getName]
      } else {
        set layer [[$box getTechLayer] getName]
      }
      if {$layer ni {M3 M4 M5 M6}} continue
      foreach edge $tile_edges {
        if {[$box xMax] > $edge - $clearance && [$box xMin] < $edge + $clearance
            && [$box yMin] < [$tile_box yMax]} {
          odb::dbSBox_destroy $box
          incr removed_vias
          break
        }
      }
    }
  }
}
puts "power vias and pads removed beside tile edges: $removed_vias"
foreach net_name {VDD_AO VSS VDD_C} {
  check_power_grid -net $net_name
}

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
# Ripping up a net that the incremental router has not routed yet drives an
# edge's usage below zero (GRT-0229), and timing repair removes buffers that
# the electrical repair has just added. The electrical repair's nets are
# therefore routed before timing repair starts, and setup repair keeps every
# buffer (it stopped there once, removing one from a net of the first route).
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing
global_route -start_incremental
foreach round {1 2} {
  repair_timing -setup -setup_margin 0 -skip_last_gasp -skip_buffer_removal
  unset_dont_touch $scan_links
  repair_timing -hold -hold_margin 8
  set_dont_touch $scan_links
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
write_db $build_dir/6_groute.odb
