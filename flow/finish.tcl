set build $::env(FLOW_BUILD)

read_db $build/reroute/dfe_chip.odb
file mkdir $build/finish

# filler cells in every gap of the rows; decap was placed before routing, and decap
# placed now would break the Metal1 spacing rule against the routed wires
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose

# Each signal port is marked on Metal5 of its bond pad, whose stack runs from Metal2 to
# TopMetal2, so that no signal net of the database reaches above the routing's top layer; the
# supply ports stay on TopMetal2
set block [ord::get_db_block]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set boxes [lmap box [$bpin getBoxes] { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
    set status [$bpin getPlacementStatus]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes { odb::dbBox_create $bpin $metal5 {*}$box }
    $bpin setPlacementStatus $status
    incr moved
  }
}
puts "signal ports on Metal5: $moved"

# supplies of the new cells
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/finish/dfe_chip.odb
write_def $build/finish/dfe_chip.def
write_verilog $build/finish/dfe_chip.v
write_verilog -include_pwr_gnd $build/finish/dfe_chip_power.v

set fill 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} { incr fill }
}
puts "filler cells: $fill"
