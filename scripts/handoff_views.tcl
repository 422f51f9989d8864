source [file dirname [info script]]/handoff_common.tcl

set view $::env(VIEW)
require_files $::env(TOP_DB)
read_db $::env(TOP_DB)

# abstract
# The bloated abstract blocks every layer that the top uses. The detailed one
# is written beside it, so that handoff_lef.py can tell which obstructions are
# only the power straps.
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE)
  write_abstract_lef $::env(DETAIL_FILE)
  exit
}

suppress_message STA 1212
suppress_message STA 1111
require_files {*}$::env(VIEW_LIBS)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
plain_names

proc ps {seconds} {
  return [format %.5f [sta::time_sta_ui $seconds]]
}

proc port_pin {port} {
  return [sta::get_port_pin_error port $port]
}

set ::clock_tree_built 1

# port slews
# write_timing_model adds a port's driving cell to every arc from it, and the
# reader adds its own driver again. The model is therefore written with the
# ports undriven, each at the slew that the SDC's driver gives it, as measured
# here in a session of its own.
if {$::env(STEP) eq "slews"} {
  read_sdc_without_port_delays constraints/top/func.sdc
  set_propagated_clock [all_clocks]
  read_signoff_spef $::env(VIEW_SPEF)
  sta::worst_slack_cmd max

  set slews [open $::env(SLEW_FILE) w]
  foreach port [all_inputs] {
    set vertex [lindex [[port_pin $port] vertices] 0]
    foreach rf {rise fall} {
      foreach side {min max} {
        puts $slews "[get_full_name $port]\t$rf\t$side\t[ps [$vertex slew $rf $side]]"
      }
    }
  }
  close $slews
  exit
}

# timing model, one corner a session
require_files $::env(SLEW_FILE)
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc_without_port_delays constraints/top/func.sdc
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
set channel [open $::env(SLEW_FILE)]
foreach line [split [string trim [read $channel]] \n] {
  lassign [split $line \t] port rf side slew
  set_input_transition -$rf -$side $slew [get_ports $port]
}
close $channel

set_propagated_clock [all_clocks]
read_signoff_spef $::env(VIEW_SPEF)
puts "[unannotated_drivers] drivers without parasitics"
set model_name cgra_top_$view
write_timing_model -library_name $model_name -cell_name cgra_top $::env(VIEW_FILE)

# arcs measured again
# write_timing_model leaves out the SDC's derates and ends its clock tree
# paths at the tiles' clock pins. Its setup and hold arcs are measured again
# here with the derates, and the clock tree paths run to the registers inside
# the tiles. The earliest clock to output of each pin goes to the early view.
# handoff_liberty.py writes them into the models.
set arcs_file [open $::env(ARCS_FILE) w]

proc clock_port {clock} {
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    error "clock [get_name $clock] has [llength $sources] sources"
  }
  return [lindex $sources 0]
}

set cell [[sta::find_liberty $model_name] find_liberty_cell cgra_top]
set checks {}
set outputs {}
foreach arc_set [$cell timing_arc_sets] {
  if {[$arc_set role] in {setup hold}} {
    dict lappend checks [[$arc_set from] name] [[$arc_set to] name]
  } elseif {[$arc_set role] eq "Reg Clk to Q"} {
    lappend outputs [[$arc_set to] name]
  }
}

# clock tree paths, with the derates
sta::redirect_string_begin
report_clock_latency -include_internal_latency -digits 5
set report [sta::redirect_string_end]
set latencies {}
set clock_name ""
set rf ""
foreach line [split $report \n] {
  if {[regexp {^Clock (\S+)} $line -> clock_name]} {
  } elseif {[regexp {^(rise|fall) -> (rise|fall)} $line -> rf]} {
  } elseif {[regexp {^\s*(\S+)\s+(\S+) latency$} $line -> early late]} {
    dict set latencies $clock_name $rf [list $early $late]
  }
}
foreach clock [all_clocks] {
  set clock_pin [clock_port $clock]
  foreach rf {rise fall} {
    if {![dict exists $latencies [get_name $clock] $rf]} {
      error "report_clock_latency has no $rf latency of [get_name $clock]"
    }
    lassign [dict get $latencies [get_name $clock] $rf] early late
    puts $arcs_file "tree\t[get_full_name $clock_pin]\tmin\t$rf\t$early"
    puts $arcs_file "tree\t[get_full_name $clock_pin]\tmax\t$rf\t$late"
  }
}

# setup and hold, with the derates
foreach clock [all_clocks] {
  set clock_name [get_full_name [clock_port $clock]]
  if {![dict exists $checks $clock_name]} {
    continue
  }
  set ports [lsort -unique [dict get $checks $clock_name]]
  set_input_delay 0 -clock $clock [get_ports $ports]
  foreach port $ports {
    foreach rf {rise fall} {
      foreach {side check} {max setup min hold} {
        set worst ""
        foreach path_end [find_timing_paths -path_delay $side -${rf}_from [get_ports $port] \
            -group_path_count 1000000 -endpoint_path_count 1] {
          if {![$path_end is_check] || [get_name [$path_end target_clk]] ne [get_name $clock]
              || [get_name [get_property $path_end startpoint_clock]] ne [get_name $clock]} {
            continue
          }
          set data [$path_end data_arrival_time]
          set latency [$path_end target_clk_delay]
          set margin [$path_end margin]
          set value [expr {$side eq "max" ? $data - $latency + $margin : $latency - $data + $margin}]
          if {$worst eq "" || $value > $worst} {
            set worst $value
          }
        }
        if {$worst ne ""} {
          puts $arcs_file "$check\t$port\t$clock_name\t$rf\t[ps $worst]"
        }
      }
    }
  }
  unset_input_delay -clock $clock [get_ports $ports]
}

# earliest clock to output, without the derates as in the model
unset_timing_derate
sta::worst_slack_cmd max

proc arrival {pin rf side} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex $rf $side]
  if {$path eq "NULL"} {
    error "no $side $rf arrival at [get_full_name $pin]"
  }
  return [$path arrival]
}

foreach port [lsort -unique $outputs] {
  set pin [port_pin [get_ports $port]]
  foreach rf {rise fall} {
    set early [expr {[arrival $pin $rf min] - [arrival $pin $rf max]}]
    puts $arcs_file "early\t$port\t$rf\t[ps $early]"
  }
}
close $arcs_file
