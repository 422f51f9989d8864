source [file dirname [info script]]/top_common.tcl
source [file dirname [info script]]/top_clock.tcl
source [file dirname [info script]]/top_flavor.tcl

# Hold patch on the routed top: delay buffers where flavor swaps are spent
# The ECO stage before this one changes flavors only. A hold miss at FF that
# it leaves has its data cells at their slowest flavor already, and often
# little setup to spare at SS: the sample inputs of run top-route-5 missed
# hold at FF by up to 7.6 ps with four RVT buffers each, while other bits of
# the same bus had as little as 3.2 ps of setup at SS. In sign-off's reports
# their capture clock arrives 48 ps after the port reference at FF and 73 ps
# before it at SS.
# An RVT buffer's delay grows some 2.7 times from FF to SS, an LVT buffer's
# about 2.0 times. Each failing endpoint therefore gets LVT buffers at its
# pin, one at a time, until its hold slack at FF meets the target; where the
# next one would take setup at SS under its target, an RVT buffer of the
# path that drives nothing else goes to LVT first, which gives setup back.
# The new cells are legalized with every other cell locked, their nets and
# the edited ones are routed, the rest of the wiring stays, and fill goes
# in again.
# A register clock pin that is still over the clock slew target at TT after
# the ECO, whose leaf driver then has the fastest flavor, is moved to the
# nearest other leaf buffer of its tap, and both leaf nets are routed
# again.
# Times are in ps, the unit of the libraries.

file delete -force $::env(TOP_DIR)/patch.odb
read_db $::env(TOP_DIR)/eco.odb
suppress_message STA 1212
suppress_message STA 1111
define_corners slow fast
foreach corner {slow fast} variable {SLOW_LIBS FAST_LIBS} {
  foreach lib $::env($variable) {
    read_liberty -corner $corner $lib
  }
}
source $::env(KIT_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)
set ::clock_tree_built 1
read_spef $::env(TOP_DIR)/route.spef
read_top_constraints
read_spef $::env(TOP_DIR)/route.spef
set block [ord::get_db_block]

# The targets are read in this session, with both corners loaded; against
# sign-off (one corner a session, run top-route-5) its hold at FF read
# 2.3 ps worse and its setup at SS 1.8 ps better. So the endpoints to mend
# are listed in a session with the FF corner alone, as sign-off reads hold.
set hold_target 4.0
set setup_target 6.0
set buffer_cell BUFx2_ASAP7_75t_L
set most_per_endpoint 8

set report [open $::env(TOP_DIR)/reports/patch.rpt w]
proc note {text} {
  puts $::report $text
  puts $text
}

proc summary {label} {
  note [format "%-8s setup WNS %6.1f ps (SS)  hold WNS %6.1f ps (FF) %6.1f ps (SS)" \
    $label [worst max slow] [worst min fast] [worst min slow]]
}

proc pin_slack {pin side} {
  set slack [get_property [get_pins $pin] [expr {$side eq "min" ? "slack_min" : "slack_max"}]]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e6
  }
  return $slack
}

# the buffers of the worst hold path into a pin that drive one input each
proc single_load_buffers {pin} {
  set buffers {}
  set path [lindex [find_timing_paths -path_delay min -scenes fast -to [get_pins $pin]] 0]
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    if {[get_property $point_pin is_port] || [get_property $point_pin direction] ne "output"} {
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $point_pin]]
    if {[is_buffer $inst] && [llength [[[$inst findITerm Y] getNet] getITerms]] == 2} {
      lappend buffers $inst
    }
  }
  return $buffers
}

