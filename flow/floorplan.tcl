source flow/lefs.tcl
source flow/setup.tcl

read_verilog $::env(FLOW_NETLIST)
link_design dfe_chip
read_sdc $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])} }
proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# core size from the area after scan swap and hold repair
set scan_of {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2 sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2}
set tck_registers [lmap cell [all_registers -clock tck -cells] { get_full_name $cell }]
set cell_area 0.0
set macro_area 0.0
set flops 0
set scan_area 0.0
set macro_inputs 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  switch [$master getType] {
    CORE {
      set cell_area [expr {$cell_area + $area}]
      set name [$master getName]
      if {[dict exists $scan_of $name] && [$inst getName] ni $tck_registers} {
        incr flops
        set scan_area [expr {$scan_area + [master_area [dict get $scan_of $name]] - $area}]
      }
    }
    BLOCK {
      set macro_area [expr {$macro_area + $area}]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL"} continue
        set driver ""
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} { set driver [[[$other getInst] getMaster] getName] }
        }
        if {$driver ne "" && ![string match sg13g2_tie* $driver]} { incr macro_inputs }
      }
    }
  }
}

# Placement repair, the clock trees and hold repair added 131,600 um2 to the 1,236,000 um2 of
# cells after scan swap in the route trial (10.6%). With the clock gates of release 2.0, the
# planned reset and scan enable trees and the clock subtrees below the gates, the first full
# layout added 5.8% by the end of placement and 14.6% by the end, and an allowance of 11%
# ended at 53.1% utilization. With the receiver's parser gated and the gates opened in reset,
# 12% gave 49.9% placed and 53.08% final, over the layout check's 53.0%: the trees and repairs
# after placement add about 3.2 points. 14% gives about 49.3% placed and 52.5% final, inside
# the floorplan check's window for the placed design (48% to 53%) and the layout check's.
set growth 0.14
set added_area [expr {$growth * ($cell_area + $scan_area)}]
set placed_area [expr {$cell_area + $scan_area + $added_area}]
set utilization 0.52
set core_side [expr {sqrt(($placed_area + $macro_area) / $utilization)}]

# seal ring, bond pad, pad row and core ring room on each side of the core
set pad_width 80.0
set pad_row_start [expr {70.0 + 70.0}]
set pad_row_depth 180.0
set ring_room 35.0
set edge [expr {$pad_row_start + $pad_row_depth + $ring_room}]

# The specification's outline goal bounds the die. Where the core for 52% would not fit it, the
# largest core that does is taken, and utilization rises above 52% within the layout check's
# one point.
set limits [open signoff/dfe_chip.limits.toml]
set limits_text [read $limits]
close $limits
if {![regexp {figure = "die_area_um2"\s*\nmax = ([0-9.]+)} $limits_text -> die_area_max]} {
  error "no die_area_um2 goal in signoff/dfe_chip.limits.toml"
}
set die_max [expr {sqrt($die_area_max)}]
set core_max [expr {$die_max - 2 * $edge}]
set core_bound [expr {$core_side > $core_max}]
if {$core_bound} { set core_side $core_max }
set expected_utilization [expr {($placed_area + $macro_area) / ($core_side * $core_side)}]
if {$expected_utilization > 0.53} {
  error [format "the outline goal leaves a core of %.1f um, %.1f%% utilized" $core_side [expr {100 * $expected_utilization}]]
}

# rows of 3.78 um and sites of 0.48 um, rounded down where the outline binds
set site_width 0.48
set row_height 3.78
set round [expr {$core_bound ? "floor" : "ceil"}]
set rows [expr {int([tcl::mathfunc::$round [expr {$core_side / $row_height}]])}]
set sites [expr {int([tcl::mathfunc::$round [expr {$core_side / $site_width}]])}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

# die from the core and at least the pad-limited side, in steps of one pad pitch
set core_limited [expr {max($core_width, $core_height) + 2 * $edge}]

# the longest row keeps a filler of 1 um between neighbouring pads, so that no supply pads abut
source flow/pad_order.tcl
set longest_row [tcl::mathfunc::max {*}[lmap {row order} $pad_rows { llength $order }]]
set pad_limited [expr {2 * ($pad_row_start + $pad_row_depth) + $longest_row * $pad_width + ($longest_row - 1) * 1.0}]
set die [expr {$pad_width * ceil(max($core_limited, $pad_limited) / $pad_width - 1e-6)}]

set core_x [expr {round(($die - $core_width) / 2 / $site_width) * $site_width}]
set core_y [expr {round(($die - $core_height) / 2 / $row_height) * $row_height}]

set report [open $build/floorplan/core_size.txt w]
foreach {label value} [list \
    "standard-cell area after synthesis (um2)" [format %.0f $cell_area] \
    "scan flops" $flops \
    "scan swap area (um2)" [format %.0f $scan_area] \
    "driven macro inputs" $macro_inputs \
    "area allowed for repair, trees and hold (um2)" [format %.0f $added_area] \
    "standard-cell area to place (um2)" [format %.0f $placed_area] \
    "macro area (um2)" [format %.0f $macro_area] \
    "target utilization" $utilization \
    "core side for the outline goal (um)" [format %.1f $core_max] \
    "core side (um)" [format %.1f $core_side] \
    "expected utilization" [format %.3f $expected_utilization] \
    "core box (um)" [format "%.2f %.2f %.2f %.2f" $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]] \
    "rows x sites" "$rows x $sites" \
    "core-limited die side (um)" [format %.1f $core_limited] \
    "pad-limited die side (um)" [format %.1f $pad_limited] \
    "die side (um)" [format %.0f $die]] {
  puts $report [format "%-40s %s" $label $value]
}
close $report

# the core ring needs 30 um between the core box and the pad row
set ring_edge [expr {$pad_row_start + $pad_row_depth + 30.0}]
if {$core_x < $ring_edge || $core_y < $ring_edge || $core_x + $core_width > $die - $ring_edge || $core_y + $core_height > $die - $ring_edge} {
  error "core box of [format %.1f $core_side] um leaves no room for the core ring inside the pad ring"
}

initialize_floorplan -die_area [list 0 0 $die $die] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]] \
  -site CoreSite

# tracks on the cell grid for the lower metals
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

source flow/pads.tcl

write_db $build/floorplan/dfe_chip.odb
