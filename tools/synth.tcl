# run from the project root: gatesyn tools/synth.tcl
# inputs come from the environment that tools/tools.mk sets
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set top $env(SYNTH_TOP)
set netlist $env(SYNTH_NETLIST)
set stages $env(SYNTH_STAGES)

set_thread_count $env(SYNTH_THREADS)

# slow corner: cells first, since the first file sets the units
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib

# wires from the technology, not the library's wire load model
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# the pad ring and the clock gates are instantiated in the RTL and never inferred
set_dont_use {sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*}

# registers pair by name with the RTL, and none is joined or dropped as constant
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top {*}$env(SYNTH_RTL)

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

synthesize -stages $stages

report_results > $env(SYNTH_REPORTS)/results.txt
report_cell_usage > $env(SYNTH_REPORTS)/cells.txt
report_design_area > $env(SYNTH_REPORTS)/area.txt
report_checks -path_count 20 > $env(SYNTH_REPORTS)/paths.txt
report_wns > $env(SYNTH_REPORTS)/wns.txt
report_tns > $env(SYNTH_REPORTS)/tns.txt

write_netlist $netlist
