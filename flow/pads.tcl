set supply_master {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss IOVDD sg13g2_IOPadIOVdd IOVSS sg13g2_IOPadIOVss}
set side_of {IO_WEST w IO_EAST e IO_NORTH n IO_SOUTH s}

# supply pads by instance name, preferring those named for their side; signal pads by their port
proc find_pad {token row} {
  global supply_master side_of placed_pads
  set block [ord::get_db_block]
  if {[dict exists $supply_master $token]} {
    set master [dict get $supply_master $token]
    set side [dict get $side_of $row]
    set free {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $master && [$inst getName] ni $placed_pads} { lappend free [$inst getName] }
    }
    set free [lsort -dictionary $free]
    set named [lsearch -all -inline -glob $free "*_${side}_*"]
    set name [lindex [concat $named $free] 0]
    if {$name eq ""} { error "no $master pad left for $row" }
    return $name
  }
  set port [$block findBTerm $token]
  if {$port eq "NULL"} { error "no port $token" }
  foreach iterm [[$port getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getType] eq "PAD" || [string match PAD* [[[$iterm getInst] getMaster] getType]]} {
      return [[$iterm getInst] getName]
    }
  }
  error "port $token has no pad"
}

# supply pins of cells, banks and pads
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
add_global_connection -net VDD -pin_pattern {^vdd$}
add_global_connection -net VSS -pin_pattern {^vss$}
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# the platform's pad views carry no corner site
make_fake_io_site -name pad_site -width 1 -height 180
make_fake_io_site -name corner_site -width 180 -height 180
make_io_sites -horizontal_site pad_site -vertical_site pad_site -corner_site corner_site -offset 140

# each row is cut into equal slots of whole micrometres, one pad in the middle of each,
# so the gaps between pads are equal and the fillers keep every pad apart from the next
set row_start [expr {$pad_row_start + $pad_row_depth}]
set row_length [expr {$die - 2 * $row_start}]
set placed_pads {}
foreach {row order} $pad_rows {
  set slot [expr {floor($row_length / [llength $order])}]
  if {$slot < $pad_width + 1.0} { error "$row: [llength $order] pads leave no filler between them in [format %.0f $row_length] um" }
  set at [expr {$row_start + floor(($row_length - [llength $order] * $slot + $slot - $pad_width) / 2)}]
  foreach token $order {
    set name [find_pad $token $row]
    lappend placed_pads $name
    place_pad -row $row -location $at $name
    set at [expr {$at + $slot}]
  }
}

# every pad of the netlist has a place
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]] && [$inst getName] ni $placed_pads} {
    error "pad [$inst getName] is not in the pad order"
  }
}

place_corners sg13g2_Corner
foreach row {IO_NORTH IO_SOUTH IO_WEST IO_EAST} {
  place_io_fill -row $row sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200
}
connect_by_abutment

# bond pads sit in the 70 um between the pad row and the seal ring
place_bondpad -bond bondpad_70x70 $placed_pads -offset {5.0 -70.0}
remove_io_rows
