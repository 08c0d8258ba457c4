source flow/common/openroad.tcl
source flow/cluster/views.tcl
source flow/cluster/strip.tcl
source flow/cluster/summary.tcl

set build_dir build/cluster
set report_dir $build_dir/reports

read_db $build_dir/4_place.odb
read_kit_liberty {SS FF}
foreach corner {SS FF} {
  read_liberty -corner $corner [tile_liberty $corner]
}
read_sdc constraints/cluster_clocks.sdc
read_sdc constraints/cluster_flow.sdc
set_kit_parasitics
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use_place

# tile outputs stay as they are, as in placement
set tile_cells [get_cells -filter "ref_name == ct_tile" *]
set_dont_touch [get_nets -of_objects [get_pins -of_objects $tile_cells -filter "direction == output"]]

# The scan links stay don't-touch so that no repair removes them, except
# during hold repair: it stops (RSZ-3009) when the only load that it would
# buffer on a chain's last net is a don't-touch link.
set scan_links [get_cells g_chain*.u_scan_link.u_buffer]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_buffer_master [[ord::get_db] findMaster [kit_cell BUFx12f]]

# Places one clock buffer at x, y (um) on input_net and returns its new
# output net. The caller moves the loads.
proc clock_buffer {name x y input_net {master ""}} {
  global block dbu clock_buffer_master
  if {$master eq ""} {
    set master $clock_buffer_master
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $net
  return $net
}

# Places repeaters at equal steps from x0, y0 to x1, y1 (um) on input_net,
# one for every repeat_step of distance, and returns the last net. Both
# trees below put them on every branch of a level alike, because repair
# left to itself put a wire buffer on one side of a long branch only (50 ps
# between the east and west halves of the strip tree).
set repeat_step 60.0
proc repeat_to {name x0 y0 x1 y1 input_net} {
  set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {int($distance / $::repeat_step)}]
  set net $input_net
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {double($index) / ($count + 1)}]
    set net [clock_buffer ${name}_r$index [expr {$x0 + $fraction * ($x1 - $x0)}] \
      [expr {$y0 + $fraction * ($y1 - $y0)}] $net]
  }
  return $net
}

# clock root
# The capture gate and the clock multiplexer stay next to the clock pins,
# where placement put them. Left free, the multiplexer is moved to the middle
# of its sinks, 70 um from the gate that drives it through an unbuffered
# wire. A strong buffer beside the multiplexer drives both the top's tree
# and the tile spine below.
set mux [$block findInst u_clock_ctrl.u_core_mux.u_mux]
foreach inst [list [$block findInst u_clock_ctrl.u_capture_gate.u_icg] $mux] {
  $inst setPlacementStatus FIRM
}
set core_net [[$mux findITerm Y] getNet]
set core_loads {}
foreach iterm [$core_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend core_loads $iterm
  }
}
lassign [$mux getLocation] mux_x mux_y
set root_net [clock_buffer clkroot_core [expr {double($mux_x) / $dbu}] [expr {double($mux_y) / $dbu}] $core_net]
foreach iterm $core_loads {
  $iterm disconnect
  $iterm connect $root_net
}

# tile clock pins off the top's tree
# The tiles get a spine of their own after the top's tree is built, so that
# the tree builder neither mixes them with the top's clock gates nor delays
# them against the registers.
set tile_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ct_tile"} {
    set iterm [$inst findITerm clk]
    lassign [$iterm getAvgXY] found x y
    lappend tile_pins [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    $iterm disconnect
  }
}
set tile_pins [lsort -real -index 1 $tile_pins]

# clock gates
# A gate with a few hundred registers along the strip needs a deep subtree
# of its own, whose latency the tree builder does not balance against the
# other gates (the input gate's registers came 99 ps after the mean). Each
# gate is therefore split by location into copies with the same enables, one
# for every group of at most gate_group registers, and each copy is placed at
# its group's centre, so that every top register sits one gate below the
# common tree. Every gate becomes ICGx4 of its flavour.
set gate_group 16
set gate_spread 30

proc split_sinks {sinks limit spread} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 1]
    lappend ys [lindex $sink 2]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $limit && $width + $height <= $spread} {
    return [list $sinks]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $spread] \
                 [split_sinks [lrange $sorted $half end] $limit $spread]]
}

