source [file dirname [info script]]/top_common.tcl
source [file dirname [info script]]/top_clock.tcl

open_top_stage stitch
read_top_constraints
estimate_parasitics -placement

set block [ord::get_db_block]
clock_grid
set tile [$block findInst u_tile_0_0]
set clock_pin_x [expr {[[[$tile findITerm clk] getBBox] xCenter] - $x0}]

proc tile_x {column} {
  return [expr {$::x0 + $column * $::pitch}]
}

proc tile_y {row} {
  return [expr {$::y0 + $row * $::pitch}]
}

# H-tree
# Every tile's clock pin sits at the same place on its south edge, so a
# leaf buffer just below each pin and a tree of buffers in the channels give
# every pin the same wire and the same stages. The pair, column, half and
# centre buffers each stand midway between the two buffers they drive, so
# both branches are equally long. The trunk runs up the middle channel from
# the clk pin on the south edge.
set clock_port_net [[$block findBTerm clk] getNet]
set leaf_drop [expr {6 * $row_height}]
set middle [expr {[tile_x 2] - $half_channel}]

set root [clock_buffer clk_htree_root BUFx16f $middle $lower_channel $clock_port_net]
set trunk [clock_buffer clk_htree_trunk BUFx16f $middle [expr {[tile_y 1] - $half_channel}] $root]
set centre [clock_buffer clk_htree_centre BUFx16f [expr {[tile_x 1] + $pitch / 2 - $half_channel}] \
  [expr {[tile_y 2] - $half_channel}] $trunk]
for {set half 0} {$half < 2} {incr half} {
  set half_net [clock_buffer clk_htree_half_$half BUFx12f \
    [expr {[tile_x [expr {2 * $half}]] + $pitch / 2 - $half_channel}] [expr {[tile_y 2] - $half_channel}] $centre]
  for {set column [expr {2 * $half}]} {$column < 2 * $half + 2} {incr column} {
    set channel_x [expr {[tile_x $column] - $half_channel}]
    set column_net [clock_buffer clk_htree_column_$column BUFx12f $channel_x \
      [expr {[tile_y 1] - $leaf_drop + $pitch / 2}] $half_net]
    for {set pair 0} {$pair < 2} {incr pair} {
      set pair_net [clock_buffer clk_htree_pair_${column}_$pair BUFx12f $channel_x \
        [expr {[tile_y [expr {2 * $pair}]] - $leaf_drop + $pitch / 2}] $column_net]
      for {set row [expr {2 * $pair}]} {$row < 2 * $pair + 2} {incr row} {
        set leaf_net [clock_buffer clk_htree_tile_${row}_$column BUFx12f \
          [expr {[tile_x $column] + $clock_pin_x}] [expr {[tile_y $row] - $leaf_drop}] $pair_net]
        set pin [[$block findInst u_tile_${row}_$column] findITerm clk]
        $pin disconnect
        $pin connect $leaf_net
      }
    }
  }
}

# taps of the top's own registers
# The registers of each strip hang on two taps, one for the clock gates and
# one for the flops that are clocked directly, because a gated flop has the
# gate and a tree of its own in front of it. Each tap is fed from the root
# over repeaters along the channels, and a run of delay buffers in front of
# the tap sets its arrival.
set taps [dict create]

proc centroid {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [center_of [$iterm getInst]] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

set gated_nets {}
foreach iterm [$clock_port_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [string match clk_htree_* [$inst getName]]} {
    continue
  }
  set group [$inst getGroup]
  set strip [expr {$group eq "NULL" ? "south" : [$group getName]}]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set tap ${strip}_gates
    set gated [[$inst findITerm GCLK] getNet]
    lappend gated_nets [$gated getName]
    set loads {}
    foreach load [$gated getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }

    # A gate stands amid its flops, which span the strip, so its own tree
    # is short and the gates' tap is compact.
    place_at $inst {*}[centroid $loads]
  } else {
    set tap ${strip}_flops
  }
  dict lappend taps $tap $iterm
}

