# the flow platform's views of the kit, which sign-off reads too
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
read_lef $platform/sg13g2_io.lef
read_lef $platform/bondpad_70x70.lef
read_lef $sram/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
read_lef $sram/RM_IHPSG13_1P_512x16_c2_bm_bist.lef
