# read-back of the hand-off views: HANDOFF_CHECK is "abstract" (the LEF and one corner's Liberty
# in a placement and timing session of a wrapper) or "parasitics" (one corner's SPEF on the final
# netlist), HANDOFF_CORNER the corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
set views [expr {[info exists ::env(HANDOFF_VIEWS)] ? $::env(HANDOFF_VIEWS) : "$::env(FLOW_BUILD)/handoff"}]
set check $::env(HANDOFF_CHECK)
set corner $::env(HANDOFF_CORNER)

set names {
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $names $corner] cells pads srams

set failures 0
proc judge {held text} {
  global failures check corner
  puts "[expr {$held ? "PASS" : "FAIL"}] $check $corner: $text"
  if {!$held} { incr failures }
}
proc finish {} {
  global failures check corner
  if {$failures} {
    puts "handoff check $check $corner: $failures failed"
    exit 1
  }
  puts "handoff check $check $corner: passed"
  exit 0
}

foreach file [list $views/dfe_chip.lef $views/dfe_chip_$corner.lib $views/dfe_chip.v $views/dfe_chip_$corner.spef] {
  if {![file readable $file]} { error "$file cannot be read" }
}

# ports of the final netlist, as the wrapper declares them
set channel [open $views/dfe_chip.v]
set header {}
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*(wire|sg13g2_|RM_|bondpad_)} $line]} break
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
    lappend header [list $direction [string trim $range] $name]
  }
}
close $channel
if {![llength $header]} { error "no ports found in $views/dfe_chip.v" }

if {$check eq "parasitics"} {
  source flow/lefs.tcl
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
  read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pads.lib
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$srams.lib
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_$srams.lib
  read_verilog $views/dfe_chip.v
  link_design dfe_chip
  read_spef $views/dfe_chip_$corner.spef

  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set counts [regexp -all -inline {Found (\d+) (unannotated|partially unannotated) drivers} $text]
  judge [expr {[llength $counts] == 6}] "the annotation report of $corner gives both counts"
  foreach {-> count kind} $counts {
    puts "$count $kind drivers"
  }

  # Two kinds of driver carry no parasitics by design: an output left open (spare cells), which
  # has no net, and a pad net, which the layout joins by the bond pad's and the I/O cell's own
  # metal with no routed wire. Every other unannotated driver fails.
  set open_outputs 0
  set pad_nets 0
  set others {}
  set listed [regexp -inline {Found \d+ unannotated drivers\.\n((?: \S+\n)*)} $text]
  foreach name [split [string trim [lindex $listed 1]] "\n"] {
    set name [string trim $name]
    set object [expr {[string first / $name] >= 0 ? [get_pins -quiet [list $name]] : [get_ports -quiet [list $name]]}]
    if {$object eq ""} {
      lappend others "$name (not classified)"
      continue
    }
    set net [expr {[string first / $name] >= 0 ? [get_nets -quiet -of_objects $object] : [get_nets -quiet [list $name]]}]
    if {$net eq "" || $net eq "NULL"} {
      incr open_outputs
      continue
    }
    set pins [get_pins -quiet -of_objects $net]
    set pad_pins [expr {[llength $pins] > 0}]
    foreach pin $pins {
      set master [get_property [get_cells -of_objects $pin] ref_name]
      if {![string match sg13g2_IOPad* $master] && $master ne "bondpad_70x70" || [get_property $pin lib_pin_name] ne "pad"} { set pad_pins 0 }
    }
    if {$pad_pins} { incr pad_nets } else { lappend others $name }
  }
  puts "$check $corner: unannotated by design, $open_outputs open outputs and $pad_nets pad nets"
  judge [expr {![llength $others] && [lindex $counts 1] == $open_outputs + $pad_nets}] \
    "every driver on a routed net of the final netlist carries $corner parasitics[expr {[llength $others] ? ", not: [lrange $others 0 19]" : ""}]"
  judge [expr {[lindex $counts 4] == 0}] "no driver is partially annotated at $corner"
  set nets [llength [get_nets -hierarchical *]]
  puts "nets in the final netlist: $nets"
  finish
}

if {$check ne "abstract"} { error "unknown check $check" }

# the abstract and the timing view
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
read_lef $views/dfe_chip.lef
read_liberty $views/dfe_chip_$corner.lib
# the kit's cells for the board's driver in the constraints
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib

set db [ord::get_db]
set master [$db findMaster dfe_chip]
judge [expr {$master ne "NULL" && [$master getType] eq "BLOCK"}] "the abstract gives dfe_chip as a block"
set dbu [[$db getTech] getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($dbu)}]
set height [expr {[$master getHeight] / double($dbu)}]

# size against the die of the final layout
set channel [open $::env(FLOW_BUILD)/finish/dfe_chip.def]
set die {}
while {[gets $channel line] >= 0} {
  if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set die [list [expr {($x1 - $x0) / 1000.0}] [expr {($y1 - $y0) / 1000.0}]]
    break
  }
}
close $channel
judge [expr {$die eq [list $width $height]}] "the abstract is $width x $height um, the final layout's die $die um"

