# Detailed routing of the hold patch, run by top_patch.tcl in a session of
# its own. The nets listed in PATCH_NETS lose their wires first.
read_db $::env(PATCH_IN)
set block [ord::get_db_block]
set channel [open $::env(PATCH_NETS)]
foreach name [split [string trim [read $channel]] \n] {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 411 "no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "net $name loses its wires"
}
close $channel
detailed_route -output_drc $::env(PATCH_DRC) -verbose 1
write_db $::env(PATCH_OUT)
