include = "signoff/dfe_chip.limits.toml"
design = "design.json"

# the mutant check's proofs of its survivors end undecided on this design; every time-out of
# the command is four times longer, which only a step that hangs reaches, so CI keeps its time
patience = 4

[files]
synth = "build/flow/synth/dfe_chip.v"
odb = "build/flow/finish/dfe_chip_signoff.odb"
gds = "build/flow/gds/dfe_chip.gds"

# power at the feedback convolution, the workload's peak, at least 20% below release 1.1's
# 131.5 mW in the same window, with the solve's figures of releases 1.0 and 1.1 unchanged
[[goal]]
figure = "power_mw"
max = 105.2

[[goal]]
figure = "bench_solve_cycles"
min = 31021
max = 31021

[[goal]]
figure = "bench_coef_latency"
min = 13312
max = 13312

# pad views at each corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["sdc/bist.sdc"]

[[mode]]
name = "jtag"
sdc = ["sdc/jtag.sdc"]

# drivers of every input: the board's, modelled as a strong kit buffer
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"

# link budgets hold in every mode that runs the functional clocks
[[timing.port]]
name = ["lnk_rx_*"]
modes = ["shift", "bist", "jtag"]
input_ns = [2.0, 10.0]

[[timing.port]]
name = ["lnk_tx_*"]
modes = ["shift", "bist"]
output_ns = [0.0, 11.2]

# in EXTEST the link outputs come from the boundary register on tck
[[timing.port]]
name = ["lnk_tx_*"]
modes = ["jtag"]
output_ns = [0.0, 20.0]

# JTAG at 10 MHz: inputs settle within the first 60 ns, tdo is read on the next rising edge
[[timing.port]]
name = ["tms", "tdi"]
input_ns = [50.0, 60.0]

# tdo drives a JTAG line with one receiver (integration notes, Output loads)
[[timing.port]]
name = ["tdo"]
output_ns = [0.0, 20.0]
load_ff = 8000.0

# outside pins of the output pads carry the board loads, above their Liberty limit; the link
# pads' tables reach 15 pF and the tdo pad's 10 pF
[[timing.macro_pin]]
name = ["u_pad_e_lnk_tx_*/pad", "u_pad_n_tdo/pad"]
reason = "the board load (10 pF on the link outputs, 8 pF on tdo) exceeds the pad's Liberty max_capacitance; its delay tables cover it"

# scan flops and chains are added in the layout; functional mode holds their scan enable and the
# select of the scan output multiplexers low, so the chains stand aside
[[inserted]]
hold = { "sg13g2_sdfrbpq_1/SCE" = 0, "sg13g2_sdfrbpq_2/SCE" = 0, "u_core.u_test_ctrl.g_scan_port*.u_scan_out_mux/S" = 0 }
stage = "layout"
reason = "scan swap and chain stitching follow synthesis; test_mode and scan_en are low outside the SCAN instruction"

# test_mode comes from the TAP's SCAN instruction and is low in functional mode, so the clock
# gates' test enables serve scan alone
[[inserted]]
hold = { "sg13g2_slgcp_1/SCE" = 0 }
reason = "clock gates are forced on only in scan mode; functional mode holds their test enable low"

# crossings between the three clocks and from the asynchronous pins
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_lnk_rx.u_fifo.wr_gray", "u_core.u_lnk_rx.u_fifo.rd_gray", "u_core.u_lnk_tx.u_fifo.wr_gray", "u_core.u_lnk_tx.u_fifo.rd_gray"]
reason = "Gray-coded pointers of the two link FIFOs, one bit changing at a time, each into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_lnk_tx.late_toggle", "u_core.u_mbist.abort", "u_core.u_tap.sel_mbist", "u_core.u_test_ctrl.view_request", "u_core.u_test_ctrl.view_ack"]
reason = "single-bit levels and toggles held for several cycles of the receiving clock: the late flag, the BIST abort, the MBIST decode and the view request and acknowledge"

# the acknowledge takes a third stage before the tck load, behind the core reset flag
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_test_ctrl.view_ack"]
stages = 3
reason = "the view acknowledge passes three tck stages, one more than the core reset flag, so that the flag always stops a load that follows the reset"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_lnk_rx.u_fifo.storage", "u_core.u_lnk_tx.u_fifo.storage"]
reason = "FIFO words, read only once the synchronized write pointer shows them"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_test_ctrl.view_hold"]
to = ["u_core.u_test_ctrl.view_tck"]
reason = "the held view changes only with the acknowledge, and tck loads it once the acknowledge has passed its three stages, with the core out of reset"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_rst_core.stage1", "u_core.u_rst_core.stage2", "u_core.u_rst_link.stage1", "u_core.u_rst_link.stage2"]
reason = "rst_n is asserted at once and released through a two-flop reset synchronizer in each functional domain"

[[crossing]]
scheme = "reset"
from = ["u_core.u_rst_core.stage2"]
to = ["u_core.u_test_ctrl.u_ready_sync.stage1"]
reason = "the core reset, asserted at once by rst_n and released on clk_core, enters tck through a two-flop synchronizer reset by trst_n, and stops the view loads while the core is in reset"

[[crossing]]
scheme = "reset"
from = ["u_core.u_rst_core.stage2"]
reason = "the core's reset also resets the link domain, through the link domain's own reset synchronizer"

# scan bypasses the reset synchronizers; a netlist without its chains is searched in shift too
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan, test_mode bypasses the reset synchronizers, so rst_n reaches every reset pin straight from the pin, under the control of the tester"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "the IEEE 1149.1 test reset clears the TAP asynchronously; the tester releases it with tms high, which keeps the TAP in Test-Logic-Reset on the next tck edge"

[[crossing]]
scheme = "other"
from = ["clk_core", "clk_link", "lnk_rx_data", "lnk_rx_eop", "lnk_rx_sop", "lnk_rx_valid", "rst_n", "u_core.u_lnk_tx.tx_data", "u_core.u_lnk_tx.tx_eop", "u_core.u_lnk_tx.tx_sop", "u_core.u_lnk_tx.tx_valid"]
to = ["u_core.u_bscan.cells"]
reason = "boundary captures: SAMPLE takes the pins and the transmitter's registers at any phase of tck, as IEEE 1149.1 allows, and the result is only shifted out"
