source flow/setup.tcl
read_db $build/resets/dfe_chip.odb
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*}
source flow/net_trees.tcl

estimate_parasitics -placement
repair_design

# The functional mode holds the TAP's scan and EXTEST decodes at 0, and the repair leaves the
# nets that this makes constant alone, among them the test enable that one gate sends to the
# clock gates of all seven lanes. A second repair runs with the decodes free, on wires
# estimated again, since the estimate gives a constant net no wire.
set decodes [get_pins {u_core.u_tap.sel_scan*/Q u_core.u_tap.sel_extest*/Q}]
unset_case_analysis $decodes
estimate_parasitics -placement
repair_design
set_case_analysis 0 $decodes
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose
check_trees $build/resets/trees.tsv

report_design_area
report_worst_slack -max
report_tns

write_db $build/place/dfe_chip.odb
write_def $build/place/dfe_chip.def
write_verilog $build/place/dfe_chip.v
