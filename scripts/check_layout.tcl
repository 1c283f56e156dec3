set layout [expr {[info exists ::env(CHECK_LAYOUT)] ? $::env(CHECK_LAYOUT) : "build/flow/route/dfe_chip.def"}]
set pinout [expr {[info exists ::env(CHECK_PINOUT)] ? $::env(CHECK_PINOUT) : "doc/interface.rst"}]
set all_checks {utilization decap spares clocks clock_to_out pad_order}
set checks [expr {[info exists ::env(CHECK_ONLY)] ? $::env(CHECK_ONLY) : $all_checks}]
set work [expr {[info exists ::env(CHECK_WORK)] ? $::env(CHECK_WORK) : "build/checks"}]
file mkdir $work

set failures {}
proc figure {name value} { puts [format "FIGURE %-34s %s" $name $value] }
proc judge {check held text} {
  global failures
  if {$held} {
    puts "PASS $check: $text"
  } else {
    puts "FAIL $check: $text"
    lappend failures $check
  }
}

foreach check $checks {
  if {$check ni $all_checks} { judge $check 0 "no such check, the checks are $all_checks" }
}
foreach file [list $layout $pinout] {
  if {![file readable $file]} {
    puts "FAIL input: $file cannot be read"
    exit 1
  }
}

if {[catch {
  source flow/lefs.tcl
  source flow/setup.tcl
  read_def $layout
  read_sdc sdc/func.sdc
  set_propagated_clock [all_clocks]
} message]} {
  puts "FAIL input: $layout with the kit's views and the functional SDC cannot be read: $message"
  exit 1
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
proc area_of {inst} {
  global dbu
  set master [$inst getMaster]
  expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}
}
proc centre_of {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# instances by kind
# Standard cells are the CORE class, spares included. Decap and fill cells are CORE SPACER,
# antenna diodes, I/O fillers, corners and bond pads are left out of every count below.
set cells {}
set decaps {}
set macros {}
set pads {}
set cell_area 0.0
set decap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type eq "CORE"} {
    lappend cells $inst
    set cell_area [expr {$cell_area + [area_of $inst]}]
  } elseif {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    lappend decaps $inst
    set decap_area [expr {$decap_area + [area_of $inst]}]
  } elseif {$type eq "BLOCK"} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [area_of $inst]}]
  } elseif {[string match PAD_* $type] && $type ne "PAD_SPACER"} {
    lappend pads $inst
  }
}
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
puts [format "layout %s: %d standard cells, %d decap cells, %d macros, %d pads, core %.1f x %.1f um" \
  $layout [llength $cells] [llength $decaps] [llength $macros] [llength $pads] [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}]]
if {![llength $cells] || ![llength $macros] || $core_area <= 0.0} {
  puts "FAIL input: $layout holds no standard cells, macros or core rows"
  exit 1
}

# utilization with macros
# The core is sized for 52%, and one point above it is allowed for the cells that repair adds
# after the floorplan. Decap is left out, as in the floorplan's own figure.
proc check_utilization {} {
  global cell_area macro_area decap_area core_area
  set limit 53.0
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  figure utilization_pct [format %.2f $utilization]
  figure utilization_with_decap_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area + $decap_area) / $core_area}]]
  judge utilization [expr {$utilization <= $limit}] [format "%.2f%% of the core (cells %.0f um2, macros %.0f um2, core %.0f um2), target 52%% with a tolerance of 1 point, so at most %.1f%%" \
    $utilization $cell_area $macro_area $core_area $limit]
}

