source [file dirname [info script]]/tile_common.tcl

read_db $::env(TILE_DIR)/pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# scan flops
# The swap is done in odb because scan_replace crashes on asap7. Each
# DFFHQNxN becomes the SDFHxN of its flavor under the same instance name,
# with SE on scan_en. SI is tied to the flop's own QN for now, and the chains
# are stitched by location after global placement in a later stage, which
# also connects scan_in and scan_out. Flops with an asynchronous reset (reset
# synchronizers) have no scan twin and are left as they are.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [[$inst getMaster] getName] -> drive flavor]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    utl::error FLW 20 "no scan flop for [[$inst getMaster] getName]"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  [$scan_inst findITerm SI] connect [dict get $nets QN]
  incr swapped
}

global_connect

# left over
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF} $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}

set report [open $::env(TILE_DIR)/reports/scan.rpt w]
puts $report "scan flops swapped      $swapped"
puts $report "flops left without scan [llength $plain]"
foreach line $plain {
  puts $report "  $line"
}
close $report
puts "swapped $swapped flops, [llength $plain] left without scan"

write_stage scan
