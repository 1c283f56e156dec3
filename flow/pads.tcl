# pad order: west and east rows run south to north, north and south rows west to east;
# a dash is a gap that takes an equal share of the row's spare length
set rx_low  [lmap bit {0 1 2 3 4 5 6 7} { string cat "lnk_rx_data\[$bit\]" }]
set rx_high [lmap bit {8 9 10 11 12 13 14 15} { string cat "lnk_rx_data\[$bit\]" }]
set tx_low  [lmap bit {0 1 2 3 4 5 6 7} { string cat "lnk_tx_data\[$bit\]" }]
set tx_high [lmap bit {8 9 10 11 12 13 14 15} { string cat "lnk_tx_data\[$bit\]" }]

# west and east rows are full at 21 pads, so their gaps are empty in the 2,320 um die
set pad_rows [list \
  IO_WEST  [concat $rx_low - VDD VSS - $rx_high - lnk_rx_eop lnk_rx_sop lnk_rx_valid] \
  IO_EAST  [concat $tx_low - VDD VSS - $tx_high - lnk_tx_eop lnk_tx_sop lnk_tx_valid] \
  IO_NORTH {IOVDD IOVSS - trst_n - tck - tms - tdi - tdo - VDD - VSS - clk_core - clk_link - rst_n - IOVDD IOVSS - IOVDD IOVSS} \
  IO_SOUTH {IOVDD IOVSS - IOVDD IOVSS - VDD - VSS - VDD - VSS - IOVDD IOVSS}]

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

set pad_width 80
set row_start 320
set row_length [expr {$die - 2 * $row_start}]
set placed_pads {}
foreach {row order} $pad_rows {
  set pads [lsearch -all -inline -not -exact $order -]
  set gaps [expr {[llength $order] - [llength $pads]}]
  set spare [expr {$row_length - $pad_width * [llength $pads]}]
  if {$spare < 0 || ($spare > 0 && $gaps == 0)} { error "$row: [llength $pads] pads do not fill or fit the row" }
  set gap [expr {$gaps ? $spare / $gaps : 0}]
  set extra [expr {$gaps ? $spare - $gap * $gaps : 0}]
  set at $row_start
  set seen 0
  foreach token $order {
    if {$token eq "-"} {
      incr seen
      incr at [expr {$gap + ($seen == ($gaps + 1) / 2 ? $extra : 0)}]
      continue
    }
    set name [find_pad $token $row]
    lappend placed_pads $name
    place_pad -row $row -location $at $name
    incr at $pad_width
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
