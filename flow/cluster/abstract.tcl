source flow/common/openroad.tcl
source flow/cluster/views.tcl

set build_dir build/cluster
set folder build/handoff/cluster
file mkdir $folder

# The abstract is written alone, and each timing model in a session with its
# own corner only, since with several corners loaded every model takes the
# slow corner's clock-to-output.
if {![info exists ::env(CLUSTER_CORNER)]} {
  read_db $build_dir/7_final.odb
  write_abstract_lef -bloat_occupied_layers $folder/ct_cluster.lef
  exit
}

set corner $::env(CLUSTER_CORNER)
read_kit_liberty $corner
read_liberty -corner $corner [tile_liberty $corner]
read_db $build_dir/7_final.odb

# The view is written without the driving cell of the sign-off constraints,
# because write_timing_model adds that cell's delay, on the clock port too,
# to every arc, and the chip's own drivers would then count twice.
set clocks [open constraints/cluster_clocks.sdc]
set text [read $clocks]
close $clocks
regsub -all -line {^set_driving_cell .*$} $text {} text
set views [open $folder/cluster_views.sdc w]
puts $views "# written by flow/cluster/abstract.tcl from cluster_clocks.sdc, without its driving cell"
puts -nonewline $views $text
close $views
read_sdc $folder/cluster_views.sdc
read_sdc constraints/cluster_func.sdc
read_spef $build_dir/7_final_$corner.spef
set_propagated_clock [all_clocks]
write_timing_model -library_name ct_cluster_$corner -cell_name ct_cluster $folder/ct_cluster_$corner.lib