# a buffer that was just put in, taken out again
proc take_out {inst} {
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

summary before

# the failing endpoints, worst first, from a session with the FF corner
# alone (top_hold_list.tcl), which reads hold as sign-off does; this
# session, with both corners loaded, then puts buffers in until each
# endpoint meets the target here as well
set hold_list $::env(TOP_DIR)/reports/patch_hold_list.txt
exec env HOLD_LIST_DB=$::env(TOP_DIR)/eco.odb HOLD_LIST_SPEF=$::env(TOP_DIR)/route.spef \
  HOLD_LIST_TARGET=$hold_target HOLD_LIST_OUT=$hold_list \
  openroad -no_splash -no_init -exit [file dirname [info script]]/top_hold_list.tcl \
  >@ stdout 2>@ stderr
set endpoints {}
set channel [open $hold_list]
foreach line [split [string trim [read $channel]] \n] {
  if {$line eq ""} {
    continue
  }
  if {![regexp {^(\S+) (-?[0-9.]+)$} $line -> name slack]} {
    utl::error FLW 411 "$hold_list: unread line: $line"
  }
  if {[llength [get_ports -quiet $name]] > 0} {
    note "$name: an output port, left to the port budget"
    continue
  }
  note [format "%-52s hold %6.1f ps at FF alone, %6.1f ps here" $name $slack [pin_slack $name min]]
  lappend endpoints $name
}
close $channel
note "[llength $endpoints] endpoints under $hold_target ps of hold at FF"

# clock pins over the slew target, from a session with the TT corner alone
# (top_clock_slew_list.tcl); sign-off's limit is 60 ps at TT, and the
# ECO's slew phase works to the same target
set slew_target 56.0
set slew_list $::env(TOP_DIR)/reports/patch_clock_slew_list.txt
exec env SLEW_LIST_DB=$::env(TOP_DIR)/eco.odb SLEW_LIST_SPEF=$::env(TOP_DIR)/route.spef \
  SLEW_LIST_TARGET=$slew_target SLEW_LIST_OUT=$slew_list \
  openroad -no_splash -no_init -exit [file dirname [info script]]/top_clock_slew_list.tcl \
  >@ stdout 2>@ stderr
set clock_pins [dict create]
set channel [open $slew_list]
foreach line [split [string trim [read $channel]] \n] {
  if {$line eq ""} {
    continue
  }
  if {![regexp {^(\S+) ([0-9.]+)$} $line -> name slew]} {
    utl::error FLW 412 "$slew_list: unread line: $line"
  }
  dict set clock_pins $name $slew
}
close $channel
note "[dict size $clock_pins] register clock pins over $slew_target ps of slew at TT"

# Nothing to patch: the ECO's database and the route stage's parasitics,
# which its flavor swaps leave valid, pass on as they are, with no new
# routing.
proc pass_on {} {
  note "nothing to patch: eco.odb and route.spef pass on unchanged"
  close $::report
  file copy -force $::env(TOP_DIR)/route.spef $::env(TOP_DIR)/patch.spef
  file copy -force $::env(TOP_DIR)/eco.odb $::env(TOP_DIR)/patch.odb
  report_stage_timing patch "propagated clocks, extracted parasitics, nothing patched"
  exit
}
if {[llength $endpoints] == 0 && [dict size $clock_pins] == 0} {
  pass_on
}

# remove the fill, and open incremental global routing before any edit
remove_fillers
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) 0.25
global_route -start_incremental

set new_insts {}
set swapped 0
foreach pin $endpoints {
  set before_hold [pin_slack $pin min]
  set before_setup [pin_slack $pin max]
  set added 0
  set swaps 0
  while {[pin_slack $pin min] < $hold_target && $added < $most_per_endpoint} {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] ok x y
    insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $pin] \
      -location [list [um $x] [um $y]] -buffer_name patch_hold_ -net_name patch_hold_net_
    # the command appends a number to the names that it is given
    set inst [driver_inst [[sta::sta_to_db_pin [get_pins $pin]] getNet]]
    if {[pin_slack $pin max] < $setup_target} {
      # setup falls under its target: give it back with the LVT twins of
      # the path's RVT buffers, one at a time
      foreach buffer [single_load_buffers $pin] {
        if {[$buffer getName] eq [$inst getName]
            || [lindex [flavor_of [[$buffer getMaster] getName]] 1] ne "R"
            || [set cell [twin_cell $buffer L]] eq ""} {
          continue
        }
        puts $::report [format "  swap %-40s %s -> %s" [$buffer getName] [[$buffer getMaster] getName] [get_name $cell]]
        replace $buffer $cell
        incr swaps
        incr swapped
        if {[pin_slack $pin max] >= $setup_target} {
          break
        }
      }
    }
    if {[pin_slack $pin max] < $setup_target} {
      take_out $inst
      break
    }
    lappend new_insts $inst
    incr added
  }
  note [format "%-48s hold %6.1f -> %6.1f ps, setup %6.1f -> %6.1f ps, %d buffers, %d swaps" \
    $pin $before_hold [pin_slack $pin min] $before_setup [pin_slack $pin max] $added $swaps]
}
note "[llength $new_insts] buffers added, $swapped buffers swapped to LVT"

# clock pins to the nearest other leaf of their tap
# The tree stage trims the leaves of a tap to the same mean arrival, so the
# register keeps nearly its clock latency.
set moved_nets {}
dict for {pin slew} $clock_pins {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  set old_net [$iterm getNet]
  set leaf [driver_inst $old_net]
  if {![regexp {^clkbuf_leaf_[0-9]+_(.+)$} [$leaf getName] -> tap_net]} {
    utl::error FLW 413 "$pin: its driver [$leaf getName] is not a leaf buffer"
  }
  lassign [$iterm getAvgXY] ok x y
  set nearest ""
  foreach other [$block getInsts] {
    if {$other eq $leaf || ![string match clkbuf_leaf_*_$tap_net [$other getName]]} {
      continue
    }
    lassign [center_of $other] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $other
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 414 "$pin: no other leaf buffer of $tap_net"
  }
  lassign [center_of $leaf] leaf_x leaf_y
  set new_net [[$nearest findITerm Y] getNet]
  $iterm disconnect
  $iterm connect $new_net
  lappend moved_nets $old_net $new_net
  note [format "%-48s slew %5.1f ps at TT, from %s (%.1f um) to %s (%.1f um)" $pin $slew \
    [$leaf getName] [um [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]] [$nearest getName] [um $nearest_distance]]
}

if {[llength $new_insts] == 0 && $swapped == 0 && [llength $moved_nets] == 0} {
  pass_on
}
summary patched

