# Extraction of a routed DEF as sign-off reads the exported layout, for the route stage's
# check of open nets: OPENS_DEF in, OPENS_SPEF out
source flow/lefs.tcl
read_def $::env(OPENS_DEF)
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $::env(OPENS_SPEF)
