# usage: sta -no_init -no_splash -exit checks/flat_timing/flat_timing.tcl
#
# One mode at one corner, in a session of its own, because a session with
# several corners mixes their clock latencies. The environment gives
# FLAT_MODE, FLAT_CORNER (SS or FF), FLAT_TILE_NETLIST, FLAT_CLUSTER_NETLIST,
# FLAT_TILE_SPEF, FLAT_CLUSTER_SPEF and FLAT_REPORT. FLAT_IDEAL_CLOCKS=1
# times a netlist that has no clock tree yet.

source flow/common/kit.tcl

proc stop {message} {
  puts "flat_timing: FAIL, $message"
  exit 1
}

foreach name {FLAT_MODE FLAT_CORNER FLAT_TILE_NETLIST FLAT_CLUSTER_NETLIST FLAT_TILE_SPEF FLAT_CLUSTER_SPEF FLAT_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set ideal [expr {[info exists ::env(FLAT_IDEAL_CLOCKS)] && $::env(FLAT_IDEAL_CLOCKS) eq "1"}]
set sdc_files [list constraints/cluster_clocks.sdc constraints/cluster_$mode.sdc]
foreach path [concat $sdc_files $::env(FLAT_TILE_NETLIST) $::env(FLAT_CLUSTER_NETLIST) \
                $::env(FLAT_TILE_SPEF) $::env(FLAT_CLUSTER_SPEF)] {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
}

# Liberty
# The clock gates' falling arc carries the condition "ENA + !ENA * SE", and
# OpenSTA takes a gate whose enable is held by case analysis for closed. A
# run-time copy of each sequential library drops the condition, as the flow
# does, so the registers behind such a gate stay clocked.
set kit_copy [file dirname $::env(FLAT_REPORT)]/kit
file mkdir $kit_copy
foreach file [kit_liberty $corner] {
  if {[string match *_SEQ_* $file]} {
    set copy $kit_copy/[file tail $file]
    if {![file exists $copy]} {
      set channel [open $file]
      set text [read $channel]
      close $channel
      if {[regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text] == 0} {
        stop "no clock gate condition to drop in $file"
      }
      set channel [open $copy.[pid] w]
      puts -nonewline $channel $text
      close $channel
      file rename -force $copy.[pid] $copy
    }
    set file $copy
  }
  read_liberty $file
}

# both levels, linked
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_CLUSTER_NETLIST)
if {[catch {link_design ct_cluster} message]} {
  stop "the cluster does not link: $message"
}
set tiles [get_cells -filter "ref_name == ct_tile" *]
if {[llength $tiles] != 8} {
  stop "the cluster holds [llength $tiles] tiles, expected 8"
}

# Taps, fillers and decaps have no Liberty view and no pins, and are left as
# black boxes.
set unbound 0
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical] || [get_property $cell liberty_cell] ne "NULL"} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [get_property $cell ref_name]]} {
    continue
  }
  if {[incr unbound] <= 5} {
    puts "flat_timing: [get_full_name $cell] ([get_property $cell ref_name]) has no Liberty cell"
  }
}
if {$unbound > 0} {
  stop "$unbound leaf instances are not linked to a Liberty cell"
}

# parasitics, the tile's once for every copy
read_spef $::env(FLAT_CLUSTER_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
}

# constraints as sign-off reads them
if {!$ideal} {
  set ::clock_tree_built 1
}
read_sdc [lindex $sdc_files 0]

# port reference
# The top's sign-off counts every port budget from the register nearest the
# mean clock arrival of the top's own registers, since the tiles are blocks
# there. Flat, the tiles' registers would join that mean and move the
# reference of every budget by the tile's insertion delay, so the mode file's
# at_mean_arrival takes the mean over the registers outside the tiles.
proc at_mean_arrival {clock} {
  set name [get_name [get_clocks $clock]]
  if {!$::clock_tree_built} {
    return [list -clock $name]
  }
  set_propagated_clock [all_clocks]
  set all [::clock_arrival::latencies]
  if {![dict exists $all $name]} {
    return [list -clock $name]
  }
  set sums {}
  set counts {}
  set top_pins {}
  dict for {pin corners} [dict get $all $name] {
    if {[string match {g_tile\[*} [get_full_name $pin]]} continue
    dict set top_pins $pin $corners
    dict for {corner time} $corners {
      dict incr counts $corner
      dict set sums $corner [expr {[dict exists $sums $corner] ? [dict get $sums $corner] + $time : $time}]
    }
  }
  set best ""
  dict for {pin corners} $top_pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} continue
    set offset 0
    dict for {corner time} [dict get $rising $name] {
      set mean [expr {[dict get $sums $corner] / [dict get $counts $corner]}]
      set offset [expr {max($offset, abs($time - $mean))}]
    }
    if {$best eq "" || $offset < $best_offset} {
      set best $pin
      set best_offset $offset
    }
  }
  if {$best eq ""} {
    stop "no upright register of $name outside the tiles to take the port reference from"
  }
  puts "flat_timing: $name port reference [get_full_name $best], [format %.1f [expr {$best_offset * 1e12}]] ps from the mean of [dict size $top_pins] registers outside the tiles"
  return [list -clock $name -reference_pin $best]
}

