source [file dirname [info script]]/tile_common.tcl

set mode $::env(MODE)
read_db $::env(TILE_DIR)/placed.odb
read_libraries
read_constraints constraints/tile/$mode.sdc
if {$mode eq "func"} {
  read_constraints constraints/tile/clock_driver.sdc
}
source $::env(KIT_DIR)/setRC.tcl
estimate_parasitics -placement
set block [ord::get_db_block]
set failures {}

# endpoints
# With scan_en held at 1, OpenSTA takes no rising edge through the ICG
# cells and leaves every gated register unclocked. The shift check therefore
# frees scan_en, which only adds paths, to see that each endpoint has a
# constraint.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
if {![check_setup -verbose]} {
  lappend failures "check_setup reports unconstrained or unclocked endpoints"
}

# placement and macros
if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend failures "macro [$inst getName] ([$master getName]) in a tile that has none"
  }
}

# supplies
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating > 0} {
  lappend failures "$floating supply pins are not connected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  utl::error FLW 40 "$mode checks failed"
}
puts "$mode checks clean"
