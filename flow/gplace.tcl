source flow/setup.tcl
read_db $build/pdn/dfe_chip.odb
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# signals stay on Metal2 to Metal5, under the grid
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# a first placement, without timing, only to give the scan chains their order
global_placement -skip_io -density 0.65

write_db $build/gplace/dfe_chip.odb
