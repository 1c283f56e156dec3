set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# functional mode at the slow and fast corners
set libraries {}
foreach {corner stdcell io sram} {
  slow slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C
  fast fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C
} {
  set files [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$stdcell.lib $kit/sg13g2_io/lib/sg13g2_io_$io.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram.lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_$sram.lib]
  foreach file $files { read_liberty $file }
  dict set libraries $corner $files
}

read_db $build/cts/dfe_chip.odb
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_SDC)
foreach corner {slow fast} {
  define_scene func_$corner -mode func -liberty [dict get $libraries $corner]
}
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*}
file mkdir $build/route

proc report_slack {file} {
  set out [open $file w]
  foreach scene {func_slow func_fast} {
    puts $out [format "%-12s setup WNS %8.3f TNS %10.3f   hold WNS %8.3f TNS %10.3f" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  close $out
}

source flow/pad_diodes.tcl

# global route as in the groute stage; it stops here on any overflow
set_global_routing_layer_adjustment Metal2-Metal5 0.3
global_route -congestion_report_file $build/route/congestion.rpt -verbose

estimate_parasitics -global_routing
report_slack $build/route/slack_groute.txt

# detailed routing starts only with setup nearly met on the global routes
set setup [worst_slack -max -scene func_slow]
if {$setup < -0.1} { error "setup misses by [format %.3f [expr {-$setup}]] ns on the global routes" }

# The functional mode holds the TAP's scan and EXTEST decodes at 0, and the repair leaves the
# nets that this makes constant, such as the test enable of the seven lanes' clock gates,
# whose slew sign-off judges in every mode. The place stage repairs them on estimated wires;
# they are repaired again here on the global routes, with the decodes free.
set decodes [get_pins {u_core.u_tap.sel_scan*/Q u_core.u_tap.sel_extest*/Q}]
global_route -start_incremental
unset_case_analysis $decodes
estimate_parasitics -global_routing
repair_design
set_case_analysis 0 $decodes
detailed_placement
global_route -end_incremental -congestion_report_file $build/route/congestion_repair.rpt
estimate_parasitics -global_routing
report_slack $build/route/slack_repair.txt

# antenna diodes on the global routes, with margin below the kit's ratios
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement -verbose
check_antennas -report_file $build/route/antenna_groute.rpt

# The route stops at its time limit, or early once the stop file exists, with the
# violations left in the report.
detailed_route -output_drc $build/route/drc.rpt -droute_end_iter 64 \
  -droute_time_limit 3000 -droute_stop_file $build/route/stop -verbose 1

set antennas [check_antennas -report_file $build/route/antenna.rpt]
set faults [check_wiring]
puts "antenna violations $antennas, wiring faults $faults"

# the reset and scan enable trees through repair, antenna diodes and routing
source flow/net_trees.tcl
check_trees $build/resets/trees.tsv

write_db $build/route/dfe_chip.odb
write_def $build/route/dfe_chip.def
write_verilog $build/route/dfe_chip.v

# timing on the extracted wires
# Extraction alone annotates nothing, so the wires go through a SPEF. Its writer escapes the
# brackets of flattened instance names, which its reader then does not find, so they are
# unescaped on the way.
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/route/dfe_chip.spef
set in [open $build/route/dfe_chip.spef]
set out [open $build/route/dfe_chip_read.spef w]
while {[gets $in line] >= 0} { puts $out [string map {"\\\[" "\[" "\\\]" "\]"} $line] }
close $in
close $out
read_spef $build/route/dfe_chip_read.spef
report_parasitic_annotation
report_slack $build/route/slack.txt
set paths $build/route/paths.txt
report_checks -path_delay max -scenes func_slow -group_path_count 3 -fields {fanout cap slew} -digits 3 > $paths
report_checks -path_delay min -scenes func_fast -group_path_count 3 -digits 3 >> $paths
report_clock_skew -scenes func_slow > $build/route/skew.txt
report_clock_skew -hold -scenes func_fast >> $build/route/skew.txt
report_clock_latency -scenes func_slow >> $build/route/skew.txt
report_clock_latency -scenes func_fast >> $build/route/skew.txt
report_design_area
