source [file dirname [info script]]/top_common.tcl

open_top_stage clone
read_top_constraints
estimate_parasitics -placement

set db [ord::get_db]
set block [ord::get_db_block]
set die [$block getDieArea]

# clock of each flop
# Before the tree, a register's clock pin is on the port's net or behind one
# clock gate.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(ICG|BUF)} [[$driver getMaster] getName] -> kind]} {
      utl::error FLW 300 "no clock port behind [$inst getName]"
    }
    set net [[$driver findITerm [expr {$kind eq "ICG" ? "CLK" : "A"}]] getNet]
  }
}

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

set flops [dict create clk {} cfg_clk {}]
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    dict lappend flops [clock_port $inst] $inst
  }
}
if {[dict size $flops] != 2} {
  utl::error FLW 301 "scan flops on clocks [dict keys $flops], not clk and cfg_clk alone"
}

# order along the strips
# The strips form a U: the west strip from north to south, the south strip
# from west to east, and the east strip from south to north. Within a band
# of four rows across a strip the order runs back and forth, so each step is
# short.
set die_width [$die dx]
set die_height [$die dy]
set band [dbu 1.08]

proc strip_of_inst {inst} {
  set group [$inst getGroup]
  return [expr {$group eq "NULL" ? "south" : [$group getName]}]
}

proc strip_place {inst} {
  lassign [$inst getLocation] x y
  switch [strip_of_inst $inst] {
    west {
      return [list [expr {$::die_height - $y}] $x]
    }
    south {
      return [list [expr {$::die_height + $x}] $y]
    }
    east {
      return [list [expr {$::die_height + $::die_width + $y}] $x]
    }
  }
  utl::error FLW 302 "[$inst getName] is in no strip"
}

