source flow/common/openroad.tcl
source flow/cluster/views.tcl
source flow/cluster/summary.tcl

set build_dir build/cluster
set report_dir $build_dir/reports

read_db $build_dir/6_eco_route.odb
read_kit_liberty {SS FF}
foreach corner {SS FF} {
  read_liberty -corner $corner [tile_liberty $corner]
}
set ::clock_tree_built 1
read_sdc constraints/cluster_clocks.sdc
read_sdc constraints/cluster_flow.sdc
set_propagated_clock [all_clocks]
set_kit_parasitics

# fill
# Plain fillers close every row of the top, the channel rows under the
# placement blockages too, so the blockages go first. Decap cells are left
# out, because placed after routing their first metal can break spacing to
# the wires. Each flavour needs its own fillers beside its cells.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
set fillers {}
foreach vt $vt_flavours {
  lappend fillers [kit_cell FILLER $vt] [kit_cell FILLERxp5 $vt]
}
filler_placement $fillers
set violations [check_placement -verbose]
if {$violations > 0} {
  utl::error FLW 701 "$violations placement violations"
}
global_connect

# final database and hand-off files
write_db $build_dir/7_final.odb
write_def $build_dir/7_final.def
write_verilog -remove_cells [concat $fillers [list $tap_cell]] $build_dir/7_final.v

# parasitics
# The kit has one set of extraction rules, so the corners share one
# extraction and their SPEF files differ only in name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/7_final_SS.spef
file copy -force $build_dir/7_final_SS.spef $build_dir/7_final_TT.spef
file copy -force $build_dir/7_final_SS.spef $build_dir/7_final_FF.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/7_final_$corner.spef
}

# reports
set timing $report_dir/7_final_timing.rpt
report_checks -scenes SS -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $timing
report_checks -scenes FF -path_delay min -group_path_count 5 -format full_clock_expanded \
  -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_clock_skew -setup -scenes SS -digits 1 > $report_dir/7_final_skew.txt
report_clock_skew -hold -scenes FF -digits 1 >> $report_dir/7_final_skew.txt

write_stage_summary 7_final [core_clock_lines]
