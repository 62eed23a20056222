# deliberate test bug: a short VDD strap on Metal5 lies on a reserved track
foreach lef $::env(FAULT_LEFS) {
  read_lef $lef
}
read_def $::env(FAULT_INPUT)
set block [ord::get_db_block]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set core [$block getCoreArea]

# The 100th reserved track, every fourth Metal5 track from the die's origin
set y [expr { 100 * 4 * [$metal5 getPitchY] }]
set half [expr { [$metal5 getWidth] / 2 }]
set x [expr { [$core xMin] + [ord::microns_to_dbu 10] }]
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire $metal5 $x [expr { $y - $half }] \
  [expr { $x + [ord::microns_to_dbu 10] }] [expr { $y + $half }] STRIPE
puts "VDD strap on Metal5 at y [ord::dbu_to_microns $y]"
write_def $::env(FAULT_OUTPUT)
