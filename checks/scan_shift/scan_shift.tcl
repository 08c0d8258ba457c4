# usage: tclsh checks/scan_shift/scan_shift.tcl tile  BUILD TILE_NETLIST CHAIN_REPORT
#        tclsh checks/scan_shift/scan_shift.tcl daisy BUILD TILE_NETLIST CHAIN_REPORT CLUSTER_NETLIST
#
# FLIP_CHAIN (a line of the chain report) and FLIP_TILE pick the flop whose
# output is inverted for one shift step in the last part of each run.

lassign $argv mode build tile_netlist chain_report cluster_netlist
set threads 3
set flip_line [expr {[info exists ::env(FLIP_CHAIN)] ? $::env(FLIP_CHAIN) : 40}]
set flip_tile [expr {[info exists ::env(FLIP_TILE)] ? $::env(FLIP_TILE) : 5}]
set root [file normalize [file dirname [info script]]/../..]

if {$mode ni {tile daisy}} {
  puts stderr "scan_shift: the mode is tile or daisy"
  exit 2
}
set inputs [list $tile_netlist $chain_report]
if {$mode eq "daisy"} {
  lappend inputs $cluster_netlist
}
foreach path $inputs {
  if {$path eq "" || ![file readable $path]} {
    puts "scan_shift: FAIL, cannot read '$path'"
    exit 1
  }
}
set work [file normalize $build/$mode]
file mkdir $work

proc verilog_name {name} {
  return "\\[string map {\\[ [ \\] ]} $name] "
}

# chains, by the phase shifter output that feeds each one
set chains [dict create]
set file [open $chain_report]
set line_number 0
while {[gets $file line] >= 0} {
  if {![regexp {^chain \d+ length (\d+) link u_test/g_chain\\\[(\d+)\\\]\.u_link\.u_buffer first (\S+) last (\S+)$} \
      $line -> length input first last]} {
    puts "scan_shift: FAIL, unparsed line in $chain_report: $line"
    exit 1
  }
  if {[dict exists $chains $input]} {
    puts "scan_shift: FAIL, link $input appears twice in $chain_report"
    exit 1
  }
  dict set chains $input [list $length $first $last]
  if {$line_number == $flip_line} {
    set flip_input $input
    set flip_length $length
    set flip_flop [verilog_name $first]
  }
  incr line_number
}
close $file
if {[dict size $chains] != 64 || ![info exists flip_input]} {
  puts "scan_shift: FAIL, $chain_report lists [dict size $chains] chains, expected 64 and line $flip_line"
  exit 1
}

set file [open $work/chains.txt w]
foreach input [lsort -integer [dict keys $chains]] {
  puts $file "$input [lindex [dict get $chains $input] 0]"
}
close $file

# Every chain must end at its link in this netlist too, or the report does
# not describe the netlist under test.
set file [open $tile_netlist]
set netlist [read $file]
close $file
foreach input [dict keys $chains] {
  if {![regexp "\\\\u_test/g_chain\\\[$input\\\]\\.u_link\\.u_buffer\\s" $netlist]} {
    puts "scan_shift: FAIL, the netlist has no link buffer for chain $input"
    exit 1
  }
}
if {[string first $flip_flop $netlist] < 0} {
  puts "scan_shift: FAIL, the netlist has no flop $flip_flop"
  exit 1
}

# chain order
# Each chain is followed from its link back through the SI pins and any
# buffers to the phase shifter, and must give the report's length, first and
# last flop. The daisy bench reads every flop after each capture.
if {$mode eq "daisy"} {
  set drivers [dict create]
  set scan_inputs [dict create]
  set masters [dict create]
  foreach {- master name pins} [regexp -all -inline {\n\s*(\w+)\s+(\\\S+ |\w+)\s*\(([^;]*)\);} $netlist] {
    if {[string match SDFH* $master]} {
      lassign {SI QN} input output
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lassign {A Y} input output
    } else {
      continue
    }
    set connections [dict create]
    foreach {- pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)} $pins] {
      dict set connections $pin $net
    }
    # clock-tree load cells have no output and end no chain
    if {[dict exists $connections $output]} {
      dict set drivers [dict get $connections $output] $name
    }
    if {[dict exists $connections $input]} {
      dict set scan_inputs $name [dict get $connections $input]
    }
    dict set masters $name $master
  }

  set order {}
  foreach input [lsort -integer [dict keys $chains]] {
    lassign [dict get $chains $input] length first last
    set link [verilog_name "u_test/g_chain\[$input\].u_link.u_buffer"]
    if {![dict exists $scan_inputs $link]} {
      puts "scan_shift: FAIL, the link buffer of chain $input is not a buffer in $tile_netlist"
      exit 1
    }
    set net [dict get $scan_inputs $link]
    set flops {}
    while {[dict exists $drivers $net] && [llength $flops] <= $length} {
      set driver [dict get $drivers $net]
      if {[string match SDFH* [dict get $masters $driver]]} {
        set flops [linsert $flops 0 $driver]
      }
      if {![dict exists $scan_inputs $driver]} {
        break
      }
      set net [dict get $scan_inputs $driver]
    }
    if {[llength $flops] != $length || [lindex $flops 0] ne [verilog_name $first]
        || [lindex $flops end] ne [verilog_name $last]} {
      puts "scan_shift: FAIL, chain $input traces to [llength $flops] flops from [lindex $flops 0], the report gives $length from $first"
      exit 1
    }
    lappend order {*}$flops
  }
  puts "scan_shift: traced [llength $order] flops in [dict size $chains] chains"
}
unset netlist

