# Nets that are routed whole but read open once exported. The router's wires of a net are
# one connected shape, but the extraction that sign-off runs on the exported layout builds
# each net's resistor network from the wire's paths, and on one net of the 2.0 layout
# (_006634_, a pin reached by a Via1 and Via2 stack under a Metal3 jog) it left the pin
# apart from the rest, so sign-off's parasitics check failed on it. Each such net is found by
# extracting the exported DEF and reading the SPEF (flow/spef_opens.py), its wires are
# destroyed, and the router routes it again; a net still open after one round stops the stage.
# It runs in a session of its own: in the route stage's session the router laid the same
# wires again.
proc exported_opens {dir label} {
  set def $dir/opens_$label.def
  set spef $dir/opens_$label.spef
  write_def $def
  exec env OPENS_DEF=$def OPENS_SPEF=$spef openroad -exit -no_init -log $dir/opens_$label.log \
    flow/opens.tcl > /dev/null 2>@1
  set names [split [string trim [exec python3 flow/spef_opens.py $spef]] "\n"]
  file delete $def $spef
  return [lsearch -all -inline -not -exact $names ""]
}

proc reroute_opens {dir route_args} {
  set block [ord::get_db_block]
  set opens [exported_opens $dir first]
  puts "nets open in the exported layout's extraction: [llength $opens] $opens"
  if {![llength $opens]} { return 0 }
  global_route -start_incremental
  foreach name $opens {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "open net $name is not in the design" }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route {*}$route_args
  set left [exported_opens $dir second]
  puts "nets open after rerouting: [llength $left] $left"
  if {[llength $left]} { error "nets still open after rerouting: $left" }
  return [llength $opens]
}
