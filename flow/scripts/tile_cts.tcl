source [file dirname [info script]]/tile_common.tcl

read_db $::env(TILE_DIR)/stitched.odb
read_libraries
read_constraints constraints/tile/func.sdc
read_constraints constraints/tile/clock_driver.sdc
source $::env(KIT_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]

# clock tree
# The platform's clock wire estimate (51 ohm/um) is that of the lower
# layers. The tree is routed on M4 to M6, whose resistance is near M5's.
set_wire_rc -clock -layer M5
regsub {^TAPCELL_ASAP7_75t_} $::env(TAP_CELL) {} flavor
set tree_buffers [list BUFx4_ASAP7_75t_$flavor BUFx8_ASAP7_75t_$flavor BUFx12f_ASAP7_75t_$flavor]
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_$flavor -buf_list $tree_buffers \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement

# constraints after the tree
# The port delays count from the mean clock arrival once the tree is built.
set ::clock_tree_built 1
read_constraints constraints/tile/func.sdc
read_constraints constraints/tile/clock_driver.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc report_state {file heading} {
  set report [open $file a]
  puts $report $heading
  puts $report [format "  setup WNS %7.1f ps  TNS %9.1f ps  (slow)" \
    [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max]]
  puts $report [format "  hold  WNS %7.1f ps  TNS %9.1f ps  (fast)" \
    [sta::worst_slack -corner fast -min] [sta::total_negative_slack -corner fast -min]]
  puts $report [format "  hold  WNS %7.1f ps  TNS %9.1f ps  (slow)" \
    [sta::worst_slack -corner slow -min] [sta::total_negative_slack -corner slow -min]]
  close $report
}
set file $::env(TILE_DIR)/reports/cts_timing.rpt
file delete $file
report_state $file "after the tree"

# repair
# scan_en is freed, so that the SI paths of the chains get hold repair
# under the functional clock as well.
unset_case_analysis [get_ports scan_en]
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports scan_en]
detailed_placement
mirror_cells
check_placement -verbose
global_connect
estimate_parasitics -placement
report_state $file "after repair"

write_stage cts

# clock report
report_clock_skew -digits 1 >> $file
report_clock_latency -digits 1 >> $file
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1 >> $file
report_checks -path_delay min -corner fast -fields {fanout cap slew} -digits 1 >> $file