# decap: share of the cell area, and every 100 um square of logic holds a decap cell
proc check_decap {} {
  global cells decaps cell_area decap_area
  set share [expr {100.0 * $decap_area / $cell_area}]
  figure decap_area_pct [format %.2f $share]
  judge decap [expr {$share >= 6.0}] [format "%d decap cells, %.0f um2, %.2f%% of the standard-cell area of %.0f um2, at least 6%%" \
    [llength $decaps] $decap_area $share $cell_area]

  # The 100 um square centred on each logic cell must hold a decap cell. A window on a fixed
  # grid would also fail where its edge clips a few cells beside a macro or at the end of a
  # channel, with decap just outside it.
  set bucket 50.0
  foreach inst $decaps {
    lassign [centre_of $inst] x y
    dict lappend near [expr {int(floor($x / $bucket))}],[expr {int(floor($y / $bucket))}] [list $x $y]
  }
  set bare 0
  set examples {}
  foreach inst $cells {
    lassign [centre_of $inst] x y
    set column [expr {int(floor($x / $bucket))}]
    set row [expr {int(floor($y / $bucket))}]
    set found 0
    foreach i [list $column [expr {$column - 1}] [expr {$column + 1}]] {
      foreach j [list $row [expr {$row - 1}] [expr {$row + 1}]] {
        if {![dict exists $near $i,$j]} continue
        foreach point [dict get $near $i,$j] {
          lassign $point u v
          if {abs($u - $x) <= 50.0 && abs($v - $y) <= 50.0} {
            set found 1
            break
          }
        }
        if {$found} break
      }
      if {$found} break
    }
    if {!$found} {
      incr bare
      if {[llength $examples] < 5} { lappend examples [format "%s at (%.0f, %.0f)" [$inst getName] $x $y] }
    }
  }
  figure decap_bare_cells $bare
  judge decap_coverage [expr {$bare == 0}] [format "%d of %d logic cells have no decap cell in the 100 um square around them%s" \
    $bare [llength $cells] [expr {$bare ? ", such as [join $examples {, }] um" : ""}]]
}

# spare-cell groups: share of the instances, and every flop within 300 um of a group
proc check_spares {} {
  global block cells macros pads dbu
  set instances [expr {[llength $cells] + [llength $macros] + [llength $pads]}]
  set groups [dict create]
  foreach inst $cells {
    if {[regexp {^u_spare_(\d+)_} [$inst getName] -> group]} {
      set box [$inst getBBox]
      set edges [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
      if {[dict exists $groups $group]} {
        lassign [dict get $groups $group] count x0 y0 x1 y1
        lassign $edges left bottom right top
        set edges [list [expr {min($x0, $left)}] [expr {min($y0, $bottom)}] [expr {max($x1, $right)}] [expr {max($y1, $top)}]]
      } else {
        set count 0
      }
      dict set groups $group [list [expr {$count + 1}] {*}$edges]
    }
  }
  set spares [tcl::mathop::+ 0 {*}[lmap {group entry} $groups { lindex $entry 0 }]]
  set share [expr {100.0 * $spares / $instances}]
  figure spare_instances_pct [format %.3f $share]
  judge spares [expr {$share >= 1.5}] [format "%d spare cells in %d groups, %.3f%% of %d instances (standard cells, macros and pads), at least 1.5%%" \
    $spares [dict size $groups] $share $instances]
  if {![dict size $groups]} {
    judge spare_distance 0 "no spare groups, so no flop is within reach of one"
    return
  }

  set flops {}
  foreach cell [all_registers -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] getType] eq "CORE" && ![string match u_spare_* [$inst getName]]} { lappend flops $inst }
  }
  if {![llength $flops]} { error "no flops found" }
  set worst 0.0
  set worst_flop ""
  set far 0
  foreach flop $flops {
    lassign [centre_of $flop] x y
    set nearest Inf
    dict for {group entry} $groups {
      lassign $entry count x0 y0 x1 y1
      set dx [expr {max(0.0, $x0 - $x, $x - $x1)}]
      set dy [expr {max(0.0, $y0 - $y, $y - $y1)}]
      set nearest [expr {min($nearest, hypot($dx, $dy))}]
    }
    if {$nearest > 300.0} { incr far }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_flop [$flop getName]
    }
  }
  figure spare_distance_um [format %.1f $worst]
  judge spare_distance [expr {$far == 0}] [format "%d of %d flops lie over 300 um from the nearest group's bounding box, the farthest %.1f um (%s)" \
    $far [llength $flops] $worst $worst_flop]
}

# parasitics of the routed wires
# The SPEF writer escapes the brackets of flattened instance names, which the reader then
# does not find, so they are unescaped before reading. Without the SPEF the timer keeps
# the unrouted estimate, since extraction alone annotates nothing.
set extracted 0
proc extract {} {
  global work extracted
  if {$extracted} return
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
  write_spef $work/check_layout.spef
  set in [open $work/check_layout.spef]
  set out [open $work/check_layout_read.spef w]
  while {[gets $in line] >= 0} { puts $out [string map {"\\\[" "\[" "\\\]" "\]"} $line] }
  close $in
  close $out
  read_spef $work/check_layout_read.spef

  # every driver with a load is annotated, apart from spare outputs, which drive nothing,
  # and the outer pad pins, which meet their bond pads and ports without wires
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || ![regexp {Found (\d+) unannotated drivers} $annotation -> none]} {
    error "the annotation report cannot be read"
  }
  set missing {}
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      if {[llength [get_ports -quiet $name]]} continue
      lappend missing $name
      continue
    }
    if {[string match u_spare_* $name] || [get_property $pin lib_pin_name] eq "pad"} continue
    lappend missing $name
  }
  if {$partial || [llength $missing]} {
    error "$partial drivers partly and [llength $missing] wholly without extracted parasitics, such as [lrange $missing 0 4]"
  }
  set extracted 1
}

