# strip of a cell by its module
proc strip_of {name} {
  if {[string match u_sample_edge/* $name]} {
    return west
  }
  if {[string match u_result_edge/* $name]} {
    return east
  }
  return south
}

proc is_free_cell {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master getType] ne "CORE_WELLTAP" \
    && [$inst getGroup] eq "NULL" && ![string match TIE* [$master getName]]}]
}

# Cells of the strips' modules that lost their group, such as swapped flops,
# join it again by name.
proc join_strips_by_name {} {
  set block [ord::get_db_block]
  set joined 0
  foreach inst [$block getInsts] {
    if {[is_free_cell $inst] && [$inst getPlacementStatus] ne "FIRM"} {
      [$block findGroup [strip_of [$inst getName]]] addInst $inst
      incr joined
    }
  }
  return $joined
}

# New buffers that were placed inside a strip join it, so that legalization
# keeps them there. Those in the channels stay free.
proc join_strips_by_place {} {
  set block [ord::get_db_block]
  set joined 0
  foreach region [$block getRegions] {
    set group [$block findGroup [$region getName]]
    foreach box [$region getBoundaries] {
      foreach inst [$block getInsts] {
        if {![is_free_cell $inst] || ![$inst isPlaced]} {
          continue
        }
        lassign [$inst getLocation] x y
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          incr joined
        }
      }
    }
  }
  return $joined
}