set gate_copies 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^ICGx\d+_ASAP7_75t_(\w+)$} $master -> flavour]} continue
  set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_$flavour]
  $inst swapMaster $gate_master
  if {[$inst getPlacementStatus] eq "FIRM"} continue
  set output [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set copy 0
  foreach group [split_sinks $sinks $gate_group [expr {$gate_spread * $dbu}]] {
    set x 0.0
    set y 0.0
    foreach sink $group {
      set x [expr {$x + [lindex $sink 1] / double([llength $group])}]
      set y [expr {$y + [lindex $sink 2] / double([llength $group])}]
    }
    if {$copy == 0} {
      set gate $inst
    } else {
      set gate [odb::dbInst_create $block $gate_master [$inst getName]_copy$copy]
      foreach pin {CLK ENA SE} {
        [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$output getName]_copy$copy]
      $net setSigType CLOCK
      [$gate findITerm GCLK] connect $net
      foreach sink $group {
        [lindex $sink 0] disconnect
        [lindex $sink 0] connect $net
      }
      incr gate_copies
    }
    $gate setLocation [expr {round($x)}] [expr {round($y)}]
    $gate setPlacementStatus PLACED
    incr copy
  }
}
puts "clock gates: $gate_copies copies added"
global_connect
lift_into_strip
detailed_placement -max_displacement {60 100}

# tree of the top's core clock
# Every core-clock sink of the top (the gate copies and the ungated
# registers) lies in the strip or the end regions, along a line 640 um long.
# The tree halves that line geometrically, level by level, to the same depth
# everywhere, and puts each buffer at the middle of its segment, so every
# path has the same number of buffers and, level for level, the same wire.
# Only the leaves' loads differ. The tree builder, given these sinks,
# reached the gates 100 ps apart, and its buffers over the tiles were moved
# into the strip afterwards.
set strip_depth 6

proc build_strip_tree {name sinks input_net low high depth parent_x parent_y} {
  global dbu
  set y 0.0
  foreach sink $sinks {
    set y [expr {$y + [lindex $sink 2] / double([llength $sinks])}]
  }
  set middle [expr {($low + $high) / 2.0}]
  set x_um [expr {$middle / $dbu}]
  set y_um [expr {$y / $dbu}]
  set input_net [repeat_to $name $parent_x $parent_y $x_um $y_um $input_net]
  set net [clock_buffer $name $x_um $y_um $input_net]
  if {$depth == 0} {
    build_count_tree $name $sinks $net $::strip_leaf_depth
    return
  }
  set west {}
  set east {}
  foreach sink $sinks {
    if {[lindex $sink 1] < $middle} {
      lappend west $sink
    } else {
      lappend east $sink
    }
  }
  if {[llength $west] > 0} {
    build_strip_tree ${name}_0 $west $net $low $middle [expr {$depth - 1}] $x_um $y_um
  }
  if {[llength $east] > 0} {
    build_strip_tree ${name}_1 $east $net $middle $high [expr {$depth - 1}] $x_um $y_um
  }
}

# Below each segment, the sinks are halved by count to a fixed depth, so
# that no buffer of the dense end regions drives more than strip_leaf
# sinks and every path still has the same number of buffers.
set strip_leaf 6

proc build_count_tree {name sinks input_net depth} {
  if {$depth == 0} {
    foreach sink $sinks {
      [lindex $sink 0] connect $input_net
    }
    return
  }
  set x 0.0
  set y 0.0
  foreach sink $sinks {
    set x [expr {$x + [lindex $sink 1] / double([llength $sinks])}]
    set y [expr {$y + [lindex $sink 2] / double([llength $sinks])}]
  }
  set sorted [lsort -real -index [expr {$depth % 2 ? 1 : 2}] $sinks]
  set half [expr {([llength $sorted] + 1) / 2}]
  foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] side {a b} {
    if {[llength $part] == 0} continue
    set px 0.0
    set py 0.0
    foreach sink $part {
      set px [expr {$px + [lindex $sink 1] / double([llength $part])}]
      set py [expr {$py + [lindex $sink 2] / double([llength $part])}]
    }
    set net [clock_buffer ${name}$side [expr {$px / $::dbu}] [expr {$py / $::dbu}] $input_net]
    build_count_tree ${name}$side $part $net [expr {$depth - 1}]
  }
}

