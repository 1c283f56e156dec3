set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set build $::env(FLOW_BUILD)

# setup at the slow corner, hold at both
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
proc add_mode {mode sdc} {
  global libraries
  read_sdc -mode $mode $sdc
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty [dict get $libraries $corner]
  }
}

read_db $build/place/dfe_chip.odb
add_mode func $::env(FLOW_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
source flow/net_trees.tcl
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*}

# clock trees below the root buffers and from the tck pad
# The kit's fanout limit of 8 binds the clock nets too, so no cluster takes more sinks.
# Registers behind a clock gate are balanced against the free ones through the gate's own
# delay (-balance_levels); the router does so unasked, OpenROAD only with the option.
# A tool's own options of the builder come from the environment (none for OpenROAD).
set tool_args [expr {[info exists ::env(CTS_TOOL_ARGS)] ? $::env(CTS_TOOL_ARGS) : ""}]
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -balance_levels {*}$tool_args
detailed_placement

# the SDC again, now that latencies come from the tree
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock arrival at the rising-edge registers of each clock, and at those on the link ports,
# which sign-off holds within a band of the mean
proc port_registers {} {
  set inputs [get_ports {lnk_rx_data[*] lnk_rx_valid lnk_rx_sop lnk_rx_eop}]
  set outputs [get_ports {lnk_tx_data[*] lnk_tx_valid lnk_tx_sop lnk_tx_eop}]
  set cells [concat [get_fanout -from $inputs -endpoints_only -only_cells] [get_fanin -to $outputs -startpoints_only -only_cells]]
  get_pins -quiet -of_objects $cells -filter "is_clock"
}

proc arrival_line {label pins} {
  set arrivals [lsort -real [lmap pin $pins {
    set value [get_property $pin arrival_max_rise]
    expr {$value eq "" ? [continue] : $value}
  }]]
  if {![llength $arrivals]} { error "no clock arrivals for $label" }
  format "%-32s %6d  min %6.3f  mean %6.3f  max %6.3f  spread %6.3f" $label [llength $arrivals] [lindex $arrivals 0] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
}

proc report_tree {file} {
  set out [open $file w]
  set ports [port_registers]
  foreach scene {func_slow} {
    set_scene $scene
    foreach clock {clk_core clk_link tck} {
      set registers [all_registers -rise_clock $clock -cells]
      set names [dict create]
      foreach cell $registers { dict set names [get_full_name $cell] 1 }
      puts $out [arrival_line "$scene $clock" [get_pins -of_objects $registers -filter "is_clock"]]
      set at_ports [lmap pin $ports { expr {[dict exists $names [get_full_name [get_cells -of_objects $pin]]] ? $pin : [continue]} }]
      if {[llength $at_ports]} { puts $out [arrival_line "$scene $clock link ports" $at_ports] }
    }
  }
  close $out
  set_scene func_slow
}

