source [file dirname [info script]]/top_common.tcl
source [file dirname [info script]]/top_clock.tcl
source [file dirname [info script]]/top_flavor.tcl

# ECO on the routed top: threshold-voltage swaps only
# Cells of one function and drive have the same outline and pins in every
# flavor, so a swap moves no cell and no wire, and the routed layout and its
# extracted parasitics stay as they are. An ECO that added buffers and
# routed their nets again stopped in the router with DRT-1231 (runs of
# a2bb1ad); this one needs no router.
#
# 1. Clock taps: the placement and global-route estimates of the clock
#    nets run some 20% slow, and unevenly between taps (run top-route-2:
#    the taps came out 1 to 20 ps before their target at SS on the
#    extracted wires). Each tap's own buffers (its repeaters, its delay run
#    and the tap buffer) change flavor until the tap's mean register arrival
#    is nearest the port reference at both corners.
# 2. Clock slew: the driver of a clock pin over sign-off's limit at TT,
#    less a margin, goes one flavor faster.
# 3. Useful skew: a clock leaf whose registers miss setup and have hold and
#    launch slack to spare takes a slower flavor, so that they capture later.
# 4. Setup: the cells of each failing path go one flavor faster (R to L, L
#    to SL) while the hold slack through them keeps a guard.
# 5. Hold: the data cells of each failing hold path go one flavor slower
#    (SL to L, L to R) while the setup slack through them keeps a guard.
# 6. Hold at the capture clock leaves: one flavor faster.
# 7. Hold at the launch clock leaves: one flavor slower; then phase 5 again.
# After phases 1 and 7 the constraints are read again, so that the port
# budgets refer to the register that a new session would pick.
# Each swap after the first phase is kept only if the slack it guards holds.
# Times are in ps, the unit of the libraries.

# The stage runs twice: as the ECO of the routed database (ECO_STAGE eco,
# on route.odb and the route stage's parasitics), and again after the hold
# patch (ECO_STAGE patch_eco, on patch.odb and the patch's parasitics),
# since the patch routes its nets and their neighbours again, and it times
# its new nets without wires: on the routed patch of run top-patch-2,
# sample_data[12] had 16.7 ps less setup at SS than the patch had read, and
# 16 patched inputs missed setup by up to 9.3 ps. There the hold guard of
# the setup swaps is lower (ECO_HOLD_GUARD), since the patched inputs have
# only some 5 to 10 ps of hold at FF to trade.
# The typical corner joins the two of the other stages for the clock slew
# limit, which sign-off sets at TT.
set stage $::env(ECO_STAGE)
set source [dict get {eco route patch_eco patch} $stage]
read_db $::env(TOP_DIR)/$source.odb
suppress_message STA 1212
suppress_message STA 1111
define_corners slow fast typical
foreach corner {slow fast typical} variable {SLOW_LIBS FAST_LIBS TYPICAL_LIBS} {
  foreach lib $::env($variable) {
    read_liberty -corner $corner $lib
  }
}
source $::env(KIT_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)
set ::clock_tree_built 1
read_spef $::env(TOP_DIR)/$source.spef
read_top_constraints
read_spef $::env(TOP_DIR)/$source.spef
set block [ord::get_db_block]
report_stage_timing ${stage}_before "propagated clocks, extracted parasitics, before the ECO"

set setup_target 4.0
set hold_target 4.0
set setup_guard 15.0
set hold_guard $::env(ECO_HOLD_GUARD)
set skew_hold 6.0

set report [open $::env(TOP_DIR)/reports/$stage.rpt w]
proc note {text} {
  puts $::report $text
  puts $text
}

proc summary {label} {
  note [format "%-12s setup WNS %6.1f ps (SS)  hold WNS %6.1f ps (FF) %6.1f ps (SS)  slew misses %d" \
    $label [worst max slow] [worst min fast] [worst min slow] [sta::max_slew_violation_count]]
}

