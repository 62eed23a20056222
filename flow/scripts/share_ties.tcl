# Tie cells shared by location, after the first global placement
set block [ord::get_db_block]
set fanout $::env(TIE_SHARE_FANOUT)
set reach [ord::microns_to_dbu $::env(TIE_SHARE_DISTANCE)]
lassign $::env(TIE_SHARE_MAX_LOAD) max_load max_load_block
set wire_cap [expr { $::env(TIE_SHARE_WIRE_CAP) / [ord::microns_to_dbu 1] }]

proc pin_location { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

proc grid_key { x y reach } {
  return "[expr { $x / $reach }],[expr { $y / $reach }]"
}

# Input capacitance of a master's pin (pF), the largest over the corners
proc pin_capacitance { iterm } {
  global pin_caps
  set master [[$iterm getInst] getMaster]
  set key "[$master getName]/[[$iterm getMTerm] getName]"
  if { ![info exists pin_caps($key)] } {
    foreach cell [get_lib_cells -quiet */[$master getName]] {
      foreach port [get_lib_pins -of_objects $cell] {
        set name "[$master getName]/[get_name $port]"
        set cap [get_property $port capacitance]
        if { ![info exists pin_caps($name)] || $cap > $pin_caps($name) } {
          set pin_caps($name) $cap
        }
      }
    }
    if { ![info exists pin_caps($key)] } {
      utl::error FLW 938 "No timing view gives the capacitance of $key."
    }
  }
  return $pin_caps($key)
}

# Tie cells: core masters whose one signal pin is an output
set tie_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { ![$master isCore] } {
      continue
    }
    set signal {}
    foreach mterm [$master getMTerms] {
      if { [lsearch -exact {POWER GROUND} [$mterm getSigType]] < 0 } {
        lappend signal $mterm
      }
    }
    if { [llength $signal] == 1 && [[lindex $signal 0] getIoType] == "OUTPUT" } {
      lappend tie_masters [list $master [[lindex $signal 0] getName]]
    }
  }
}
if { [llength $tie_masters] == 0 } {
  utl::error FLW 935 "The libraries hold no tie cell."
}

foreach tie_master $tie_masters {
  lassign $tie_master master port
  set master_name [$master getName]

  # Loads of this kind of tie. A tie marked dont_touch (the spare cells'
  # own), or one that drives a port, keeps its net as it is.
  set loads {}
  set ties 0
  foreach inst [$block getInsts] {
    if { [$inst getMaster] != $master || [$inst isDoNotTouch] } {
      continue
    }
    set output [$inst findITerm $port]
    set net [$output getNet]
    if { $net == "NULL" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0 } {
      continue
    }
    incr ties
    foreach iterm [$net getITerms] {
      if { $iterm != $output } {
        lassign [pin_location $iterm] x y
        set on_block [[[$iterm getInst] getMaster] isBlock]
        lappend loads [list $x $y $iterm $output [pin_capacitance $iterm] $on_block]
      }
    }
  }
  if { $ties == 0 } {
    continue
  }

  # Loads in bands of one reach, alternately east and west, and a grid of
  # one reach for the search
  set core [$block getCoreArea]
  set keyed {}
  foreach load $loads {
    lassign $load x y
    set band [expr { ($y - [$core yMin]) / $reach }]
    lappend keyed [list $band [expr { $band % 2 == 0 ? $x : -$x }] $load]
  }
  set loads {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend loads [lindex $item 2]
  }
  set grid [dict create]
  set index 0
  foreach load $loads {
    lassign $load x y
    dict lappend grid [grid_key $x $y $reach] $index
    incr index
  }

  # Each load not yet served starts a group and takes in the nearest free
  # loads within reach, up to the fanout, while the group's pins and a star
  # of wire from its first load stay within the load limit. Memory and
  # partition pins have tighter slew limits than the cells and stand still
  # while the cells move in the later placement, so they are grouped apart
  # under the lower limit.
  array unset taken
  set groups {}
  set worst_load {0.0 0.0}
  set index 0
  foreach load $loads {
    if { [info exists taken($index)] } {
      incr index
      continue
    }
    lassign $load seed_x seed_y seed_iterm seed_output seed_cap seed_on_block
    set near {}
    for { set dx -1 } { $dx <= 1 } { incr dx } {
      for { set dy -1 } { $dy <= 1 } { incr dy } {
        set key [grid_key [expr { $seed_x + $dx * $reach }] [expr { $seed_y + $dy * $reach }] $reach]
        if { ![dict exists $grid $key] } {
          continue
        }
        foreach other [dict get $grid $key] {
          if { $other == $index || [info exists taken($other)] } {
            continue
          }
          lassign [lindex $loads $other] x y
          set distance [expr { abs($x - $seed_x) + abs($y - $seed_y) }]
          if { $distance <= $reach } {
            lappend near [list $distance $other]
          }
        }
      }
    }
    set members [list $index]
    set group_load $seed_cap
    set limit [expr { $seed_on_block ? $max_load_block : $max_load }]
    foreach item [lsort -integer -index 0 $near] {
      if { [llength $members] >= $fanout } {
        break
      }
      lassign $item distance other
      lassign [lindex $loads $other] x y iterm output cap on_block
      set next_load [expr { $group_load + $cap + $distance * $wire_cap }]
      if { $on_block != $seed_on_block || $next_load > $limit } {
        continue
      }
      lappend members $other
      set group_load $next_load
    }
    foreach member $members {
      set taken($member) 1
    }
    lappend groups $members
    lset worst_load $seed_on_block [expr { max([lindex $worst_load $seed_on_block], $group_load) }]
    incr index
  }

  # Move each group onto its first load's tie, put the tie at the group's
  # centre, and keep it from repair, which would otherwise give every
  # memory pin a tie of its own again. Ties left without a load go.
  set spread 0
  foreach members $groups {
    set output [lindex $loads [lindex $members 0] 3]
    set net [$output getNet]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign [lindex $loads $member] x y iterm
      if { [$iterm getNet] != $net } {
        $iterm disconnect
        $iterm connect $net
      }
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    set centre_x [expr { $sum_x / $count }]
    set centre_y [expr { $sum_y / $count }]
    set tie [$output getInst]
    $tie setLocation $centre_x $centre_y
    $tie setDoNotTouch 1
    $net setDoNotTouch 1
    foreach member $members {
      lassign [lindex $loads $member] x y
      set spread [expr { max($spread, abs($x - $centre_x) + abs($y - $centre_y)) }]
    }
  }
  set removed 0
  foreach inst [$block getInsts] {
    if { [$inst getMaster] != $master || [$inst isDoNotTouch] } {
      continue
    }
    set output [$inst findITerm $port]
    set net [$output getNet]
    if { $net != "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
  if { $ties - $removed != [llength $groups] } {
    utl::error FLW 936 "$master_name: [llength $groups] groups of loads, but\
      [expr { $ties - $removed }] ties are left."
  }
  utl::info FLW 937 [format "%s: %d ties for %d loads in place of %d, each load within %.1f um of its\
    group's centre, at most %.1f fF on a tie of cells and %.1f fF on one of block pins." $master_name \
    [llength $groups] [llength $loads] $ties [ord::dbu_to_microns $spread] \
    [expr { [lindex $worst_load 0] * 1000 }] [expr { [lindex $worst_load 1] * 1000 }]]
}
