source flow/common/openroad.tcl
source flow/cluster/views.tcl
source flow/cluster/strip.tcl
source flow/cluster/summary.tcl

set build_dir build/cluster
set report_dir $build_dir/reports

# The first round repairs the route stage's database. The second repairs the
# first round's routed result with its own extraction, because the wires
# that the first round adds have no parasitics in its session. The third
# repairs the second's result in the functional mode alone (see below).
set round 1
if {[info exists ::env(CLUSTER_ECO_ROUND)]} {
  set round $::env(CLUSTER_ECO_ROUND)
}
set source [dict get {1 6_route 2 6_eco_route 3 6_eco2_route} $round]
set stem [expr {$round == 1 ? "6_eco" : "6_eco$round"}]

read_db $build_dir/$source.odb
read_kit_liberty {SS FF}
foreach corner {SS FF} {
  read_liberty -corner $corner [tile_liberty $corner]
}
set ::clock_tree_built 1
read_sdc constraints/cluster_clocks.sdc
# The third round times the functional mode alone, with a setup margin of
# 30 ps. A session with both corners takes the clk ports' budgets from
# another reference register than the sign-off's sessions of one corner,
# 19.3 ps earlier at SS in the layout run of d54b411 (639.0 against
# 658.3 ps), so the paths from the operand and result inputs to clock-gate
# enables read -3.1 ps here and -22.4 ps in sign-off's view. In that run
# every endpoint within 30 ps in this view was such an enable (52 of them).
if {$round == 3} {
  read_sdc constraints/cluster_func.sdc
  set setup_margin 30
} else {
  read_sdc constraints/cluster_flow.sdc
  set setup_margin 0
}
set_propagated_clock [all_clocks]
set_kit_parasitics
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $dont_use_place

set tile_cells [get_cells -filter "ref_name == ct_tile" *]

# crossings into the tiles
# A crossing bound ignores clock latency, but the view's setup value at a
# tile pin has the capturing register's insertion delay taken off, and the
# view leaves out the late derate behind the pin. Through the view such a
# path gained up to 63 ps over flat timing at one pin and lost as much at
# another, so no single shortening of the bound fits every pin. Each test
# and control pin of a tile gets its own bound for each edge instead: one
# clk period, less the tile's depth behind the pin (pin_depth.tcl), plus the
# view's setup value at the pin, which the timer then takes off again.
set depth_of {}
set channel [open build/tile/reports/8_pin_depth_SS.txt]
foreach line [split [read $channel] \n] {
  if {[llength $line] == 5} {
    lassign $line name - rise - fall
    dict set depth_of $name [list $rise $fall]
  }
}
close $channel
if {[dict size $depth_of] == 0} {
  utl::error FLW 802 "no pin depth in the tile's report"
}
set channel [open [tile_liberty SS]]
set library [read $channel]
close $channel
set view_setup_of {}
foreach chunk [split [string map [list "pin(\"" \x01] $library] \x01] {
  set pattern {^([^"]+)"\).*timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\("([-0-9.]+)"\);}
  if {[regexp $pattern $chunk -> name rise fall]} {
    dict set view_setup_of $name [list $rise $fall]
  }
}
# A crossing starts at a register that only tclk or pclk clocks. A bound
# from the clocks themselves would also take chan_in, which is timed against
# tclk with its input delay and reaches tile 0 without a register in daisy
# mode, and the input delay would then count against one clk period.
set clk_registers {}
foreach register [all_registers -clock clk] {
  dict set clk_registers [get_full_name $register] 1
}
set crossing_sources {}
foreach register [all_registers -clock {tclk pclk}] {
  if {![dict exists $clk_registers [get_full_name $register]]} {
    lappend crossing_sources $register
  }
}
puts "eco: [llength $crossing_sources] registers clocked by tclk or pclk alone"

set tile_test_pins {}
set bounds 0
foreach pin [get_pins -of_objects $tile_cells -filter "direction == input"] {
  set name [get_property $pin lib_pin_name]
  if {![dict exists $depth_of $name]} continue
  if {![dict exists $view_setup_of $name]} {
    utl::error FLW 803 "no setup value for $name in the tile's view"
  }
  lappend tile_test_pins $pin
  foreach edge {rise fall} depth [dict get $depth_of $name] view_setup [dict get $view_setup_of $name] {
    if {$depth eq "-"} continue
    set_max_delay [expr {909 - $depth + $view_setup}] -ignore_clock_latency -from $crossing_sources -${edge}_to $pin
    incr bounds
  }
}
puts "eco: [llength $tile_test_pins] tile pins with $bounds crossing bounds of their own"
set_dont_touch [get_nets -of_objects [get_pins -of_objects $tile_cells -filter "direction == output"]]

# The scan links stay don't-touch so that no repair removes them, except
# during hold repair: it stops (RSZ-3009) when the only load that it would
# buffer on a chain's last net is a don't-touch link.
set scan_links [get_cells g_chain*.u_scan_link.u_buffer]

set block [ord::get_db_block]

# timing on the routed wires
# The route stage's extraction is read here, because extract_parasitics
# drops the router's patches from the database, and the next session's
# router then finds thousands of broken nets.
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/$source.spef
}
report_checks -path_delay min -scenes FF -group_path_count 40 -endpoint_path_count 1 -format end \
  > $report_dir/${stem}_start_hold_ff.txt