set strip_sinks {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lassign [$iterm getAvgXY] found x y
    lappend strip_sinks [list $iterm $x $y]
    $iterm disconnect
  }
}
set die [$block getDieArea]
set densest 0
set segment [expr {double([$die dx]) / (1 << $strip_depth)}]
foreach sink $strip_sinks {
  dict incr segment_count [expr {int(([lindex $sink 1] - [$die xMin]) / $segment)}]
}
foreach {index count} $segment_count {
  set densest [expr {max($densest, $count)}]
}
set strip_leaf_depth [expr {max(0, int(ceil(log(double($densest) / $strip_leaf) / log(2))))}]
build_strip_tree clkstrip $strip_sinks $root_net [$die xMin] [$die xMax] $strip_depth \
  [expr {double($mux_x) / $dbu}] [expr {double($mux_y) / $dbu}]
puts "strip tree: [llength $strip_sinks] sinks, depth $strip_depth and $strip_leaf_depth, densest segment $densest"

# clock trees of the other clocks
# The builder takes only the nets named here, so the strip tree is kept.
# Buffers are of the first flavour, so none counts towards the SLVT share.
# Dummy loads are left out: the builder picks them from every loaded
# library, and one from the FF corner's has no master in the database
# (CTS-0118).
repair_clock_inverters
clock_tree_synthesis \
  -clk_nets {clk tclk pclk} \
  -root_buf [kit_cell BUFx12f] \
  -buf_list [list [kit_cell BUFx4f] [kit_cell BUFx8] [kit_cell BUFx12f]] \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets
lift_into_strip
detailed_placement -max_displacement {60 100}

# tile spine
# The eight clock pins lie on one line at the tile pitch, so a binary tree
# with each buffer at the middle of the pins below it has equal wires and
# loads on every path. The leaves sit in the strip right above each pin.
proc build_spine {name pins input_net parent_x parent_y} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    set x [expr {$x + [lindex $pin 1] / [llength $pins]}]
    set y [expr {max($y, [lindex $pin 2])}]
  }
  set y [expr {$y + 0.5}]
  set input_net [repeat_to $name $parent_x $parent_y $x $y $input_net]
  set net [clock_buffer $name $x $y $input_net]
  if {[llength $pins] == 1} {
    [lindex $pins 0 0] connect $net
    return
  }
  set half [expr {[llength $pins] / 2}]
  build_spine ${name}_0 [lrange $pins 0 [expr {$half - 1}]] $net $x $y
  build_spine ${name}_1 [lrange $pins $half end] $net $x $y
}
build_spine clkspine $tile_pins $root_net [expr {double($mux_x) / $dbu}] [expr {double($mux_y) / $dbu}]
lift_into_strip
detailed_placement -max_displacement {60 100}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# insertion delay of the tiles
# The top's registers are to be clocked together with the tiles' registers,
# which lie the tile's insertion delay behind the tile pin. The early side
# gets buffers in series at its root, one at a time, until the offset at SS
# is less than half the last buffer's delay (at first, 10 ps is taken).
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && [string match clkspine* [[$iterm getInst] getName]]} {
    set spine_input $iterm
  }
}
set top_net $root_net
set spine_net $root_net
proc delay_early_side {name offset} {
  global block dbu mux_x mux_y top_net spine_net spine_input
  set x [expr {double($mux_x) / $dbu}]
  set y [expr {double($mux_y) / $dbu}]
  if {$offset < 0} {
    set loads {}
    foreach iterm [$top_net getITerms] {
      if {[$iterm isInputSignal] && $iterm ne $spine_input} {
        lappend loads $iterm
      }
    }
    set top_net [clock_buffer clkdelay_top_$name $x $y $top_net]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $top_net
    }
  } else {
    set spine_net [clock_buffer clkdelay_tile_$name $x $y $spine_net]
    $spine_input disconnect
    $spine_input connect $spine_net
  }
  lift_into_strip
  detailed_placement -max_displacement {60 100}
  estimate_parasitics -placement
}
set offset [lindex [core_clock_figures SS] 6]
set first $offset
set step 10.0
for {set index 0} {$index < 20} {incr index} {
  puts [format "offset: %.1f ps" $offset]
  if {abs($offset) < $step / 2 || $offset * $first < 0} {
    break
  }
  delay_early_side $index $offset
  set previous $offset
  set offset [lindex [core_clock_figures SS] 6]
  set step [expr {abs($previous - $offset)}]
}