# legalize the new buffers, every other cell locked
# Two sites of padding on each side keep them from abutting a cell, so
# that no pin of a neighbour has to be reached anew beside them.
if {[llength $new_insts] > 0} {
  set_placement_padding -instances [get_cells [lmap inst $new_insts {timer_name $inst}]] -left 2 -right 2
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set_placement_padding -instances [get_cells [lmap inst $new_insts {timer_name $inst}]] -left 0 -right 0
  check_placement -verbose
  foreach inst $new_insts {
    lassign [center_of $inst] x y
    note [format "  %-24s at (%.2f, %.2f) um" [$inst getName] [um $x] [um $y]]
  }
}

# The wires of every net at a new buffer go, and those nets route again,
# and so do the signal nets of the cells within 3 um of a new buffer in its
# own row and the rows beside it, whose pins the router may have to reach
# anew. Clock nets keep their wires.
proc is_clock_net {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[lsearch {CLK GCLK} [[$iterm getMTerm] getName]] >= 0} {
      return 1
    }
  }
  return 0
}
set rerouted [dict create]
set neighbours [dict create]
set reach [dbu 3.0]
foreach inst $new_insts {
  set box [$inst getBBox]
  set height [expr {[$box yMax] - [$box yMin]}]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach
        || [$other_box yMax] < [$box yMin] - $height || [$other_box yMin] > [$box yMax] + $height
        || [[$other getMaster] isBlock]} {
      continue
    }
    dict set neighbours [$other getName] $other
  }
}
dict for {name inst} $neighbours {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [lsearch {POWER GROUND} [$net getSigType]] >= 0} {
      continue
    }
    if {[lsearch -exact $new_insts $inst] < 0 && [is_clock_net $net]} {
      continue
    }
    dict set rerouted [$net getName] $net
  }
}
foreach net $moved_nets {
  dict set rerouted [$net getName] $net
}
dict for {name net} $rerouted {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
note "[dict size $rerouted] nets routed again, at [expr {[dict size $neighbours] - [llength $new_insts]}] cells beside the new buffers, the buffers themselves and [llength $moved_nets] clock leaf nets"
global_route -end_incremental -congestion_report_file $::env(TOP_DIR)/reports/congestion_patch.rpt

# fill, as in the route stage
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

write_db $::env(TOP_DIR)/patch_placed.odb

# Detailed routing runs in sessions of its own, so that a stop can be
# answered: an ECO's detailed_route can stop with DRT-1231 (a pin without
# an access point) on a net that was not edited, as the first try of this
# stage did in its third pass (u_sample_edge/entry[2].value[53] SI). The nets of the pins that it names lose
# their wires too, and the routing starts again, at most three times.
proc count_in {file pattern} {
  if {![file exists $file]} {
    return 0
  }
  set channel [open $file]
  set count [regexp -all -line $pattern [read $channel]]
  close $channel
  return $count
}

set extra_nets $::env(TOP_DIR)/patch_extra_nets.txt
close [open $extra_nets w]
set routed 0
for {set attempt 1} {$attempt <= 3 && !$routed} {incr attempt} {
  set log $::env(TOP_DIR)/logs/patch_route_$attempt.log
  set failed [catch {
    exec env PATCH_IN=$::env(TOP_DIR)/patch_placed.odb PATCH_OUT=$::env(TOP_DIR)/patch.odb \
      PATCH_NETS=$extra_nets PATCH_DRC=$::env(TOP_DIR)/reports/patch_drc.rpt \
      openroad -no_splash -no_init -threads [ord::thread_count] -exit \
      [file dirname [info script]]/top_patch_route.tcl >& $log
  }]
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {!$failed && [file exists $::env(TOP_DIR)/patch.odb]} {
    set routed 1
    note "detailed route, attempt $attempt: done"
    break
  }
  set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {[llength $pins] == 0} {
    note "detailed route, attempt $attempt: stopped without DRT-1231, see $log"
    break
  }
  set channel [open $extra_nets a]
  foreach {match pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      note "detailed route, attempt $attempt: no instance for pin $pin"
      continue
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    puts $channel [$net getName]
    note "detailed route, attempt $attempt: DRT-1231 on $pin, net [$net getName] loses its wires"
  }
  close $channel
}
if {!$routed} {
  utl::error FLW 410 "the hold patch did not route"
}

note "global route overflow markers  [count_in $::env(TOP_DIR)/reports/congestion_patch.rpt {violation type}]"
note "detailed route violations      [count_in $::env(TOP_DIR)/reports/patch_drc.rpt {violation type}]"

# timing on the extracted wires, in a session of its own, since extraction
# drops the router's patches from the database in memory; this session's
# netlist is that of the routed database
exec env EXTRACT_DB=$::env(TOP_DIR)/patch.odb EXTRACT_SPEF=$::env(TOP_DIR)/patch.spef \
  openroad -no_splash -no_init -exit [file dirname [info script]]/extract_spef.tcl \
  >@ stdout 2>@ stderr
read_spef $::env(TOP_DIR)/patch.spef
summary routed
close $report
report_stage_timing patch "propagated clocks, extracted parasitics, after the hold patch"
