# pad order: west and east rows run south to north, north and south rows west to east
set rx_low  [lmap bit {0 1 2 3 4 5 6 7} { string cat "lnk_rx_data\[$bit\]" }]
set rx_high [lmap bit {8 9 10 11 12 13 14 15} { string cat "lnk_rx_data\[$bit\]" }]
set tx_low  [lmap bit {0 1 2 3 4 5 6 7} { string cat "lnk_tx_data\[$bit\]" }]
set tx_high [lmap bit {8 9 10 11 12 13 14 15} { string cat "lnk_tx_data\[$bit\]" }]

set pad_rows [list \
  IO_WEST  [concat $rx_low VDD VSS $rx_high lnk_rx_eop lnk_rx_sop lnk_rx_valid] \
  IO_EAST  [concat $tx_low VDD VSS $tx_high lnk_tx_eop lnk_tx_sop lnk_tx_valid] \
  IO_NORTH {IOVDD IOVSS trst_n tck tms tdi tdo VDD VSS clk_core clk_link rst_n IOVDD IOVSS IOVDD IOVSS} \
  IO_SOUTH {IOVDD IOVSS IOVDD IOVSS VDD VSS VDD VSS IOVDD IOVSS}]
