source [file dirname [info script]]/tile_common.tcl

# ECO on the routed tile: threshold-voltage swaps only
# Cells of one function and drive have the same outline in every flavor, so
# a swap moves no cell and no wire, and the routed layout stays as it is.
# Setup misses after extraction are met by swapping the cells of each
# failing path one flavor faster (R to L, L to SL), and slew misses by
# swapping the driver of the net. A cell is swapped only while the hold
# slack through it keeps a guard, so that the faster cell opens no hold miss.

read_db $::env(TILE_DIR)/routed.odb
set dir $::env(TILE_DIR)
read_libraries

# parasitics of the routed wires, extracted as for the hand-off, in a
# session of its own, since extraction drops the router's patches from the
# database that this session writes
exec env EXTRACT_DB=$dir/routed.odb EXTRACT_SPEF=$dir/eco_before.spef \
  openroad -no_splash -no_init -exit [file dirname [info script]]/extract_spef.tcl \
  >@ stdout 2>@ stderr

# The SPEF is read before the constraints, so that the mean clock arrival
# that sets the port budgets' reference is taken on extracted wires, as in
# sign-off, and again after them so that the port loads count.
set ::clock_tree_built 1
read_spef $dir/eco_before.spef
read_constraints constraints/tile/func.sdc
read_constraints constraints/tile/clock_driver.sdc
set_propagated_clock [all_clocks]
read_spef $dir/eco_before.spef

# times in ps, the unit of the libraries
# Sign-off times the port budgets at one corner a session, with the
# reference register of each budget chosen at that corner; with both corners
# loaded here, paths to the outputs read up to 7 ps better than there
# (run tile-route-2). They get a target of their own.
set setup_target 3.0
set output_target 12.0
set hold_guard 12.0
set faster {R L L SL}

set report [open $dir/reports/eco.rpt w]
proc note {text} {
  puts $::report $text
  puts $text
}

proc summary {label} {
  note [format "%-7s setup WNS %6.1f ps TNS %8.1f ps (SS)  hold WNS %6.1f ps (FF) %6.1f ps (SS)  slew misses %d" \
    $label [sta::worst_slack -corner slow -max] \
    [sta::total_negative_slack -corner slow -max] \
    [sta::worst_slack -corner fast -min] \
    [sta::worst_slack -corner slow -min] \
    [sta::max_slew_violation_count]]
}

# the next faster flavor of a cell, or nothing
proc faster_cell {inst} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $name -> stem flavor]} {
    return ""
  }
  if {![dict exists $::faster $flavor]} {
    return ""
  }
  set twin [get_lib_cells -quiet */$stem[dict get $::faster $flavor]]
  if {[llength $twin] == 0} {
    return ""
  }
  set master [[ord::get_db] findMaster $stem[dict get $::faster $flavor]]
  if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]} {
    return ""
  }
  return [lindex $twin 0]
}

# worst hold slack through a cell, over its output pins
proc hold_slack {cell} {
  set worst 1e6
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction==output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set swaps 0
proc swap {cell reason} {
  set inst [sta::sta_to_db_inst $cell]
  set twin [faster_cell $inst]
  if {$twin eq ""} {
    return 0
  }
  if {[hold_slack $cell] < $::hold_guard} {
    return 0
  }
  set from [[$inst getMaster] getName]
  replace_cell $cell $twin
  puts $::report [format "  %-6s %-44s %-26s -> %s" $reason [$inst getName] $from [get_name $twin]]
  incr ::swaps
  return 1
}

summary before

# the cells of a set of paths, taken before the next search or swap, which
# free the paths found
proc path_cells {paths cells_name} {
  upvar $cells_name cells
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      dict set cells [get_full_name $cell] $cell
    }
  }
  return [llength $paths]
}

# setup: each round takes the worst path to every endpoint under the target
for {set round 1} {$round <= 8} {incr round} {
  set cells [dict create]
  set count [path_cells [find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $setup_target] cells]
  incr count [path_cells [find_timing_paths -path_delay max -corner slow -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $output_target -to [all_outputs]] cells]
  if {$count == 0} {
    break
  }
  note "setup round $round: $count paths under $setup_target ps, or $output_target ps to an output"
  set changed 0
  dict for {name cell} $cells {
    incr changed [swap $cell setup]
  }
  if {$changed == 0} {
    note "setup round $round: no cell left to swap"
    break
  }
}

# slew: the driver of each net over its limit
utl::redirectStringBegin
report_check_types -max_slew -violators -digits 3
set text [utl::redirectStringEnd]
set drivers [dict create]
foreach line [split $text \n] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
    set net [get_nets -of_objects [get_pins $name]]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      utl::error FLW 140 "net of $name has no single driver"
    }
    dict set drivers [get_full_name [get_cells -of_objects $driver]] [get_cells -of_objects $driver]
  } elseif {[regexp {VIOLATED} $line]} {
    utl::error FLW 141 "unparsed slew report line: $line"
  }
}
note "slew: [dict size $drivers] drivers of nets over the limit"
dict for {name cell} $drivers {
  swap $cell slew
}
note "$swaps cells swapped"
summary after
close $report

write_db $dir/eco.odb
