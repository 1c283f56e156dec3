source flow/setup.tcl
read_db $build/floorplan/dfe_chip.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set site_width 0.48
set row_height 3.78

# macros by query: lane banks by their lane index, the coefficient buffer by name
set banks {}
set cir_buffers {}
set coef_buffer ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "RM_IHPSG13_1P_512x32_c2_bm_bist"} {
    if {![regexp {\\?\[(\d+)\\?\]} $name -> lane]} { error "bank $name has no lane index" }
    dict set banks $lane $name
  } elseif {$master eq "RM_IHPSG13_1P_512x16_c2_bm_bist"} {
    if {[string match -nocase *coef* $name]} { set coef_buffer $name } else { lappend cir_buffers $name }
  }
}
set cir_buffers [lsort -dictionary $cir_buffers]
# seven or eight lanes fill the four strips; with seven the east place of strip D stays empty
if {[dict size $banks] ni {7 8} || [llength $cir_buffers] != 2 || $coef_buffer eq ""} {
  error "expected 7 or 8 banks, 2 CIR buffers and a coefficient buffer: [dict keys $banks] / $cir_buffers / $coef_buffer"
}

set bank_width 416.64
set bank_height 191.34
set buffer_width 236.8
set channel 120.0
# the buffers stand as far from the array as the central channel is wide, for the routes past them
set buffer_gap 120.0

# four strips of two banks; channels share the height as 280 : 150 : 280, cut to fit
set lane_channel 280.0
set middle_channel 150.0
set stack [expr {4 * $bank_height + 2 * $lane_channel + $middle_channel}]
set room [expr {$core_y1 - $core_y0 - 60.0}]
if {$stack > $room} {
  set scale [expr {($room - 4 * $bank_height) / (2 * $lane_channel + $middle_channel)}]
  set lane_channel [expr {$lane_channel * $scale}]
  set middle_channel [expr {$middle_channel * $scale}]
  set stack $room
}
set bottom [expr {($core_y0 + $core_y1 - $stack) / 2}]
set strip_y [list \
  $bottom \
  [expr {$bottom + $bank_height + $lane_channel}] \
  [expr {$bottom + 2 * $bank_height + $lane_channel + $middle_channel}] \
  [expr {$bottom + 3 * $bank_height + 2 * $lane_channel + $middle_channel}]]

# strips A and C face up (MX), B and D face down (R0), so each bank's pins face its lanes
set strip_orient {MX R0 MX R0}
set centre_x [expr {($core_x0 + $core_x1) / 2}]
set column_x [list [expr {$centre_x - $channel / 2 - $bank_width}] [expr {$centre_x + $channel / 2}]]

proc snap {value origin pitch} { expr {$origin + round(($value - $origin) / $pitch) * $pitch} }

proc place_fixed {name x y orient} {
  global core_x0 core_y0 site_width row_height
  set x [snap $x $core_x0 $site_width]
  set y [snap $y $core_y0 $row_height]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  set inst [[ord::get_db_block] findInst $name]
  $inst setPlacementStatus FIRM
  puts [format "%-50s %9.2f %9.2f %s" $name $x $y $orient]
}

foreach lane [lsort -integer [dict keys $banks]] {
  set strip [expr {$lane / 2}]
  place_fixed [dict get $banks $lane] [lindex $column_x [expr {$lane % 2}]] [lindex $strip_y $strip] [lindex $strip_orient $strip]
}

# CIR buffers west of strips B and C and the coefficient buffer east of strip B, pins towards the middle channel
set buffer_gap [expr {min($buffer_gap, [lindex $column_x 0] - $core_x0 - $buffer_width - 20.0)}]
set west_x [expr {[lindex $column_x 0] - $buffer_gap - $buffer_width}]
set east_x [expr {[lindex $column_x 1] + $bank_width + $buffer_gap}]
place_fixed [lindex $cir_buffers 0] $west_x [lindex $strip_y 1] MX
place_fixed [lindex $cir_buffers 1] $west_x [lindex $strip_y 2] R0
place_fixed $coef_buffer $east_x [lindex $strip_y 1] MX

# every macro upright or mirrored about x, inside the core, on the grid and apart from the others
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MX}} { error "$name is placed [$inst getOrient]" }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "$name lies outside the core"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} { error "$name is off the manufacturing grid" }
  foreach {other x0 y0 x1 y1} $boxes {
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} { error "$name overlaps $other" }
  }
  lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# no rows within 10 um of a macro
cut_rows -halo_width_x 10 -halo_width_y 10

# the central channel is kept for the buses that cross the strips
foreach y $strip_y {
  create_blockage -region [list [expr {$centre_x - $channel / 2}] [snap $y $core_y0 $row_height] \
    [expr {$centre_x + $channel / 2}] [expr {[snap $y $core_y0 $row_height] + $bank_height}]] -max_density 30
}

write_db $build/macros/dfe_chip.odb
