source flow/setup.tcl
read_db $build/gates/dfe_chip.odb
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
source flow/net_trees.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc centroid {points} {
  set count [llength $points]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / $count}]
  list $x $y
}

# wire of a buffer at the centroid to each point, as a star
proc star {points} {
  lassign [centroid $points] x y
  tcl::mathop::+ {*}[lmap point $points { expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)} }]
}

# Groups of at most $size points, each within $diameter (x plus y extent) and with at most
# $reach of star wire (both in um), by halving along the wider side in proportion to the groups
# that each half will hold.
proc split_groups {points size diameter reach} {
  global dbu
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $points]
  if {$count == 1 || ($count <= $size && $width + $height <= $diameter * $dbu && [star $points] <= $reach * $dbu)} {
    return [list $points]
  }
  set groups [expr {max(2, ($count + $size - 1) / $size)}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set cut [expr {max(1, round($count * double($groups / 2) / $groups))}]
  concat [split_groups [lrange $sorted 0 $cut-1] $size $diameter $reach] \
    [split_groups [lrange $sorted $cut end] $size $diameter $reach]
}

# Each level groups the points below it by place, up to the kit's fanout limit of 8, and puts a
# buffer at each group's centroid. The leaves keep within $diameter, and every buffer drives
# at most $reach of wire, so that the upper levels spread out like an H-tree. Where that would
# leave a level as wide as the one below, the level is grouped by count alone. The top buffer
# stands beside the driver, so that a weak driver sees one short wire; it takes the level below
# as soon as that level fits the fanout and the reach from there.
set fanout 8
proc pin_loads {root pin} {
  lmap iterm [$root getITerms] {
    expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq $pin ? $iterm : [continue]}
  }
}

proc build_tree {name root loads diameter reach} {
  global block db fanout dbu
  set master [$db findMaster sg13g2_buf_4]
  set points [lmap iterm $loads { list {*}[lrange [$iterm getAvgXY] 1 2] $iterm }]
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal]} { lassign [lrange [$iterm getAvgXY] 1 2] driver_x driver_y }
  }
  set index 0
  set span $diameter
  while {1} {
    set wire [tcl::mathop::+ {*}[lmap point $points { expr {abs([lindex $point 0] - $driver_x) + abs([lindex $point 1] - $driver_y)} }]]
    if {$span > $diameter && ([llength $points] == 1 || ([llength $points] <= $fanout && $wire <= $reach * $dbu))} break
    set groups [split_groups $points $fanout $span $reach]
    if {[llength $groups] == [llength $points]} { set groups [split_groups $points $fanout 1e9 1e9] }
    set span 1e9
    set points {}
    foreach group $groups {
      lassign [centroid $group] x y
      lappend points [list $x $y [add_buffer $name $index $master $x $y [lmap point $group { lindex $point 2 }]]]
      incr index
    }
  }
  set top [add_buffer $name $index $master $driver_x $driver_y [lmap point $points { lindex $point 2 }]]
  $top connect $root
}

# a buffer centred at x y driving the given input pins, and its input pin
proc add_buffer {name index master x y loads} {
  global block
  set buffer [odb::dbInst_create $block $master u_${name}_tree_$index]
  set net [odb::dbNet_create $block ${name}_tree_$index]
  foreach iterm $loads {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
  }
  [$buffer findITerm X] connect $net
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  $buffer findITerm A
}

# The timing-driven placement buffers these nets too. Its buffers and inverters are taken out,
# and every load goes back onto the driver's net; loads that sat behind an odd number of
# inverters (the link reset's bypass logic) share one inverter from the driver.
proc unbuffer {name root} {
  global block db
  set repeaters {}
  set loads {}
  set nets [list [list $root 0]]
  while {[llength $nets]} {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv)_} $master] && ![$inst isDoNotTouch]} {
        lappend repeaters $inst
        set output [[$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]] getNet]
        lappend nets [list $output [expr {[string match sg13g2_inv_* $master] ? !$inverted : $inverted}]]
      } else {
        lappend loads $iterm $inverted
      }
    }
  }
  set inverted_net ""
  foreach {iterm inverted} $loads {
    $iterm disconnect
    if {!$inverted} {
      $iterm connect $root
      continue
    }
    if {$inverted_net eq ""} {
      set inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_2] u_${name}_inverter]
      set inverted_net [odb::dbNet_create $block ${name}_inverted]
      [$inverter findITerm A] connect $root
      [$inverter findITerm Y] connect $inverted_net
      $inverter setLocation {*}[[$iterm getInst] getLocation]
      $inverter setPlacementStatus PLACED
    }
    $iterm connect $inverted_net
  }
  set outputs [lmap inst $repeaters { [lindex [lmap out [$inst getITerms] { expr {[$out isOutputSignal] ? $out : [continue]} }] 0] getNet }]
  foreach inst $repeaters { odb::dbInst_destroy $inst }
  foreach net $outputs { odb::dbNet_destroy $net }
  return [llength $repeaters]
}

