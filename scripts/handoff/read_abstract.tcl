# Read back the hand-off's abstract in a fresh session of the layout tool

proc stop { text } {
  puts "read-back: $text"
  exit 1
}

set top $::env(READ_TOP)
set file $::env(READ_FILES)
if { ![file readable $file] } {
  stop "missing file $file"
}
read_lef $::env(READ_TECH_LEF)
if { [catch { read_lef $file } error] } {
  stop "read_lef $file: $error"
}

set master [[ord::get_db] findMaster $top]
if { $master == "NULL" || ![$master isBlock] } {
  stop "$file has no block $top"
}
set width [ord::dbu_to_microns [$master getWidth]]
set height [ord::dbu_to_microns [$master getHeight]]
lassign $::env(READ_SIZE) die_width die_height
if { abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001 } {
  stop "$top is $width x $height um, not $die_width x $die_height"
}

# Pins by kind, and the obstructions on Metal5 between the reserved tracks
set signal_pins 0
set supply_pins 0
foreach mterm [$master getMTerms] {
  if { [lsearch -exact {POWER GROUND} [$mterm getSigType]] >= 0 } {
    incr supply_pins
  } else {
    incr signal_pins
  }
}
set metal5 0
foreach box [$master getObstructions] {
  if { [[$box getTechLayer] getName] == "Metal5" } {
    incr metal5
  }
}
if { $signal_pins == 0 || $supply_pins != 2 || $metal5 == 0 } {
  stop "$top has $signal_pins signal pins, $supply_pins supply pins and $metal5 Metal5 obstructions"
}
puts "read-back: [file tail $file] holds $top, $width x $height um, $signal_pins signal pins,\
  $supply_pins supply pins, $metal5 Metal5 obstructions"
