set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set base $::env(ECO_BASE)
set out $::env(ECO_BUILD)/finish
file mkdir $out

# cell libraries of the functional corners
set libraries {}
foreach {corner stdcell io sram} {
  slow slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C
  fast fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C
} {
  set files [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$stdcell.lib $kit/sg13g2_io/lib/sg13g2_io_$io.lib \
    $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$sram.lib $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_$sram.lib]
  foreach file $files { read_liberty $file }
  dict set libraries $corner $files
}

# the routed and filled layout of release 1.0
read_db $base/finish/dfe_chip.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc inst_of {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { error "no instance $name" }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "[$inst getName]/$pin is not connected" }
  return $net
}

# The one gate of a master whose named pins sit on the named nets; the decodes below are found
# by their function in the 1.0 netlist, and the change stops if synthesis made them otherwise.
proc gate_on {master pins} {
  set found {}
  set first [lindex $pins 1]
  foreach iterm [$first getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $master} continue
    set match 1
    foreach {pin net} $pins {
      set term [$inst findITerm $pin]
      if {$term eq "NULL" || [$term getNet] ne $net} { set match 0 }
    }
    if {$match} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "[llength $found] gates $master on $pins" }
  return [lindex $found 0]
}

proc out_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  error "[$inst getName] has no output"
}

# guides of every net, so that the router afterwards works on the changed nets alone
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2-Metal5 0.3
global_route
set lengths {}
foreach net [$block getNets] {
  set wire [$net getWire]
  dict set lengths [$net getName] [expr {$wire eq "NULL" ? -1 : [$wire getLength]}]
}
global_route -start_incremental

# registers of the BIST sequencer; states OFF 0, QUIESCE 1, ENTER 2, START 3, RUN 4, HOLD 5, LEAVE 6
set state0 [inst_of {u_core.u_mbist.state[0]$_DFFE_PP0P_}]
set state1 [inst_of {u_core.u_mbist.state[1]$_DFFE_PP0P_}]
set state2 [inst_of {u_core.u_mbist.state[2]$_DFFE_PP0P_}]
set request [pin_net [inst_of {u_core.u_mbist.u_request_sync.stage2$_DFF_PP0_}] Q]
set s0 [pin_net $state0 Q]
set s1 [pin_net $state1 Q]
set s2 [pin_net $state2 Q]

# decodes that the 1.0 logic already holds
set not_s1 [out_net [gate_on sg13g2_inv_1 [list A $s1]]]
set not_s2 [out_net [gate_on sg13g2_inv_1 [list A $s2]]]
set not_quiesce_or_hold_low [out_net [gate_on sg13g2_nand2_1 [list A $not_s1 B $s0]]]
set run_term [out_net [gate_on sg13g2_a21oi_1 [list A1 $s1 A2 $s2 B1 $s0]]]
set not_run [out_net [gate_on sg13g2_nand3_1 [list A $run_term B $not_s1 C $s2]]]

# next-state nets of the three state registers
set next0 [pin_net $state0 D]
set next1 [pin_net $state1 D]
set next2 [pin_net $state2 D]
set clock [pin_net $state0 CLK]

# spare cells: the group nearest to the state registers that holds every master the change needs
set needed {sg13g2_or2_1 2 sg13g2_nand2_2 1 sg13g2_nor2_2 2 sg13g2_inv_4 2 sg13g2_and2_1 2 sg13g2_o21ai_1 1 sg13g2_dfrbpq_1 1}
lassign [$state0 getLocation] ref_x ref_y
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^u_spare_(\d+)_\d+$} [$inst getName] -> group]} {
    lassign [$inst getLocation] x y
    dict lappend groups $group [list [expr {hypot($x - $ref_x, $y - $ref_y) / $dbu}] $inst]
  }
}
set best ""
foreach group [dict keys $groups] {
  set cells [lsort -real -index 0 [dict get $groups $group]]
  set distance [lindex $cells 0 0]
  set enough 1
  foreach {master count} $needed {
    if {[llength [lsearch -all -index 1 [lmap cell $cells { list [lindex $cell 0] [[[lindex $cell 1] getMaster] getName] }] $master]] < $count} { set enough 0 }
  }
  if {$enough && ($best eq "" || $distance < $best_distance)} {
    set best $group
    set best_distance $distance
  }
}
if {$best eq ""} { error "no spare group holds the cells of the change" }
puts "spare group $best, [format %.1f $best_distance] um from the state registers"
set spares [lmap cell [lsort -real -index 0 [dict get $groups $best]] { lindex $cell 1 }]
set tie [$block findNet "u_spare_${best}_low"]
set touched [list $tie]

# Each new gate is the nearest free spare of its master, renamed into the sequencer. Its inputs
# leave the group's tie net for the nets given, and its output drives a new net unless one is named.
set used {}
proc net_named {name} {
  global block touched
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
  if {[lsearch -exact $touched $net] < 0} { lappend touched $net }
  return $net
}

proc use_spare {master name pins} {
  global spares used touched
  set index [lsearch -exact [lmap inst $spares { [$inst getMaster] getName }] $master]
  if {$index < 0} { error "no spare $master left" }
  set inst [lindex $spares $index]
  set spares [lreplace $spares $index $index]
  lappend used [list [$inst getName] $name $master [$inst getLocation]]
  $inst setDoNotTouch 0
  $inst rename $name
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    if {[lsearch -exact $touched $net] < 0} { lappend touched $net }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($net eq "NULL" || [string match u_spare_*_low [$net getName]])} {
      error "$name/[[$iterm getMTerm] getName] is left on the tie net or open"
    }
  }
  return $inst
}

