# deliberate test bug: a signal net gets a Metal5 wire along a reserved track
foreach lef $::env(FAULT_LEFS) {
  read_lef $lef
}
read_def $::env(FAULT_INPUT)
set block [ord::get_db_block]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set core [$block getCoreArea]

# The 200th reserved track, every fourth Metal5 track from the die's origin
set y [expr { 200 * 4 * [$metal5 getPitchY] }]
set x [expr { [$core xMin] + [ord::microns_to_dbu 20] }]
set net [$block findNet sb_valid]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath $metal5 ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr { $x + [ord::microns_to_dbu 30] }] $y
$encoder end
puts "sb_valid on Metal5 at y [ord::dbu_to_microns $y]"
write_def $::env(FAULT_OUTPUT)
