source [file dirname [info script]]/top_common.tcl
source [file dirname [info script]]/top_clock.tcl

open_top_stage cts
set ::clock_tree_built 1
estimate_parasitics -placement
read_top_constraints
set block [ord::get_db_block]

# global route
# M8 and M9 carry the power mesh alone.
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) 0.25
global_route -congestion_report_file $::env(TOP_DIR)/reports/congestion.rpt -verbose
estimate_routed_parasitics

# The constraints are read again, so that the port budgets' reference
# register is chosen on the routed estimate and not on placement's.
read_top_constraints
report_stage_timing groute_before_repair "propagated clocks, global route parasitics, before repair"

# clock balance on the global routes
# The taps' delay runs are set again on the routed wires, which the
# placement estimate of the tree stage only approaches.
clock_grid
set taps [find_taps]
find_members
read_tile_insertion
set arrival [measure]
set rebalanced {}
foreach tap $taps {
  set count [delay_count $tap]
  set better [best_count $arrival $tap $count [delay_step $tap]]
  if {$better != $count} {
    release_tap $tap
    change_delay $tap $better
    lappend rebalanced "$tap $count to $better"
  }
}
puts "delay runs changed: [expr {[llength $rebalanced] ? [join $rebalanced {, }] : {none}}]"

# New delay buffers are legalized, and the design is routed again whole:
# an incremental route stops on nets made since the first one. The
# placement estimate in between clears the estimator's record of the edited
# nets, without which repair stops on EST-0104.
if {[llength $rebalanced] > 0} {
  global_connect
  foreach entry $rebalanced {
    hold_tap [lindex $entry 0]
  }
  detailed_placement
  estimate_parasitics -placement
  global_route -congestion_report_file $::env(TOP_DIR)/reports/congestion.rpt
  estimate_routed_parasitics
  set arrival [measure]
}

# repair on the global routes
# Even with the clock nets scaled, the result edge's entry registers read
# hold about 10 ps better here than after extraction (run
# top-groute-estimate), because their launch clocks on the east branch and
# their short data nets are estimated long. Their capture pins carry that
# much more hold uncertainty for the repair. The margin covers the 5 ps that
# single endpoints still stray from extraction, so that the extracted top
# keeps the ECO's 4 ps hold target before any patch.
set entry_clocks [get_pins u_result_edge/entry*/CLK]
set_clock_uncertainty -hold 18 $entry_clocks
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 8
source [file dirname [info script]]/top_sample_delay.tcl
unset_clock_uncertainty -hold $entry_clocks
puts "[join_strips_by_place] repair buffers join the strips they stand in"
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(TOP_DIR)/reports/congestion_repair.rpt
check_placement -verbose
global_connect
estimate_routed_parasitics

# antennas
# The ASAP7 technology LEF states no antenna rules, so the check has nothing
# to find and no diode cell exists to repair with.
check_antennas -report_file $::env(TOP_DIR)/reports/antenna_groute.rpt

write_db $::env(TOP_DIR)/groute.odb
report_stage_timing groute "propagated clocks, global route parasitics"

# fill
# Filler and decap cells of every flavor go in before detailed routing, so
# that the router sees the decaps' M1 and keeps its spacing to it. Each gap
# takes the flavor of its neighbours.
set fill_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
      lappend fill_cells [$master getName]
    }
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# detailed route
detailed_route -output_drc $::env(TOP_DIR)/reports/route_drc.rpt -verbose 1
check_antennas -report_file $::env(TOP_DIR)/reports/antenna_route.rpt

# route report
proc count_in {file pattern} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count [regexp -all -line $pattern [read $channel]]
  close $channel
  return $count
}

set report [open $::env(TOP_DIR)/reports/route.rpt w]
puts $report "global route overflow markers  [count_in $::env(TOP_DIR)/reports/congestion.rpt {violation type}]"
puts $report "after repair                   [count_in $::env(TOP_DIR)/reports/congestion_repair.rpt {violation type}]"
puts $report "detailed route violations      [count_in $::env(TOP_DIR)/reports/route_drc.rpt {violation type}]"
puts $report "antenna violations             [count_in $::env(TOP_DIR)/reports/antenna_route.rpt {^\s*Net}]"
puts $report "clock delay runs changed       [expr {[llength $rebalanced] ? [join $rebalanced {, }] : {none}}]"
close $report

write_db $::env(TOP_DIR)/route.odb

# timing on extracted parasitics
extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
write_spef $::env(TOP_DIR)/route.spef
read_spef $::env(TOP_DIR)/route.spef
report_stage_timing route "propagated clocks, extracted parasitics"