proc arrivals {pins} {
  lsort -real [lmap pin $pins {
    set value [get_property $pin arrival_max_rise]
    expr {$value eq "" ? [continue] : $value}
  }]
}
proc spread_figures {label arrivals} {
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set spread [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
  figure ${label}_min_ns [format %.3f [lindex $arrivals 0]]
  figure ${label}_mean_ns [format %.3f $mean]
  figure ${label}_max_ns [format %.3f [lindex $arrivals end]]
  figure ${label}_skew_ns [format %.3f $spread]
  return [format "%d clock pins, %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] $mean $spread]
}

# clock insertion and spread, slow corner, extracted, with the SDC's derates
# No target of the specification is a number for these, and sign-off judges the arrival at the
# port registers itself, so they are reported and fail only where they cannot be measured.
proc check_clocks {} {
  extract
  foreach clock {clk_core clk_link tck} {
    set pins [get_pins -quiet -of_objects [all_registers -rise_clock $clock -cells] -filter "is_clock"]
    set values [arrivals $pins]
    if {![llength $values] || [llength $values] != [llength $pins]} {
      judge clocks 0 "$clock: [llength $values] of [llength $pins] register clock pins have an arrival"
      continue
    }
    puts "$clock rising-edge registers: [spread_figures insertion_$clock $values]"
  }

  # link registers at the west and east pads
  set inputs [get_ports {lnk_rx_data[*] lnk_rx_valid lnk_rx_sop lnk_rx_eop}]
  set outputs [get_ports {lnk_tx_data[*] lnk_tx_valid lnk_tx_sop lnk_tx_eop}]
  if {[llength $inputs] != 19 || [llength $outputs] != 19} { error "[llength $inputs] link inputs and [llength $outputs] outputs, not 19 each" }
  set receive [get_fanout -from $inputs -endpoints_only -only_cells]
  set transmit [get_fanin -to $outputs -startpoints_only -only_cells]
  set link [dict create]
  foreach cell [all_registers -rise_clock clk_link -cells] { dict set link [get_full_name $cell] 1 }
  set both {}
  foreach side {receive transmit} {
    set registers [lmap cell [set $side] { expr {[dict exists $link [get_full_name $cell]] ? $cell : [continue]} }]
    set values [arrivals [get_pins -quiet -of_objects $registers -filter "is_clock"]]
    if {![llength $values]} {
      judge clocks 0 "clk_link: no $side register with a clock arrival"
      return
    }
    puts "clk_link $side registers: [spread_figures clk_link_${side} $values]"
    lappend both {*}$values
  }
  set both [lsort -real $both]
  figure clk_link_port_skew_ns [format %.3f [expr {[lindex $both end] - [lindex $both 0]}]]
  if {"clocks" ni $::failures} {
    judge clocks 1 "insertion and spread measured on extracted wires, reported and not judged"
  }
}

# clock-to-out of the link outputs into the SDC's 10 pF, slow corner, extracted, with the SDC's derates
proc check_clock_to_out {} {
  extract
  set worst -Inf
  set worst_port ""
  set ports [get_ports {lnk_tx_data[*] lnk_tx_valid lnk_tx_sop lnk_tx_eop}]
  if {[llength $ports] != 19} { error "[llength $ports] link outputs, not 19" }
  foreach port $ports {
    set path [find_timing_paths -from [get_clocks clk_link] -to $port -path_delay max]
    if {![llength $path]} { error "no path from clk_link to [get_full_name $port]" }
    set arrival [get_property [lindex [get_property [lindex $path 0] points] end] arrival]
    if {$arrival > $worst} {
      set worst $arrival
      set worst_port [get_full_name $port]
    }
  }
  # CHECK_CLOCK_TO_OUT_NS can only tighten the 12 ns, for the run on a bad input
  set limit 12.0
  if {[info exists ::env(CHECK_CLOCK_TO_OUT_NS)]} {
    if {![string is double -strict $::env(CHECK_CLOCK_TO_OUT_NS)] || $::env(CHECK_CLOCK_TO_OUT_NS) > 12.0} {
      error "CHECK_CLOCK_TO_OUT_NS must be a number of at most 12"
    }
    set limit $::env(CHECK_CLOCK_TO_OUT_NS)
  }
  figure clock_to_out_ns [format %.3f $worst]
  judge clock_to_out [expr {$worst <= $limit}] [format "worst %.3f ns at %s from the rising edge at the clk_link pin, extracted wires and the SDC's derates, at most %g ns" $worst $worst_port $limit]
}

# pad order against the pad order table of the interface document
proc expand {text} {
  set names {}
  foreach item [split $text ","] {
    set item [string trim $item]
    if {[regexp {^(\w+)\[(\d+)\] to (\w+)\[(\d+)\]$} $item -> bus first other last]} {
      if {$bus ne $other || $last < $first} { error "cannot read the range '$item'" }
      for {set bit $first} {$bit <= $last} {incr bit} { lappend names "$bus\[$bit\]" }
    } elseif {[regexp {^[\w\[\]]+$} $item]} {
      lappend names $item
    } else {
      error "cannot read the pad '$item'"
    }
  }
  return $names
}

proc check_pad_order {} {
  global pinout pads die dbu
  set lines [split [read [set channel [open $pinout]]] "\n"]
  close $channel
  set start [lsearch -exact $lines "Pad order"]
  if {$start < 0 || ![regexp {^=+$} [lindex $lines $start+1]]} { error "$pinout has no section Pad order" }
  set section {}
  foreach line [lrange $lines $start+2 end] next [lrange $lines $start+3 end] {
    if {[regexp {^[=-]+$} $next] && $line ne ""} break
    append section $line "\n"
  }
  set wanted [dict create]
  foreach {-> edge list} [regexp -all -inline {\* - (west|east|north|south)\n\s+- ([^*]*)} $section] {
    dict set wanted $edge [expand [regsub -all {\s+} [string trim $list] " "]]
  }
  if {[lsort [dict keys $wanted]] ne {east north south west}} { error "the pad order table gives the edges [dict keys $wanted]" }

  set supply {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS sg13g2_IOPadIOVdd IOVDD sg13g2_IOPadIOVss IOVSS}
  set found [dict create west {} east {} north {} south {}]
  foreach pad $pads {
    set master [[$pad getMaster] getName]
    if {[dict exists $supply $master]} {
      set name [dict get $supply $master]
    } else {
      set net [[$pad findITerm pad] getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] != 1} { error "pad [$pad getName] reaches no port" }
      set name [[lindex [$net getBTerms] 0] getName]
    }
    lassign [centre_of $pad] x y
    set distance [list west [expr {$x - [$die xMin] / $dbu}] east [expr {[$die xMax] / $dbu - $x}] \
      south [expr {$y - [$die yMin] / $dbu}] north [expr {[$die yMax] / $dbu - $y}]]
    set edge [lindex [lsort -stride 2 -index 1 -real $distance] 0]
    dict lappend found $edge [list $name [expr {$edge in {west east} ? $y : $x}]]
  }
  set misses {}
  foreach edge {west east north south} {
    set order [lmap entry [lsort -real -index 1 [dict get $found $edge]] { lindex $entry 0 }]
    set expected [dict get $wanted $edge]
    figure pads_$edge [llength $order]
    if {$order ne $expected} {
      for {set k 0} {$k < max([llength $order], [llength $expected])} {incr k} {
        if {[lindex $order $k] ne [lindex $expected $k]} break
      }
      lappend misses "$edge pad [expr {$k + 1}] is [lindex $order $k] where the table gives [lindex $expected $k]"
    }
  }
  judge pad_order [expr {![llength $misses]}] "[llength $pads] pads, [expr {4 - [llength $misses]}] of 4 edges in the order of the interface document, section Pad order[expr {[llength $misses] ? ", [join $misses {, }]" : ""}]"
}

foreach check $all_checks {
  if {$check ni $checks} {
    puts "NOT RUN $check"
    continue
  }
  if {[catch { check_$check } message]} { judge $check 0 "cannot be measured: $message" }
}

if {[llength $failures]} {
  puts "layout checks failed: [lsort -unique $failures]"
  exit 1
}
puts [expr {$checks eq $all_checks ? "layout checks passed" : "selected layout checks passed, the others were not run"}]
