source [file dirname [info script]]/top_common.tcl
source [file dirname [info script]]/top_clock.tcl

# Register clock pins over the hold patch's slew target at TT, where
# sign-off sets the clock slew limit, read with the TT corner alone. The
# ECO before the patch gives their leaf drivers the fastest flavor, and a
# pin that is still over the target lies far from its leaf buffer.
# Times are in ps, the unit of the libraries.
read_db $::env(SLEW_LIST_DB)
suppress_message STA 1212
suppress_message STA 1111
define_corners typical
foreach lib $::env(TYPICAL_LIBS) {
  read_liberty -corner typical $lib
}
source $::env(KIT_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_spef $::env(SLEW_LIST_SPEF)
read_top_constraints
read_spef $::env(SLEW_LIST_SPEF)

set target $::env(SLEW_LIST_TARGET)
set block [ord::get_db_block]
set rows {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  set pin [timer_name $inst]/CLK
  set worst 0.0
  foreach vertex [[get_pins $pin] vertices] {
    foreach edge {rise fall} {
      set value [$vertex slew_scenes_string $edge [list [sta::find_scene typical]] max 0 3]
      if {[string is double -strict $value]} {
        set worst [expr {max($worst, $value)}]
      }
    }
  }
  if {$worst > $target} {
    lappend rows [list $pin $worst]
  }
}
set channel [open $::env(SLEW_LIST_OUT) w]
foreach row [lsort -real -decreasing -index 1 $rows] {
  puts $channel [format "%s %.2f" {*}$row]
}
close $channel
puts "clock slew list: [llength $rows] register clock pins over $target ps at TT"
