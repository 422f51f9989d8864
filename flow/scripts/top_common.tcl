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

# Global-route parasitics with the clock nets brought near extraction. The
# kit's layer capacitance is fitted on signal wires among neighbours. The
# clock trunk, at double spacing (clock_spaced), extracts at about half of
# it. The other clock nets read 5 to 10% high in capacitance and 18% high in
# resistance, because their global routes run longer than the detailed ones,
# and 0.8 of the capacitance alone brings their delay to extraction's.
# The estimate is scaled in a SPEF and read back whole, because read_spef
# drops every net that its file leaves out. The estimate's SPEF also leaves
# out the capacitance at pin nodes, which is put back spread over the pins.
proc estimate_routed_parasitics {} {
  set file $::env(TOP_DIR)/groute_estimate.spef
  estimate_parasitics -global_routing -spef_file $file

  set scales {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set scale [expr {[$net getNonDefaultRule] eq "NULL" ? 0.8 : 0.5}]
    dict set scales [string map {\\ {}} [$net getName]] $scale
  }

  # one file a scene, named after the scene when there are several
  set scenes [sta::scenes]
  foreach scene $scenes {
    set estimate $file
    if {[llength $scenes] > 1} {
      set estimate [file rootname $file]_$scene.spef
    }
    set channel [open $estimate]
    set sections [split [string map [list "\n*D_NET " \x01] [read $channel]] \x01]
    close $channel

    set rewritten [list [lindex $sections 0]]
    foreach section [lrange $sections 1 end] {
      set lines [split $section \n]
      lassign [split [lindex $lines 0]] name total
      set scale 1.0
      if {[dict exists $scales [string map {\\ {}} $name]]} {
        set scale [dict get $scales [string map {\\ {}} $name]]
      }
      set net [list "$name [expr {$total * $scale}]"]
      set part ""
      set pins {}
      set index 0
      set sum 0.0
      foreach line [lrange $lines 1 end] {
        set fields [split $line]
        set first [lindex $fields 0]
        if {$first eq "*I" || $first eq "*P"} {
          lappend pins [lindex $fields 1]
        } elseif {$first eq "*RES"} {
          set missing [expr {($total - $sum) / max(1, [llength $pins])}]
          if {$missing > 0} {
            foreach pin $pins {
              lappend net "[incr index] $pin [expr {$missing * $scale}]"
            }
          }
        } elseif {$part eq "*CAP" && [llength $fields] == 3} {
          set index $first
          set sum [expr {$sum + [lindex $fields 2]}]
          set line "$first [lindex $fields 1] [expr {[lindex $fields 2] * $scale}]"
        }
        if {[string index $first 0] eq "*" && $first ni {*I *P}} {
          set part $first
        }
        lappend net $line
      }
      lappend rewritten [join $net \n]
    }

    set channel [open $estimate w]
    puts -nonewline $channel [join $rewritten "\n*D_NET "]
    close $channel
    # Reduced models stay with their nets, so the resizer estimates again
    # only the nets that it changes.
    read_spef -reduce -corner $scene $estimate
  }
  puts "clock nets scaled to extraction: [dict size $scales]"
}