proc serpentine {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [strip_place $inst] along across
    set row [expr {$along / $::band}]
    set key [expr {$row % 2 ? -$across : $across}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Flops behind one clock gate, or on the strip's ungated clock, follow each
# other, each group running the length of its strip and the next one back.
# Neighbours in a chain then share most of their clock tree, which keeps the
# hold repair of the shift paths small. The last group of a strip ends at
# the corner where the next strip begins.
proc clock_groups {insts} {
  set groups [dict create]
  foreach inst $insts {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set ordered {}
  set forward [expr {[dict size $groups] % 2}]
  foreach key [lsort [dict keys $groups]] {
    set run [serpentine [dict get $groups $key]]
    lappend ordered {*}[expr {$forward ? $run : [lreverse $run]}]
    set forward [expr {!$forward}]
  }
  return $ordered
}

proc ring {insts} {
  set strips [dict create west {} south {} east {}]
  foreach inst $insts {
    dict lappend strips [strip_of_inst $inst] $inst
  }
  set ordered {}
  dict for {strip members} $strips {
    lappend ordered {*}[clock_groups $members]
  }
  return $ordered
}

proc center {iterm} {
  set box [$iterm getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc port_center {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

proc span {from to} {
  lassign $from x1 y1
  lassign $to x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# shares of the clk chains
# Chain k enters chain k mod 4 of its first tile, (0,0) for chains 0 to 3 and
# (2,0) for chains 4 to 7, straight from scan_in[k], as the RTL joins them,
# so that every tile input keeps its synthesized driver. The top's own clk
# flops follow the last tile, (1,3) or (3,3), and end at scan_out[k].
# They are cut into eight runs of about equal length along the U; the four
# runs that fit the second exit best go to chains 4 to 7.
# The last flop of each clk chain stands next to the scan outputs, so that
# no output port has a long way from its last flop. The long jump from the
# run is then between two flops, a full cycle apart.
set exit_point [port_center {scan_out[0]}]
set nearest {}
foreach inst [dict get $flops clk] {
  lappend nearest [list [span $exit_point [$inst getLocation]] $inst]
}
set tails {}
foreach entry [lrange [lsort -integer -index 0 $nearest] 0 7] {
  lappend tails [lindex $entry 1]
}
set others {}
foreach inst [dict get $flops clk] {
  if {$inst ni $tails} {
    lappend others $inst
  }
}

set ring [ring $others]
set runs {}
set total [llength $ring]
for {set run 0} {$run < 8} {incr run} {
  lappend runs [lrange $ring [expr {$run * $total / 8}] [expr {($run + 1) * $total / 8 - 1}]]
}

proc entry_of {chain} {
  set tile [[ord::get_db_block] findInst u_tile_[expr {2 * ($chain / 4)}]_0]
  return [$tile findITerm "scan_in\[[expr {$chain % 4}]\]"]
}

proc exit_of {chain} {
  set tile [[ord::get_db_block] findInst u_tile_[expr {2 * ($chain / 4) + 1}]_3]
  return [$tile findITerm "scan_out\[[expr {$chain % 4}]\]"]
}

# A run is taken in the direction that keeps the two jumps short.
proc oriented {run from to} {
  set forward [expr {[span $from [[lindex $run 0] getLocation]] + [span [[lindex $run end] getLocation] $to]}]
  set backward [expr {[span $from [[lindex $run end] getLocation]] + [span [[lindex $run 0] getLocation] $to]}]
  if {$backward < $forward} {
    return [list $backward [lreverse $run]]
  }
  return [list $forward $run]
}

set finish [port_center {scan_out[0]}]
set exits [list [center [exit_of 0]] [center [exit_of 4]]]
set best ""
for {set mask 0} {$mask < 256} {incr mask} {
  set upper {}
  set lower {}
  for {set run 0} {$run < 8} {incr run} {
    if {$mask & (1 << $run)} {
      lappend upper $run
    } else {
      lappend lower $run
    }
  }
  if {[llength $upper] != 4} {
    continue
  }
  set cost 0
  foreach run $lower {
    incr cost [lindex [oriented [lindex $runs $run] [lindex $exits 0] $finish] 0]
  }
  foreach run $upper {
    incr cost [lindex [oriented [lindex $runs $run] [lindex $exits 1] $finish] 0]
  }
  if {$best eq "" || $cost < [lindex $best 0]} {
    set best [list $cost [concat $lower $upper]]
  }
}

set chains [dict create]
foreach run [lindex $best 1] chain {0 1 2 3 4 5 6 7} tail $tails {
  set from [center [exit_of $chain]]
  set to [$tail getLocation]
  dict set chains $chain [concat [lindex [oriented [lindex $runs $run] $from $to] 1] [list $tail]]
}

# the cfg_clk chain runs from scan_in[8] to scan_out[8]
set from [port_center {scan_in[8]}]
set to [port_center {scan_out[8]}]
dict set chains 8 [lindex [oriented [ring [dict get $flops cfg_clk]] $from $to] 1]

# No chain ends on the first stage of a synchronizer, whose output would
# then reach a port or a tile without a scan mux in between.
dict for {chain members} $chains {
  if {[string match */first_stage* [[lindex $members end] getName]]} {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
    dict set chains $chain $members
  }
}

# port buffers
# The wire buffers from a scan input to its tile go, and the port's own
# buffer stays.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set wire_buffers {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[entry_of $chain] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer $driver]} {
      utl::error FLW 303 "scan_in\[$chain\] reaches its tile through no buffer chain"
    }
    set input [[$driver findITerm A] getNet]
    if {[llength [$input getBTerms]] == 0} {
      lappend wire_buffers [$driver getName]
    }
    set net $input
  }
}

# The wire buffers from each chain's last tile to its scan output go as well,
# and the output port's own buffer stays, to take the chain's last flop.
set port_buffers [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [driver_of $out_net]
  if {$driver eq "" || ![is_buffer $driver]} {
    utl::error FLW 309 "scan_out\[$chain\] is driven by no buffer"
  }
  dict set port_buffers $chain [$driver getName]
  set net [[$driver findITerm A] getNet]
  while {[$net getId] != [[[exit_of $chain] getNet] getId]} {
    set wire [driver_of $net]
    if {$wire eq "" || ![is_buffer $wire]} {
      utl::error FLW 310 "scan_out\[$chain\] is reached from its tile through no buffer chain"
    }
    lappend wire_buffers [$wire getName]
    set net [[$wire findITerm A] getNet]
  }
}
if {[llength $wire_buffers] > 0} {
  remove_buffers {*}$wire_buffers
}

# scan_in[8] gets a buffer of its own, and scan_out[8] loses its tie cell.
set buffer_cell BUFx2_ASAP7_75t_[lindex [split $::env(TAP_CELL) _] end]
set first_cfg [lindex [dict get $chains 8] 0]
[$first_cfg findITerm SI] disconnect
[$first_cfg findITerm SI] connect [[$block findBTerm {scan_in[8]}] getNet]
lassign [port_center {scan_in[8]}] port_x port_y
insert_buffer -buffer_cell $buffer_cell -net {scan_in[8]} -buffer_name input_scan_in_8 \
  -location [list [um $port_x] [um [expr {$port_y + [dbu 8.0]}]]]
set input_buffer [driver_of [[$first_cfg findITerm SI] getNet]]

set out_net [[$block findBTerm {scan_out[8]}] getNet]
set tie [driver_of $out_net]
if {$tie ne ""} {
  if {![string match TIE* [[$tie getMaster] getName]] || [llength [$out_net getITerms]] != 1} {
    utl::error FLW 304 "scan_out\[8\] is driven by [$tie getName], not a tie cell alone"
  }
  odb::dbInst_destroy $tie
}
lassign [port_center {scan_out[8]}] port_x port_y
set output_buffer [odb::dbInst_create $block [$db findMaster $buffer_cell] output_scan_out_8]
$output_buffer setLocation $port_x [expr {$port_y + [dbu 8.0]}]
$output_buffer setPlacementStatus PLACED
[$block findGroup south] addInst $output_buffer
[$output_buffer findITerm Y] connect $out_net

# stitching
# SI moves from the flop's own QN to the QN of the flop before it.
proc link {net iterm} {
  $iterm disconnect
  $iterm connect $net
}

dict for {chain members} $chains {
  if {$chain < 8} {
    set net [[exit_of $chain] getNet]
    set port_input [[$block findInst [dict get $port_buffers $chain]] findITerm A]
    $port_input disconnect
  } else {
    set net [[$input_buffer findITerm Y] getNet]
    set port_input [$output_buffer findITerm A]
  }
  foreach inst $members {
    link $net [$inst findITerm SI]
    set net [[$inst findITerm QN] getNet]
  }
  $port_input connect $net
}

# long links
# A link across the die gets repeaters in the channels that ring the tile
# array: the one west of column 0, the one south of row 0 and the one east
# of column 3. Left to repair_design, such a link became a string of small
# buffers across the tiles that missed the functional clock, at which the
# SI pins are timed too.
set tile [$block findInst u_tile_0_0]
lassign [$tile getLocation] x0 y0
set pitch [expr {[lindex [[$block findInst u_tile_0_1] getLocation] 0] - $x0}]
set side [[$tile getMaster] getWidth]
set half_channel [expr {($pitch - $side) / 2}]
set west_channel [expr {$x0 - $half_channel}]
set east_channel [expr {$x0 + 3 * $pitch + $side + $half_channel}]
set south_channel [expr {$y0 - $half_channel}]
set long_link [dbu 150.0]
set repeater_span [dbu 100.0]
set repeater_master [$db findMaster BUFx4f_ASAP7_75t_[lindex [split $::env(TAP_CELL) _] end]]

# the point of the ring nearest a place, and its distance along the ring
proc on_ring {point} {
  lassign $point x y
  set choices [list \
    [list [expr {abs($x - $::west_channel)}] [list $::west_channel [expr {max($y, $::south_channel)}]]] \
    [list [expr {abs($y - $::south_channel)}] [list [expr {min(max($x, $::west_channel), $::east_channel)}] $::south_channel]] \
    [list [expr {abs($x - $::east_channel)}] [list $::east_channel [expr {max($y, $::south_channel)}]]]]
  return [lindex [lsort -integer -index 0 $choices] 0 1]
}

proc ring_position {point} {
  lassign $point x y
  if {$x == $::west_channel} {
    return [expr {-($y - $::south_channel)}]
  }
  if {$y == $::south_channel} {
    return [expr {$x - $::west_channel}]
  }
  return [expr {$::east_channel - $::west_channel + $y - $::south_channel}]
}

proc ring_point {position} {
  set width [expr {$::east_channel - $::west_channel}]
  if {$position < 0} {
    return [list $::west_channel [expr {$::south_channel - $position}]]
  }
  if {$position <= $width} {
    return [list [expr {$::west_channel + $position}] $::south_channel]
  }
  return [list $::east_channel [expr {$::south_channel + $position - $width}]]
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

set repeaters 0
foreach net [$block getNets] {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![$iterm isInputSignal] || ($pin ne "SI" && ![string match scan_in* $pin])} {
      continue
    }
    set from [ring_position [on_ring [pin_point $driver]]]
    set to [ring_position [on_ring [pin_point $iterm]]]
    set length [expr {abs($to - $from) + [span [pin_point $driver] [on_ring [pin_point $driver]]] \
      + [span [pin_point $iterm] [on_ring [pin_point $iterm]]]}]
    # A link that is short in a straight line, such as the one between
    # neighbouring tiles of a row, is left to repair_design: along the ring
    # the link from tile (2,1) to tile (2,2) went round the die through the
    # east channel, 580 ps of buffers and -26.5 ps at global route (commit
    # ebe508e).
    if {$length < $long_link || [span [pin_point $driver] [pin_point $iterm]] < $long_link} {
      continue
    }
    set count [expr {int(ceil(double($length) / $repeater_span)) - 1}]
    set feed $net
    for {set index 1} {$index <= $count} {incr index} {
      lassign [ring_point [expr {$from + ($to - $from) * $index / ($count + 1)}]] x y
      set repeater [odb::dbInst_create $block $repeater_master scan_repeater_[incr repeaters]]
      $repeater setLocation [expr {$x - [$repeater_master getWidth] / 2}] $y
      $repeater setPlacementStatus PLACED
      [$repeater findITerm A] connect $feed
      set feed [odb::dbNet_create $block scan_repeater_${repeaters}_out]
      [$repeater findITerm Y] connect $feed
    }
    link $feed $iterm
  }
}
puts "$repeaters repeaters on long scan links"

# repair and legalization
estimate_parasitics -placement
repair_design
repair_timing -setup
puts "[join_strips_by_place] repair buffers join the strips they stand in"
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# check
# Each chain is traced again from its port through buffers, flops and tile
# chains, and must meet the list.
proc next_stop {net} {
  set stops {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_buffer $inst]} {
      lappend stops {*}[next_stop [[$inst findITerm Y] getNet]]
    } elseif {$pin eq "SI" || [string match scan_in* $pin]} {
      lappend stops $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend stops $bterm
    }
  }
  return $stops
}

proc tile_chain {row column chain} {
  return u_tile_${row}_$column/chain/$chain
}

set lines {}
set lengths {}
dict for {chain members} $chains {
  set expected {}
  if {$chain < 8} {
    for {set step 0} {$step < 8} {incr step} {
      set tile [expr {8 * ($chain / 4) + $step}]
      lappend expected [tile_chain [expr {$tile / 4}] [expr {$tile % 4}] [expr {$chain % 4}]]
    }
  }
  foreach inst $members {
    lappend expected [$inst getName]
  }

  set traced {}
  set clocks {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set stops [next_stop $net]
    if {[llength $stops] != 1} {
      utl::error FLW 305 "chain $chain forks or breaks after [lindex $traced end]"
    }
    set stop [lindex $stops 0]
    if {[string match *dbBTerm* $stop]} {
      if {[$stop getName] ne "scan_out\[$chain\]"} {
        utl::error FLW 306 "chain $chain ends on [$stop getName]"
      }
      break
    }
    set inst [$stop getInst]
    if {[[$inst getMaster] isBlock]} {
      regexp {\[([0-9])\]} [[$stop getMTerm] getName] -> tile_chain
      regexp {^u_tile_([0-3])_([0-3])$} [$inst getName] -> row column
      lappend traced [tile_chain $row $column $tile_chain]
      dict set clocks clk 1
      set net [[$inst findITerm "scan_out\[$tile_chain\]"] getNet]
    } else {
      lappend traced [$inst getName]
      dict set clocks [clock_port $inst] 1
      set net [[$inst findITerm QN] getNet]
    }
  }
  if {$traced ne $expected} {
    utl::error FLW 307 "chain $chain traced differs from its list"
  }
  if {[dict size $clocks] != 1} {
    utl::error FLW 308 "chain $chain mixes clocks [dict keys $clocks]"
  }
  set position 0
  foreach name $traced {
    lappend lines "$chain $position $name"
    incr position
  }
  lappend lengths [list $chain [llength $members] [expr {[llength $traced] - [llength $members]}] [dict keys $clocks]]
}

set channel [open $::env(TOP_DIR)/scan_chains.txt w]
puts $channel [join $lines \n]
close $channel

set report [open $::env(TOP_DIR)/reports/scan_chains.rpt w]
puts $report "scan chains stitched by placement, SI from the previous flop's QN, no lockup latch"
puts $report [format "%-6s %-8s %10s %12s" chain clock "top flops" "tile chains"]
foreach entry $lengths {
  lassign $entry chain own tiles clock
  puts $report [format "%-6d %-8s %10d %12d" $chain $clock $own $tiles]
}
close $report

write_db $::env(TOP_DIR)/stitch.odb
report_stage_timing stitch "ideal clocks, placement parasitics"