set swaps [dict create]
proc swap_to {inst cell reason} {
  set from [[$inst getMaster] getName]
  replace $inst $cell
  puts $::report [format "  %-7s %-52s %-26s -> %s" $reason [$inst getName] $from [get_name $cell]]
  dict incr ::swaps $reason
}

summary before

# 1. clock taps
clock_grid
set ::taps [find_taps]
find_members
read_tile_insertion
sta::find_requireds
set arrival [measure]

# The taps are set to the mean clock arrival of the top's registers, the
# reference of every port budget, rather than to the tiles' registers
# (tile pin and the view's insertion delay), which stood 12 ps later at FF
# on the routed top of commit ebe508e. Balanced to the tiles there, the
# input registers of the sample edge missed hold at FF by 11 to 14 ps; the
# tightest path from a top register into a tile had 28 ps of hold to spare.
lassign [::clock_arrival::measure clk] clock_name clock_pins port_reference
note [format "tiles' target SS %.1f ps FF %.1f ps; port reference SS %.1f ps FF %.1f ps" \
  [time_ps [dict get $arrival target slow]] [time_ps [dict get $arrival target fast]] \
  [time_ps [dict get $port_reference slow]] [time_ps [dict get $port_reference fast]]]
foreach scene {slow fast} {
  dict set arrival target $scene [dict get $port_reference $scene]
}

