source [file dirname [info script]]/tile_common.tcl

read_db $::env(TILE_DIR)/eco.odb
set dir $::env(TILE_DIR)

# hand-off files
# The database and DEF are written before extraction, which drops the
# router's patches.
write_db $dir/final.odb
write_def $dir/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $dir/final.v
extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
write_spef $dir/final.spef

# timing on the extracted wires
read_libraries
set ::clock_tree_built 1
read_spef $dir/final.spef
read_constraints constraints/tile/func.sdc
read_constraints constraints/tile/clock_driver.sdc
set_propagated_clock [all_clocks]
read_spef $dir/final.spef

set file $dir/reports/final_timing.rpt
set report [open $file w]
puts $report "clk 833 ps, propagated clock, extracted parasitics, func mode"
puts $report [format "setup WNS %7.1f ps  TNS %9.1f ps  (slow)" \
  [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max]]
puts $report [format "hold  WNS %7.1f ps  TNS %9.1f ps  (fast)" \
  [sta::worst_slack -corner fast -min] [sta::total_negative_slack -corner fast -min]]
puts $report [format "hold  WNS %7.1f ps  TNS %9.1f ps  (slow)" \
  [sta::worst_slack -corner slow -min] [sta::total_negative_slack -corner slow -min]]
puts $report "slew violations [sta::max_slew_violation_count]"
puts $report "cap violations  [sta::max_capacitance_violation_count]"
close $report
report_clock_skew -digits 1 >> $file
report_checks -path_delay max -corner slow -fields {fanout cap slew} -digits 1 >> $file
report_checks -path_delay min -corner fast -fields {fanout cap slew} -digits 1 >> $file