foreach file [lrange $sdc_files 1 end] {
  read_sdc $file
}
if {!$ideal} {
  set_propagated_clock [all_clocks]
}

# A driver without parasitics fails unless its net has no load (an unused
# address bit or clamp output, say).
set annotation_file [file rootname $::env(FLAT_REPORT)].annotation
sta::redirect_file_begin $annotation_file
report_parasitic_annotation -report_unannotated
sta::redirect_file_end
set channel [open $annotation_file]
set annotation [read $channel]
close $channel
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "unexpected parasitic annotation report in $annotation_file"
}
set loaded {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  if {[string first / $name] >= 0} {
    set net [get_nets -of_objects [get_pins $name]]
  } else {
    set net [get_nets -quiet $name]
  }
  if {[llength $net] != 1
      || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0
      || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
    lappend loaded $name
  }
}
if {$partial > 0 || [llength $loaded] > 0} {
  stop "parasitics missing on [llength $loaded] loaded nets and partly on $partial, see $annotation_file"
}
puts "flat_timing: parasitics on every loaded net ($unannotated drivers without load)"

# figures
set report [open $::env(FLAT_REPORT).new w]
puts $report "flat timing, mode $mode, corner $corner, [expr {$ideal ? "ideal" : "propagated"}] clocks"
puts $report "tile netlist $::env(FLAT_TILE_NETLIST), parasitics $::env(FLAT_TILE_SPEF)"
puts $report "cluster netlist $::env(FLAT_CLUSTER_NETLIST), parasitics $::env(FLAT_CLUSTER_SPEF)"
puts $report ""

set negative {}
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  if {abs($worst) > 1e20} {
    set line [format "%-5s WNS unconstrained" $check]
  } else {
    set line [format "%-5s WNS %8.1f ps  TNS %10.1f ps" $check [expr {$worst * 1e12}] [expr {$total * 1e12}]]
    if {$worst < 0} {
      lappend negative $check
    }
  }
  puts $report $line
  puts "flat_timing: $mode $corner $line"
}

proc captured {args} {
  sta::redirect_string_begin
  {*}$args
  return [sta::redirect_string_end]
}

# worst paths overall, then across each tile boundary
foreach side {max min} {
  puts $report "\nworst paths, [expr {$side eq "max" ? "setup" : "hold"}]"
  puts $report [captured report_checks -path_delay $side -group_path_count 5 -format end -digits 1]
  puts $report [captured report_checks -path_delay $side -digits 1 -fields {fanout cap slew}]
}

# Hierarchical pins do not serve as -through points, so each path kind is
# picked by the register that ends it in the east tile: the partial-sum input
# registers, and the relay, window and ring registers of the test logic.
puts $report "\npaths between tiles (worst setup and hold slack in ps)"
puts $report [format "%-12s %-10s %10s %10s" tiles path setup hold]
set names {}
foreach tile $tiles {
  lappend names [string map {[ \\[ ] \\]} [get_full_name $tile]]
}
set names [lsort $names]
for {set tile 0} {$tile < 7} {incr tile} {
  set west [lindex $names $tile]
  set east [lindex $names [expr {$tile + 1}]]
  set sources [get_cells $west/*]
  foreach {label pattern} {psum *psum_in_q* channel u_test/chan_out* window u_test/chan_win_out* ring u_test/ring_out*} {
    set row [format "%-12s %-10s" "tile $tile to [expr {$tile + 1}]" $label]
    foreach side {max min} {
      set paths [find_timing_paths -path_delay $side -from $sources -to [get_cells $east/$pattern]]
      if {[llength $paths] == 0} {
        append row [format " %10s" "-"]
      } else {
        append row [format " %10.1f" [get_property [lindex $paths 0] slack]]
      }
    }
    puts $report $row
  }
}
close $report
file rename -force $::env(FLAT_REPORT).new $::env(FLAT_REPORT)

if {[llength $negative] > 0} {
  stop "negative [join $negative { and }] slack in $mode at $corner"
}
puts "flat_timing: PASS, $mode at $corner"
