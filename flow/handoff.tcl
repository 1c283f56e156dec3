# hand-off views of the final layout: HANDOFF_CORNER is slow, typ or fast for that corner's timing
# view and parasitics, or "layout" for the abstract and the netlists
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set build $::env(FLOW_BUILD)
set corner $::env(HANDOFF_CORNER)
set parasitics $::env(HANDOFF_PARASITICS)
set out [expr {[info exists ::env(HANDOFF_VIEWS)] ? $::env(HANDOFF_VIEWS) : "$build/handoff"}]
file mkdir $out

set corners {
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
if {$corner ne "layout" && ![dict exists $corners $corner]} { error "unknown corner $corner" }

# abstract and netlists
if {$corner eq "layout"} {
  read_db $build/finish/dfe_chip_signoff.odb
  set block [ord::get_db_block]

  # cells with supply pins alone: fill, decap, I/O fillers and corners
  set physical {}
  foreach master [lsort -unique [lmap inst [$block getInsts] { $inst getMaster }]] {
    set signals 0
    foreach pin [$master getMTerms] { incr signals [expr {[$pin getSigType] ni {POWER GROUND}}] }
    if {!$signals} { lappend physical [$master getName] }
  }
  puts "cells without signal pins: [lsort $physical]"

  write_abstract_lef $out/dfe_chip.lef
  write_verilog -remove_cells $physical $out/dfe_chip.v
  write_verilog -include_pwr_gnd $out/dfe_chip_power.v
  # The LVS compares the extracted GDS with this same netlist: supply pins in, and the cells
  # without signal pins left out, since they join supplies only.
  write_verilog -include_pwr_gnd -remove_cells $physical $out/dfe_chip_lvs.v
  exit
}

# timing view and parasitics of one corner
# One corner a session: with several corners loaded, a view written for the fast corner took
# the slow corner's delays.
lassign [dict get $corners $corner] cells pads srams
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pads.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_$srams.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_$srams.lib
read_db $build/finish/dfe_chip_signoff.odb

# The view is characterized from the functional constraints without the board's drivers and
# loads: a driving cell on the clock ports would be counted into every arc of the view, and the
# user's own drivers and loads come on top of its tables.
set sdc $out/func_$corner.sdc
set channel [open sdc/func.sdc]
set text [read $channel]
close $channel
set channel [open $sdc w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_(driving_cell|load)\s} $line]} { puts $channel $line }
}
close $channel
read_sdc $sdc
set_propagated_clock [all_clocks]

# the sign-off command's parasitics of this corner, extracted with its RC
set spef $parasitics/$cells.spef
if {![file readable $spef]} { error "no parasitics at $spef" }
read_spef $spef
file copy -force $spef $out/dfe_chip_$corner.spef

write_timing_model -library_name dfe_chip_$corner -cell_name dfe_chip $out/dfe_chip_$corner.lib
file delete $sdc
