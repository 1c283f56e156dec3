set layout [expr {[info exists ::env(PAD_DRIVE_LAYOUT)] ? $::env(PAD_DRIVE_LAYOUT) : "build/flow/finish/dfe_chip.def"}]
set work build/checks
file mkdir $work

source flow/lefs.tcl
source flow/setup.tcl
read_def $layout
read_sdc sdc/func.sdc
set_propagated_clock [all_clocks]

# parasitics of the routed wires, read back through a SPEF with the brackets unescaped,
# as in the layout checks
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules
write_spef $work/pad_drive.spef
set in [open $work/pad_drive.spef]
set out [open $work/pad_drive_read.spef w]
while {[gets $in line] >= 0} { puts $out [string map {"\\\[" "\[" "\\\]" "\]"} $line] }
close $in
close $out
read_spef $work/pad_drive_read.spef

# largest load index of the pad's c2p to pad tables
proc table_end {cell} {
  set lib [file join $::env(PDK_ROOT) ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
  set text [read [set channel [open $lib]]]
  close $channel
  set start [string first "cell ($cell)" $text]
  set body [string range $text $start [string first " cell (" $text [expr {$start + 10}]]]
  if {![regexp {pin \(pad\).*?related_pin : "c2p";.*?cell_rise \(\w+\) \{\s*index_1 \("[^"]+"\);\s*index_2 \("([^"]+)"\)} $body -> loads]} {
    error "no c2p to pad table in $cell"
  }
  tcl::mathfunc::max {*}[split [string map {" " ""} $loads] ","]
}

# total capacitance on the pad's outside net: the SDC's load, the bond pad and the wire
proc pad_load {port} {
  expr {[[get_nets $port] capacitance [sta::cmd_scene] max] * 1e12}
}

# slowest edge at the pad's outside pin
proc pad_slew {pad} {
  set pin [get_pins $pad/pad]
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

# worst clock-to-out of the ports from the rising edge at the clock pin, and its slack
proc worst_out {clock ports} {
  set worst -Inf
  set slack Inf
  foreach port [get_ports $ports] {
    set path [lindex [find_timing_paths -from [get_clocks $clock] -to $port -path_delay max] 0]
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    set worst [expr {max($worst, $arrival)}]
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  list $worst $slack
}

set links {lnk_tx_data[*] lnk_tx_valid lnk_tx_sop lnk_tx_eop}
set link_pads [lmap port [get_ports $links] {
  get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets [get_full_name $port]]] -filter "ref_name =~ sg13g2_IOPad*"]
}]
set tdo_pad [get_full_name [get_cells -of_objects [get_pins -of_objects [get_nets tdo]] -filter "ref_name =~ sg13g2_IOPad*"]]

# each candidate on all 19 link outputs, then on tdo, with the clock paths of the layout
puts [format "%-24s %8s %9s %8s %13s %8s %8s" pad load_pF table_pF slew_ns clock_to_out margin slack]
foreach cell {sg13g2_IOPadOut4mA sg13g2_IOPadOut16mA sg13g2_IOPadOut30mA} {
  foreach pad $link_pads { replace_cell $pad $cell }
  set load [tcl::mathfunc::max {*}[lmap port [get_ports $links] { pad_load [get_full_name $port] }]]
  lassign [worst_out clk_link $links] worst slack
  set slew [tcl::mathfunc::max {*}[lmap pad $link_pads { pad_slew $pad }]]
  puts [format "%-24s %8.2f %9.0f %8.2f %13.3f %8.3f %8.3f" $cell $load [table_end $cell] $slew $worst [expr {12.0 - $worst}] $slack]
}
# tdo leaves on the falling edge of tck, so its clock-to-out counts from there
foreach cell {sg13g2_IOPadTriOut4mA sg13g2_IOPadTriOut16mA sg13g2_IOPadTriOut30mA} {
  replace_cell $tdo_pad $cell
  lassign [worst_out tck tdo] worst slack
  puts [format "%-24s %8.2f %9.0f %8.2f %13.3f %8s %8.3f" $cell [pad_load tdo] [table_end $cell] [pad_slew $tdo_pad] [expr {$worst - 50.0}] - $slack]
}
report_checks -to [get_ports tdo] -path_delay max -fields {cap slew} -digits 3
