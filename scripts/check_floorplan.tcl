# holds the placed layout and the flow's settings to the floorplan and scan targets
set build $::env(FLOW_BUILD)
source flow/setup.tcl
read_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build/place/dfe_chip.odb"}]
read_sdc sdc/func.sdc

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures {}
proc fail {text} { global failures; lappend failures $text; puts "FAIL $text" }

# utilization with macros. The trees, hold repair and the moves after placement add about 3
# points to the placed design, and the layout check holds the final one to 52% within one
# point, so the placed design may lie from 48% to 53%.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  switch [$master getType] {
    CORE { set cell_area [expr {$cell_area + $area}] }
    BLOCK { set macro_area [expr {$macro_area + $area}]; lappend macros $inst }
  }
}
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $utilization $cell_area $macro_area $core_area]
if {$utilization < 48.0 || $utilization > 53.0} {
  fail [format "utilization %.1f%% of the placed design is outside 48%% to 53%%" $utilization]
}

# die: the core side with 355 um on each side, or the pad-limited side of 2,664 um,
# whichever is larger, rounded up to the 80 um pad pitch; core ring room inside the pad rows
set core_side [expr {max([$core dx], [$core dy]) / $dbu}]
set wanted_die [expr {80.0 * ceil(max($core_side + 2 * 355.0, 2664.0) / 80.0)}]
puts [format "die %.0f x %.0f um, core %.1f x %.1f um, derived die %.0f um" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] $wanted_die]
if {[$die dx] != round($wanted_die * $dbu) || [$die dy] != round($wanted_die * $dbu)} {
  fail "die is [expr {[$die dx] / $dbu}] x [expr {[$die dy] / $dbu}] um, not the derived [format %.0f $wanted_die] um square"
}
foreach edge [list [$core xMin] [$core yMin] [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]] {
  if {$edge < 350 * $dbu} { fail "the core comes within [expr {$edge / $dbu - 320}] um of the pad rows" }
}

# pads: every pad stands apart from its neighbours in the row, with fillers between
set pads {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} { lappend pads $inst }
}
set abutting 0
foreach pad $pads {
  set box [$pad getBBox]
  foreach other $pads {
    if {$other eq $pad} continue
    set near [$other getBBox]
    if {[$box xMin] <= [$near xMax] && [$box xMax] >= [$near xMin] && [$box yMin] <= [$near yMax] && [$box yMax] >= [$near yMin]} {
      incr abutting
      puts "pads [$pad getName] and [$other getName] touch"
    }
  }
}
if {$abutting} { fail "[expr {$abutting / 2}] pairs of pads abut" }

# macros: R0 or MX only, pins towards their lanes, no cell within the 10 um keep-out
set strip_orient {MX R0 MX R0}
foreach inst $macros {
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MX}} { fail "$name is [$inst getOrient]" }
  if {[regexp {g_lane\\?\[(\d+)\\?\]} $name -> lane]} {
    set wanted [lindex $strip_orient [expr {$lane / 2}]]
    if {[$inst getOrient] ne $wanted} { fail "bank $lane is [$inst getOrient], its pins face away from its lanes" }
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    set halo [expr {round(10 * $dbu) - 1}]
    if {[$box xMax] > [$keepout xMin] - $halo && [$box xMin] < [$keepout xMax] + $halo &&
        [$box yMax] > [$keepout yMin] - $halo && [$box yMin] < [$keepout yMax] + $halo} {
      incr intruders
    }
  }
}
if {$intruders} { fail "$intruders cells inside a macro keep-out" }

# pads on the side that their name gives
foreach inst [$block getInsts] {
  if {![regexp {^u_pad_([wens])_} [$inst getName] -> side]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distance [dict create w [expr {$x - [$die xMin]}] e [expr {[$die xMax] - $x}] s [expr {$y - [$die yMin]}] n [expr {[$die yMax] - $y}]]
  set place [lindex [lsort -stride 2 -index 1 -integer $distance] 0]
  if {$place ne $side} { fail "[$inst getName] stands on side $place" }
}

# scan chains: from lnk_rx_data[k] through flops of one clock to the scan output mux of chain k
set clock_of {}
foreach clock {clk_core clk_link} {
  foreach cell [all_registers -cells -rise_clock $clock -edge_triggered] { dict set clock_of [get_full_name $cell] $clock }
}
# repair puts buffers and inverter pairs on chain nets, so each hop is followed through them
proc loads_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    set out ""
    if {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_dlygate* [$master getName]]} {
      set out [[$iterm getInst] findITerm X]
    } elseif {[string match sg13g2_inv_* [$master getName]]} {
      set out [[$iterm getInst] findITerm Y]
    }
    if {$out ne ""} {
      if {[$out getNet] ne "NULL"} { lappend loads {*}[loads_through_buffers [$out getNet]] }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

set stitched 0
for {set k 0} {$k < 16} {incr k} {
  set net [[[$block findInst "u_pad_w_lnk_rx_data_$k"] findITerm p2c] getNet]
  set mux [$block findInst "u_core.u_test_ctrl.g_scan_port\\\[$k\\\].u_scan_out_mux"]
  set clocks {}
  set length 0
  set ends 0
  while 1 {
    set next ""
    foreach iterm [loads_through_buffers $net] {
      if {[[$iterm getMTerm] getName] eq "SCD"} { set next [$iterm getInst] }
      if {[$iterm getInst] eq $mux && [[$iterm getMTerm] getName] eq "A1"} { set ends 1 }
    }
    if {$next eq "" || $length > 100000} break
    dict set clocks [dict get $clock_of [$next getName]] 1
    incr length
    set net [[$next findITerm Q] getNet]
  }
  if {$length == 0} { fail "chain $k is empty"; continue }
  if {!$ends} { fail "chain $k does not end at its scan output" }
  if {[dict size $clocks] != 1} { fail "chain $k mixes [dict keys $clocks]" }
  incr stitched $length
  puts "chain $k: $length flops on [dict keys $clocks]"
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && ![string match u_spare_* [$inst getName]]} { incr scan_flops }
}
if {$stitched != $scan_flops} { fail "$stitched of $scan_flops scan flops are on chains" }

# signal routing stays on Metal1 to Metal5 in every stage of the flow
foreach script [glob flow/*.tcl] {
  set text [read [set channel [open $script]]]
  close $channel
  foreach {line layers} [regexp -all -inline -line {set_routing_layers.*-signal\s+(\S+)} $text] {
    if {![regexp {^Metal[1-5]-Metal[1-5]$} $layers]} { fail "$script routes signals on $layers" }
  }
}

if {[llength $failures]} { error "[llength $failures] floorplan or scan targets missed" }
puts "floorplan and scan targets held"
