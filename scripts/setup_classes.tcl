# Run by scripts/setup_classes.py in sta: the worst setup paths of the top at
# SS in one mode, as a full report with input pins and expanded clocks, for
# the script to sort into classes.
# CLASS_VIEW is "top" (the top's netlist with the tiles as their timing view)
# or "flat" (the sixteen tiles' netlists and parasitics flattened in, as the
# own check flat_timing reads them).

suppress_msg 1212 1111

foreach lib $::env(CLASS_LIBS) {
  read_liberty $lib
}
if {$::env(CLASS_VIEW) eq "flat"} {
  read_verilog $::env(CLASS_TILE_NETLIST)
}
read_verilog $::env(CLASS_TOP_NETLIST)
link_design cgra_top
read_spef $::env(CLASS_TOP_SPEF)
if {$::env(CLASS_VIEW) eq "flat"} {
  for {set row 0} {$row < 4} {incr row} {
    for {set column 0} {$column < 4} {incr column} {
      read_spef -path u_tile_${row}_${column} $::env(CLASS_TILE_SPEF)
    }
  }
}
set ::clock_tree_built 1
read_sdc $::env(CLASS_SDC)
set_propagated_clock [all_clocks]

puts "RESULT setup WNS [format %.2f [sta::worst_slack -max]]"
report_checks -path_delay max -sort_by_slack -group_path_count $::env(CLASS_PATHS) \
  -endpoint_path_count 1 -format full_clock_expanded -fields {input_pin} -digits 2
puts "DONE"
