source flow/setup.tcl
read_db $build/place/dfe_chip.odb
read_sdc sdc/$::env(FLOW_MODE).sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

estimate_parasitics -placement

set report $build/place/timing_$::env(FLOW_MODE).txt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 3 >> $report

# the clock pads' observe taps into the boundary register
report_checks -path_delay max -through [get_pins {u_core.u_bscan.u_clk_core_observe/X u_core.u_bscan.u_clk_link_observe/X}] -group_path_count 2 -fields {fanout cap slew} -digits 3 >> $report
