set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set table_file $::env(POWER_TABLE)
file delete -force $table_file

# typical libraries
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_typ_1p20V_25C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_typ_1p20V_25C.lib

# layout and parasitics
if {[file extension $::env(POWER_DB)] eq ".def"} {
  source flow/lefs.tcl
  read_def $::env(POWER_DB)

  # The router's DEF keeps the brackets of flattened names bare, where the sign-off database
  # and its parasitics escape them, so the names take the database's form.
  set block [ord::get_db_block]
  foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[string first "\[" $name] >= 0 && [string first "\\" $name] < 0 && [$block findBTerm $name] eq "NULL"} {
      $object rename [string map {"\[" "\\\[" "\]" "\\\]"} $name]
    }
  }
} else {
  read_db $::env(POWER_DB)
}
read_spef $::env(POWER_SPEF)
read_sdc sdc/func.sdc
set_propagated_clock [all_clocks]

# Parasitics whose names miss the database's leave nets without wires and lower the power
# quietly, as a DEF with bare brackets against a SPEF of the signoff database does, so a run
# stops on more than 1% of the nets partly annotated. The ports and the pads' outer pins have
# no parasitics.
sta::redirect_string_begin
report_parasitic_annotation
set text [sta::redirect_string_end]
puts $text
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated_drivers] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial_drivers]} {
  puts "ERROR: the parasitics annotation report was not understood"
  exit 1
}
set nets [llength [get_nets *]]
if {$partial_drivers > 0.01 * $nets || $unannotated_drivers > 0.05 * $nets} {
  puts "ERROR: $unannotated_drivers drivers without parasitics and $partial_drivers in part, of $nets nets"
  exit 1
}

# A name from the simulator and one from the database differ only in their escapes, so both
# are compared without backslashes.
proc plain {name} { string map {\\ {}} $name }

# activity: each net's toggle count and time at 1 over the window, on every pin of the net
set activity_file [open $::env(POWER_ACTIVITY)]
gets $activity_file line
if {[lindex $line 0] ne "duration_ps" || ![string is integer -strict [lindex $line 1]] || [lindex $line 1] <= 0} {
  puts "ERROR: $::env(POWER_ACTIVITY) does not start with its duration"
  exit 1
}
set duration_ps [lindex $line 1]
while {[gets $activity_file line] >= 0} {
  lassign $line name toggles high
  set activity($name) [list $toggles $high]
}
close $activity_file

set leaf_pins 0
set annotated_pins 0
foreach net [get_nets *] {
  set pins [get_pins -quiet -of_objects $net]
  incr leaf_pins [llength $pins]
  set key [plain [get_full_name $net]]
  if {![info exists activity($key)] || [llength $pins] == 0} {
    continue
  }
  lassign $activity($key) toggles high
  set_power_activity -pins $pins -density [expr {$toggles * 1000.0 / $duration_ps}] -duty [expr {double($high) / $duration_ps}]
  incr annotated_pins [llength $pins]
}
report_activity_annotation
puts "annotated pins $annotated_pins of $leaf_pins leaf pins with a net"
if {$annotated_pins < 0.95 * $leaf_pins} {
  puts "ERROR: $annotated_pins of $leaf_pins leaf pins annotated, under 95%"
  exit 1
}

# instances whose outputs all drive clock nets belong to the clock network, as in report_power
set clock_nets {}
set clock_drivers {}
foreach net [sta::find_all_clk_nets] {
  dict set clock_nets [plain [$net getName]] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set clock_drivers [plain [[$iterm getInst] getName]] 1
    }
  }
}

set scene [sta::cmd_scene]
set design [sta::design_power $scene]
report_power
set table [open $table_file.part w]
puts $table "# annotated_pins $annotated_pins"
puts $table "# leaf_pins $leaf_pins"
puts $table "# design_total_w [lindex $design 3]"
puts $table "# duration_ps $duration_ps"
puts $table "# unannotated_drivers $unannotated_drivers"
puts $table "# partial_drivers $partial_drivers"
puts $table "instance\tmaster\tclock_out\tinternal_w\tswitching_w\tleakage_w"
set instances 0
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set clock_out 0
  if {[dict exists $clock_drivers [plain $name]]} {
    set clock_out 1
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction==output"] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || ![dict exists $clock_nets [plain [get_full_name $net]]]} {
        set clock_out 0
      }
    }
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage
  puts $table "$name\t[get_property $inst ref_name]\t$clock_out\t$internal\t$switching\t$leakage"
  incr instances
}
puts $table "# instances $instances"
puts $table "# end"
close $table
file rename -force $table_file.part $table_file
puts "power of $instances instances written to $table_file"
