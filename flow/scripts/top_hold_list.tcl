source [file dirname [info script]]/top_common.tcl

# Endpoints under the hold patch's target at FF, read as sign-off reads hold:
# with the FF corner alone in the session. The port budgets refer to the
# register at the clock's mean arrival, which the constraints pick when they
# are read, over every corner loaded; sign-off times one corner a session,
# so its FF reference is the register nearest the mean at FF. On clean build
# 4's final database this session read the same hold at FF as sign-off's
# report at the endpoints compared, where the patch's own session, with SS
# and FF loaded, read the sample valid input 1.4 ps worse.
# The shift paths are seen too, since the constraints leave scan_en free in
# the flow's sessions.
# Times are in ps, the unit of the libraries.
read_db $::env(HOLD_LIST_DB)
suppress_message STA 1212
suppress_message STA 1111
define_corners fast
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}
source $::env(KIT_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_spef $::env(HOLD_LIST_SPEF)
read_top_constraints
read_spef $::env(HOLD_LIST_SPEF)

set target $::env(HOLD_LIST_TARGET)
set rows {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max $target] {
  lappend rows [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
set channel [open $::env(HOLD_LIST_OUT) w]
foreach row $rows {
  puts $channel [format "%s %.2f" {*}$row]
}
close $channel
set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lappend references [lindex [split $key ,] 1]
}
puts "hold list: [llength $rows] endpoints under $target ps at FF; references: [join $references {, }]"