proc tap_cells {tap} {
  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    if {[regexp "^clk_tap_${tap}(_delay_\[0-9\]+|_repeater_\[0-9\]+)?\$" [$inst getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

proc tap_error {tap base now} {
  set worst 0.0
  foreach scene {slow fast} {
    set error [expr {[offset $::arrival $tap $scene] + [dict get $now $scene] - [dict get $base $scene]}]
    set worst [expr {max($worst, abs($error))}]
  }
  return $worst
}

# The clock arrivals are read from the timer's graph, which a swap leaves
# stale until the search runs again.
proc tap_times {tap} {
  sta::find_requireds
  set times [dict create]
  foreach scene {slow fast} {
    dict set times $scene [pin_arrival clk_tap_$tap/Y $scene]
  }
  return $times
}

foreach tap $::taps {
  set base [tap_times $tap]
  set error [tap_error $tap $base $base]
  set start $error
  set moves 0
  # Each round tries every cell of the tap in each other flavor and keeps
  # the one swap that brings the tap nearest its target.
  for {set round 0} {$round < 24} {incr round} {
    set best ""
    foreach inst [tap_cells $tap] {
      set original [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
      foreach flavor {L R SL} {
        set cell [twin_cell $inst $flavor]
        if {$cell eq ""} {
          continue
        }
        replace $inst $cell
        set trial [tap_error $tap $base [tap_times $tap]]
        replace $inst $original
        if {$trial < $error - 0.5e-12 && ($best eq "" || $trial < [lindex $best 0])} {
          set best [list $trial $inst $cell]
        }
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best error inst cell
    swap_to $inst $cell tap
    incr moves
  }
  note [format "tap %-12s offset %5.1f ps before, %5.1f ps after, %d swaps" $tap \
    [time_ps $start] [time_ps $error] $moves]
}
sta::find_requireds
set arrival [measure]
summary taps

# The port budgets refer to the register at the clock's mean arrival, which
# the constraints pick when they are read (at_mean_arrival). The swaps on
# the clock move that register's arrival and the mean apart, and a new
# session, as the hold patch's and sign-off's are, picks another register:
# on clean build 4's ECO database the sample inputs read hold at FF up to
# 2 ps lower in the patch's session than in this one. So the constraints
# are read again after each phase that swaps clock cells, and the
# parasitics after them, as at the start of the stage.
proc refresh_port_reference {label} {
  array unset ::clock_arrival::chosen
  read_top_constraints
  read_spef $::env(TOP_DIR)/$::source.spef
  set chosen {}
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lappend chosen [lindex [split $key ,] 1]
  }
  note "constraints read again $label; references: [join $chosen {, }]"
  summary reference
}
refresh_port_reference "after the clock taps"

# 2. clock slew at TT: the driver of each clock pin over the limit, less a
# margin, goes one flavor faster
set clock_slew_limit 56.0
set typical [list [sta::find_scene typical]]
proc typical_slew {pin} {
  set worst 0.0
  foreach vertex [[get_pins $pin] vertices] {
    foreach edge {rise fall} {
      set value [$vertex slew_scenes_string $edge $::typical max 0 3]
      if {[string is double -strict $value]} {
        set worst [expr {max($worst, $value)}]
      }
    }
  }
  return $worst
}
set slow_clock_pins 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[is_register $inst] || [string match ICG* $master]} {
    set pin [timer_name $inst]/CLK
  } elseif {[[$inst getMaster] isBlock]} {
    set pin [timer_name $inst]/clk
  } else {
    continue
  }
  set slew [typical_slew $pin]
  if {$slew <= $clock_slew_limit} {
    continue
  }
  incr slow_clock_pins
  set driver [driver_inst [[$inst findITerm [lindex [split $pin /] end]] getNet]]
  set flavor [lindex [flavor_of [[$driver getMaster] getName]] 1]
  if {![dict exists $faster $flavor] || [set cell [twin_cell $driver [dict get $faster $flavor]]] eq ""} {
    note [format "clock pin %s: %.1f ps at TT, driver %s has no faster twin" $pin $slew [$driver getName]]
    continue
  }
  swap_to $driver $cell slew
  sta::find_requireds
  note [format "clock pin %s: %.1f ps at TT, then %.1f ps" $pin $slew [typical_slew $pin]]
}
note "clock pins over $clock_slew_limit ps at TT: $slow_clock_pins"
summary slew

# 3. useful skew at the clock leaves of registers that miss setup
proc worst_pin_slack {pins property} {
  set worst 1e6
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc leaf_registers {leaf} {
  set registers {}
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
      lappend registers [$iterm getInst]
    }
  }
  return $registers
}

set leaves [dict create]
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $setup_target] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]]
  if {![is_register $inst]} {
    continue
  }
  set leaf [driver_inst [[$inst findITerm CLK] getNet]]
  if {[is_buffer $leaf] && ![string match clk_tap_* [$leaf getName]]} {
    dict set leaves [$leaf getName] $leaf
  }
}
dict for {name leaf} $leaves {
  set cell [twin_cell $leaf R]
  if {$cell eq ""} {
    continue
  }
  set data_in {}
  set data_out {}
  foreach register [leaf_registers $leaf] {
    set name_t [timer_name $register]
    lappend data_in {*}[get_pins -quiet $name_t/D] {*}[get_pins -quiet $name_t/SI]
    lappend data_out {*}[get_pins -quiet $name_t/QN] {*}[get_pins -quiet $name_t/Q]
  }
  set original [lindex [get_lib_cells */[[$leaf getMaster] getName]] 0]
  replace $leaf $cell
  set hold [worst_pin_slack $data_in slack_min]
  set launch [worst_pin_slack $data_out slack_max]
  if {$hold < $skew_hold || $launch < $setup_guard} {
    replace $leaf $original
    note [format "leaf %-44s kept: hold %.1f ps, launch %.1f ps with the slower flavor" $name $hold $launch]
    continue
  }
  puts $::report [format "  %-7s %-52s %-26s -> %s" skew [$leaf getName] [get_name $original] [get_name $cell]]
  dict incr ::swaps skew
}
summary skew

# cells of the worst path to each endpoint under a slack, clock paths left out
proc data_cells {side scene limit} {
  set cells [dict create]
  foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 2000 \
      -endpoint_path_count 1 -slack_max $limit] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set inst [sta::sta_to_db_inst $cell]
      if {[string match ICG* [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
        continue
      }
      dict set cells [get_full_name $cell] $inst
    }
  }
  return $cells
}

proc cell_slack {inst property} {
  return [worst_pin_slack [get_pins -quiet -of_objects [get_cells [timer_name $inst]] \
    -filter "direction==output"] $property]
}

