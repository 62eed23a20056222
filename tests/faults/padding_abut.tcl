# deliberate test bug: a scan flop is pushed against its right neighbour,
# so it loses the padding site on that side
foreach lef $::env(FAULT_LEFS) {
  read_lef $lef
}
read_def $::env(FAULT_INPUT)
set block [ord::get_db_block]

# The first scan flop with room to its right
set by_row [dict create]
foreach inst [$block getInsts] {
  if { [$inst isPlaced] && [[$inst getMaster] getType] == "CORE" } {
    dict lappend by_row [[$inst getBBox] yMin] [list [[$inst getBBox] xMin] $inst]
  }
}
set moved ""
dict for {y cells} $by_row {
  set cells [lsort -integer -index 0 $cells]
  foreach left [lrange $cells 0 end-1] right [lrange $cells 1 end] {
    set inst [lindex $left 1]
    if { [string match sg13g2_sdf* [[$inst getMaster] getName]] } {
      set gap [expr { [[[lindex $right 1] getBBox] xMin] - [[$inst getBBox] xMax] }]
      if { $gap > 0 } {
        lassign [$inst getLocation] x y
        $inst setLocation [expr { $x + $gap }] $y
        set moved [$inst getName]
        break
      }
    }
  }
  if { $moved != "" } {
    break
  }
}
if { $moved == "" } {
  error "no scan flop with room to its right"
}
puts "moved $moved against [[lindex $right 1] getName]"
write_def $::env(FAULT_OUTPUT)