# pins of the abstract against the Liberty cell and the netlist's ports
set cell [get_lib_cells dfe_chip_$corner/dfe_chip]
set lef_pins {}
foreach mterm [$master getMTerms] {
  set kind [expr {[$mterm getSigType] in {POWER GROUND} ? "supply" : [string tolower [$mterm getIoType]]}]
  set shapes 0
  foreach mpin [$mterm getMPins] { incr shapes [llength [$mpin getGeometry]] }
  if {!$shapes} { judge 0 "abstract pin [$mterm getName] has no shape" }
  dict set lef_pins [$mterm getName] $kind
}
set lib_pins {}
foreach pin [get_lib_pins -of_objects $cell] {
  set name [get_property $pin name]
  if {![$pin is_bus]} { dict set lib_pins $name [get_property $pin direction] }
}
set port_bits {}
foreach port $header {
  lassign $port direction range name
  if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
    for {set bit $low} {$bit <= $high} {incr bit} { dict set port_bits "$name\[$bit\]" $direction }
  } else {
    dict set port_bits $name $direction
  }
}
set misses {}
dict for {name direction} $port_bits {
  if {![dict exists $lef_pins $name] || [dict get $lef_pins $name] ne $direction} { lappend misses "abstract $name" }
  if {![dict exists $lib_pins $name] || [dict get $lib_pins $name] ne $direction} { lappend misses "timing view $name" }
}
dict for {name kind} $lef_pins {
  if {$kind ne "supply" && ![dict exists $port_bits $name]} { lappend misses "abstract pin $name not in the netlist" }
}
judge [expr {![llength $misses]}] "[dict size $port_bits] signal ports with the netlist's direction in the abstract and the timing view[expr {[llength $misses] ? ": [join $misses {, }]" : ""}]"

# wrapper around one instance of the view, placed in a die of its own
set wrapper $views/logs/check_$corner/wrapper.v
file mkdir [file dirname $wrapper]
set channel [open $wrapper w]
puts $channel "module handoff_top ([join [lmap port $header { lindex $port 2 }] {, }]);"
foreach port $header {
  lassign $port direction range name
  puts $channel "  $direction [expr {$range eq "" ? "" : "$range "}]$name;"
}
puts $channel "  dfe_chip u_chip ([join [lmap port $header { set name [lindex $port 2]; string cat ".$name" "($name)" }] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design handoff_top

set margin 100
initialize_floorplan -site CoreSite -die_area [list 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]] \
  -core_area [list 10 10 [expr {$width + 2 * $margin - 10}] [expr {$height + 2 * $margin - 10}]]
place_inst -name u_chip -location [list $margin $margin] -status PLACED
set inst [[ord::get_db_block] findInst u_chip]
set box [$inst getBBox]
judge [expr {[$inst isPlaced] && [$box xMin] == $margin * $dbu && [$box yMin] == $margin * $dbu}] "the block places at ($margin, $margin) um"
set unconnected {}
foreach iterm [$inst getITerms] {
  if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} { lappend unconnected [[$iterm getMTerm] getName] }
}
judge [expr {![llength $unconnected]}] "every signal pin of the placed block is on a wrapper net[expr {[llength $unconnected] ? ": $unconnected" : ""}]"

# the chip's own constraints at its ports: the functional SDC without the lines that name
# cells or pins inside it
set sdc $views/logs/check_$corner/ports.sdc
set channel [open sdc/func.sdc]
set kept {}
foreach line [split [read $channel] "\n"] {
  if {![regexp {get_pins|get_cells|set_case_analysis} $line]} { lappend kept $line }
}
close $channel
set channel [open $sdc w]
puts $channel [join $kept "\n"]
close $channel
read_sdc $sdc
set_propagated_clock [all_clocks]

# every signal port reaches a timing arc of the view
set clocks [lmap clock [all_clocks] { get_property [get_property $clock sources] full_name }]
set untimed {}
foreach port [get_ports *] {
  set name [get_property $port full_name]
  if {$name in $clocks} continue
  if {![llength [find_timing_paths -through [get_pins u_chip/$name] -path_delay min_max]]} { lappend untimed $name }
}
judge [expr {![llength $untimed]}] "every port but the clocks is timed through the view[expr {[llength $untimed] ? ", untimed: $untimed" : ""}]"

# Figures only: the view keeps the boundary register's captures of the link inputs as setup
# arcs to tck, which the chip's own constraints bound by a maximum delay inside it, so a wrapper
# timed across clocks shows them against the common period of tck and clk_link.
report_checks -path_delay max -to [all_outputs] -group_path_count 40 -format end
report_checks -path_delay min -group_path_count 3 -format end
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1] {
  puts [format "%s %s: worst output %s, slack %.3f ns through the view" $check $corner \
    [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
finish
