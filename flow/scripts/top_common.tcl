source [file dirname [info script]]/tile_common.tcl
source [file dirname [info script]]/top_strips.tcl

# The platform's clock wire estimate is that of the lower layers. The
# clock nets route on M4 to M7, whose resistance is near M5's.
proc open_top_stage {name} {
  read_db $::env(TOP_DIR)/$name.odb
  read_libraries
  source $::env(KIT_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  set_dont_use $::env(DONT_USE)
}

# The SDC holds scan_en at 0. Repairs run with it free, so that the shift
# paths and the scan enable tree are seen too.
# The fanout and slew limits are those of placement.
proc read_top_constraints {} {
  read_constraints constraints/top/func.sdc
  unset_case_analysis [get_ports scan_en]
  set_max_fanout 16 [current_design]
  set ::slew_target 150
  set_max_transition $::slew_target [current_design]
}

proc time_ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

# inputs at the end of a net, counted through buffers
proc loads_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend loads {*}[loads_through_buffers [[$inst findITerm Y] getNet]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# violations of one check at one corner
proc violations {scene side} {
  set paths [find_timing_paths -path_delay $side -scenes $scene -slack_max 0 \
    -group_path_count 100000 -endpoint_path_count 1]
  set endpoints {}
  foreach path $paths {
    dict set endpoints [get_full_name [get_property $path endpoint]] 1
  }
  return [dict size $endpoints]
}

# timing in functional mode, setup at SS and hold at SS and FF
proc report_stage_timing {stage note} {
  set_case_analysis 0 [get_ports scan_en]
  set file $::env(TOP_DIR)/reports/${stage}_timing.rpt
  set report [open $file w]
  puts $report "$stage, func mode, $note"
  puts $report [format "%-28s %10s %12s %10s" check "WNS (ps)" "TNS (ps)" violations]
  foreach {label scene side} {"setup at SS" slow max "hold at SS" slow min "hold at FF" fast min} {
    set worst [sta::worst_slack_scene [sta::find_scene $scene] $side]
    set total [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]
    puts $report [format "%-28s %10s %12s %10d" $label [time_ps $worst] [time_ps $total] \
      [violations $scene $side]]
  }
  if {[info exists ::slew_target]} {
    puts $report "slew over $::slew_target ps (repair)    [sta::max_slew_violation_count]"
  } else {
    puts $report "slew violations              [sta::max_slew_violation_count]"
  }
  puts $report "capacitance violations       [sta::max_capacitance_violation_count]"
  puts $report ""
  close $report
  report_checks -path_delay max -scenes slow -group_path_count 5 \
    -fields {fanout cap slew} -digits 1 >> $file
  report_checks -path_delay min -scenes fast -group_path_count 5 \
    -fields {fanout cap slew} -digits 1 >> $file
  unset_case_analysis [get_ports scan_en]
}
