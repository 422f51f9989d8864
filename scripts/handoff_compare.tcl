source [file dirname [info script]]/handoff_common.tcl

set view $::env(VIEW)
set result [open $::env(RESULT) w]
suppress_msg 1212
suppress_msg 1111
require_files {*}$::env(COMPARE_LIBS)
foreach lib $::env(COMPARE_LIBS) {
  read_liberty $lib
}

# flat top, as sign-off times it
if {$view eq "flat"} {
  require_files $::env(TOP_DB)
  read_db $::env(TOP_DB)
  plain_names
}

# The model is placed alone in a wrapper with the top's own ports, so that the
# same SDC applies to both views.
if {$view eq "model"} {
  require_files $::env(NETLIST) $::env(MODEL)
  if {$::env(MODEL_EARLY) eq ""} {
    read_liberty $::env(MODEL)
  } else {
    require_files $::env(MODEL_EARLY)
    read_liberty -max $::env(MODEL)
    read_liberty -min $::env(MODEL_EARLY)
  }
  set channel [open $::env(NETLIST)]
  set netlist [read $channel]
  close $channel
  set declarations [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $netlist]
  set names {}
  set lines {}
  foreach {line direction range name} $declarations {
    lappend names $name
    lappend lines "  $direction $range$name;"
  }
  if {[llength $names] == 0} {
    error "no port declarations in $::env(NETLIST)"
  }
  set wrapper [file rootname $::env(RESULT)]_wrapper.v
  set channel [open $wrapper w]
  puts $channel "module cgra_top_wrapper ([join $names {, }]);"
  puts $channel [join $lines \n]
  set connections [lmap name $names {string cat ".$name" "($name)"}]
  puts $channel "  cgra_top u_model ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design cgra_top_wrapper
}

set ::clock_tree_built 1
read_sdc_without_port_delays constraints/top/func.sdc
set_propagated_clock [all_clocks]
if {$view eq "flat"} {
  read_signoff_spef $::env(COMPARE_SPEF)
  puts $result "note\tunannotated\t[unannotated_drivers]"
}

# port groups and the clock each is timed against
set inputs {
  sample_in {sample_data[*] sample_valid} clk
  result_ready {result_ready} clk
  reg_in {reg_req reg_write reg_addr[*] reg_wdata[*]} cfg_clk
}
set outputs {
  result_out {result_data[*] result_valid} clk
  sample_credit {sample_credit} clk
  reg_out {reg_ack reg_rdata[*]} cfg_clk
}

# Every port counts from the clock edge at its clock port, as a timing model
# does.
foreach {group ports clock} $inputs {
  set_input_delay 0 -clock $clock [get_ports $ports]
}
foreach {group ports clock} $outputs {
  set_output_delay 0 -clock $clock [get_ports $ports]
}

proc ui {seconds} {
  return [format %.2f [sta::time_sta_ui $seconds]]
}

proc ends {side args} {
  return [find_timing_paths -path_delay $side -group_path_count 1000000 \
    -endpoint_path_count 1 {*}$args]
}

# Setup and hold arcs are the check margin less the capture clock's latency,
# over every register that a group reaches on its own clock.
foreach {group ports clock} $inputs {
  foreach {side label} {max setup min hold} {
    set worst ""
    foreach path_end [ends $side -from [get_ports $ports]] {
      if {![$path_end is_check] || [get_name [$path_end target_clk]] ne $clock} {
        continue
      }
      set arrival [$path_end data_arrival_time]
      set latency [$path_end target_clk_delay]
      set margin [$path_end margin]
      set arc [expr {$side eq "max" ? $arrival - $latency + $margin : $latency - $arrival + $margin}]
      if {$worst eq "" || $arc > $worst} {
        set worst $arc
      }
    }
    if {$worst eq ""} {
      error "$group: no $label check on $clock"
    }
    puts $result "$group\t$label\t[ui $worst]"
  }
}

# clock to output, latest at the setup check and earliest at the hold check
foreach {group ports clock} $outputs {
  foreach {side label} {max clock_to_output_max min clock_to_output_min} {
    set arrivals {}
    foreach path_end [ends $side -to [get_ports $ports]] {
      if {[$path_end is_output_delay] && [get_name [$path_end target_clk]] eq $clock} {
        lappend arrivals [$path_end data_arrival_time]
      }
    }
    if {[llength $arrivals] == 0} {
      error "$group: no path from $clock"
    }
    set value [expr {$side eq "max" ? [tcl::mathfunc::max {*}$arrivals] : [tcl::mathfunc::min {*}$arrivals]}]
    puts $result "$group\t$label\t[ui $value]"
  }
}

# clock insertion, from the clock port to the registers inside the tiles
sta::redirect_string_begin
report_clock_latency -include_internal_latency -digits 3
set report [sta::redirect_string_end]
set rf ""
foreach line [split $report \n] {
  if {[regexp {^Clock (\S+)} $line -> clock]} {
  } elseif {[regexp {^(rise|fall) -> (rise|fall)} $line -> rf]} {
  } elseif {$rf eq "rise" && [regexp {^\s*(\S+)\s+(\S+) latency$} $line -> early late]} {
    puts $result "$clock\tinsertion_min\t$early"
    puts $result "$clock\tinsertion_max\t$late"
  }
}
close $result