report_checks -path_delay max -scenes SS -group_path_count 5 -digits 1 > $report_dir/${stem}_start_setup_ss.txt
write_stage_summary ${stem}_start

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ready reset synchronizer's clock
# The synchronizer that gates act_ready and wt_ready reaches those ports
# only through the bound on its output (cluster_clocks.sdc), so the clock
# tree's pass over the port registers (cts.tcl) does not find it. Beside the
# ready pins it is clocked early: the sign-off of the layout run of c5c93b8
# found it 46.1 ps ahead of the port registers' mean at SS, where 45.45 ps
# is allowed. In the third round it gets a clock buffer of its own when it is
# more than 20 ps early. The buffer goes in before the parasitics are
# estimated, which it would otherwise leave inconsistent (EST-0104), and
# before hold repair, which then sees the later edge.
if {$round == 3} {
  set clk_ports [get_ports {act_* wt_* res_*}]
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
    dict set arrivals [get_full_name $cell] [expr {([clock_pin_arrival $pin clk SS max] + [clock_pin_arrival $pin clk SS min]) / 2.0}]
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set ready_buffers 0
  foreach cell [get_cells u_clock_ctrl.u_ready_reset.sync_q*] {
    set pin [get_pins -of_objects $cell -filter "is_clock"]
    if {$pin eq ""} continue
    set middle [expr {([clock_pin_arrival $pin clk SS max] + [clock_pin_arrival $pin clk SS min]) / 2.0}]
    puts [format "eco: [get_full_name $cell] clocked at %.1f ps, port registers' mean %.1f ps at SS" $middle $mean]
    if {$mean - $middle <= 20.0} continue
    set inst [$block findInst [get_full_name $cell]]
    set clock_iterm [$inst findITerm CLK]
    set clock_net [$clock_iterm getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [kit_cell BUFx4f]] ready_clock_buffer_$ready_buffers]
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set buffered [odb::dbNet_create $block ready_clock_net_$ready_buffers]
    $buffered setSigType CLOCK
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm Y] connect $buffered
    $clock_iterm disconnect
    $clock_iterm connect $buffered
    incr ready_buffers
  }
  puts "eco: $ready_buffers clock buffers for the ready reset synchronizer"
}

# repair
# Slew and capacitance come first, with a tenth in reserve, since the
# sign-off found 75 pins over the slew limit on nets that the last ECO had
# routed again. Setup repair keeps every buffer, since ripping up a net in
# incremental routing can stop the router (GRT-0229). Hold is repaired with
# 8 ps to spare: with 4 ps, this stage read +2.1 ps where the sign-off read
# -2.9 ps after the new buffers were routed.
global_route -start_incremental

# A net that a round adds or changes has no extraction, and without an
# estimate the timer gives it no wire at all (EST-0027), so a buffer that
# the second round's repair_design put on a 200 um wire looked free and was
# 46 ps late once routed. In the second round every net is estimated from
# placement and the extraction is then read again over the estimate, so only
# the nets that the round adds or changes keep it. The estimate is not taken
# from global routing, because a cell that the first round resized and moved
# is not reached by its nets' routes there, and repair_design then stops
# (RSZ-0074, found route to 5 pins, expected 6). The first round cannot
# estimate at all: insert_buffer stops on SIGFPE in the legalizer once the
# estimate is made, and ending the incremental routing for the estimate
# leaves trees that repair_design cannot rebuild (RSZ-0074).
if {$round > 1} {
  estimate_parasitics -placement
  foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/$source.spef
  }
}

