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
