# One site of padding each side of every cell with five or more signal pins
set padded {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { ![$master isCore] } {
      continue
    }
    # clock pins count as signal pins
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if { [lsearch -exact {POWER GROUND} [$mterm getSigType]] < 0 } {
        incr signal_pins
      }
    }
    if { $signal_pins >= 5 } {
      lappend padded [$master getName]
    }
  }
}
set_placement_padding -masters $padded -left 1 -right 1
utl::info FLW 930 "Padding of one site each side on [llength $padded] masters."
