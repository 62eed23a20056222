# Procedures common to the floorplan scripts

# Instances of a master, sorted by name
proc instances_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names { a b } {
  return [string compare [$a getName] [$b getName]]
}

proc block_masters { } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] && [lsearch -exact $found [$master getName]] < 0 } {
      lappend found [$master getName]
    }
  }
  return $found
}

# Round a DBU value down to a multiple of grid
proc snap_down { value grid } {
  return [expr { int(floor(double($value) / $grid)) * $grid }]
}

proc snap_up { value grid } {
  return [expr { int(ceil(double($value) / $grid)) * $grid }]
}

# Place a macro with its lower-left corner at x y (DBU) and fix it
proc place_fixed { inst x y orient } {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 902 [format "%s (%s) at %.2f %.2f to %.2f %.2f, %s" \
    [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] $orient]
}

proc master_width { inst } {
  return [[$inst getMaster] getWidth]
}

proc master_height { inst } {
  return [[$inst getMaster] getHeight]
}

# The row grid in DBU: one site wide, one row high
proc site_width { } {
  return [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]
}

proc row_height { } {
  return [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
}
