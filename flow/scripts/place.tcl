source [file dirname [info script]]/tile_common.tcl

read_db $::env(TILE_DIR)/scan.odb
read_libraries
read_constraints constraints/tile/func.sdc
read_constraints constraints/tile/clock_driver.sdc
source $::env(KIT_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]

# scan enable
# Under its case value scan_en is a constant, which buffer_ports and
# repair_design leave alone. It is freed for placement and electrical repair,
# so that its 3,800 loads get a buffer tree, and held at 0 again for timing
# repair and the report.
unset_case_analysis [get_ports scan_en]

# ports
# ABC's buffers are taken out so that the placer and repair_design buffer
# from the placed wires, and every switching port gets a buffer of its own.
remove_buffers
buffer_ports -inputs -outputs

# global placement
set density [expr {min(0.92, [cell_area [$block getInsts]] / [core_area] + 0.08)}]
global_placement -timing_driven -density $density
estimate_parasitics -placement

# electrical repair
repair_design
global_connect

# legalization
detailed_placement
estimate_parasitics -placement

# setup repair
# The margin stands for the clock tree and the routed wires.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 20
global_connect

# legalization of the repair
detailed_placement
mirror_cells
check_placement -verbose
estimate_parasitics -placement

write_stage placed

# timing report

proc worst_slack {pins} {
  set paths [find_timing_paths -to $pins -path_delay max -group_path_count 1 -corner slow]
  if {[llength $paths] == 0} {
    return "unconstrained"
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

# Each register goes to the first group with a matching pattern, and the
# store's remaining registers form the select register.
set stage_groups {
  entry {store.entry_* tile_rst_n*}
  load {store.bus_* store.word* store.rf_load_*}
  select {store.*}
  read {pe.regfile.read_data*}
  input {switchbox.port*}
  route {switchbox.route*}
  operand {pe.register_*}
  {pe control} {pe.*_op*}
  {stage 1} {pe.multiplier_*.stage1* pe.word1*}
  {stage 2} {pe.multiplier_*.sum* pe.multiplier_*.carry* pe.word2* pe.accumulation.addend*}
  {stage 3} {pe.accumulation.contents* pe.result* pe.regfile.*}
}
set mac_stages {operand {stage 1} {stage 2} {stage 3}}

proc group_of {name} {
  dict for {group patterns} $::stage_groups {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $group
      }
    }
  }
  return other
}

set endpoints [dict create]
dict for {group patterns} $stage_groups {
  dict set endpoints $group {}
}
foreach cell [all_registers -cells] {
  set group [group_of [get_full_name $cell]]
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "D"} {
      dict lappend endpoints $group $pin
    }
  }
}
foreach stage $mac_stages {
  if {[llength [dict get $endpoints $stage]] == 0} {
    utl::error FLW 30 "no register of $stage matches [dict get $stage_groups $stage]"
  }
}
dict set endpoints out [get_ports {north_out[*] east_out[*] south_out[*] west_out[*]}]
dict set endpoints pass_out [get_ports {north_pass_out[*] east_pass_out[*] south_pass_out[*] west_pass_out[*]}]

# cell mix
set logic [logic_insts]
set counts [dict create flops 0 gates 0 scan 0 slvt 0]
foreach inst $logic {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|SDF)} $master]} {
    dict incr counts flops
  }
  if {[regexp {^SDF} $master]} {
    dict incr counts scan
  }
  if {[regexp {^ICG} $master]} {
    dict incr counts gates
  }
  if {[regexp {_SL$} $master]} {
    dict incr counts slvt
  }
}
set cells [llength $logic]
set taps [expr {[llength [$block getInsts]] - $cells}]

set file $::env(TILE_DIR)/reports/place_timing.rpt
set report [open $file w]
puts $report "clk 833 ps, ideal clock, placement parasitics, setup at slow (SS, 0.63 V, 100 C), hold at fast"
puts $report [format "setup WNS               %.1f ps" [sta::worst_slack -corner slow -max]]
puts $report [format "setup TNS               %.1f ps" [sta::total_negative_slack -corner slow -max]]
puts $report [format "hold WNS                %.1f ps (not repaired before the clock tree)" [sta::worst_slack -corner fast -min]]
puts $report [format "hold TNS                %.1f ps" [sta::total_negative_slack -corner fast -min]]
puts $report "cells                   $cells (taps $taps not counted)"
puts $report "flops                   [dict get $counts flops], scan [dict get $counts scan]"
puts $report "clock gates             [dict get $counts gates]"
puts $report [format "SLVT share              %.1f %%" [expr {100.0 * [dict get $counts slvt] / $cells}]]
puts $report [format "cell area               %.1f um2" [cell_area $logic]]
puts $report [format "utilization             %.1f %% of the core, %.1f %% with taps" \
  [expr {100 * [cell_area $logic] / [core_area]}] \
  [expr {100 * [cell_area [$block getInsts]] / [core_area]}]]
puts $report "slew violations         [sta::max_slew_violation_count]"
puts $report "cap violations          [sta::max_capacitance_violation_count]"
puts $report ""
puts $report "MAC stage worst slack"
foreach stage $mac_stages {
  puts $report [format "  %-10s %s ps" $stage [worst_slack [dict get $endpoints $stage]]]
}
puts $report ""
puts $report "group worst slack"
dict for {group pins} $endpoints {
  if {[llength $pins] > 0} {
    puts $report [format "  %-10s %s ps (%d endpoints)" $group [worst_slack $pins] [llength $pins]]
  }
}
close $report

# worst paths
proc append_heading {file text} {
  set report [open $file a]
  puts $report "\nworst path to $text"
  close $report
}

dict for {group pins} $endpoints {
  if {[llength $pins] > 0} {
    append_heading $file $group
    report_checks -to $pins -path_delay max -corner slow \
      -fields {fanout cap slew} -digits 1 >> $file
  }
}
