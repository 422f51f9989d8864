source [file dirname [info script]]/tile_common.tcl

read_db $::env(TILE_DIR)/placed.odb
read_libraries
read_constraints constraints/tile/func.sdc
read_constraints constraints/tile/clock_driver.sdc
source $::env(KIT_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

write_verilog -remove_cells {TAPCELL*} $::env(TILE_DIR)/clone_before.v

# context, stall and select registers
# Every register of the context store's output side, the entry registers
# included. The load bus registers and the stored words are left alone.
set patterns {store.entry_* store.*select* store.*_pass* store.out_choice* store.*_op*}
set excluded {store.bus_* store.word* store.rf_load_*}
set load_limit 30

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# leaf loads behind the repair buffers of a net, and the buffers on the way
proc leaf_loads {net buffers_name} {
  upvar $buffers_name buffers
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend buffers [$inst getName]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[leaf_loads [$output getNet] buffers]
        }
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits the loads into groups of near-equal size by cutting the wider side
# of their bounding box at the count that keeps the groups balanced.
proc split_loads {loads groups} {
  if {$groups == 1} {
    return [list $loads]
  }
  set xs {}
  set ys {}
  set points {}
  foreach iterm $loads {
    lassign [location $iterm] x y
    lappend xs $x
    lappend ys $y
    lappend points [list $x $y $iterm]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set axis [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set first_groups [expr {$groups / 2}]
  set cut [expr {([llength $points] * $first_groups + $groups - 1) / $groups}]
  set first {}
  set second {}
  foreach point [lrange $points 0 [expr {$cut - 1}]] {
    lappend first [lindex $point 2]
  }
  foreach point [lrange $points $cut end] {
    lappend second [lindex $point 2]
  }
  return [concat [split_loads $first $first_groups] [split_loads $second [expr {$groups - $first_groups}]]]
}

# candidates
set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^SDF} [[$inst getMaster] getName]]} {
    continue
  }
  if {![matches $name $patterns] || [matches $name $excluded]} {
    continue
  }
  set buffers {}
  set loads {}
  foreach iterm [leaf_loads [[$inst findITerm QN] getNet] buffers] {
    if {[$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] > $load_limit} {
    lappend candidates [list $inst [llength $loads] $buffers]
  }
}
if {[llength $candidates] == 0} {
  utl::error FLW 40 "no register of the context store drives more than $load_limit loads"
}

# repair buffers off
# remove_buffers with no argument strips every buffer, so the list is
# checked first.
set buffers {}
foreach candidate $candidates {
  lappend buffers {*}[lindex $candidate 2]
}
if {[llength $buffers] > 0} {
  remove_buffers {*}[lsort -unique $buffers]
}

# clones
# Each clone is the original's scan twin on the same D, clock and enable,
# placed at the middle of its group of loads. Its SI is tied to its own QN
# until the chains are stitched.
set record [open $::env(TILE_DIR)/reports/clones.rpt w]
set table {}
foreach candidate $candidates {
  set inst [lindex $candidate 0]
  set name [$inst getName]
  set net [[$inst findITerm QN] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [$iterm getInst] ne $inst} {
      lappend loads $iterm
    }
  }
  set groups [expr {([llength $loads] + $load_limit - 1) / $load_limit}]
  set parts [split_loads $loads $groups]

  # the original keeps the group nearest to it
  lassign [location [$inst findITerm QN]] x0 y0
  set nearest 0
  set best {}
  for {set index 0} {$index < $groups} {incr index} {
    set distance 0
    foreach iterm [lindex $parts $index] {
      lassign [location $iterm] x y
      incr distance [expr {abs($x - $x0) + abs($y - $y0)}]
    }
    set distance [expr {$distance / max(1, [llength [lindex $parts $index]])}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set nearest $index
    }
  }

  regsub {\$_.*$} $name {} base
  set clones {}
  set counts [list [llength [lindex $parts $nearest]]]
  set number 0
  for {set index 0} {$index < $groups} {incr index} {
    if {$index == $nearest} {
      continue
    }
    incr number
    set part [lindex $parts $index]
    set clone [odb::dbInst_create $block [$inst getMaster] "${base}_clone$number"]
    foreach pin {D CLK SE} {
      [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set clone_net [odb::dbNet_create $block "${base}_clone${number}_q"]
    [$clone findITerm QN] connect $clone_net
    [$clone findITerm SI] connect $clone_net
    foreach iterm $part {
      $iterm disconnect
      $iterm connect $clone_net
    }

    set sx 0
    set sy 0
    foreach iterm $part {
      lassign [location $iterm] x y
      incr sx $x
      incr sy $y
    }
    $clone setLocation [expr {$sx / [llength $part]}] [expr {$sy / [llength $part]}]
    $clone setPlacementStatus PLACED
    lappend clones [$clone getName]
    lappend counts [llength $part]
  }
  puts $record "$name [join $clones]"
  lappend table [format "%-44s %3d loads, %d copies of %s" $name [llength $loads] $groups [join $counts /]]
}
close $record

global_connect

# repair and legalization
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 20
global_connect
detailed_placement
mirror_cells
check_placement -verbose
estimate_parasitics -placement

write_stage cloned
write_verilog -remove_cells {TAPCELL*} $::env(TILE_DIR)/clone_after.v

set report [open $::env(TILE_DIR)/reports/clone.rpt w]
puts $report "clones from placed timing, load limit $load_limit a copy before the scan chain adds SI"
foreach line $table {
  puts $report "  $line"
}
puts $report [format "setup WNS %.1f ps, TNS %.1f ps at SS, ideal clock" \
  [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max]]
close $report
