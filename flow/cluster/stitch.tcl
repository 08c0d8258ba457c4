# The scan flops are cut by x into eight slices that differ by at most one
# flop, and the slices go to the chains in the x order of their chan_in pins,
# so that the wires between the north edge and the slices nest and do not
# cross. Inside its slice a chain runs in columns of 2 um, alternately down
# and up, either straight across the slice or out along its north half and
# back along its south half, whichever gives the shorter wire from the
# chan_in buffer to the chan_out register of the channel fabric. The link's
# input is cut from chan_in and takes the chain's last flop, so the link
# drives the chain's output into the fabric.

# Each link is moved next to the last flop of its chain. Repair cannot put a
# buffer in front of a don't-touch pin, and it stops with an error on a long
# wire from the last flop to a distant link. The long wire is then the
# link's output, which repair may buffer.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set column_width [expr {round(2.0 * $dbu)}]

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc load_centre {net driver} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $driver} continue
    lassign [inst_centre [$iterm getInst]] load_x load_y
    incr x $load_x
    incr y $load_y
    incr count
  }
  if {$count == 0} {
    return [inst_centre $driver]
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Entries are {x y inst}. The columns run from the west end for direction 1
# and from the east end for -1, and the first column runs down.
proc serpentine {entries direction} {
  global column_width
  set columns [dict create]
  foreach entry $entries {
    dict lappend columns [expr {[lindex $entry 0] / $column_width}] $entry
  }
  set keys [lsort -integer [dict keys $columns]]
  if {$direction < 0} {
    set keys [lreverse $keys]
  }
  set order {}
  set down 1
  foreach key $keys {
    if {$down} {
      lappend order {*}[lsort -integer -decreasing -index 1 [dict get $columns $key]]
    } else {
      lappend order {*}[lsort -integer -index 1 [dict get $columns $key]]
    }
    set down [expr {!$down}]
  }
  return $order
}

proc chain_wire {start order end} {
  set length [distance $start [lindex $order 0]]
  set previous [lindex $order 0]
  foreach entry [lrange $order 1 end] {
    set length [expr {$length + [distance $previous $entry]}]
    set previous $entry
  }
  return [expr {$length + [distance $previous $end]}]
}

# links, pins and flops
set links [dict create]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops [concat [inst_centre $inst] [list $inst]]
  } elseif {[regexp {^g_chain\\?\[(\d+)\\?\]\.u_scan_link\.u_buffer$} [$inst getName] -> index]} {
    dict set links $index $inst
  }
}
if {[dict size $links] != $chain_count} {
  utl::error FLW 311 "found [dict size $links] scan links, expected $chain_count"
}
if {[llength $flops] < $chain_count} {
  utl::error FLW 312 "found [llength $flops] scan flops, too few for $chain_count chains"
}

# Each link's input must still be chan_in, straight or through the port
# buffer, or the stage has run twice.
proc feeding_port {net} {
  foreach bterm [$net getBTerms] {
    return $bterm
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach term [[$iterm getInst] getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        foreach bterm [[$term getNet] getBTerms] {
          return $bterm
        }
      }
    }
  }
  return NULL
}

set starts {}
foreach index [lsort -integer [dict keys $links]] {
  set net [[[dict get $links $index] findITerm A] getNet]
  set port [feeding_port $net]
  if {$port eq "NULL" || ![regexp {^chan_in\\?\[(\d+)\\?\]$} [$port getName] -> port_index]
      || $port_index != $index} {
    utl::error FLW 313 "link $index is not fed by chan_in\[$index\] ([$net getName])"
  }
  lassign [$port getFirstPinLocation] found pin_x pin_y
  lappend starts [list $pin_x $pin_y $index]
}

# slices to chains, both in x order
set flops [lsort -integer -index 0 $flops]
set starts [lsort -integer -index 0 $starts]
set count [llength $flops]
set shortest [expr {$count / $chain_count}]
set longer [expr {$count % $chain_count}]

set lines [dict create]
set first 0
set total_wire 0
for {set slot 0} {$slot < $chain_count} {incr slot} {
  set length [expr {$shortest + ($slot < $longer ? 1 : 0)}]
  set slice [lrange $flops $first [expr {$first + $length - 1}]]
  incr first $length
  lassign [lindex $starts $slot] pin_x pin_y index
  set link [dict get $links $index]
  set start [list $pin_x $pin_y]
  set end [load_centre [[$link findITerm Y] getNet] $link]

  # route through the slice
  set by_height [lsort -integer -decreasing -index 1 $slice]
  set half [expr {$length / 2}]
  set north [lrange $by_height 0 [expr {$half - 1}]]
  set south [lrange $by_height $half end]
  set best ""
  foreach candidate [list \
      [serpentine $slice 1] \
      [serpentine $slice -1] \
      [concat [serpentine $north 1] [serpentine $south -1]] \
      [concat [serpentine $north -1] [serpentine $south 1]]] {
    set wire [chain_wire $start $candidate $end]
    if {$best eq "" || $wire < $best_wire} {
      set best $candidate
      set best_wire $wire
    }
  }

  # stitch
  $link setDoNotTouch 0
  set link_input [$link findITerm A]
  set scan_in [$link_input getNet]
  $link_input disconnect
  foreach entry $best {
    set flop [lindex $entry 2]
    [$flop findITerm SI] connect $scan_in
    set scan_in [output_net $flop QN]
  }
  $link_input connect $scan_in
  set last [lindex $best end 2]
  $link setOrient [$last getOrient]
  $link setLocation {*}[$last getLocation]
  $link setDoNotTouch 1

  set west [expr {[lindex $slice 0 0] / double($dbu)}]
  set east [expr {[lindex $slice end 0] / double($dbu)}]
  set total_wire [expr {$total_wire + $best_wire}]
  dict set lines $index [format "chain %d length %d input chan_in\[%d\] link %s first %s last %s x %.1f to %.1f um wire %.0f um" \
    $index $length $index [plain_name $link] [plain_name [lindex $best 0 2]] [plain_name [lindex $best end 2]] \
    $west $east [expr {$best_wire / double($dbu)}]]
}
set report [open build/cluster/reports/scan_chains.txt w]
foreach index [lsort -integer [dict keys $lines]] {
  puts $report [dict get $lines $index]
}
close $report
puts [format "scan: stitched %d flops into %d chains of %d to %d, %.0f um of chain wire" \
  $count $chain_count $shortest [expr {$shortest + ($longer > 0)}] [expr {$total_wire / double($dbu)}]]
