source [file dirname [info script]]/tile_common.tcl
source [file dirname [info script]]/top_strips.tcl

foreach lef $::env(TOP_LEFS) {
  read_lef $lef
}
read_libraries
read_verilog $::env(TOP_DIR)/synth.v
link_design cgra_top

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc up_to {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# tile grid
# The pitch is a multiple of 8.64 um, the least common multiple of the row
# height, the site width and the M1 to M9 track pitches, so every tile sits
# on the same rows and tracks. The channel is the pitch less the tile side.
set unit 8.64
set least_channel 3.0
set most_channel 10.0

set tile [$db findMaster cgra_tile]
set side [um [$tile getWidth]]
if {[$tile getHeight] != [$tile getWidth]} {
  utl::error FLW 100 "tile is [um [$tile getWidth]] by [um [$tile getHeight]] um, not square"
}
set pitch [up_to [expr {$side + $least_channel}] $unit]
set channel [expr {$pitch - $side}]
if {$channel > $most_channel} {
  utl::error FLW 101 "tile side $side um leaves a channel of $channel um at a pitch of $pitch um"
}
set array [expr {4 * $pitch}]

# strips
# Each strip is sized from the cell area of its own modules, taken with the
# scan flops that replace the plain ones, at half density. The rest is left
# for repair buffers, hold buffers and the clock tree.
set density 0.5
set strip_area [dict create west 0.0 east 0.0 south 0.0]

proc master_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [master_area $master]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive flavor]} {
    set area [master_area [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]]
  }
  set strip [strip_of [$inst getName]]
  dict set strip_area $strip [expr {[dict get $strip_area $strip] + $area}]
}

# outline
# The core stands four rows in from the die, so that the outer rails keep
# their vias, and on the site grid, so that the tiles' rows line up.
set margin 1.08

set west_width [expr {[dict get $strip_area west] / $density / $array}]
set east_width [expr {[dict get $strip_area east] / $density / $array}]
set x0 [up_to [expr {$margin + $west_width + $channel}] $unit]
set die_width [up_to [expr {$x0 + $array + $east_width + $margin}] $unit]
set south_height [expr {[dict get $strip_area south] / $density / $die_width}]
set y0 [up_to [expr {$margin + $south_height + $channel}] $unit]
set die_height [expr {$y0 + $array}]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] \
  -site asap7sc7p5t
source $::env(KIT_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# tiles
# All tiles are R0, so the east_out pins of one tile face the west_in pins
# of the next at the same offset, and likewise north_out and south_in.
for {set row 0} {$row < 4} {incr row} {
  for {set column 0} {$column < 4} {incr column} {
    set name u_tile_${row}_$column
    place_macro -macro_name $name -orientation R0 -exact \
      -location [list [expr {$x0 + $column * $pitch}] [expr {$y0 + $row * $pitch}]]
    [$block findInst $name] setPlacementStatus FIRM
  }
}

# rows and taps
# Rows stop half a micron short of the tiles, so that no cell crowds a
# tile's edge pins. The channels keep rows for buffers.
set halo 0.54
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL) \
  -halo_width_x $halo \
  -halo_width_y $halo

# pins
# The stream pins of lane r face the west_in pins of tile (r,0) and the
# east_out pins of tile (r,3), so each lane crosses its strip straight. The
# south pins run west to east as scan inputs under column 0, the register
# port under column 1, the clock and reset in the middle channel, and the
# scan outputs under column 3. M4 holds the west and east pins, M5 the south
# pins, centered on tracks.
set track_offset 0.012
set track_pitch 0.048
set pin_length 0.192
set pin_width 0.024
set pin_pitch 0.768

proc on_track {value} {
  return [expr {$::track_offset + round(($value - $::track_offset) / $::track_pitch) * $::track_pitch}]
}

proc tile_pin_y {row column pin} {
  set iterm [[[ord::get_db_block] findInst u_tile_${row}_$column] findITerm $pin]
  return [um [[$iterm getBBox] yCenter]]
}

proc side_pin {pin x y} {
  place_pin -pin_name $pin -layer M4 -location [list $x $y] \
    -pin_size [list $::pin_length $::pin_width] -force_to_die_boundary
}

proc south_pins {pins first} {
  set x [on_track $first]
  foreach pin $pins {
    place_pin -pin_name $pin -layer M5 -location [list $x 0] \
      -pin_size [list $::pin_width $::pin_length] -force_to_die_boundary
    set x [expr {$x + $::pin_pitch}]
  }
  return $x
}

proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

for {set row 0} {$row < 4} {incr row} {
  for {set bit 0} {$bit < 32} {incr bit} {
    set lane_bit [expr {32 * $row + $bit}]
    side_pin "sample_data\[$lane_bit\]" 0 [tile_pin_y $row 0 "west_in\[$bit\]"]
    side_pin "result_data\[$lane_bit\]" $die_width [tile_pin_y $row 3 "east_out\[$bit\]"]
  }
}

set middle [on_track [expr {$y0 + 2 * $pitch - $channel / 2}]]
side_pin sample_valid 0 [expr {$middle - 4 * $track_pitch}]
side_pin sample_credit 0 [expr {$middle + 4 * $track_pitch}]
side_pin result_valid $die_width [expr {$middle - 4 * $track_pitch}]
side_pin result_ready $die_width [expr {$middle + 4 * $track_pitch}]

set register_pins [concat cfg_clk cfg_rst_n reg_req reg_write [bits reg_addr 16] \
  [bits reg_wdata 32] reg_ack [bits reg_rdata 32] {scan_in[8]} {scan_out[8]}]
set scan_inputs [concat scan_en [lrange [bits scan_in 9] 0 7]]
set scan_outputs [lrange [bits scan_out 9] 0 7]
set register_end [south_pins $register_pins [expr {$x0 + $pitch}]]
south_pins $scan_inputs $x0
south_pins {clk rst_n} [expr {$x0 + 2 * $pitch - $channel / 2 - $pin_pitch / 2}]
south_pins $scan_outputs [expr {$x0 + 3 * $pitch}]
if {$register_end > $x0 + 2 * $pitch - $channel / 2 - $pin_pitch} {
  utl::error FLW 102 "register port pins run into the clock pins"
}

# strips as placement regions
# The stream edges and the control logic are fenced into their strips by
# instance name. Tie cells added below and later buffers join no strip, so
# the channels hold only those.
set core_top [expr {$die_height - $margin}]
set core_right [expr {$die_width - $margin}]
set strip_box [dict create \
  west [list $margin [expr {$y0 - $channel}] [expr {$x0 - $channel}] $core_top] \
  east [list [expr {$x0 + $array}] [expr {$y0 - $channel}] $core_right $core_top] \
  south [list $margin $margin $core_right [expr {$y0 - $channel}]]]

dict for {strip box} $strip_box {
  set region [odb::dbRegion_create $block $strip]
  $region setRegionType EXCLUSIVE
  lassign $box left bottom right top
  odb::dbBox_create $region [dbu $left] [dbu $bottom] [dbu $right] [dbu $top]
  dict set group $strip [odb::dbGroup_create $region $strip]
}

# synthesis buffers go, so that placement buffers from the placed wires
remove_buffers
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  [dict get $group [strip_of [$inst getName]]] addInst $inst
}

# constant drivers
# one tie cell for each load, so that no constant net spans the array
proc tie_port {cell port} {
  set lib [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  return $lib/$cell/$port
}

repair_tie_fanout -separation 0 [tie_port $::env(TIE_CELL_LOW) L]
repair_tie_fanout -separation 0 [tie_port $::env(TIE_CELL_HIGH) H]

# report
set report [open $::env(TOP_DIR)/reports/floorplan.rpt w]
puts $report [format "tile side               %.2f um" $side]
puts $report [format "grid pitch              %.2f um (%d x 8.64)" $pitch [expr {round($pitch / $unit)}]]
puts $report [format "channel                 %.2f um" $channel]
puts $report [format "array origin            %.2f %.2f um" $x0 $y0]
puts $report [format "die                     %.2f x %.2f um, aspect ratio %.3f" $die_width $die_height \
  [expr {max($die_width, $die_height) / min($die_width, $die_height)}]]
dict for {strip box} $strip_box {
  lassign $box left bottom right top
  set area [expr {($right - $left) * ($top - $bottom)}]
  puts $report [format "%-6s strip            %.2f x %.2f um, cells with scan %.1f um2, density %.1f %%" \
    $strip [expr {$right - $left}] [expr {$top - $bottom}] [dict get $strip_area $strip] \
    [expr {100 * [dict get $strip_area $strip] / $area}]]
}
close $report

write_db $::env(TOP_DIR)/floorplan.odb
