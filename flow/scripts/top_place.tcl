source [file dirname [info script]]/tile_common.tcl
source [file dirname [info script]]/top_strips.tcl

read_db $::env(TOP_DIR)/scan.odb
read_libraries
read_constraints constraints/top/func.sdc
source $::env(KIT_DIR)/setRC.tcl

# scan_en is left free here, because buffer_ports and repair_design pass
# over a constant net, and this one reaches every scan flop and clock gate
unset_case_analysis [get_ports scan_en]
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
set die [$block getDieArea]

# strips
puts "[join_strips_by_name] swapped flops rejoin their strips"

# ports
# Every switching port gets a buffer of its own, which stays in the strip
# behind its edge.
buffer_ports -inputs -outputs
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set box [$bterm getBBox]
  if {$net eq "NULL" || [$box xMin] == [$box xMax]} {
    continue
  }
  if {[$box xMin] == [$die xMin]} {
    set strip west
  } elseif {[$box xMax] == [$die xMax]} {
    set strip east
  } else {
    set strip south
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[is_free_cell $inst]} {
      [$block findGroup $strip] addInst $inst
    }
  }
}

# global placement
# The resizer's trial buffers are not kept, because they would join no strip.
set density [expr {min(0.92, [cell_area [$block getInsts]] / [core_area] + 0.10)}]
global_placement -timing_driven -density $density -keep_resize_below_overflow 0
estimate_parasitics -placement

# repair
# Each read pointer bit of the sample FIFO reaches about a thousand mux
# inputs along the west strip. Without a fanout limit, repair_design strings
# some 80 buffers on such a net (2 ns), where a limit of 16 makes a tree.
# The tile model's input checks do not depend on slew, so the control nets
# across the array are held to 150 ps, or they arrive with 1.5 ns edges.
set_max_fanout 16 [current_design]
set_max_transition 150 [current_design]
repair_design
repair_timing -setup

# a second pass takes the long wires that the fanout split left behind
repair_design
puts "[join_strips_by_place] repair buffers join the strips they stand in"
global_connect

# legalization
detailed_placement
mirror_cells
check_placement -verbose
estimate_parasitics -placement

write_db $::env(TOP_DIR)/placed.odb

# timing report at the slow corner, in functional mode
set_case_analysis 0 [get_ports scan_en]

proc time_ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

proc worst {selection} {
  set paths [find_timing_paths {*}$selection -path_delay max -group_path_count 1 -corner slow]
  if {[llength $paths] == 0} {
    return "unconstrained"
  }
  return [format "%.1f ps" [get_property [lindex $paths 0] slack]]
}

proc registers_of {pattern} {
  set pins [get_pins -quiet $pattern/CLK]
  if {[llength $pins] == 0} {
    utl::error FLW 120 "no register matches $pattern"
  }
  return $pins
}

