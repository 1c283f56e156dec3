source flow/setup.tcl
read_db $build/place/dfe_chip.odb
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# signals on Metal2 to Metal5, with a third of each layer kept for the detailed router
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.3

# the router writes the report only when it ends with overflow
file delete -force $build/groute/congestion.rpt
global_route -congestion_report_file $build/groute/congestion.rpt -allow_congestion -verbose

# central channel use: routes on the vertical layers beside each strip, against the tracks
# of Metal2 and Metal4 across the channel, in each row of gcells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gcell [expr {round(7.2 * $dbu)}]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x32_c2_bm_bist" && [regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    dict set banks $lane [$inst getBBox]
  }
}
set strips {}
foreach strip {0 1 2 3} {
  set west [dict get $banks [expr {2 * $strip}]]
  set x0 [$west xMax]
  set x1 [expr {[dict exists $banks [expr {2 * $strip + 1}]] ? [[dict get $banks [expr {2 * $strip + 1}]] xMin] : $x0 + round(120 * $dbu)}]
  lappend strips [list $strip $x0 $x1 [$west yMin] [$west yMax]]
}
set used {}
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getName] ni {Metal2 Metal4}} continue
    set box [$guide getBox]
    foreach strip $strips {
      lassign $strip k x0 x1 y0 y1
      set overlap [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
      if {$overlap <= 0 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
      for {set y [expr {max([$box yMin], $y0)}]} {$y < min([$box yMax], $y1)} {incr y $gcell} {
        set key [list $k [expr {$y / $gcell}]]
        dict set used $key [expr {([dict exists $used $key] ? [dict get $used $key] : 0) + $overlap / double($gcell)}]
      }
    }
  }
}
set report [open $build/groute/channel.txt w]
puts $report [format "%-6s %8s %7s %7s %7s %7s" strip width tracks mean body peak]
foreach strip $strips {
  lassign $strip k x0 x1 y0 y1
  set tracks [expr {2 * ($x1 - $x0) / (0.48 * $dbu)}]
  set rows [lsort -integer [lmap key [dict keys $used] { expr {[lindex $key 0] == $k ? [lindex $key 1] : [continue]} }]]
  set values [lmap row $rows { dict get $used [list $k $row] }]
  set body [lrange $values 1 end-1]
  puts $report [format "%-6s %8.1f %7.0f %6.1f%% %6.1f%% %6.1f%%" [lindex {A B C D} $k] [expr {($x1 - $x0) / double($dbu)}] $tracks \
    [expr {100.0 * [tcl::mathop::+ {*}$values] / [llength $values] / $tracks}] \
    [expr {100.0 * [tcl::mathfunc::max {*}$body] / $tracks}] [expr {100.0 * [tcl::mathfunc::max {*}$values] / $tracks}]]
}
close $report

estimate_parasitics -global_routing
report_worst_slack -max
report_tns

write_db $build/groute/dfe_chip.odb
write_guides $build/groute/dfe_chip.guide
