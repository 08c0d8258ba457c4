source flow/common/kit.tcl
set_thread_count $flow_threads

set build_dir build/cluster
read_db $build_dir/2_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supplies
# The tile rule comes first because the first rule that matches a pin wins.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ct_tile"} {
    lappend tiles $inst
    set pattern ^[string map {\\ \\\\ [ \\[ ] \\] . \\.} [$inst getName]]\$
    add_global_connection -net VDD_C -inst_pattern $pattern -pin_pattern {^VDD(_C)?$} -power
    add_global_connection -net VSS -inst_pattern $pattern -pin_pattern {^VSS$} -ground
  }
}
add_global_connection -net VDD_AO -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD_AO -ground VSS -secondary_power VDD_C

# top grid
# Rails of the top's rows reach M7 through stacked vias, so no strap of the
# top runs on M4 or M6, which carry the strip's west-to-east traffic. Every M7
# group holds one strap of each rail, so each channel has its own VDD_AO and
# VSS straps, and each tile sees VDD_C and VSS straps across its M6 pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 1.256 -pitch 5.4 -offset 0.6 \
  -nets {VDD_C VSS VDD_AO}
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.0 -pitch 8.1 -offset 1.0 \
  -nets {VDD_C VSS VDD_AO}
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.0 -pitch 8.0 -offset 1.0 \
  -nets {VDD_C VSS VDD_AO}
add_pdn_connect -grid top -layers {M1 M2}

# The stacks from the rails to M7 get the deck's V6 spacing as well
# (55,837 V6 spacing markers with the default array). Their arrays keep two
# cuts, since the M3 pad of a full-width array (0.51 um) closes every
# vertical M3 track under the strap where it crosses a rail, which left 63
# router markers against the pads. Two cuts carry a row rail's current.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078 -max_columns 2

# pdngen's default via arrays from M6 up stand closer than the deck's cut
# spacing allows, so these connections and the tiles' below get a cut pitch.
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tile pins
define_pdn_grid -name tiles -macro -cells ct_tile -voltage_domains CORE \
  -orient R0 -halo {0 0 0 0} -grid_over_pg_pins
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

pdngen

foreach net {VDD_C VDD_AO VSS} {
  check_power_grid -net $net
}

# bumps
# The chip's 50 um array runs across the cluster, centred on its outline, so
# that 13 columns and 3 rows of sites fall inside with their 16 um pads and
# a copy mirrored about either axis still lands on the array. The north row
# lies over the strip, where the top's logic is, and alternates VDD_AO and
# VSS. The two rows over the tiles are a checkerboard of VDD_C and VSS. VSS
# returns the current of both rails and takes 19 of the 39 sites. Each bump
# feeds the M9 straps of its rail that lie under its pad, at the bump's
# height.
set bump_pitch 50.0
set pad_size 16.0
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set columns [expr {int(($die_width - $pad_size) / $bump_pitch) + 1}]
set rows [expr {int(($die_height - $pad_size) / $bump_pitch) + 1}]
set array_x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set array_y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
puts [format "bumps: %d x %d sites, first at %.3f %.3f um" $columns $rows $array_x0 $array_y0]

set bumps {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    if {$row == $rows - 1} {
      set net [lindex {VDD_AO VSS} [expr {$column % 2}]]
    } else {
      set net [lindex {VDD_C VSS} [expr {($row + $column) % 2}]]
    }
    lappend bumps [list $net [expr {$array_x0 + $column * $bump_pitch}] [expr {$array_y0 + $row * $bump_pitch}]]
  }
}

set m9 [[ord::get_db_tech] findLayer M9]
set straps [dict create]
foreach net {VDD_C VDD_AO VSS} {
  dict set straps $net {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        dict lappend straps $net [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

set sources [dict create VDD_C {} VDD_AO {} VSS {}]
set bump_file [open $build_dir/bumps.csv w]
puts $bump_file "net,x_um,y_um"
foreach bump $bumps {
  lassign $bump net x y
  puts $bump_file [format "%s,%.3f,%.3f" $net $x $y]
  set half [expr {$pad_size / 2}]
  set points 0
  foreach strap [dict get $straps $net] {
    lassign $strap x_min y_min x_max y_max
    set center [expr {($x_min + $x_max) / 2.0 / $dbu}]
    if {abs($center - $x) <= $half && $y_min <= $y * $dbu && $y_max >= $y * $dbu} {
      dict lappend sources $net [format {["M9", %.3f, %.3f]} $center $y]
      incr points
    }
  }
  if {$points == 0} {
    utl::error FLW 201 "bump $net at $x $y has no M9 strap of its rail under it"
  }
}
close $bump_file

set toml [open $build_dir/bumps.toml w]
puts $toml "\[power\]"
dict for {net points} $sources {
  puts $toml "sources.$net = \[[join $points {, }]\]"
}
close $toml
foreach net {VDD_C VDD_AO VSS} {
  set count [llength [lsearch -all -index 0 $bumps $net]]
  puts "bumps: $count of [llength $bumps] on $net, [llength [dict get $sources $net]] source points"
}

write_db $build_dir/3_pdn.odb
