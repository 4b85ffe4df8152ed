# picture of the routed layout without fill: the cells (decap among them) and macros, the supply taps (TopMetal2 pins)
# and the clock root, trunk and branch nets (the nets under the trunk's non-default rule). the
# other signal wires and the supply straps are taken out of the session's copy, never written
# back, so that the picture reads at a small size. written to PICTURE_OUT.
set database $::env(PICTURE_ODB)
set out $::env(PICTURE_OUT)
if {![file exists $database]} { error "$database is missing" }
read_db $database
set block [ord::get_db_block]
set trunk 0
set fill 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  } elseif {[$net getNonDefaultRule] ne "NULL"} {
    incr trunk
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# decap cells are CORE_SPACER in the kit's LEF too, but are placed before detailed routing and
# belong to the routed layout, so only the filler cells count as fill
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" && ![string match *decap* [$master getName]]} { incr fill }
}
if {!$trunk} { error "no trunk net under a non-default rule in $database" }
if {$fill} { error "$database holds $fill fill cells; the picture is of the layout without fill" }
save_image -resolution 3.0 $out
if {![file exists $out]} { error "no picture written" }
