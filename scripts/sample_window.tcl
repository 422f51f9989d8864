# Timing at the sample inputs: hold at FF and setup at SS of every sample
# capture register (u_sample_edge data_in and valid_in), with its capture
# clock arrival, the port reference arrival and data arrival at each corner,
# and the count of buffers of each flavor on the hold path.
# MODE groute: groute.odb with the route stage's scaled estimate (its two
# SPEFs); any other MODE names a database, read with the SPEF named by SPEF.
# Written by make top-sample-window; scripts/sample_window.py compares two.
source flow/scripts/top_common.tcl
source flow/scripts/top_clock.tcl
set dir $::env(TOP_DIR)
set mode $::env(MODE)
if {$mode eq "groute"} {
  open_top_stage groute
  read_spef -corner slow $dir/groute_estimate_slow.spef
  read_spef -corner fast $dir/groute_estimate_fast.spef
} else {
  open_top_stage $mode
  read_spef $dir/$::env(SPEF)
}
set ::clock_tree_built 1
read_top_constraints
if {$mode eq "groute"} {
  read_spef -corner slow $dir/groute_estimate_slow.spef
  read_spef -corner fast $dir/groute_estimate_fast.spef
} else {
  read_spef $dir/$::env(SPEF)
}
set_case_analysis 0 [get_ports scan_en]
set out [open $::env(OUT) w]
puts $out "pin,hold_ff,setup_ss,clk_ff,clk_ss,start_ff,end_ff,start_ss,end_ss,n_l,n_r,n_sl"
set count 0
foreach pin [get_pins -hierarchical u_sample_edge/*/D] {
  set name [get_full_name $pin]
  if {![string match {u_sample_edge/data_in*} $name] && ![string match {u_sample_edge/valid_in*} $name]} continue
  set h [lindex [find_timing_paths -to $pin -path_delay min -scenes fast] 0]
  if {$h eq ""} { error "no hold path to $name" }
  set hs [get_property $h slack]
  set hp [get_property $h points]
  set h0 [get_property [lindex $hp 0] arrival]
  set h1 [get_property [lindex $hp end] arrival]
  set s [lindex [find_timing_paths -to $pin -path_delay max -scenes slow] 0]
  if {$s eq ""} { error "no setup path to $name" }
  set ss [get_property $s slack]
  set sp [get_property $s points]
  set s0 [get_property [lindex $sp 0] arrival]
  set s1 [get_property [lindex $sp end] arrival]
  foreach p [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $p lib_pin_name] eq "CLK"} { set ck $p }
  }
  set ca [::clock_arrival::at_vertex [lindex [$ck vertices] 0] rise 1]
  set counts [dict create L 0 R 0 SL 0]
  foreach point $hp {
    set ppin [get_property $point pin]
    if {[get_property $ppin is_port]} continue
    set master [get_property [get_cells -of_objects $ppin] ref_name]
    if {[regexp {^BUF.*_ASAP7_75t_(R|L|SL)$} $master -> fl] && [get_property $ppin direction] eq "output"} { dict incr counts $fl }
  }
  incr count
  puts $out [format "%s,%s,%s,%.2f,%.2f,%s,%s,%s,%s,%d,%d,%d" $name $hs $ss \
    [time_ps [dict get $ca clk fast]] [time_ps [dict get $ca clk slow]] $h0 $h1 $s0 $s1 [dict get $counts L] [dict get $counts R] [dict get $counts SL]]
}
close $out
puts "sample capture registers: $count"