# The new register takes the core reset from the net of that reset's buffer tree nearest to it
# with a free load, because the sequencer's own reset net is at the fanout limit of 8.
proc reset_source {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} { return $net }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
set flop [lindex $spares [lsearch -exact [lmap inst $spares { [$inst getMaster] getName }] sg13g2_dfrbpq_1]]
lassign [$flop getLocation] flop_x flop_y
set root [reset_source [pin_net $state0 RESET_B]]
set reset ""
foreach net [$block getNets] {
  set sinks [lsearch -all -inline -exact [lmap iterm [$net getITerms] { [$iterm getMTerm] getName }] RESET_B]
  if {[llength $sinks] == 0 || [llength [$net getITerms]] > 8 || [$net getFirstOutput] eq "NULL"} continue
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  set distance [expr {hypot($x - $flop_x, $y - $flop_y) / $dbu}]
  if {$distance > 150.0 || ($reset ne "" && $distance >= $reset_distance)} continue
  if {[reset_source $net] eq $root} {
    set reset $net
    set reset_distance $distance
  }
}
if {$reset eq ""} { error "no net of the core reset with a free load near the spare register" }
puts "reset of the new register: [$reset getName], driver [format %.1f $reset_distance] um away"

# the register that remembers an exit during the test
set rerun [net_named u_core.u_mbist.rerun]
set not_hold [net_named eco1_not_hold]
set exit_in_run [net_named eco1_exit_in_run]
set rerun_next_n [net_named eco1_rerun_next_n]
set rerun_next [net_named eco1_rerun_next]
use_spare sg13g2_or2_1 u_core.u_mbist.eco1_not_hold [list A $not_s2 B $not_quiesce_or_hold_low X $not_hold]
use_spare sg13g2_nor2_2 u_core.u_mbist.eco1_exit_in_run [list A $request B $not_run Y $exit_in_run]
use_spare sg13g2_o21ai_1 u_core.u_mbist.eco1_rerun_next_n [list A1 $rerun A2 $exit_in_run B1 $not_hold Y $rerun_next_n]
use_spare sg13g2_inv_4 u_core.u_mbist.eco1_rerun_next [list A $rerun_next_n Y $rerun_next]
use_spare sg13g2_dfrbpq_1 {u_core.u_mbist.rerun$_DFFE_PP0P_} [list D $rerun_next CLK $clock RESET_B $reset Q $rerun]

# HOLD with MBIST held and an exit remembered goes to ENTER (010) instead of staying
set reenter_n [net_named eco1_reenter_n]
set reenter [net_named eco1_reenter]
set reenter_not [net_named eco1_reenter_not]
use_spare sg13g2_nand2_2 u_core.u_mbist.eco1_reenter_n [list A $request B $rerun Y $reenter_n]
use_spare sg13g2_nor2_2 u_core.u_mbist.eco1_reenter [list A $not_hold B $reenter_n Y $reenter]
use_spare sg13g2_inv_4 u_core.u_mbist.eco1_reenter_not [list A $reenter Y $reenter_not]

foreach {register old bit} [list $state0 $next0 0 $state1 $next1 1 $state2 $next2 2] {
  set new [net_named eco1_state${bit}_next]
  set d [$register findITerm D]
  $d disconnect
  $d connect $new
  lappend touched $old
  if {$bit == 1} {
    use_spare sg13g2_or2_1 u_core.u_mbist.eco1_state1_next [list A $old B $reenter X $new]
  } else {
    use_spare sg13g2_and2_1 u_core.u_mbist.eco1_state${bit}_next [list A $old B $reenter_not X $new]
  }
}
foreach net [list $request $not_s2 $not_quiesce_or_hold_low $not_run $clock $reset] {
  if {[lsearch -exact $touched $net] < 0} { lappend touched $net }
}

puts "spares used:"
foreach entry $used {
  lassign $entry spare name master location
  puts [format "  %-16s %-36s %-16s (%.2f, %.2f)" $spare $name $master {*}[lmap v $location { expr {$v / double($dbu)} }]]
}
puts "nets rerouted: [llength $touched]"
foreach net $touched { puts "  [$net getName] [llength [$net getITerms]] pins" }

# the changed nets lose their wires and are routed again, the rest keep theirs
foreach net $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $out/congestion.rpt
detailed_route -output_drc $out/drc.rpt -droute_end_iter 64 -droute_time_limit 1200 -verbose 1

set changed {}
foreach net [$block getNets] {
  set wire [$net getWire]
  set length [expr {$wire eq "NULL" ? -1 : [$wire getLength]}]
  if {![dict exists $lengths [$net getName]] || [dict get $lengths [$net getName]] != $length} { lappend changed [$net getName] }
}
puts "nets whose wires changed: [llength $changed]"
foreach name $changed {
  set before [expr {[dict exists $lengths $name] ? [dict get $lengths $name] / double($dbu) : "new"}]
  set wire [[$block findNet $name] getWire]
  puts [format "  %-40s %10s um before, %10.2f um after" $name $before [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]]
}
foreach net $touched {
  if {[lsearch -exact $changed [$net getName]] < 0} { puts "  [$net getName] keeps its wire" }
}

set antennas [check_antennas -report_file $out/antenna.rpt]
set faults [check_wiring]
puts "antenna violations $antennas, wiring faults $faults"

write_db $out/dfe_chip.odb
write_def $out/dfe_chip.def
write_verilog $out/dfe_chip.v
write_verilog -include_pwr_gnd $out/dfe_chip_power.v