proc report_slack {file} {
  set out [open $file w]
  foreach scene [lmap item [get_scenes] { get_name $item }] {
    puts $out [format "%-12s setup WNS %8.3f TNS %10.3f   hold WNS %8.3f TNS %10.3f" $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  close $out
}

file mkdir $build/cts
report_tree $build/cts/tree.txt
report_clock_skew -scenes func_slow > $build/cts/skew.txt
report_clock_skew -hold -scenes func_fast >> $build/cts/skew.txt
report_clock_latency -scenes func_slow >> $build/cts/skew.txt
report_clock_latency -scenes func_fast >> $build/cts/skew.txt
report_slack $build/cts/slack_tree.txt

# setup in the functional mode, then hold at both corners with a margin
# The SRAM inputs missed hold at sign-off by up to 0.1 ns after a repair to the Liberty limit,
# so every end is repaired to that margin.
repair_timing -setup -setup_margin 0.05 -skip_pin_swap
repair_timing -hold -hold_margin 0.1

# hold in the test modes too, one mode at a time
# Setup is repaired in shift alone. Its reset bypass takes rst_n to every register of both
# domains within the 8 ns bound, through a tree that the functional mode times only from the
# synchronizers; the other test modes keep their setup as the constraints give it.
foreach mode {shift bist jtag} {
  add_mode $mode sdc/$mode.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
  if {$mode eq "shift"} { repair_timing -setup -setup_margin 0.05 -skip_pin_swap }
  repair_timing -hold -hold_margin 0.1
}
set_mode func

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_tree $build/cts/tree_repaired.txt
report_slack $build/cts/slack.txt
set paths $build/cts/paths.txt
report_checks -path_delay max -scenes func_slow -group_path_count 3 -fields {fanout cap slew} -digits 3 > $paths
report_checks -path_delay min -scenes func_fast -group_path_count 3 -fields {fanout cap slew} -digits 3 >> $paths
report_checks -path_delay min -scenes func_slow -group_path_count 2 -digits 3 >> $paths
report_design_area

# the reset and scan enable trees as the resets stage built them
check_trees $build/resets/trees.tsv

# clock arrival at the slow corner, at the registers behind clock gates and at the others
set block [ord::get_db_block]
set gated {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni {sg13g2_slgcp_1 sg13g2_lgcp_1}} continue
  foreach pin [dict keys [dict get [walk_tree [[$inst findITerm GCLK] getNet]] sinks]] { dict set gated $pin 1 }
}
set out [open $build/cts/gated.txt w]
set_scene func_slow
foreach clock {clk_core clk_link tck} {
  set free {}
  set behind {}
  foreach pin [get_pins -of_objects [all_registers -rise_clock $clock -cells] -filter "is_clock"] {
    if {[dict exists $gated [get_full_name $pin]]} { lappend behind $pin } else { lappend free $pin }
  }
  puts $out [arrival_line "func_slow $clock ungated" $free]
  if {[llength $behind]} {
    puts $out [arrival_line "func_slow $clock gated" $behind]
    puts $out [arrival_line "func_slow $clock all" [concat $free $behind]]
  }
}
close $out

# Reset trees: arrival at the reset pins from each reset source, and the worst recovery and
# removal slack of each clock's registers, at both corners. The scan enable is held in every
# mode, so its arrival is read in the functional mode with the TAP decodes free.
proc end_line {label paths} {
  set arrivals [lsort -real [lmap path $paths { get_property $path arrival }]]
  format "%-56s %6d  min %6.3f  max %6.3f  spread %6.3f  worst slack %6.3f" $label [llength $paths] \
    [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] \
    [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]]
}
set out [open $build/cts/resets.txt w]
dict for {name root} [tree_roots] {
  set tree [walk_tree $root]
  puts $out [format "%-11s depth %d, %d buffers, %d sinks" $name [dict get $tree depth] [dict size [dict get $tree buffers]] [dict size [dict get $tree sinks]]]
}
foreach scene {func_slow func_fast} {
  foreach {delay check} {max recovery min removal} {
    set by_source {}
    set by_clock {}
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -to [get_pins -hierarchical */RESET_B] \
        -group_path_count 100000 -endpoint_path_count 1] {
      set source [regsub {/[^/]*$} [get_full_name [get_property $path startpoint]] ""]
      set clock [get_property $path endpoint_clock]
      set clock [expr {$clock eq "" ? "unclocked" : [get_name $clock]}]
      dict lappend by_source "$source to $clock" $path
      dict lappend by_clock $clock $path
    }
    dict for {source paths} $by_source { puts $out [end_line "$scene $check $source" $paths] }
    dict for {clock paths} $by_clock { puts $out [end_line "$scene $check $clock" $paths] }
  }
}
set decodes [get_pins {u_core.u_tap.sel_scan*/Q u_core.u_tap.sel_extest*/Q}]
unset_case_analysis $decodes
set arrivals {}
foreach path [find_timing_paths -path_delay max -scenes func_slow -from [get_ports lnk_rx_sop] -to [get_pins -hierarchical */SCE] \
    -group_path_count 100000 -endpoint_path_count 1] {
  set flop [$block findInst [regsub {/SCE$} [get_full_name [get_property $path endpoint]] ""]]
  if {[string match sg13g2_sdf* [[$flop getMaster] getName]]} {
    dict lappend arrivals [get_name [get_property $path endpoint_clock]] [get_property $path arrival]
  }
}
dict for {clock values} $arrivals {
  set values [lsort -real $values]
  puts $out [format "%-44s %6d  min %6.3f  max %6.3f  spread %6.3f" "func_slow scan_en lnk_rx_sop to $clock" [llength $values] \
    [lindex $values 0] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
}
set_case_analysis 0 $decodes
close $out

write_db $build/cts/dfe_chip.odb