set roots [tree_roots]
dict for {name root} $roots {
  puts "$name: [unbuffer $name $root] buffers and inverters of the placement taken out"
}

# The reset flops lie among many flops without a reset, so leaves of 150 um hold about six of
# them where 60 um held three. No buffer drives over 2 mm of star wire: 1.5 mm took the top
# nets' slew from 0.6 to 0.3 ns but added a level to every tree. Loads other than the reset or
# scan enable pins are kept off those trees, since the core reset also feeds the link reset's
# bypass logic, which would otherwise pass through both trees.
dict for {name root} $roots {
  build_tree $name $root [pin_loads $root [expr {$name eq "scan_en" ? "SCE" : "RESET_B"}]] 150.0 2000.0
}

detailed_placement

# Sizes go from the leaves up, the smallest buffer whose loads see at most 0.3 ns of slew at the
# slow corner, else the largest. The decodes are freed as in placement repair, since the functional mode would
# hold the scan enable constant and leave its tree untimed.
set decodes [get_pins {u_core.u_tap.sel_scan*/Q u_core.u_tap.sel_extest*/Q}]
unset_case_analysis $decodes
estimate_parasitics -placement
set slew_aim 0.3
set sizes [lmap cell {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} { $db findMaster $cell }]
proc load_slew {net} {
  set slews [lmap pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] { get_property $pin slew_max }]
  tcl::mathfunc::max {*}$slews
}
dict for {name root} $roots {
  set tree [walk_tree $root]
  set buffers [dict get $tree buffers]
  for {set level [dict get $tree depth]} {$level >= 1} {incr level -1} {
    foreach buffer [dict keys [dict filter $buffers value $level]] {
      set inst [$block findInst $buffer]
      set net [[$inst findITerm X] getNet]
      foreach master $sizes {
        $inst swapMaster $master
        if {[load_slew $net] <= $slew_aim} break
      }
    }
  }
}
detailed_placement
estimate_parasitics -placement

# Nets and buffers are made dont_touch, so that the repairs leave them: the database then
# refuses to connect a pin to them or to change a buffer's cell (ODB-0368, 0369, 0373). They are
# marked only now, once wired and sized, for the same reason.
dict for {name root} $roots {
  $root setDoNotTouch 1
  foreach buffer [dict keys [dict get [walk_tree $root] buffers]] {
    set inst [$block findInst $buffer]
    $inst setDoNotTouch 1
    [[$inst findITerm X] getNet] setDoNotTouch 1
  }
}

# depth, cells, leaf spread and slew of each tree, with the planned structure for the later checks
proc span {points} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}
set report [open $build/resets/trees.txt w]
puts $report [format "%-11s %5s %7s %6s %-36s %9s %9s %9s" tree depth buffers sinks "buffers by level, leaves first" "leaf span" "max slew" "root slew"]
dict for {name root} $roots {
  set tree [walk_tree $root]
  set buffers [dict get $tree buffers]
  set depth [dict get $tree depth]
  set by_level [lmap level [lsort -integer -decreasing [lsort -unique [dict values $buffers]]] {
    llength [dict keys [dict filter $buffers value $level]]
  }]
  set leaf_span 0.0
  set worst 0.0
  foreach buffer [dict keys $buffers] {
    set net [[[$block findInst $buffer] findITerm X] getNet]
    set worst [expr {max($worst, [load_slew $net])}]
    if {[dict get $buffers $buffer] == $depth} {
      set points [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? [lrange [$iterm getAvgXY] 1 2] : [continue]} }]
      set leaf_span [expr {max($leaf_span, [span $points] / double($dbu))}]
    }
  }
  puts $report [format "%-11s %5d %7d %6d %-36s %9.1f %9.3f %9.3f" $name $depth [dict size $buffers] [dict size [dict get $tree sinks]] \
    [join $by_level /] $leaf_span $worst [load_slew $root]]
}
close $report
set_case_analysis 0 $decodes
write_tree_record $build/resets/trees.tsv

write_db $build/resets/dfe_chip.odb