# drivers of the tiles' test and control pins
# The tile's view takes its setup and hold values with an ideal edge at the
# pin, while the tile was signed off with BUFx4 driving each input. Flat
# timing found edges of 200 to 600 ps at these pins, over which the tile's
# input hold buffers took more than 100 ps. Each such pin with an edge over
# 60 ps at SS gets a buffer of its own beside it, outside the tile, of the
# top's usual Vt. Its input wire is routed again and has no parasitics in
# the first round, so the second round repairs what that wire costs. Only
# the first round adds these drivers.
set edge_limit 60
set dbu [$block getDbUnitsPerMicron]
set pin_report [open $report_dir/${stem}_tile_pins.txt w]
set pin_buffers 0
set pin_tiles {}
if {$round == 1} {
  set pin_tiles [get_cells -filter "ref_name == ct_tile" *]
}
foreach tile $pin_tiles {
  set box [[sta::sta_to_db_inst $tile] getBBox]
  foreach pin [get_pins -of_objects $tile -filter "direction == input"] {
    if {![regexp {^(chan_in|chan_win_in|test_|rst_n|advance)} [get_property $pin lib_pin_name]]} continue
    set slew [get_property $pin slew_max]
    if {$slew <= $edge_limit} continue
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver eq "" || [get_property [get_cells -of_objects $driver] ref_name] eq "ct_tile"} continue
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    if {$x <= [$box xMin]} {
      set location [list [expr {([$box xMin] - $dbu) / double($dbu)}] [expr {$y / double($dbu)}]]
    } else {
      set location [list [expr {$x / double($dbu)}] [expr {([$box yMax] + $dbu) / double($dbu)}]]
    }
    # names are given, since insert_buffer crashes (signal 11) deriving its own here
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins $pin -location $location \
      -buffer_name tile_pin_buffer -net_name tile_pin_net
    puts $pin_report [format "%-34s %6.1f ps" [get_full_name $pin] $slew]
    incr pin_buffers
  }
}
close $pin_report
puts "eco: $pin_buffers tile pins given their own driver"

repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_buffer_removal
unset_dont_touch $scan_links
repair_timing -hold -hold_margin 8
set_dont_touch $scan_links

# legalize the new cells
# Every cell that was there before stays where it is, so only new and resized
# cells move and the routed wires of the rest stay valid.
set new_insts {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend new_insts $inst
    continue
  }
  if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set added_masters {}
foreach inst $new_insts {
  dict incr added_masters [[$inst getMaster] getName]
}
puts "eco: cells added by master: $added_masters"
lift_into_strip
detailed_placement -max_displacement {60 100}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set violations [check_placement -verbose]
if {$violations > 0} {
  utl::error FLW 801 "$violations placement violations"
}

# wires of the touched nets
set touched {}
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} continue
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    } else {
      incr moved
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# supply pads at the tile edges
# The route stage clears via stacks within 0.3 um of a tile's west or east
# edge only where they lie wholly below the tile's top, so the stack on the
# channel rail at the tile's top edge keeps its M3 pad. Vertical wires to the
# tile's west pins pass it at end-of-line distance (two markers at tile 5 in
# the route stage). Those pads and their vias below M6 go here, and
# check_power_grid confirms that every rail stays joined.
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round(0.3 * $dbu)}]
set tile_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ct_tile"} {
    lappend tile_boxes [$inst getBBox]
  }
}
set removed_pads 0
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
      foreach tile_box $tile_boxes {
        if {[$box yMin] >= [$tile_box yMax] || [$box yMax] <= [$tile_box yMin]} continue
        set near 0
        foreach edge [list [$tile_box xMin] [$tile_box xMax]] {
          if {[$box xMax] > $edge - $clearance && [$box xMin] < $edge + $clearance} {
            set near 1
          }
        }
        if {$near} {
          odb::dbSBox_destroy $box
          incr removed_pads
          break
        }
      }
    }
  }
}
puts "eco: $removed_pads supply pads and vias removed beside tile edges"
foreach net_name {VDD_AO VSS VDD_C} {
  check_power_grid -net $net_name
}

# nets of the route stage's markers
# The router left its last markers in place through its final passes, so
# the signal nets that they name are routed again with the touched ones.
set marker_nets 0
set channel [open $report_dir/${source}_drc.rpt]
foreach {match name} [regexp -all -inline {net:(\S+)} [read $channel]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $touched [$net getName]]} {
    incr marker_nets
  }
  dict set touched [$net getName] $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
close $channel
puts "eco: $marker_nets nets of the route stage's markers routed again"

set edits [list "cells added" [llength $new_insts] "cells resized" $resized "cells moved" $moved \
  "pads removed" $removed_pads "nets rerouted" [dict size $touched]]
puts "eco: $edits"

set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10
global_route -end_incremental -allow_congestion -congestion_report_file $report_dir/${stem}_congestion.rpt
global_connect
write_db $build_dir/$stem.odb

set channel [open $report_dir/${stem}_summary.txt w]
foreach {name value} $edits {
  puts $channel [format "%-14s %s" $name $value]
}
close $channel
