source flow/setup.tcl
read_db $build/macros/dfe_chip.odb
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set db [ord::get_db]

# scan_en is the lnk_rx_sop pad gated by test_mode from the TAP, as in test control;
# synthesis folds that gate into the clock-gate enables, so it is built here for the flops
set sop_net [[[$block findInst u_pad_w_lnk_rx_sop] findITerm p2c] getNet]
set test_mode_net [$block findNet {u_core.u_tap.sel_scan}]
if {$test_mode_net eq "NULL"} { error "no test_mode net from the TAP" }
set scan_en_net [odb::dbNet_create $block u_core.scan_en]
set scan_en_gate [odb::dbInst_create $block [$db findMaster sg13g2_and2_1] u_core.u_scan_en_gate]
[$scan_en_gate findITerm A] connect $sop_net
[$scan_en_gate findITerm B] connect $test_mode_net
[$scan_en_gate findITerm X] connect $scan_en_net

# every rising-edge flop of the two functional clocks; the TAP side (tck) stays off the chains
set scan_of {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set flops {}
foreach clock {clk_core clk_link} {
  foreach cell [all_registers -cells -rise_clock $clock -edge_triggered] {
    lappend flops [get_full_name $cell]
  }
}

# the flop is rebuilt under its own name, since the kit's scan flops have two more pins
set swapped 0
foreach name [lsort -unique $flops] {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_of $master]} continue
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_of $master]] $name]
  dict for {pin net} $nets { [$inst findITerm $pin] connect $net }
  [$inst findITerm SCE] connect $scan_en_net
  incr swapped
}
puts "scan flops: $swapped"

write_db $build/scan/dfe_chip.odb