proc path_length {points} {
  set length 0
  foreach start [lrange $points 0 end-1] end [lrange $points 1 end] {
    incr length [expr {abs([lindex $end 0] - [lindex $start 0]) + abs([lindex $end 1] - [lindex $start 1])}]
  }
  return $length
}

proc point_along {points distance} {
  foreach start [lrange $points 0 end-1] end [lrange $points 1 end] {
    lassign $start x1 y1
    lassign $end x2 y2
    set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
    if {$distance <= $length} {
      set fraction [expr {$length == 0 ? 0.0 : double($distance) / $length}]
      return [list [expr {round($x1 + ($x2 - $x1) * $fraction)}] [expr {round($y1 + ($y2 - $y1) * $fraction)}]]
    }
    set distance [expr {$distance - $length}]
  }
  return [lindex $points end]
}

# A feed leaves its source along the source's own channel, turns into the
# column channel of the tap's corner, or for the south strip into the
# column channel nearest the source, and runs to the corner.
proc feed_path {source corner strip} {
  lassign $source x y
  if {$strip ne "south"} {
    return [list $source [list [lindex $corner 0] $y] $corner]
  }
  set column [lindex $::column_channels 0]
  foreach channel_x $::column_channels {
    if {abs($channel_x - $x) < abs($column - $x)} {
      set column $channel_x
    }
  }
  return [list $source [list $column $y] [list $column [lindex $corner 1]] $corner]
}

# Repeaters of a tap's feed from a source buffer, and the feed's end.
proc build_feed {tap source} {
  set block [ord::get_db_block]
  set index 1
  while {[set inst [$block findInst clk_tap_${tap}_repeater_$index]] ne "NULL"} {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    dict unset ::placed_at clk_tap_${tap}_repeater_$index
    incr index
  }
  set path [feed_path [dict get $::placed_at $source] [dict get $::corners $tap] [lindex [split $tap _] 0]]
  set length [path_length $path]
  set count [expr {max(0, int(ceil(double($length) / $::repeater_span)) - 1)}]
  set net [[[$block findInst $source] findITerm Y] getNet]
  for {set index 1} {$index <= $count} {incr index} {
    lassign [point_along $path [expr {$index * $length / ($count + 1)}]] x y
    set net [clock_buffer clk_tap_${tap}_repeater_$index BUFx12f $x $y $net]
  }
  set input [[$block findInst clk_tap_$tap] findITerm A]
  $input disconnect
  $input connect $net
  dict set ::sources $tap $source
}

set repeater_span [dbu 80.0]
set tap_nets {}
set corners [dict create]
set sources [dict create]
# The feeds start at buffers beside the root, the trunk and the centre,
# each fed by the net of the buffer it stands by. The H-tree's own branches
# then carry no feed wire, so both halves stay equally loaded.
set shadow_offset [dbu 2.0]
foreach {name source} {root clk_htree_root trunk clk_htree_trunk centre clk_htree_centre} {
  lassign [dict get $placed_at $source] x y
  set net [[[$block findInst $source] findITerm Y] getNet]
  set shadow_net($name) [clock_buffer clk_tap_$name BUFx16f [expr {$x + $shadow_offset}] $y $net]
}
dict for {tap iterms} $taps {
  set strip [lindex [split $tap _] 0]
  lassign [centroid $iterms] x y
  dict set corners $tap [feed_corner $strip $x $y]
  set output [clock_buffer clk_tap_$tap BUFx12f $x $y $shadow_net(root)]
  [$block findGroup $strip] addInst [$block findInst clk_tap_$tap]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  lappend tap_nets [$output getName]
  build_feed $tap clk_tap_root
}

# trees below the taps, the clock gates and cfg_clk
set tree_cells {}
foreach size {BUFx4 BUFx8 BUFx12f} {
  lappend tree_cells ${size}_ASAP7_75t_$flavor
}
set cfg_net [[[$block findBTerm cfg_clk] getNet] getName]
clock_tree_synthesis -clk_nets [join [concat $tap_nets $gated_nets [list $cfg_net]]] \
  -root_buf BUFx12f_ASAP7_75t_$flavor -buf_list $tree_cells \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load -apply_ndr none
