# antenna diodes at the core-side inputs of the pads
# The I/O LEF gives these pins no gate area, so no antenna check counts the pad's input gate
# and repair puts nothing on their nets. Each gets its own diode in the core row nearest the pin.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set core [$block getCoreArea]
set diode_width [$diode_master getWidth]
set diode_height [$diode_master getHeight]

set diodes {}
foreach pad [$block getInsts] {
  if {![string match sg13g2_IOPad* [[$pad getMaster] getName]]} continue
  foreach iterm [$pad getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$pin eq "pad" || ![$iterm isInputSignal] || $net eq "NULL" || [[$iterm getMTerm] hasDefaultAntennaModel]} continue
    set name u_diode_[$pad getName]_$pin
    set diode [odb::dbInst_create $block $diode_master $name]
    set box [$iterm getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - $diode_width)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $diode_height)}]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    add_global_connection -net [$net getName] -inst_pattern "^${name}\$" -pin_pattern {^A$}
    lappend diodes $diode
  }
}
if {![llength $diodes]} { error "no core-side pad input found" }
global_connect

# every diode on its pad's net
foreach diode $diodes {
  set net [[$diode findITerm A] getNet]
  if {$net eq "NULL"} { error "[$diode getName] is on no net" }
  puts [format "%-44s %s" [$diode getName] [$net getName]]
}
puts "pad diodes: [llength $diodes]"

detailed_placement
check_placement -verbose