# 4. setup
for {set round 1} {$round <= 8} {incr round} {
  set cells [data_cells max slow $setup_target]
  if {[dict size $cells] == 0} {
    break
  }
  set changed 0
  dict for {name inst} $cells {
    set flavor [lindex [flavor_of [[$inst getMaster] getName]] 1]
    if {![dict exists $faster $flavor]} {
      continue
    }
    set cell [twin_cell $inst [dict get $faster $flavor]]
    if {$cell eq "" || [cell_slack $inst slack_min] < $hold_guard} {
      continue
    }
    set original [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
    replace $inst $cell
    if {[cell_slack $inst slack_min] < $hold_target} {
      replace $inst $original
      continue
    }
    puts $::report [format "  %-7s %-52s %-26s -> %s" setup [$inst getName] [get_name $original] [get_name $cell]]
    dict incr ::swaps setup
    incr changed
  }
  note "setup round $round: [dict size $cells] cells on paths under $setup_target ps, $changed swapped"
  if {$changed == 0} {
    break
  }
}
summary setup

# 5. hold, at both corners
# Registers are left out: a slower flop needs a longer hold time at its own
# D (SDFHx1 4.4 ps in LVT, 6.0 ps in RVT at FF), which the swap's guard,
# read at the flop's output, does not see.
# The rounds run again after phase 6, since a clock leaf that goes faster
# there can take the hold of other paths under the target: the input
# delays' reference register hangs on a clock leaf too.
proc hold_rounds {label} {
  for {set round 1} {$round <= 8} {incr round} {
    set cells [dict create]
    foreach scene {fast slow} {
      dict for {name inst} [data_cells min $scene $::hold_target] {
        if {![is_register $inst]} {
          dict set cells $name $inst
        }
      }
    }
    if {[dict size $cells] == 0} {
      break
    }
    set changed 0
    dict for {name inst} $cells {
      set flavor [lindex [flavor_of [[$inst getMaster] getName]] 1]
      if {![dict exists $::slower $flavor]} {
        continue
      }
      set cell [twin_cell $inst [dict get $::slower $flavor]]
      if {$cell eq "" || [cell_slack $inst slack_max] < $::setup_guard} {
        continue
      }
      set original [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
      replace $inst $cell
      if {[cell_slack $inst slack_max] < $::setup_target} {
        replace $inst $original
        continue
      }
      puts $::report [format "  %-7s %-52s %-26s -> %s" hold [$inst getName] [get_name $original] [get_name $cell]]
      dict incr ::swaps hold
      incr changed
    }
    note "$label round $round: [dict size $cells] cells on paths under $::hold_target ps, $changed swapped"
    summary "$label $round"
    if {$changed == 0} {
      break
    }
  }
}
hold_rounds hold
# 6. hold at the clock leaves: where hold stays under the target once the
# data cells are at their slowest flavor, or where a path has no data cell
# (a scan hop from QN to SI), the clock leaf of the capturing registers,
# and then the buffer that feeds it, go one flavor faster, so that they
# capture earlier. A swap stays only if the worst hold slack into the leaf's
# registers improves, their setup slack keeps the target, and the hold
# slack of the paths that they launch keeps it too.
proc register_pins {registers} {
  set inputs {}
  set outputs {}
  foreach register $registers {
    set name [timer_name $register]
    lappend inputs {*}[get_pins -quiet $name/D] {*}[get_pins -quiet $name/SI]
    lappend outputs {*}[get_pins -quiet $name/QN] {*}[get_pins -quiet $name/Q]
  }
  return [list $inputs $outputs]
}

proc registers_below {buffer} {
  set registers {}
  set nets [list [[$buffer findITerm Y] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_register $inst]} {
        lappend registers $inst
      } elseif {[is_buffer $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $registers
}

set tried [dict create]
for {set round 1} {$round <= 2} {incr round} {
  set leaves {}
  foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $hold_target] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]]
    if {![is_register $inst]} {
      continue
    }
    set buffer [driver_inst [[$inst findITerm CLK] getNet]]
    if {$round == 2 && [is_buffer $buffer]} {
      set buffer [driver_inst [[$buffer findITerm A] getNet]]
    }
    if {[is_buffer $buffer] && ![string match clk_tap_* [$buffer getName]]
        && ![string match clk_htree* [$buffer getName]] && ![dict exists $tried [$buffer getName]]} {
      dict set tried [$buffer getName] 1
      lappend leaves $buffer
    }
  }
  foreach buffer $leaves {
    set flavor [lindex [flavor_of [[$buffer getMaster] getName]] 1]
    if {![dict exists $faster $flavor] || [set cell [twin_cell $buffer [dict get $faster $flavor]]] eq ""} {
      continue
    }
    lassign [register_pins [registers_below $buffer]] inputs outputs
    set hold_before [worst_pin_slack $inputs slack_min]
    set original [lindex [get_lib_cells */[[$buffer getMaster] getName]] 0]
    replace $buffer $cell
    set hold_after [worst_pin_slack $inputs slack_min]
    set setup_after [worst_pin_slack $inputs slack_max]
    set launch_hold [worst_pin_slack $outputs slack_min]
    if {$hold_after <= $hold_before || $setup_after < $setup_target || $launch_hold < $hold_target} {
      replace $buffer $original
      continue
    }
    puts $::report [format "  %-7s %-52s %-26s -> %s" clkhold [$buffer getName] [get_name $original] [get_name $cell]]
    dict incr ::swaps clkhold
  }
  summary "clock hold $round"
}
# 7. hold at the launching clock leaves: a register to register path that
# stays under the target, where the capture side gave what it could, has
# the clock leaf of its launching register go one flavor slower, so that
# it launches later. A swap stays only if the path's hold slack improves,
# the hold slack into the leaf's registers keeps the target (or does not
# fall where it was under it), and the setup slack of the paths that they
# launch keeps its target too. A scan hop from QN to SI has no data cell
# to slow, and its setup slack is most of the shift period.
set launch_leaves [dict create]
foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $hold_target] {
  set start [get_property $path startpoint]
  if {[get_property $start is_port]} {
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $start]]
  if {![is_register $inst]} {
    continue
  }
  set buffer [driver_inst [[$inst findITerm CLK] getNet]]
  if {[is_buffer $buffer] && ![string match clk_tap_* [$buffer getName]]
      && ![string match clk_htree* [$buffer getName]]} {
    dict lappend launch_leaves [$buffer getName] [get_full_name [get_property $path endpoint]]
  }
}
dict for {name endpoints} $launch_leaves {
  set buffer [$block findInst $name]
  set flavor [lindex [flavor_of [[$buffer getMaster] getName]] 1]
  if {![dict exists $slower $flavor] || [set cell [twin_cell $buffer [dict get $slower $flavor]]] eq ""} {
    continue
  }
  set ends [get_pins $endpoints]
  lassign [register_pins [registers_below $buffer]] inputs outputs
  set end_before [worst_pin_slack $ends slack_min]
  set hold_before [worst_pin_slack $inputs slack_min]
  set original [lindex [get_lib_cells */[[$buffer getMaster] getName]] 0]
  replace $buffer $cell
  set end_after [worst_pin_slack $ends slack_min]
  set hold_after [worst_pin_slack $inputs slack_min]
  set launch_setup [worst_pin_slack $outputs slack_max]
  if {$end_after <= $end_before || $hold_after < min($hold_target, $hold_before)
      || $launch_setup < $setup_target} {
    replace $buffer $original
    continue
  }
  puts $::report [format "  %-7s %-52s %-26s -> %s" launch [$buffer getName] [get_name $original] [get_name $cell]]
  dict incr ::swaps launch
}
summary "launch leaves"
refresh_port_reference "after the clock leaves"
hold_rounds "hold again"

summary after

set arrival [measure]
dict for {reason count} $swaps {
  note [format "%-7s swaps %d" $reason $count]
}
close $report

write_db $::env(TOP_DIR)/$stage.odb
report_stage_timing $stage "propagated clocks, extracted parasitics of the $source stage, after the ECO"
