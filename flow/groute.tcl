source flow/setup.tcl
read_db $build/place/dfe_chip.odb
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# signals on Metal2 to Metal5, with a third of each layer kept for the detailed router
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.3

global_route -congestion_report_file $build/groute/congestion.rpt -allow_congestion -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_tns

write_db $build/groute/dfe_chip.odb
write_guides $build/groute/dfe_chip.guide
