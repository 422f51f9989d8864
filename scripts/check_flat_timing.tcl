# Run by scripts/check_flat_timing.py in sta, once for each mode and corner.

# kit Liberty noise, as in the flow
suppress_msg 1212 1111

# The caller fails the check on any warning counted here.
proc quiet_read {what command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    error "$what: $message"
  }
  puts "WARNINGS $what [regexp -all -line {^(Warning|Error)} $log]"
}

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
quiet_read netlist {
  read_verilog $::env(CHECK_TILE_NETLIST)
  read_verilog $::env(CHECK_TOP_NETLIST)
  link_design cgra_top
}
quiet_read top_spef {read_spef $::env(CHECK_TOP_SPEF)}
set tiles {}
for {set row 0} {$row < 4} {incr row} {
  for {set column 0} {$column < 4} {incr column} {
    lappend tiles u_tile_${row}_${column}
    quiet_read tile_spef {read_spef -path u_tile_${row}_${column} $::env(CHECK_TILE_SPEF)}
  }
}
set ::clock_tree_built 1
quiet_read sdc {read_sdc $::env(CHECK_SDC)}
set_propagated_clock [all_clocks]

proc figure {value} {
  if {$value eq "INF" || $value eq "-INF" || abs($value) > 1e20} {
    return none
  }
  return [format %.1f $value]
}

# slack
if {$::env(CHECK_SETUP)} {
  puts "RESULT setup WNS [figure [sta::worst_slack -max]] TNS [figure [sta::total_negative_slack -max]]"
}
puts "RESULT hold WNS [figure [sta::worst_slack -min]] TNS [figure [sta::total_negative_slack -min]]"

# the worst paths of the whole design, so that the report names the
# endpoints of its worst slack
foreach delay [expr {$::env(CHECK_SETUP) ? {max min} : {min}}] {
  set paths [find_timing_paths -path_delay $delay -sort_by_slack \
    -group_path_count $::env(CHECK_PATHS) -endpoint_path_count 1]
  foreach path [lrange $paths 0 [expr {$::env(CHECK_PATHS) - 1}]] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts "WORST $delay [figure [get_property $path slack]] $start $end"
  }
}

# paths through the tiles' ports
set ports [get_pins [lmap tile $tiles { string cat $tile /* }]]
set delays [expr {$::env(CHECK_SETUP) ? {max min} : {min}}]
foreach delay $delays {
  set paths [find_timing_paths -path_delay $delay -through $ports -sort_by_slack \
    -group_path_count $::env(CHECK_PATHS) -endpoint_path_count 1]
  foreach path [lrange $paths 0 [expr {$::env(CHECK_PATHS) - 1}]] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    puts "CROSSING $delay [figure [get_property $path slack]] $start $end"
  }
  if {[llength $paths] > 0} {
    puts "\nworst $delay path through a tile port"
    report_checks -path_delay $delay -through $ports -format full_clock_expanded -digits 1
  }
}
puts "DONE"