# port registers
# A register without a clock gate hangs one level above its gated
# neighbours, so it is clocked a gate's delay earlier (the run controller's
# accept_open 55.7 ps before the mean of the port registers at SS, where
# sign-off allows 5% of the period). Each port register more than port_early
# ps ahead of that mean gets buffers of its own in front of its clock pin,
# one per round.
set port_early 20.0
set port_buffer_master [[ord::get_db] findMaster [kit_cell BUFx4f]]
set clk_ports [get_ports {act_* wt_* res_*}]
for {set round 1} {$round <= 4} {incr round} {
  sta::find_requireds
  set port_registers {}
  foreach path [find_timing_paths -from $clk_ports -path_delay max -group_path_count 5000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend port_registers [get_cells -of_objects [$path pin]]
  }
  foreach path [find_timing_paths -to $clk_ports -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
    lappend port_registers [get_cells -of_objects [get_property $path startpoint]]
  }
  set arrivals {}
  foreach cell [lsort -unique $port_registers] {
    set ref [get_property $cell ref_name]
    if {$ref eq "ct_tile" || [string match ICG* $ref]} {
      continue
    }
    set pin [get_pins -of_objects $cell -filter "is_clock"]
    set middle [expr {([clock_pin_arrival $pin clk SS max] + [clock_pin_arrival $pin clk SS min]) / 2.0}]
    dict set arrivals $cell $middle
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set early {}
  dict for {cell middle} $arrivals {
    if {$mean - $middle > $port_early} {
      lappend early $cell
    }
  }
  puts [format "port registers: %d, mean %.1f ps at SS, %d more than %.0f ps early" \
    [dict size $arrivals] $mean [llength $early] $port_early]
  if {[llength $early] == 0} {
    break
  }
  foreach cell $early {
    set inst [sta::sta_to_db_inst $cell]
    set clock_pin [$inst findITerm CLK]
    lassign [$inst getLocation] x y
    set net [clock_buffer clkport_${round}_[$inst getId] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
      [$clock_pin getNet] $port_buffer_master]
    $clock_pin disconnect
    $clock_pin connect $net
  }
  detailed_placement -max_displacement {60 100}
  estimate_parasitics -placement
}

# Port budgets count from the mean clock arrival at the registers, which only
# exists now, so the constraints are read again with the tree marked as built.
set ::clock_tree_built 1
read_sdc constraints/cluster_clocks.sdc
read_sdc constraints/cluster_flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

write_stage_summary 5_cts_tree [core_clock_lines]

# repair
# Hold is repaired with a margin at both corners, because the placement
# estimate reads the short hold paths a few ps better than extraction does.
# The nets that the tiles drive are don't-touch, so hold between tiles is
# left to the tiles' own input registers.
repair_design
repair_timing -setup -setup_margin 5 -skip_last_gasp
unset_dont_touch $scan_links
repair_timing -hold -hold_margin 5
set_dont_touch $scan_links
lift_into_strip
detailed_placement -max_displacement {60 100}
optimize_mirroring
set violations [check_placement -verbose]
if {$violations > 0} {
  utl::error FLW 501 "$violations placement violations"
}
global_connect
estimate_parasitics -placement

write_db $build_dir/5_cts.odb

# reports
report_clock_latency -clocks {clk tclk pclk} -scenes SS -digits 1 > $report_dir/5_cts_latency.txt
report_clock_latency -clocks {clk tclk pclk} -scenes FF -digits 1 >> $report_dir/5_cts_latency.txt
report_clock_skew -setup -scenes SS -digits 1 > $report_dir/5_cts_skew.txt
report_clock_skew -hold -scenes FF -digits 1 >> $report_dir/5_cts_skew.txt
set timing $report_dir/5_cts_timing.rpt
report_checks -scenes SS -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $timing
report_checks -scenes FF -path_delay min -group_path_count 10 -format full_clock_expanded \
  -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

write_stage_summary 5_cts [core_clock_lines]