proc register_inputs_of {pattern} {
  set pins {}
  foreach pin [all_registers -data_pins] {
    if {[string match $pattern [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc tile_pins {row column names} {
  set pins {}
  foreach name $names {
    lappend pins {*}[get_pins u_tile_${row}_$column/$name]
  }
  return $pins
}

set control_names {seq_context[*] seq_stall}
set load_names {load_valid load_addr[*] load_data[*]}
set sequencer [registers_of u_sequencer/*]
set loader [registers_of u_loader/*]
set sample_edge [registers_of u_sample_edge/*]
set sample_edge_inputs [register_inputs_of u_sample_edge/*]
set result_edge [registers_of u_result_edge/*]
set result_edge_inputs [register_inputs_of u_result_edge/*]
set west_lanes {}
set east_lanes {}
for {set row 0} {$row < 4} {incr row} {
  lappend west_lanes {*}[tile_pins $row 0 {west_in[*]}]
  lappend east_lanes {*}[tile_pins $row 3 {east_out[*]}]
}

set path_groups [list \
  "sequencer to tile (3,0)" [list -from $sequencer -to [tile_pins 3 0 $control_names]] \
  "sequencer to tile (3,3)" [list -from $sequencer -to [tile_pins 3 3 $control_names]] \
  "sequencer to tile (0,0)" [list -from $sequencer -to [tile_pins 0 0 $control_names]] \
  "loader to tile (3,0)" [list -from $loader -to [tile_pins 3 0 $load_names]] \
  "loader to tile (3,3)" [list -from $loader -to [tile_pins 3 3 $load_names]] \
  "reset to tile (3,0)" [list -to [tile_pins 3 0 rst_n]] \
  "reset to tile (3,3)" [list -to [tile_pins 3 3 rst_n]] \
  "sample ports to edge" [list -from [get_ports {sample_data[*] sample_valid}] -to $sample_edge_inputs] \
  "sample edge to credit" [list -from $sample_edge -to [get_ports sample_credit]] \
  "sample edge to tiles" [list -from $sample_edge -to $west_lanes] \
  "mesh between tiles" [list -from [get_pins u_tile_*/clk] -to [get_pins {u_tile_*/*_in[*]}]] \
  "tiles to result edge" [list -through $east_lanes -to $result_edge_inputs] \
  "result ready to edge" [list -from [get_ports result_ready] -to $result_edge_inputs] \
  "result edge to ports" [list -from $result_edge -to [get_ports {result_data[*] result_valid}]] \
  "register port" [list -from [get_ports {reg_*}]] \
]

set logic [logic_insts]
set counts [dict create flops 0 scan 0 slvt 0 buffers 0 ties 0]
set cells 0
foreach inst $logic {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  incr cells
  if {[regexp {^(DFF|SDF)} $master]} {
    dict incr counts flops
  }
  if {[regexp {^SDF} $master]} {
    dict incr counts scan
  }
  if {[regexp {_SL$} $master]} {
    dict incr counts slvt
  }
  if {[regexp {^(BUF|INV)} $master]} {
    dict incr counts buffers
  }
  if {[regexp {^TIE} $master]} {
    dict incr counts ties
  }
}

set file $::env(TOP_DIR)/reports/place_timing.rpt
set report [open $file w]
puts $report "corner slow (SS, 0.63 V, 100 C), clk 833 ps, ideal clocks, placement parasitics, tiles by their SS model"
puts $report "setup WNS               [time_ps [sta::worst_slack_cmd max]] ps"
puts $report "setup TNS               [time_ps [sta::total_negative_slack_cmd max]] ps"
puts $report "cells                   $cells of the top's own, taps not counted"
puts $report "flops                   [dict get $counts flops], scan [dict get $counts scan]"
puts $report "buffers and inverters   [dict get $counts buffers]"
puts $report "tie cells               [dict get $counts ties]"
puts $report "slew violations         [sta::max_slew_violation_count]"
puts $report "capacitance violations  [sta::max_capacitance_violation_count]"
puts $report [format "SLVT share              %.1f %%" [expr {100.0 * [dict get $counts slvt] / $cells}]]
puts $report ""
puts $report "strip utilization (cells of the strip over its area)"
foreach region [$block getRegions] {
  set group [$block findGroup [$region getName]]
  set box [lindex [$region getBoundaries] 0]
  set area [expr {double([$box getDX]) * [$box getDY] / pow([$block getDbUnitsPerMicron], 2)}]
  puts $report [format "  %-6s %5d cells, %.1f %%" [$region getName] [llength [$group getInsts]] \
    [expr {100 * [cell_area [$group getInsts]] / $area}]]
}
puts $report ""
puts $report "worst slack by path group"
foreach {name selection} $path_groups {
  puts $report [format "  %-24s %s" $name [worst $selection]]
}
close $report

report_checks -path_delay max -corner slow -group_path_count 5 \
  -fields {fanout cap slew} -digits 1 >> $file
foreach {name selection} $path_groups {
  puts "worst path: $name"
  report_checks {*}$selection -path_delay max -corner slow \
    -fields {fanout cap slew} -digits 1 >> $file
}