set file [open $work/scan_shift.svh w]
puts $file "`define FLIP_INPUT $flip_input"
puts $file "`define FLIP_LENGTH $flip_length"
set links {}
for {set input 63} {$input >= 0} {incr input -1} {
  lappend links "[verilog_name "u_test/g_chain\[$input\].u_link.u_buffer"].A"
}
if {$mode eq "tile"} {
  puts $file "`define FLIP_FLOP dut.${flip_flop}.QN"
  puts $file "`define LINK_INPUTS {dut.[join $links {, dut.}]}"
} else {
  puts $file "`define FLIP_TILE $flip_tile"
  puts $file "`define FLIP_FLOP dut.[verilog_name "g_tile\[$flip_tile\].u_tile"].${flip_flop}.QN"

  # power state seen by the bench: the enable of every clamp and the reset
  # pin of every tile, besides pwr_req
  set file_netlist [open $cluster_netlist]
  set netlist [read $file_netlist]
  close $file_netlist
  set held {}
  foreach {- net} [regexp -all -inline {u_clamp_\w+\.g_bit\[\d+\]\.u_and\s+\(\s*\.A\([^)]*\),\s*\.B\(\s*(\\\S+ |\w+)\s*\)} $netlist] {
    if {$net ni $held} {
      lappend held $net
    }
  }
  foreach {- net} [regexp -all -inline {\n\s*ct_tile\s+\\g_tile\[\d\]\.u_tile\s+\([^;]*?\.rst_n\(\s*(\\\S+ |\w+)\s*\)} $netlist] {
    lappend held $net
  }
  unset netlist
  if {[llength $held] < 9} {
    puts "scan_shift: FAIL, found only [llength $held] clamp enable and tile reset nets in the cluster netlist"
    exit 1
  }
  puts "scan_shift: watching pwr_req and [llength $held] nets of clamp enables and tile resets"
  set references {}
  foreach net $held {
    lappend references "dut.$net"
  }
  puts $file "`define HELD_COUNT [llength $held]"
  puts $file "`define HELD_NETS {[join $references {, }]}"

  # every flop of every tile, chain by chain from the first, the last flop
  # of chain 63 in the top bit
  puts $file "`define STATE_BITS [llength $order]"
  for {set tile 0} {$tile < 8} {incr tile} {
    set references {}
    foreach flop [lreverse $order] {
      lappend references "dut.[verilog_name "g_tile\[$tile\].u_tile"].${flop}.QN"
    }
    puts $file "`define TILE_STATE_$tile {[join $references {, }]}"
  }
}
close $file

# simulation
set cells $work/kit_cells.v
if {[catch {exec tclsh $root/checks/scan_shift/kit_cells.tcl $cells >@ stdout} message]} {
  puts "scan_shift: FAIL, no cell models ($message)"
  exit 1
}
set sources [list $root/rtl/ct_pkg.sv $root/tb/ct_model.sv $cells $tile_netlist]
if {$mode eq "tile"} {
  lappend sources $root/tests/scan_shift_tile_tb.sv
  set top scan_shift_tile_tb
} else {
  lappend sources $cluster_netlist $root/tests/scan_shift_daisy_tb.sv
  set top scan_shift_daisy_tb
}

set start [clock seconds]
puts "scan_shift: building $top"
if {[catch {exec verilator --binary --timing -O1 --x-initial unique --x-assign unique \
    -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --top-module $top -I$work \
    --Mdir $work/obj --build-jobs $threads -o simulation {*}$sources > $work/build.log 2>@1} message]} {
  puts [exec tail -n 20 $work/build.log]
  puts "scan_shift: FAIL, the simulation did not build ($message)"
  exit 1
}
set built [clock seconds]
puts "scan_shift: built in [expr {$built - $start}] s"

set status [catch {exec $work/obj/simulation +verilator+rand+reset+2 +verilator+seed+7 \
    +chains=$work/chains.txt > $work/simulation.log 2>@1}]
catch {puts [exec grep -E "^scan_shift" $work/simulation.log]}
puts "scan_shift: simulated in [expr {[clock seconds] - $built}] s"
if {$status != 0 || ![regexp -line {^scan_shift: PASS} [exec cat $work/simulation.log]]} {
  puts "scan_shift: FAIL, see $work/simulation.log"
  exit 1
}
