# Antenna diodes at the partitions' edges, before global routing
#
# The checks see a partition only through its abstract, so a long top-level
# net into one of its inputs, or from one of its outputs into a gate here,
# can break the antenna rule in the GDS while the router's count is clean.
# Each partition input gets a diode beside its pin, and each gate that a
# partition drives gets one beside it.
source [file join [file dirname [info script]] clock_util.tcl]

set block [ord::get_db_block]
set diode [[ord::get_db] findMaster $::env(PARTITION_DIODE)]
foreach mterm [$diode getMTerms] {
  if { [$mterm getSigType] == "SIGNAL" } {
    set diode_pin [$mterm getName]
  }
}

# Clock nets are left alone: the tree is built and balanced.
set clock_nets {}
foreach root [clock_root_nets $block] {
  lappend clock_nets {*}[dict keys [clock_tree_parents $root]]
}

# Numbered names: one built from a bus pin (smp_data[0]) keeps its
# brackets, and the extracted parasitics then name an instance that the
# written netlist does not match.
proc add_diode { block diode diode_pin net x y name } {
  set inst [odb::dbInst_create $block $diode $name]
  [$inst findITerm $diode_pin] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set count 0
foreach partition [$block getInsts] {
  if { ![is_partition [$partition getMaster]] } {
    continue
  }
  set edge [[$partition getBBox] yMax]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net isSpecial] || [$net getSigType] != "SIGNAL" \
        || [lsearch -exact $clock_nets [$net getName]] >= 0 } {
      continue
    }
    if { [$iterm isInputSignal] } {
      lassign [$iterm getAvgXY] found x y
      add_diode $block $diode $diode_pin $net $x $edge partition_diode_$count
      incr count
    } elseif { [$iterm isOutputSignal] } {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if { ![$load isInputSignal] || [[$inst getMaster] isBlock] } {
          continue
        }
        lassign [$inst getLocation] x y
        add_diode $block $diode $diode_pin $net $x $y partition_diode_$count
        incr count
      }
    }
  }
}
global_connect
detailed_placement
utl::info FLW 990 "$count antenna diodes at the partitions' pins and at the gates they drive."
