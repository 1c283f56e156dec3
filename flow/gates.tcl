source flow/setup.tcl
read_db $build/global/dfe_chip.odb
source flow/net_trees.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock gates by their cell, each with the clock pins behind its gated clock
set gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}
set sinks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $gate_cells} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} { error "clock gate [$inst getName] drives nothing" }
  dict set sinks [$inst getName] [dict keys [dict get [walk_tree $net] sinks]]
}
if {![dict size $sinks]} { error "no clock gates of [join $gate_cells {, }] in the netlist" }

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_place {name} {
  set iterm [[ord::get_db_block] findITerm $name]
  lrange [$iterm getAvgXY] 1 2
}

proc farthest {inst pins} {
  global dbu
  lassign [centre $inst] x y
  set reach 0
  foreach pin $pins {
    lassign [pin_place $pin] px py
    set reach [expr {max($reach, abs($px - $x) + abs($py - $y))}]
  }
  expr {$reach / double($dbu)}
}

# A gate whose gated clock feeds another gate moves after that one, to the centroid of its new
# place. Legalization follows in the resets stage.
set report [open $build/gates/gates.txt w]
puts $report [format "%-56s %6s %12s %12s" gate sinks "before (um)" "after (um)"]
set waiting [dict keys $sinks]
while {[llength $waiting]} {
  set ready [lmap name $waiting {
    set inner [lmap pin [dict get $sinks $name] { expr {[lindex [split $pin /] 0] in $waiting ? $pin : [continue]} }]
    expr {[llength $inner] ? [continue] : $name}
  }]
  if {![llength $ready]} { error "clock gates feed each other in a loop: $waiting" }
  foreach name $ready {
    set inst [$block findInst $name]
    set pins [dict get $sinks $name]
    set before [farthest $inst $pins]
    set xs [lmap pin $pins { lindex [pin_place $pin] 0 }]
    set ys [lmap pin $pins { lindex [pin_place $pin] 1 }]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    puts $report [format "%-56s %6d %12.1f %12.1f" [string map {\\ ""} $name] [llength $pins] $before [farthest $inst $pins]]
  }
  set waiting [lmap name $waiting { expr {$name in $ready ? [continue] : $name} }]
}
close $report

write_db $build/gates/dfe_chip.odb
