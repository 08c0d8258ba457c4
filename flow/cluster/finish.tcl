source flow/common/openroad.tcl
source flow/cluster/views.tcl
source flow/cluster/summary.tcl

set build_dir build/cluster
set source $build_dir/6_marker_route.odb
set stem $build_dir/7_final

# The check of the routed top before its ECO finishes the route stage's
# database into a folder of its own.
if {[info exists ::env(CLUSTER_FINAL_SOURCE)]} {
  set source $::env(CLUSTER_FINAL_SOURCE)
  set stem $::env(CLUSTER_FINAL_STEM)
}
set report_dir [file dirname $stem]/reports
file mkdir $report_dir

read_db $source
read_kit_liberty {SS FF}
foreach corner {SS FF} {
  read_liberty -corner $corner [tile_liberty $corner]
}
set ::clock_tree_built 1
read_sdc constraints/cluster_clocks.sdc
read_sdc constraints/cluster_flow.sdc
set_propagated_clock [all_clocks]
set_kit_parasitics

# drivers near their slew limit
# Nets that the ECO's router took again can end a few ps over the kit's
# 320 ps slew limit. Every driver within 10% of it takes the SLVT cell of the
# same function and size, whose layout and pins are those of the cell it
# replaces, so no wire changes. The limit is set on the design for this step,
# which also brings the tile input pins under it.
set block [ord::get_db_block]
set source_spef [file rootname $source].spef
foreach corner {SS FF} {
  read_spef -corner $corner $source_spef
}
set fast [sta::find_scene FF]
set hold_before [sta::time_sta_ui [sta::worst_slack_scene $fast min]]
set_max_transition 288 [current_design]
set slew_report $report_dir/7_final_slew_near.txt
report_check_types -max_slew -violators > $slew_report
set channel [open $slew_report]
set slew_lines [split [read $channel] \n]
close $channel
set swapped {}
foreach line $slew_lines {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} continue
  set nets [get_nets -of_objects [get_pins $pin_name]]
  foreach driver [get_pins -of_objects $nets -filter "direction == output"] {
    set inst [sta::sta_to_db_inst [$driver instance]]
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> base]} continue
    set faster [[ord::get_db] findMaster ${base}SL]
    if {$faster eq "NULL" || [dict exists $swapped [$inst getName]]} continue
    $inst swapMaster $faster
    dict set swapped [$inst getName] "$master ${base}SL"
  }
}
set_max_transition 320 [current_design]
set hold_after [sta::time_sta_ui [sta::worst_slack_scene $fast min]]
set channel [open $report_dir/7_final_swapped.txt w]
dict for {name change} $swapped {
  puts $channel "$name $change"
}
close $channel
puts [format "final: %d drivers took SLVT cells, hold WNS at FF %.1f to %.1f ps" \
  [dict size $swapped] $hold_before $hold_after]
if {$hold_after < 0 && $hold_after < $hold_before} {
  utl::error FLW 702 "the SLVT swap left hold at FF at $hold_after ps"
}

# broken rail stacks beside tile edges
# The route stage clears supply pads and vias below M6 within 0.3 um of a
# tile edge. Where a stack's lower vias and its M6 pad fell inside that band
# but its M5-M6 via did not, the remains of the stack join into a cross on M6,
# which the deck rejects as a bent M6 shape (M6.AUX.3). Such a stack no
# longer reaches the rows, so its M5-M6 and M6-M7 vias are removed as well.
set stack_feet {}
foreach net_name {VDD_AO VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      if {[string match VIA45* [$via getName]]} {
        dict set stack_feet "$net_name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]" 1
      }
    }
  }
}
set broken_stacks 0
foreach net_name {VDD_AO VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set upper {}
    set lower {}
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      set centre "$net_name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
      if {[string match via5_6* [$via getName]] && ![dict exists $stack_feet $centre]} {
        lappend lower $box
      } elseif {[string match via6_7* [$via getName]]} {
        dict set upper $centre $box
      }
    }
    foreach box $lower {
      set centre "$net_name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]"
      if {[dict exists $upper $centre]} {
        odb::dbSBox_destroy [dict get $upper $centre]
      }
      odb::dbSBox_destroy $box
      incr broken_stacks
    }
  }
}
puts "final: $broken_stacks rail stacks beside tile edges removed down from M7"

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
write_db $stem.odb
write_def $stem.def
write_verilog -remove_cells [concat $fillers [list $tap_cell]] $stem.v

# parasitics
# The kit has one set of extraction rules, so the corners share one
# extraction and their SPEF files differ only in name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef ${stem}_SS.spef
file copy -force ${stem}_SS.spef ${stem}_TT.spef
file copy -force ${stem}_SS.spef ${stem}_FF.spef
foreach corner {SS FF} {
  read_spef -corner $corner ${stem}_$corner.spef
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
