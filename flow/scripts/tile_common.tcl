proc read_libraries {} {
  # The kit repeats output-pin timing groups in every file, and its newer
  # fast RVT SIMPLE file groups the XOR and half-adder arcs differently from
  # the slow one. Both are noise here.
  suppress_message STA 1212
  suppress_message STA 1111

  define_corners slow fast
  foreach lib $::env(SLOW_LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
}

# Reads an SDC and stops on any warning it raises, so that a pattern which
# matches nothing fails the stage instead of scrolling past.
proc read_constraints {sdc} {
  utl::redirectStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::redirectStringEnd]
  puts -nonewline $log
  if {$failed} {
    utl::error FLW 1 "$sdc: $message"
  }
  set warnings [regexp -all -line {^\[(WARNING|ERROR) } $log]
  if {$warnings > 0} {
    utl::error FLW 2 "$sdc raised $warnings warnings"
  }
}

proc cell_area {insts} {
  set area 0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double($area) / ($dbu * $dbu)}]
}

proc is_tap {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_WELLTAP"}]
}

proc logic_insts {} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_tap $inst]} {
      lappend insts $inst
    }
  }
  return $insts
}

proc core_area {} {
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
}

proc write_stage {name} {
  write_db $::env(TILE_DIR)/$name.odb
}

# mirroring
# optimize_mirroring takes nets of equal length in the order of their
# pointers, so it flipped a different cell from one run to the next (run
# top-place-repeat). The same greedy pass runs here with ties taken in net
# order, which repeats.
proc net_length {net} {
  set box [$net getTermBBox]
  return [expr {[$box dx] + [$box dy]}]
}

proc mirror_cells {} {
  set block [ord::get_db_block]
  set lengths {}
  set counted [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [llength [$net getITerms]] > 100} {
      continue
    }
    dict set counted $net 1
    lappend lengths [list $net [net_length $net]]
  }

  set candidates [dict create]
  foreach entry [lsort -integer -decreasing -index 1 $lengths] {
    set net [lindex $entry 0]
    set box [$net getTermBBox]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$inst isCore] || [$inst isFixed] || [dict exists $candidates $inst]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {$found && ($x == [$box xMin] || $x == [$box xMax] || $y == [$box yMin] || $y == [$box yMax])} {
        dict set candidates $inst 1
      }
    }
  }

  set mirror {R0 MY MY R0 MX R180 R180 MX R90 MXR90 MXR90 R90 R270 MYR90 MYR90 R270}
  set mirrored 0
  foreach inst [dict keys $candidates] {
    set before [cell_net_length $inst $counted]
    set orient [$inst getOrient]
    $inst setLocationOrient [dict get $mirror $orient]
    if {[cell_net_length $inst $counted] > $before} {
      $inst setLocationOrient $orient
    } else {
      incr mirrored
    }
  }
  puts "mirrored $mirrored of [dict size $candidates] cells"
}

proc cell_net_length {inst counted} {
  set length 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $counted $net]} {
      incr length [net_length $net]
    }
  }
  return $length
}
