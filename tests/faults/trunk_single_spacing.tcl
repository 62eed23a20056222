# deliberate test bug: the trunk rule is defined with single spacing
foreach lef $::env(FAULT_LEFS) {
  read_lef $lef
}
read_def $::env(FAULT_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# The flow's own rule name (TRUNK_NDR in flow/fbank/config.mk), defined
# too early and with single spacing. A rule needs every routing layer to be
# read back from DEF.
set rule [odb::dbTechNonDefaultRule_create $block clock_trunk]
foreach layer [$tech getLayers] {
  if { [$layer getType] != "ROUTING" } {
    continue
  }
  set layer_rule [odb::dbTechLayerRule_create $rule $layer]
  $layer_rule setWidth [$layer getWidth]
  $layer_rule setSpacing [$layer getSpacing]
}
write_def $::env(FAULT_OUTPUT)
