source flow/common/openroad.tcl
source flow/cluster/views.tcl

# The final database timed in one sign-off mode at one corner, with that
# mode's own SDC files, as sign-off times it. Repair and the ECO time one
# superset SDC, because the sign-off installation's sdc.tcl refuses a second
# input delay with a reference pin on a port, so its mode files cannot be
# loaded side by side as modes of one session.
set mode $::env(CLUSTER_MODE)
set corner $::env(CLUSTER_CORNER)
set build_dir build/cluster

read_db $build_dir/7_final.odb
read_kit_liberty $corner
read_liberty -corner $corner [tile_liberty $corner]
set ::clock_tree_built 1
read_sdc constraints/cluster_clocks.sdc
read_sdc constraints/cluster_$mode.sdc
set_propagated_clock [all_clocks]
read_spef -corner $corner $build_dir/7_final_$corner.spef

set scene [sta::find_scene $corner]
set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
set channel [open $build_dir/reports/modes/$mode.$corner.txt w]
puts $channel [format "%-12s %-3s setup %7.1f ps  hold %7.1f ps" $mode $corner $setup $hold]
close $channel
report_checks -path_delay max -group_path_count 3 -digits 1 > $build_dir/reports/modes/$mode.$corner.setup.rpt
report_checks -path_delay min -group_path_count 3 -digits 1 > $build_dir/reports/modes/$mode.$corner.hold.rpt
