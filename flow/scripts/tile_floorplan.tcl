source [file dirname [info script]]/tile_common.tcl

read_db $::env(TILE_DIR)/synth.odb
read_libraries
read_constraints constraints/tile/func.sdc

set block [ord::get_db_block]

# synthesized cells
set synth_area [cell_area [$block getInsts]]
set synth_count [llength [$block getInsts]]
set synth_cells [dict create flops 0 gates 0 buffers 0 logic 0]
foreach inst [$block getInsts] {
  switch -regexp -- [[$inst getMaster] getName] {
    {^(DFF|SDF)} {dict incr synth_cells flops}
    {^ICG} {dict incr synth_cells gates}
    {^BUF} {dict incr synth_cells buffers}
    default {dict incr synth_cells logic}
  }
}

# outline
# The core is sized from the synthesized cells at 58% and rounded to two
# rows. The growth from scan flops, which come later, is not counted. The
# die side is a multiple of 2.16 um, the least common multiple of the row
# height and the M4 pitch, and the margin takes up the difference.
set utilization 0.58
set row_height 0.27
set die_step 2.16
set least_margin 1.08

set core_side [expr {round(sqrt($synth_area / $utilization) / (2 * $row_height)) * 2 * $row_height}]
set die_side [expr {ceil(($core_side + 2 * $least_margin) / $die_step - 1e-9) * $die_step}]
set margin [expr {($die_side - $core_side) / 2}]

initialize_floorplan \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $margin $margin [expr {$die_side - $margin}] [expr {$die_side - $margin}]] \
  -site asap7sc7p5t
source $::env(KIT_DIR)/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# pins
# Pin centers sit on the M4 and M5 tracks (12 nm offset, 48 nm pitch), with
# M4 on the west and east edges and M5 on the south and north edges.
set track_offset 0.012
set track_pitch 0.048
set pin_length 0.192
set pin_width 0.024

proc track {index} {
  return [expr {$::track_offset + $index * $::track_pitch}]
}

proc place_on_edge {pin edge index} {
  set along [track $index]
  switch $edge {
    west {
      place_pin -pin_name $pin -layer M4 -location [list 0 $along] \
        -pin_size [list $::pin_length $::pin_width] -force_to_die_boundary
    }
    east {
      place_pin -pin_name $pin -layer M4 -location [list $::die_side $along] \
        -pin_size [list $::pin_length $::pin_width] -force_to_die_boundary
    }
    south {
      place_pin -pin_name $pin -layer M5 -location [list $along 0] \
        -pin_size [list $::pin_width $::pin_length] -force_to_die_boundary
    }
    north {
      place_pin -pin_name $pin -layer M5 -location [list $along $::die_side] \
        -pin_size [list $::pin_width $::pin_length] -force_to_die_boundary
    }
  }
}

# control pins, west end of the south edge
set control_pins {}
foreach {name width} {clk 0 rst_n 0 seq_context 5 seq_stall 0 load_valid 0 load_addr 8 load_data 32 scan_en 0 scan_in 4 scan_out 4} {
  if {$width == 0} {
    lappend control_pins $name
  } else {
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend control_pins "$name\[$bit\]"
    }
  }
}

set control_pitch 4
set first_track [expr {int(ceil(($margin - $track_offset) / $track_pitch))}]
set last_track [expr {int(floor(($die_side - $margin - $track_offset) / $track_pitch))}]
set index $first_track
foreach pin $control_pins {
  place_on_edge $pin south $index
  incr index $control_pitch
}
set control_end [expr {$index + $control_pitch}]

# mesh pins
# Bit i of a direction takes four neighboring slots. The west and south
# edges hold in, out, pass_in and pass_out in that order, the east and north
# edges out, in, pass_out and pass_in, so that every output faces the input
# of the neighbor at the same offset.
set bits 32
set slots [expr {4 * $bits}]
set near_roles {in out pass_in pass_out}
set far_roles {out in pass_out pass_in}

proc place_mesh {edge roles first last} {
  set span [expr {$last - $first + 1}]
  set pitch [expr {$span / $::slots}]
  if {$pitch < 2} {
    utl::error FLW 10 "$edge edge has $span tracks for $::slots mesh pins"
  }
  set start [expr {$first + ($span - $pitch * $::slots) / 2 + $pitch / 2}]
  for {set bit 0} {$bit < $::bits} {incr bit} {
    for {set role 0} {$role < 4} {incr role} {
      set slot [expr {4 * $bit + $role}]
      place_on_edge "${edge}_[lindex $roles $role]\[$bit\]" $edge [expr {$start + $slot * $pitch}]
    }
  }
  return $pitch
}

set side_pitch [place_mesh west $near_roles $first_track $last_track]
place_mesh east $far_roles $first_track $last_track
set bottom_pitch [place_mesh south $near_roles $control_end $last_track]
place_mesh north $far_roles $control_end $last_track

# constant drivers
# one tie cell for each load, so that no constant net spans the tile
proc tie_port {cell port} {
  set lib [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  return $lib/$cell/$port
}

repair_tie_fanout -separation 0 [tie_port $::env(TIE_CELL_LOW) L]
repair_tie_fanout -separation 0 [tie_port $::env(TIE_CELL_HIGH) H]

# well taps
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master $::env(TAP_CELL)

# report
set report [open $::env(TILE_DIR)/reports/floorplan.rpt w]
puts $report [format "synthesized cells       %d" $synth_count]
dict for {group count} $synth_cells {
  puts $report [format "  %-21s %d" $group $count]
}
puts $report [format "synthesized cell area   %.1f um2" $synth_area]
puts $report [format "die side               %.2f um" $die_side]
puts $report [format "core side              %.2f um" $core_side]
puts $report [format "core margin            %.2f um" $margin]
puts $report [format "utilization            %.2f %%" [expr {100 * $synth_area / [core_area]}]]
puts $report [format "mesh pin pitch         %d tracks on west and east, %d on south and north" $side_pitch $bottom_pitch]
puts $report [format "control pins           %d, tracks %d to %d of the south edge" [llength $control_pins] $first_track [expr {$control_end - 2 * $control_pitch}]]
close $report

write_stage floorplan
