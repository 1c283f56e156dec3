include = "signoff/dfe_chip.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/dfe_chip.v"
def = "build/flow/place/dfe_chip.def"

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

[[timing.port]]
name = ["tdo"]
output_ns = [0.0, 20.0]

# outside pins of the output pads carry the 10 pF board load, above their Liberty limit;
# the pads' tables reach 30 pF
[[timing.macro_pin]]
name = ["u_pad_e_lnk_tx_*/pad", "u_pad_n_tdo/pad"]
reason = "the 10 pF board load exceeds the pad's Liberty max_capacitance; its delay tables reach 30 pF"

# test_mode comes from the TAP's SCAN instruction and is low in functional mode, so the clock
# gates' test enables serve scan alone
[[inserted]]
hold = { "sg13g2_slgcp_1/SCE" = 0 }
reason = "clock gates are forced on only in scan mode; functional mode holds their test enable low"