set_propagated_clock [all_clocks]

# arrivals
set taps [find_taps]
find_members
read_tile_insertion

# leaf trims
# The tree builder leaves some 40 ps between the leaves of a long strip.
# Each leaf buffer that feeds its registers earlier than most leaves of its
# tap gets buffers in front of it, so that the registers on the port paths
# and the neighbours in a scan chain see nearly the same clock.
set trim_cell BUFx4f
set trims 0

proc clock_input {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

proc leaves {} {
  set result [dict create]
  dict for {name tap} $::members {
    set leaf [driver_inst [[[dict get $::member_insts $name] findITerm CLK] getNet]]
    dict set result $tap [$leaf getName] 1
  }
  return $result
}

# mean arrival of the registers below each leaf, at one scene
proc leaf_times {scene} {
  set times [dict create]
  dict for {name tap} $::members {
    set leaf [[driver_inst [[[dict get $::member_insts $name] findITerm CLK] getNet]] getName]
    dict lappend times $leaf [dict get $::register_times $name $scene]
  }
  dict for {leaf values} $times {
    dict set times $leaf [mean $values]
  }
  return $times
}

proc add_trims {leaf_name count} {
  set block [ord::get_db_block]
  set leaf [$block findInst $leaf_name]
  set input [clock_input $leaf]
  set net [$input getNet]
  lassign [$leaf getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set name clk_trim_[incr ::trims]
    set net [clock_buffer $name $::trim_cell $x $y $net]
    dict set ::trimmed $name $leaf_name
  }
  $input disconnect
  $input connect $net
}

# A leaf is trimmed up to the tenth latest leaf mean of its tap.
proc trim_leaves {} {
  set times [leaf_times slow]
  dict for {tap names} [leaves] {
    set means {}
    foreach leaf [dict keys $names] {
      lappend means [dict get $times $leaf]
    }
    set means [lsort -real $means]
    set goal [lindex $means [expr {int(0.9 * ([llength $means] - 1))}]]
    foreach leaf [dict keys $names] {
      set count [expr {round(($goal - [dict get $times $leaf]) / $::trim_step)}]
      if {$count > 0} {
        add_trims $leaf $count
      }
    }
  }
}

set trimmed [dict create]
estimate_parasitics -placement
measure
set trim_step 25e-12
trim_leaves
estimate_parasitics -placement
measure
set trim_step 20e-12
trim_leaves

# delay runs
# A first measure gives each tap's distance from its target and a trial run
# of delay buffers the delay of one at each corner. The count is then the
# one with the least offset at the worse corner, and a second measure
# corrects it once more.
proc measure_placed {} {
  estimate_parasitics -placement
  return [measure]
}
set arrival [measure_placed]

# feed sources
# A tap whose registers come early enough is fed from the trunk or the
# centre of the H-tree in place of the root, so that more of its delay is
# tree like that of the tiles and fewer delay buffers are needed. A margin
# is kept for the longer or shorter feed.
set feed_margin 40e-12
proc output_arrival {name} {
  set pin [get_pins $name/Y]
  return [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk slow]
}
set root_arrival [output_arrival clk_tap_root]
set moved_feeds 0
foreach tap $taps {
  set missing [expr {[dict get $arrival target slow] - [dict get $arrival $tap slow]}]
  foreach source {clk_tap_centre clk_tap_trunk} {
    if {[output_arrival $source] - $root_arrival <= $missing - $feed_margin} {
      build_feed $tap $source
      incr moved_feeds
      break
    }
  }
}
if {$moved_feeds > 0} {
  set arrival [measure_placed]
}

# unused feed starts go
foreach name {clk_tap_root clk_tap_trunk clk_tap_centre} {
  set inst [$block findInst $name]
  set net [[$inst findITerm Y] getNet]
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    dict unset placed_at $name
  }
}

