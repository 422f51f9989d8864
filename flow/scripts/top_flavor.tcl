# Threshold-voltage flavors of the top's cells, for the ECO stages
# A cell name ends in _ASAP7_75t_R, _L or _SL. Cells of one function and
# drive have the same outline and pins in every flavor, so a swap between
# them moves no cell and no wire.

set ::slower [dict create SL L L R]
set ::faster [dict create R L L SL]

proc flavor_of {master} {
  if {[regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> stem flavor]} {
    return [list $stem $flavor]
  }
  return {}
}

# the twin of an instance in another flavor, as a library cell, or nothing
proc twin_cell {inst flavor} {
  set parts [flavor_of [[$inst getMaster] getName]]
  if {[llength $parts] == 0 || [lindex $parts 1] eq $flavor} {
    return ""
  }
  set name [lindex $parts 0]$flavor
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL" || [$master getWidth] != [[$inst getMaster] getWidth]
      || [$master getHeight] != [[$inst getMaster] getHeight]} {
    return ""
  }
  set cell [get_lib_cells -quiet */$name]
  if {[llength $cell] == 0} {
    return ""
  }
  return [lindex $cell 0]
}

# The hand-placed clock buffers are held with dont_touch, which a swap
# leaves as it was.
proc replace {inst cell} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  replace_cell [get_cells [timer_name $inst]] $cell
  $inst setDoNotTouch $held
}

# The worst slacks come from path searches: sta::worst_slack read -898 ps
# after a round of swaps on the database of run top-route-2, while every
# path group's worst path stood at -19 ps.
proc worst {side scene} {
  set paths [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1]
  set worst 1e6
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
