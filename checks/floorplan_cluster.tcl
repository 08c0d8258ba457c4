read_db $::env(CLUSTER_DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

set die [$block getDieArea]
set core [$block getCoreArea]

# tiles: eight, west to east by index, R0, on one row
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "ct_tile"} continue
  if {![regexp {\[(\d+)\\?\]} [$inst getName] -> index]} {
    fail "tile [$inst getName] has no index in its name"
    continue
  }
  lappend tiles [list $index $inst]
}
set tiles [lsort -integer -index 0 $tiles]
if {[llength $tiles] != 8} {
  fail "[llength $tiles] tiles, expected 8"
}
set previous ""
foreach entry $tiles {
  lassign $entry index tile
  set box [$tile getBBox]
  if {[$tile getOrient] ne "R0"} {
    fail "tile $index is [$tile getOrient], not R0"
  }
  if {[$tile getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "tile $index is [$tile getPlacementStatus], not fixed"
  }
  if {$previous ne ""} {
    set west [$previous getBBox]
    set channel [microns [expr {[$box xMin] - [$west xMax]}]]
    if {$channel <= 0} {
      fail "tile $index is not east of tile [expr {$index - 1}]"
    } elseif {$channel > 12.0} {
      fail [format "channel %d is %.3f um wide, limit 12" [expr {$index - 1}] $channel]
    }
    if {[$box yMin] != [$west yMin]} {
      fail "tile $index is not on the row of tile [expr {$index - 1}]"
    }
  }
  set previous $tile
}
set first [[lindex $tiles 0 1] getBBox]
set last [[lindex $tiles end 1] getBBox]
if {[$first xMin] <= [$die xMin] || [$last xMax] >= [$die xMax]} {
  fail "no input region west of tile 0 or no output region east of tile 7"
}

# routing blockages of the top below M7 over each tile
foreach entry $tiles {
  lassign $entry index tile
  set box [$tile getBBox]
  foreach layer {M1 M2 M3 M4 M5 M6} {
    set covered 0
    foreach obstruction [$block getObstructions] {
      set shape [$obstruction getBBox]
      if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne $layer} continue
      set width [expr {min([$shape xMax], [$box xMax]) - max([$shape xMin], [$box xMin])}]
      set height [expr {min([$shape yMax], [$box yMax]) - max([$shape yMin], [$box yMin])}]
      if {$width > 0.9 * [$box getDX] && $height > 0.9 * [$box getDY]} {
        set covered 1
      }
    }
    if {!$covered} {
      fail "no $layer routing blockage over tile $index"
    }
  }
}

# north strip
# The strip runs from the tiles' north edge to the top of the core, at least
# 25 um. Its horizontal tracks above tile 0 must carry every net that passes
# over tile 0 at no more than 70% use, counting only the M4 and M6 tracks
# that no supply shape of the top blocks there.
set strip_low [$first yMax]
set strip_high [$core yMax]
set strip_height [microns [expr {$strip_high - $strip_low}]]
if {$strip_height < 25.0} {
  fail [format "strip is %.2f um high, planned at least 25" $strip_height]
}
set crossing 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set west 0
  set east 0
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {!$found} continue
    if {$x < [$first xMin]} {set west 1}
    if {$x > [$first xMax]} {set east 1}
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found x y
    if {!$found} continue
    if {$x < [$first xMin]} {set west 1}
    if {$x > [$first xMax]} {set east 1}
  }
  if {$west && $east} {
    incr crossing
  }
}
set usable 0
foreach layer {M4 M6} {
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set blocked {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lassign [$box getViaXY] x y
          foreach shape [$via getBoxes] {
            set shape_layer [$shape getTechLayer]
            if {$shape_layer eq "NULL" || [$shape_layer getName] ne $layer} continue
            if {$x + [$shape xMax] < [$first xMin] || $x + [$shape xMin] > [$first xMax]} continue
            lappend blocked [list [expr {$y + [$shape yMin]}] [expr {$y + [$shape yMax]}]]
          }
        } elseif {[[$box getTechLayer] getName] eq $layer} {
          if {[$box xMax] < [$first xMin] || [$box xMin] > [$first xMax]} continue
          lappend blocked [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set spacing [[$tech findLayer $layer] getSpacing]
  set half [expr {[[$tech findLayer $layer] getWidth] / 2}]
  foreach y [$grid getGridY] {
    if {$y - $half < $strip_low || $y + $half > $strip_high} continue
    set free 1
    foreach range $blocked {
      if {$y + $half + $spacing > [lindex $range 0] && $y - $half - $spacing < [lindex $range 1]} {
        set free 0
        break
      }
    }
    incr usable $free
  }
}
set use [expr {$usable > 0 ? double($crossing) / $usable : 1.0}]
puts [format "strip: %.2f um, %d nets over tile 0 on %d free M4 and M6 tracks, %.1f%% used" \
  $strip_height $crossing $usable [expr {100 * $use}]]
if {$use > 0.70} {
  fail [format "strip track use %.1f%% above tile 0, limit 70%%" [expr {100 * $use}]]
}

# pin sides
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {[string match act_* $name] || [string match wt_* $name]} {
    set side west
  } elseif {[string match res_* $name]} {
    set side east
  } else {
    set side north
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "pin $name is not placed"
    continue
  }
  foreach bpin $pins {
    foreach box [$bpin getBoxes] {
      set on [dict create \
        west [expr {[$box xMin] == [$die xMin]}] \
        east [expr {[$box xMax] == [$die xMax]}] \
        north [expr {[$box yMax] == [$die yMax]}]]
      if {![dict get $on $side]} {
        fail "pin $name is not on the $side edge"
      }
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level > 7} {
        fail "pin $name is on [[$box getTechLayer] getName], above M7"
      }
    }
  }
}

