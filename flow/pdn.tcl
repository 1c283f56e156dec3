source flow/setup.tcl
read_db $build/scan/dfe_chip.odb

global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: TopMetal1 and TopMetal2 ring fed by the five pad pairs, straps over the core, Metal1 rails
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 5.0 -core_offsets 5.0 -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 80.0 -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 80.0 -offset 20.0 -extend_to_core_ring
# rail vias at most three cuts wide: a stack as wide as the strap closes 6 um of every
# vertical signal layer at each row, which overflowed the global route beside the banks
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 3
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# banks and buffers: Metal5 straps across their upright Metal4 supply pins, a pair every 20 um,
# so at least two VDD straps land on the short VDD! pins at the pin edge
define_pdn_grid -name macros -macro -cells {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist} -grid_over_boundary
add_pdn_stripe -grid macros -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $build/pdn/$net.rpt
}

write_db $build/pdn/dfe_chip.odb
