read_db $::env(TOP_DIR)/floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# grid
# Rails feed the strips and channels, M7 straps run over the whole die and
# land on the tiles' M6 pins, and M8 and M9 form the mesh under the bumps.
# Each rail's M8 and M9 straps repeat every 15.12 um, a third of the bump
# pitch, with the other rail half a pitch away.
set mesh_pitch 15.12
set mesh_width 1.6
set mesh_offset 3.0

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 3.776 -pitch 8.64 -offset 1.0
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] \
  -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid top -layers {M1 M2}
# pdngen's default V6 array between the M6 landing and the M7 strap stands
# 34 nm apart, and the deck wants 45: 32 nm cuts at 78 nm
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
# pdngen's default V8 arrays between the wide straps fail the GDS wire check
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# tiles
# the default V6 array stands 34 nm apart, and the deck wants 45
define_pdn_grid -macro -cells cgra_tile -name tile -voltage_domains CORE
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# bumps
# Each rail's bumps sit on its own M9 straps at a 45.36 um square pitch, and
# the VSS grid is offset by half a pitch both ways, so every VDD bump has four
# VSS neighbours 32 um away. Bumps keep 10 um from the die edge, and the
# pattern is centred on the die.
set bump_pitch [expr {3 * $mesh_pitch}]
set step [expr {$bump_pitch / 2}]
set edge_margin 10.0
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

proc strap_columns {net} {
  set columns {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend columns [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}]
      }
    }
  }
  return [lsort -real -unique $columns]
}

proc nearest {values target} {
  set best [lindex $values 0]
  foreach value $values {
    if {abs($value - $target) < abs($best - $target)} {
      set best $value
    }
  }
  return $best
}

set columns [dict create VDD [strap_columns VDD] VSS [strap_columns VSS]]
set first_column [nearest [dict get $columns VDD] \
  [expr {$edge_margin + fmod($die_width - 2 * $edge_margin, $step) / 2}]]
if {$first_column < $edge_margin} {
  set first_column [expr {$first_column + $mesh_pitch}]
}
set first_row [expr {$edge_margin + fmod($die_height - 2 * $edge_margin, $step) / 2}]

set bumps {}
for {set column 0} {$first_column + $column * $step <= $die_width - $edge_margin} {incr column} {
  set x [expr {$first_column + $column * $step}]
  set net [expr {$column % 2 ? "VSS" : "VDD"}]
  if {abs([nearest [dict get $columns $net] $x] - $x) > 0.01} {
    utl::error FLW 110 "no $net strap on M9 at x = $x um"
  }
  for {set row [expr {$column % 2}]} {$first_row + $row * $step <= $die_height - $edge_margin} {incr row 2} {
    lappend bumps [list $net $x [expr {$first_row + $row * $step}]]
  }
}

# Each bump feeds its strap at three points along the 16 um pad.
set table [open $::env(TOP_DIR)/reports/bumps.csv w]
set sources [open $::env(TOP_DIR)/reports/power_sources.toml w]
puts $table "bump,net,x_um,y_um"
set count [dict create VDD 0 VSS 0]
set points [dict create VDD {} VSS {}]
foreach bump [lsort -index 0 [lsort -real -index 1 [lsort -real -index 2 $bumps]]] {
  lassign $bump net x y
  dict incr count $net
  puts $table [format "%s_%d,%s,%.3f,%.3f" $net [dict get $count $net] $net $x $y]
  foreach dy {-6.0 0.0 6.0} {
    dict lappend points $net [format {["M9", %.3f, %.3f]} $x [expr {$y + $dy}]]
  }
}
dict for {net list} $points {
  puts $sources "sources.$net = \[\n  [join $list ",\n  "]\n\]"
}
close $table
close $sources
puts "bumps: [dict get $count VDD] VDD, [dict get $count VSS] VSS"

write_db $::env(TOP_DIR)/pdn.odb
