# commands of the four tools, for the top Makefile
SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# synthesis: tools/synth.tcl reads these from the environment
# $(1) top, $(2) RTL files, $(3) SDC, $(4) output folder
synth_run = mkdir -p $(4)/reports $(4)/stages && \
	SYNTH_TOP=$(1) SYNTH_RTL="$(2)" SYNTH_SDC=$(3) SYNTH_NETLIST=$(4)/$(1).v \
	SYNTH_STAGES=$(4)/stages SYNTH_REPORTS=$(4)/reports SYNTH_THREADS=$(THREADS) \
	$(SYNTH_TOOL) --run-record $(4)/run.json tools/synth.tcl > $(4)/synth.log 2>&1 || \
	{ tail -30 $(4)/synth.log; exit 1; }

# The router's own tree builder trades skew for slack unless bounded, with an option that
# OpenROAD's builder lacks; flow/cts.tcl appends these to its clock_tree_synthesis.
export CTS_TOOL_ARGS := -max_skew 0.15

# the router: one OpenROAD Tcl stage, $(1) script, $(2) log; a constraint whose object is
# not found, or an exception left with nothing to act on, stops the stage too
pnr_run = $(PNR_TOOL) -threads $(THREADS) -no_init -exit -log $(2) $(1) > /dev/null 2>&1 || \
	{ tail -30 $(2); exit 1; }; \
	if grep -E '\[WARNING STA-0(36[0-9]|47[0-9])\]' $(2); then echo "$(2): a constraint matches nothing"; exit 1; fi

# equivalence of the flow's last netlist with the RTL, $(1) netlist, $(2) folder
# The checker refuses links and inputs in its own folder, so it runs in the real folder with
# its inputs one level below. trst_n is held low, which keeps the TAP in reset with BYPASS,
# so test_mode is 0, the scan muxes pass functional data and the boundary register stands
# still. The held value has to reach the TAP through the trst_n pad, which the checker treats
# as a box when it knows the pad from Liberty alone, so the input pad is given the kit's own
# Verilog model (p2c = pad) in both designs and in the synthesis stages that guide the search,
# and is taken out of the pad Liberty. The copy of the netlist leaves out the spare cells,
# which drive nothing, and the bond pads, which are layout only.
# The reference holds x where the RTL reads past the end of an array (the lag line, the seed
# ROM and the lane row stores), and synthesis gives such a read a value of its own, so the job
# takes an x of the reference as a don't-care. Where each x had to match every value, no
# relation between the registers was found and the check ran out of time without an answer.
KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
equiv_run = rm -rf $(2) && mkdir -p $(2)/in && \
	awk '/^ *bondpad_70x70 / { next } /^ *sg13g2_[a-z0-9_]+ u_spare_/ { skip = 1 } !skip { print } skip && /;$$/ { skip = 0 }' $(1) > $(2)/in/net.v && \
	cp -r $(BUILD)/synth/stages $(2)/in/stages && \
	cp $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(2)/in/cells.lib && \
	awk '/^ *cell *\( *"?sg13g2_IOPadIn"? *\)/ { skip = 1; depth = 0 } skip { opened = gsub(/\{/, "{"); closed = gsub(/\}/, "}"); depth += opened - closed; if (depth <= 0 && (opened || closed)) skip = 0; next } { print }' \
		$(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib > $(2)/in/pads.lib && \
	sed -e '/^\s*specify/,/^\s*endspecify/d' -e '/^\s*`/d' $(KIT_LIBS)/sg13g2_io/verilog/sg13g2_io.v | \
		awk '/^module sg13g2_IOPadIn /,/^endmodule/' > $(2)/in/pad_in.v && \
	grep -q 'assign p2c = pad;' $(2)/in/pad_in.v && ! grep -q 'cell *( *"\?sg13g2_IOPadIn"\? *)' $(2)/in/pads.lib && \
	for stage in $(2)/in/stages/*.v; do cat $(2)/in/pad_in.v >> $$stage; done && \
	cp $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib $(2)/in/bank.lib && \
	cp $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib $(2)/in/buffer.lib && \
	$(SYNTH_TOOL) ref --top $(TOP) --three-state \
		--lib $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
		--lib $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
		--lib $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
		--lib $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib \
		--findings $(2)/in/ref.findings -o $(2)/in/ref.v $(RTL) > $(2)/ref.log 2>&1 && \
	cp tools/equiv.yaml $(2)/job.yaml && \
	folder=$$(realpath $(2)) && cd $$folder && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1 || \
	{ tail -20 $$folder/equiv.log; exit 1; }

# simulation
sim_run = $(SIM_TOOL) sim
