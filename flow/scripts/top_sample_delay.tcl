# Hold delay at the sample inputs and the result edge's scan inputs, on the
# global-route estimate; sourced by the route stage after its hold repair.
#
# Extraction reads hold at these endpoints worse than the route stage's
# estimate: in clean build 3 by 7.1 ps on average and up to 14.2 ps at the
# 129 sample capture registers (run top-sample-window), because the port
# reference's clock and the capture clocks arrive earlier at FF and the
# input wires are faster, while setup reads 9.9 ps better. The same shift
# took three scan inputs of the result edge's data registers, with no buffer
# on their path, under the hold patch's target. So the sample inputs'
# buffers of the first repair go from RVT to LVT, and a second hold repair
# runs with LVT buffers only, while these registers' clock pins carry 10 ps
# of hold uncertainty. A pin's uncertainty takes the place of the clocks' 8
# ps rather than adding to it, so at the margin of 8 ps the repair aims at
# 10 ps of hold on the estimate at these registers. An RVT buffer takes some
# 2.7 times its FF delay at SS, an LVT one about 2.0, so LVT buffers give
# more hold at FF for the setup that they take at SS, and the ECO stage can
# still slow each of them by a swap to RVT.
# Times are in ps, the unit of the libraries.
source [file dirname [info script]]/top_flavor.tcl

set delay_margin 8
set delay_uncertainty 10
set delay_buffer BUFx2_ASAP7_75t_L
set delay_report [open $::env(TOP_DIR)/reports/sample_delay.rpt w]
proc delay_note {text} {
  puts $::delay_report $text
  puts $text
}

# the buffers between the sample ports and their capture registers
proc sample_input_buffers {} {
  set buffers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_register $inst] || ![regexp {^u_sample_edge/(data_in|valid_in)} [$inst getName]]} {
      continue
    }
    set iterm [$inst findITerm D]
    while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      set driver ""
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || ![is_buffer $driver]} {
        break
      }
      lappend buffers $driver
      set iterm [$driver findITerm A]
    }
  }
  return [lsort -unique $buffers]
}

proc delay_summary {label} {
  delay_note [format "%-8s setup WNS %6.1f ps (SS)  hold WNS %6.1f ps (FF) %6.1f ps (SS)" \
    $label [worst max slow] [worst min fast] [worst min slow]]
}

delay_summary before
set to_lvt 0
foreach inst [sample_input_buffers] {
  set cell [twin_cell $inst L]
  if {[lindex [flavor_of [[$inst getMaster] getName]] 1] eq "R" && $cell ne ""} {
    replace $inst $cell
    incr to_lvt
  }
}
delay_note "$to_lvt RVT buffers of the sample input paths to LVT"
delay_summary lvt

set capture_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[is_register $inst]
      && [regexp {^u_sample_edge/(data_in|valid_in)|^u_result_edge/result_data} [$inst getName]]} {
    lappend capture_clocks [timer_name $inst]/CLK
  }
}
set capture_clocks [get_pins $capture_clocks]
delay_note "[llength $capture_clocks] capture clock pins with $delay_uncertainty ps of hold uncertainty"
set_clock_uncertainty -hold $delay_uncertainty $capture_clocks
set other_buffers {}
foreach cell [get_lib_cells */BUF*] {
  if {[get_name $cell] ne $delay_buffer} {
    lappend other_buffers $cell
  }
}
set_dont_use $other_buffers
repair_timing -hold -hold_margin $delay_margin -setup_margin 4
unset_dont_use $other_buffers
set_dont_use $::env(DONT_USE)
unset_clock_uncertainty -hold $capture_clocks
delay_summary repaired
close $delay_report