set trial 4
foreach tap $taps {
  set_delay $tap $trial
}
set trial_arrival [measure_placed]
foreach tap $taps {
  foreach scene {slow fast} {
    set gain [expr {[dict get $trial_arrival $tap $scene] - [dict get $arrival $tap $scene]}]
    dict set step $tap $scene [expr {max($gain / $trial, 1e-13)}]
  }
  set_delay $tap [best_count $trial_arrival $tap $trial [dict get $step $tap]]
}
set arrival [measure_placed]
foreach tap $taps {
  set count [delay_count $tap]
  set better [best_count $arrival $tap $count [dict get $step $tap]]
  if {$better != $count} {
    set_delay $tap $better
  }
}

# legalization
# The H-tree buffers are held where they stand after this, and no repair
# touches them or the delay runs.
puts "[join_strips_by_place] clock buffers join the strips they stand in"
detailed_placement
global_connect
set moved 0
dict for {name point} $placed_at {
  set inst [$block findInst $name]
  if {[string match clk_htree_* $name]} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set moved [expr {max($moved, abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]))}]
    $inst setPlacementStatus FIRM
  }
  hold_clock_buffer $name
}

# timing repair with the tree
# The port delays are read again to count from the mean clock arrival.
set ::clock_tree_built 1
read_top_constraints
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
puts "[join_strips_by_place] repair buffers join the strips they stand in"
detailed_placement
mirror_cells
check_placement -verbose
global_connect
estimate_parasitics -placement
write_db $::env(TOP_DIR)/cts.odb

# clock report
set arrival [measure]
dict for {name tap} $members {
  dict incr tap_registers $tap
}
set report [open $::env(TOP_DIR)/reports/cts.rpt w]
puts $report "clk H-tree to the tile pins, taps for the top's registers, cfg_clk by the tree builder"
puts $report [format "largest move of an H-tree buffer by legalization %.2f um" [um $moved]]
puts $report ""
puts $report [format "%-24s %10s %10s" "" "SS (ps)" "FF (ps)"]
foreach {label key} {"tile pin arrival, mean" tiles "tile insertion (view)" insertion "target at top registers" target} {
  set line [format "%-24s" $label]
  foreach scene {slow fast} {
    if {$key eq "insertion"} {
      set time [dict get $tile_insertion $scene]
    } else {
      set time [dict get $arrival $key $scene]
    }
    append line [format " %10s" [time_ps $time]]
  }
  puts $report $line
}
puts $report ""
puts $report [format "%-16s %-8s %6s %8s %8s %8s %8s %8s %8s %8s" tap feed delays registers \
  "SS mean" "SS off" "SS span" "FF mean" "FF off" "FF span"]
foreach tap $taps {
  regsub {^clk_(htree|tap)_} [dict get $sources $tap] {} source
  set line [format "%-16s %-8s %6d %8d" $tap $source [delay_count $tap] [dict get $tap_registers $tap]]
  foreach scene {slow fast} {
    lassign [dict get $spread $tap $scene] early late
    append line [format " %8s %8s %8s" [time_ps [dict get $arrival $tap $scene]] \
      [time_ps [offset $arrival $tap $scene]] [time_ps [expr {$late - $early}]]]
  }
  puts $report $line
}

# spread at the top's registers and the tile pins
puts $report ""
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  foreach scene {slow fast} {
    set times {}
    dict for {pin scenes} $pins {
      lappend times [dict get $scenes $scene]
    }
    set times [lsort -real $times]
    puts $report [format "%-8s %-5s registers %5d  insertion mean %7s  min %7s  max %7s  skew %6s ps" \
      $clock $scene [llength $times] [time_ps [mean $times]] [time_ps [lindex $times 0]] \
      [time_ps [lindex $times end]] [time_ps [expr {[lindex $times end] - [lindex $times 0]}]]]
  }
}
puts $report ""
puts $report [format "%-12s %10s %10s" "tile clk" "SS (ps)" "FF (ps)"]
foreach pin [get_pins u_tile_*/clk] {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  puts $report [format "%-12s %10s %10s" [get_full_name [$pin instance]] \
    [time_ps [dict get $times clk slow]] [time_ps [dict get $times clk fast]]]
}
close $report
report_clock_skew -digits 1 >> $::env(TOP_DIR)/reports/cts.rpt

report_stage_timing cts "propagated clocks, placement parasitics"
