set build_dir build/cluster
set report_dir $build_dir/reports
file mkdir $report_dir

read_db $build_dir/3_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# scanned units and the registers left out
# Only the datapath units are scanned. The skew spine's copy of the last
# valid bit drives the enable of the partial-sum clamps, so it stays a plain
# flop like the other clamp enables.
set units {u_input u_skew_spine u_stall u_output_queue}
set kept_registers {u_skew_spine.psum_clamp_en*}
set excluded_reasons [dict create \
  u_skew_spine.psum_clamp_en "clamp enable" \
  u_power_ctrl "power controller and pwr_req" \
  u_run_ctrl "run controller, clamp enables, tile reset copies and the run request synchronizer" \
  u_clock_ctrl "reset and test-enable synchronizers, test clock controller" \
  u_apb_regs "pclk registers, TEST among them" \
  u_channel_fabric "channel fabric and window generator, which carry the shift data" \
  u_compare_ring "compare ring" \
  other "pclk registers whose unit name synthesis dropped"]

proc unit_of {name} {
  return [lindex [split $name .] 0]
}

# scan enable
# The test enables of the datapath units' clock gates are all chain_shift.
# Their flops take the same net as scan enable.
set enable_nets [dict create]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  if {[unit_of [$inst getName]] ni $units} continue
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 401 "clock gate [$inst getName] has no test enable"
  }
  dict lappend enable_nets [$net getName] [$inst getName]
}
if {[dict size $enable_nets] != 1} {
  utl::error FLW 402 "the datapath clock gates share no single test enable: [dict keys $enable_nets]"
}
set scan_enable [$block findNet [lindex [dict keys $enable_nets] 0]]
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
    utl::error FLW 403 "the test enable [$scan_enable getName] is tied off"
  }
}
puts "scan: enable [$scan_enable getName], the test enable of [llength [dict get $enable_nets [$scan_enable getName]]] clock gates"

# flop replacement
# Each DFFHQN of a datapath unit becomes the SDFH of the same size and
# flavour. A datapath flop of another kind has no scan twin, and one with an
# asynchronous reset must not be scanned, so either stops the stage.
set replaced [dict create]
set excluded [dict create]
foreach unit $units {
  dict set replaced $unit 0
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $master]} continue
  set name [$inst getName]
  set unit [unit_of $name]

  set kept 0
  foreach pattern $kept_registers {
    if {[string match $pattern $name]} {
      set kept 1
      set unit [string range $pattern 0 end-1]
    }
  }
  if {$kept || $unit ni $units} {
    if {![dict exists $excluded_reasons $unit]} {
      set clock [[$inst findITerm CLK] getNet]
      if {$clock eq "NULL" || [$clock getName] ne "pclk"} {
        utl::error FLW 406 "$name belongs to no unit and is not a pclk register"
      }
      set unit other
    }
    dict incr excluded $unit
    continue
  }

  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size vt]} {
    utl::error FLW 404 "$name in $unit is a $master, which has no scan replacement"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  dict incr replaced $unit
}

# supplies of the new cells
global_connect

# report
set total 0
set report [open $report_dir/scan_replace.txt w]
puts $report "scan enable [$scan_enable getName]"
puts $report ""
puts $report [format "%-30s %6s" "scanned unit" flops]
dict for {unit count} $replaced {
  puts $report [format "%-30s %6d" $unit $count]
  puts [format "scan: %-26s %5d flops" $unit $count]
  incr total $count
  if {$count == 0} {
    utl::error FLW 405 "no flop of $unit was replaced"
  }
}
puts $report [format "%-30s %6d" total $total]
puts $report ""
puts $report [format "%-30s %6s  %s" "not scanned" flops reason]
dict for {unit count} $excluded {
  puts $report [format "%-30s %6d  %s" $unit $count [dict get $excluded_reasons $unit]]
  puts [format "scan: %-26s %5d flops kept, %s" $unit $count [dict get $excluded_reasons $unit]]
}
close $report
puts "scan: $total flops replaced"

write_db $build_dir/3_scan.odb
