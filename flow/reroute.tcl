# the routed layout with each net that the exported layout's extraction reads open routed again
set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_db $build/route/dfe_chip.odb
source $platform/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
file mkdir $build/reroute

source flow/reroute_opens.tcl
set rerouted [reroute_opens $build/reroute [list -output_drc $build/reroute/drc.rpt -droute_end_iter 64 \
  -droute_time_limit 3000 -verbose 1]]
set antennas [check_antennas -report_file $build/reroute/antenna.rpt]
set faults [check_wiring]
puts "nets routed again $rerouted, antenna violations $antennas, wiring faults $faults"
if {$antennas || $faults} { error "rerouting left $antennas antenna violations and $faults wiring faults" }

write_db $build/reroute/dfe_chip.odb
write_def $build/reroute/dfe_chip.def
write_verilog $build/reroute/dfe_chip.v
