source flow/setup.tcl
read_db $build/spares/dfe_chip.odb
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_IOPad*}

set block [ord::get_db_block]

# every endpoint has a constraint
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints -verbose }
if {[regexp {unconstrained endpoints} $unconstrained]} {
  puts $unconstrained
  error "the constraints leave endpoints unconstrained"
}

# every cell, macro and pad sits on both supplies
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating]} { error "[llength $floating] supply pins are unconnected, such as [lrange $floating 0 4]" }

# a root buffer at each clock pad, so that the boundary cell's observe tap shares the pad's
# output with one buffer and not with every clock pin of the unbuilt tree
foreach {clock observe} {clk_core u_core.u_bscan.u_clk_core_observe clk_link u_core.u_bscan.u_clk_link_observe} {
  set pad_net [[[$block findInst u_pad_n_$clock] findITerm p2c] getNet]
  set sinks {}
  foreach iterm [$pad_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne $observe} {
      lappend sinks "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  set root [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [get_pins $sinks] -buffer_name u_${clock}_root -net_name ${clock}_root]
  set_dont_touch $root
  puts "$clock: root buffer [get_full_name $root] drives [llength $sinks] pins"
}

global_placement -timing_driven -routability_driven -density 0.62

write_db $build/global/dfe_chip.odb
