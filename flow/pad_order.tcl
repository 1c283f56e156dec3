# pad order: west and east rows run south to north, north and south rows west to east
proc bus_bits {bus first last} {
  set names {}
  for {set bit $first} {$bit <= $last} {incr bit} { lappend names "$bus\[$bit\]" }
  return $names
}

# I/O supply pairs stand among the link pads, one on the west and two on the east, so that
# every output is within five slots of an IOVDD and IOVSS pair
set pad_rows [list \
  IO_WEST  [concat [bus_bits lnk_rx_data 0 3] IOVDD IOVSS [bus_bits lnk_rx_data 4 7] VDD VSS \
             [bus_bits lnk_rx_data 8 15] lnk_rx_eop lnk_rx_sop lnk_rx_valid] \
  IO_EAST  [concat [bus_bits lnk_tx_data 0 4] IOVDD IOVSS [bus_bits lnk_tx_data 5 8] VDD VSS \
             [bus_bits lnk_tx_data 9 13] IOVDD IOVSS [bus_bits lnk_tx_data 14 15] lnk_tx_eop lnk_tx_sop lnk_tx_valid] \
  IO_NORTH {IOVDD IOVSS trst_n tck tms tdi tdo VDD VSS clk_core clk_link rst_n IOVDD IOVSS IOVDD IOVSS} \
  IO_SOUTH {VDD VSS VDD VSS}]
