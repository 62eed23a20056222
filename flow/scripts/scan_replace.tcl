# Scan flops in place of plain ones, before the power grid
set block [ord::get_db_block]

proc find_port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 940 "The design has no port $name."
  }
  return [$bterm getNet]
}

proc is_flop { master } {
  foreach pin {D CLK} {
    if { [$master findMTerm $pin] == "NULL" } {
      return 0
    }
  }
  return [expr { [$master findMTerm Q] != "NULL" || [$master findMTerm Q_N] != "NULL" }]
}

# The scan twin is named with an "s" before the flop's name and has the
# same pins plus SCD and SCE.
proc scan_twin { master } {
  set name [$master getName]
  if { ![regsub {^(sg13g2_)(df)} $name {\1s\2} twin_name] } {
    return NULL
  }
  set twin [[ord::get_db] findMaster $twin_name]
  if { $twin == "NULL" } {
    return NULL
  }
  foreach mterm [$master getMTerms] {
    if { [$twin findMTerm [$mterm getName]] == "NULL" } {
      return NULL
    }
  }
  if { [$twin findMTerm SCD] == "NULL" || [$twin findMTerm SCE] == "NULL" } {
    return NULL
  }
  return $twin
}

set scan_enable [find_port_net $block scan_en]
set test_mode [find_port_net $block test_mode]

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![is_flop $master] || [$master findMTerm SCD] != "NULL" } {
    continue
  }
  set twin [scan_twin $master]
  if { $twin == "NULL" } {
    lappend kept [$inst getName]
    continue
  }

  # A new instance takes the connections, then the old one's name.
  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $twin "${name}__scan"]
  $scan_inst setOrient [$inst getOrient]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}
if { [llength $kept] > 0 } {
  utl::error FLW 941 "No scan twin for [llength $kept] flops, such as [lindex $kept 0]."
}

# Clock gates whose test enable is tied off take test_mode, which holds
# every gate open in test.
set gates {}
foreach inst [$block getInsts] {
  if { [$inst findITerm SCE] != "NULL" && [$inst findITerm GCLK] != "NULL" } {
    lappend gates $inst
  }
}
set tied 0
foreach inst $gates {
  set sce [$inst findITerm SCE]
  set net [$sce getNet]
  if { $net != "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![regexp {_tie(hi|lo)$} [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    $sce disconnect
    if { [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
      odb::dbInst_destroy [$driver getInst]
      odb::dbNet_destroy $net
    }
  }
  $sce connect $test_mode
  incr tied
}
utl::info FLW 942 "Scan flops in place of $swapped flops; $tied clock gates take test_mode."