# layers: signals up to M7, M8 and M9 for supplies only
set top_level [[$tech findLayer M7] getRoutingLevel]
if {[$block getMaxRoutingLayer] > $top_level} {
  fail "signal routing allowed up to level [$block getMaxRoutingLayer], limit M7"
}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || $supply} continue
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "signal net [$net getName] has a special wire on [[$box getTechLayer] getName]"
      }
    }
  }
  set wire [$net getWire]
  if {!$supply && $wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        fail "signal net [$net getName] is routed on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}
foreach net {VDD_C VDD_AO VSS} {
  set found [dict create M8 0 M9 0]
  set supply [$block findNet $net]
  if {$supply eq "NULL"} {
    fail "no supply net $net"
    continue
  }
  foreach swire [$supply getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}} {
        dict set found [[$box getTechLayer] getName] 1
      }
    }
  }
  dict for {layer present} $found {
    if {!$present} {
      fail "$net has no $layer mesh"
    }
  }
}

# tile outputs
# A net driven by a tile output may reach only clamps, placed in the channel
# east of that tile, and other tiles.
set clamps 0
foreach entry $tiles {
  lassign $entry index tile
  set box [$tile getBBox]
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal]} continue
    if {[llength [$net getBTerms]] > 0} {
      fail "tile $index output [[$iterm getMTerm] getName] reaches a port"
    }
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {$inst eq $tile || [[$inst getMaster] getName] eq "ct_tile"} continue
      set name [$inst getName]
      if {![string match *u_clamp* $name] || ![string match AND2x* [[$inst getMaster] getName]]} {
        fail "[$net getName] from tile $index reaches $name ([[$inst getMaster] getName]), which is not a clamp"
        continue
      }
      incr clamps
      set cell [$inst getBBox]
      if {[$cell xMin] < [$box xMax] || [microns [expr {[$cell xMin] - [$box xMax]}]] > 12.0} {
        fail "clamp $name is not in the channel east of tile $index"
      }
    }
  }
}
puts "clamps on tile outputs: $clamps"

# scan chains
# Each chain is traced back from its link buffer through buffers and scan
# flops to its chan_in port. Every flop of the datapath units but the
# partial-sum clamp enable is a scan flop on exactly one chain, and every
# scan enable comes from the net that enables the units' clock gates.
set datapath {u_input u_skew_spine u_stall u_output_queue}
set unscanned {u_skew_spine.psum_clamp_en*}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc source_net {net} {
  while {[set driver [driver_of $net]] ne "NULL" && [is_buffer [$driver getInst]]} {
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $net
}

proc scan_expected {name} {
  global datapath unscanned
  foreach pattern $unscanned {
    if {[string match $pattern $name]} {
      return 0
    }
  }
  return [expr {[lindex [split $name .] 0] in $datapath}]
}

set scan_flops [dict create]
set enables [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {\\ ""} [$inst getName]]
  if {[string match SDFH* $master]} {
    dict set scan_flops $inst 0
    dict set enables [[source_net [[$inst findITerm SE] getNet]] getName] 1
    if {![scan_expected $name]} {
      fail "$name is a scan flop outside the scanned units"
    }
  } elseif {[regexp {^(DFF|DHL|DLL)} $master] && [scan_expected $name]} {
    fail "$name ($master) in a scanned unit is not a scan flop"
  } elseif {[string match ICG* $master] && [lindex [split $name .] 0] in $datapath} {
    dict set enables [[source_net [[$inst findITerm SE] getNet]] getName] 1
  }
}
if {[dict size $enables] != 1} {
  fail "scan flops and datapath clock gates take [dict size $enables] enables: [dict keys $enables]"
}

set lengths [dict create]
foreach link [$block getInsts] {
  if {![regexp {^g_chain\\?\[(\d+)\\?\]\.u_scan_link\.u_buffer$} [$link getName] -> index]} continue
  set length 0
  set net [[$link findITerm A] getNet]
  set start ""
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      set start [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      if {[dict get $scan_flops $inst]} {
        fail "chain $index meets [$inst getName], which is on another chain"
        break
      }
      dict set scan_flops $inst 1
      incr length
      set net [[$inst findITerm SI] getNet]
    } elseif {[is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
    } else {
      fail "chain $index passes [$inst getName] ([[$inst getMaster] getName])"
      break
    }
  }
  if {![regexp {^chan_in\\?\[(\d+)\\?\]$} $start -> port] || $port != $index} {
    fail "chain $index does not start at chan_in\[$index\]"
  }
  dict set lengths $index $length
}
if {[lsort -integer [dict keys $lengths]] ne {0 1 2 3 4 5 6 7}} {
  fail "scan links found for chains [lsort -integer [dict keys $lengths]], expected 0 to 7"
}
if {[dict size $lengths] > 0} {
  set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
  set longest [tcl::mathfunc::max {*}[dict values $lengths]]
  if {$longest - $shortest > 1} {
    fail "chains hold $shortest to $longest flops, more than one apart"
  }
  puts "scan chains: [dict size $lengths] of $shortest to $longest flops"
}
set left 0
dict for {inst stitched} $scan_flops {
  if {!$stitched} {
    incr left
  }
}
if {$left > 0} {
  fail "$left of [dict size $scan_flops] scan flops are on no chain"
}

if {[llength $failures] > 0} {
  puts "floorplan check: FAIL, [llength $failures] findings"
  exit 1
}
puts "floorplan check: PASS"
exit 0
