# gate-level simulations of the flow's netlist, for the top Makefile
GATE_NETLIST ?= $(BUILD)/route/$(TOP).v
GATE_CHAINS ?= $(BUILD)/stitch/chains.txt
GATE_BUILD ?= build/gatesim
GATE_TB ?= tb
GATE_RTL ?= $(RTL)
GATE_BENCH_TESTS ?= mbist
GATE_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
GATE_RESET_CASES := both trst_held trst_pulsed

.PHONY: bench-lanes gate-sims gate-scan gate-reset gate-mbist gate-faults gate-scan-fault gate-reset-fault gate-mbist-fault gate-mbist-every-fault

# The kit's cell, pad and SRAM models run without their specify blocks, in four states, so
# every flop and memory word starts unknown. Zero delays were seen to shift every chain intact
# through the clock trees, so Q needs no delay of its own here.
GATE_MODELS := +define+FUNCTIONAL -nospecify +incdir+$(GATE_TB) \
	$(GATE_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(GATE_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(GATE_KIT)/sg13g2_io/verilog/sg13g2_io.v \
	$(GATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
GATE_SRAMS := $(GATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
	$(GATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v

# copy of the netlist, $(1) output; the bond pads are layout only and have no model
gate_netlist = mkdir -p $(dir $(1)) && test -s $(GATE_NETLIST) && \
	awk '/^ *bondpad_70x70 / { next } { print }' $(GATE_NETLIST) > $(1)

# plusargs of the chain list, $(1) output; a line that does not parse stops the run
gate_chain_args = awk 'NF == 5 && $$1 ~ /^[0-9]+$$/ && $$1 < 16 && $$3 ~ /^[0-9]+$$/ { \
		printf "+chain_length_%d=%d\n+chain_clock_%d=%s\n", $$1, $$3, $$1, $$2; next } \
	{ print FILENAME ": line " NR " not understood: " $$0 > "/dev/stderr"; bad = 1 } \
	END { exit bad || NR == 0 }' $(GATE_CHAINS) > $(1)

# one run, $(1) log, $(2) top, $(3) sources and plusargs, $(4) pattern of the passing line
gate_sim = { start=$$(date +%s.%N); \
	$(SIM_TOOL) sim $(GATE_MODELS) $(3) --top $(2) --threads $(THREADS) --build-threads $(THREADS) --seed 1 \
		> $(1) 2>&1; status=$$?; \
	cat $(1); \
	echo "$(1): exit $$status, $$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.1f", end - start }') s"; \
	test $$status -eq 0 && grep -q -E '$(4)' $(1); }

GATE_PASS := ^[1-9][0-9]* passed, 0 failed$$

# The chip bench's nf2 run on the RTL at the other lane counts that the specification allows.
# The bench takes LANES as a top parameter, and a second top sets the chip's own by defparam,
# so that the bench's source never overrides a parameter of the design.
BENCH_LANES := 8 9

bench-lanes:
	@rm -rf build/bench-lanes && mkdir -p build/bench-lanes
	@failed=0; for lanes in $(BENCH_LANES); do \
		printf 'module lanes_override;\n  defparam dfe_chip_tb.dut.LANES = %d;\nendmodule\n' $$lanes \
			> build/bench-lanes/lanes$$lanes.sv; \
		$(call gate_sim,build/bench-lanes/nf2_lanes$$lanes.log,dfe_chip_tb --top lanes_override,--timescale 1ns/1ps \
			$(GATE_SRAMS) $(RTL) tb/dfe_chip_tb.sv build/bench-lanes/lanes$$lanes.sv -GLANES=$$lanes +test=nf2 \
			+period_ns=8.447,^BENCH PASS$$) || failed=1; \
		grep -h 'drain sweep' build/bench-lanes/nf2_lanes$$lanes.log; \
	done; exit $$failed

gate-sims: gate-scan gate-reset gate-mbist

# shift through every chain at once
gate-scan:
	@rm -rf $(GATE_BUILD)/scan
	@$(call gate_netlist,$(GATE_BUILD)/scan/$(TOP).v)
	@$(call gate_chain_args,$(GATE_BUILD)/scan/chains.f)
	@$(call gate_sim,$(GATE_BUILD)/scan/scan.log,scan_shift_tb,$(GATE_SRAMS) $(GATE_BUILD)/scan/$(TOP).v \
		$(GATE_TB)/gate/scan_shift_tb.sv -f $(GATE_BUILD)/scan/chains.f,$(GATE_PASS))

# outputs known after reset, on the netlist and on the RTL
gate-reset:
	@rm -rf $(GATE_BUILD)/reset
	@$(call gate_netlist,$(GATE_BUILD)/reset/$(TOP).v)
	@failed=0; for design in netlist rtl; do for reset in $(GATE_RESET_CASES); do \
		if [ $$design = netlist ]; then sources="$(GATE_BUILD)/reset/$(TOP).v"; else sources="$(GATE_RTL)"; fi; \
		$(call gate_sim,$(GATE_BUILD)/reset/$${design}_$$reset.log,reset_x_tb,$(GATE_SRAMS) $$sources \
			$(GATE_TB)/gate/reset_x_tb.sv +reset_case=$$reset,$(GATE_PASS)) || failed=1; \
	done; done; exit $$failed

# memory BIST through the TAP: the short run, then the testbench's own MBIST test, on a netlist
# with the seven lane banks, two CIR buffers and the coefficient buffer
GATE_MACROS := 10

gate-mbist:
	@rm -rf $(GATE_BUILD)/mbist
	@$(call gate_netlist,$(GATE_BUILD)/mbist/$(TOP).v)
	@macros=$$(grep -c -E '^ *RM_IHPSG13_1P_512x(32|16)_c2_bm_bist ' $(GATE_BUILD)/mbist/$(TOP).v); \
	echo "$$macros macros in the final netlist"; test $$macros -eq $(GATE_MACROS)
	@$(call gate_sim,$(GATE_BUILD)/mbist/mbist.log,mbist_tb,$(GATE_SRAMS) $(GATE_BUILD)/mbist/$(TOP).v \
		$(GATE_TB)/gate/mbist_tb.sv,$(GATE_PASS))
	@failed=0; for test in $(GATE_BENCH_TESTS); do \
		$(call gate_sim,$(GATE_BUILD)/mbist/bench_$$test.log,dfe_chip_tb,$(GATE_SRAMS) $(GATE_BUILD)/mbist/$(TOP).v \
			$(GATE_TB)/dfe_chip_tb.sv +test=$$test,^BENCH PASS$$) || failed=1; \
	done; exit $$failed

# each check on a copy with one fault; such a target passes only when the check fails there,
# and for the reason that the fault gives
gate-faults: gate-scan-fault gate-reset-fault gate-mbist-fault gate-mbist-every-fault

GATE_CUT_CHAIN := 3

gate-scan-fault:
	@rm -rf $(GATE_BUILD)/faults/scan
	@$(call gate_netlist,$(GATE_BUILD)/faults/scan/routed.v)
	@$(call gate_chain_args,$(GATE_BUILD)/faults/scan/chains.f)
	@python3 scripts/netlist_fault.py $(GATE_BUILD)/faults/scan/routed.v $(GATE_BUILD)/faults/scan/$(TOP).v \
		cut-chain $(GATE_CHAINS) $(GATE_CUT_CHAIN)
	@if $(call gate_sim,$(GATE_BUILD)/faults/scan/scan.log,scan_shift_tb,$(GATE_SRAMS) \
		$(GATE_BUILD)/faults/scan/$(TOP).v $(GATE_TB)/gate/scan_shift_tb.sv -f $(GATE_BUILD)/faults/scan/chains.f,$(GATE_PASS)); \
	then echo "scan check passed on a cut chain"; exit 1; fi; \
	grep -q -E '^chain +$(GATE_CUT_CHAIN) .*length +2 .*FAIL$$' $(GATE_BUILD)/faults/scan/scan.log && \
	grep -q -E '^[0-9]+ passed, 1 failed$$' $(GATE_BUILD)/faults/scan/scan.log && \
	echo "scan check failed on chain $(GATE_CUT_CHAIN) alone, as it must" || \
	{ echo "scan check failed, but not on chain $(GATE_CUT_CHAIN) alone"; exit 1; }

# The EXTEST select with its trst_n cut: held TAP reset and a stopped tck leave it unknown, and
# with it the output pads. A single flop of the link transmitter left out of reset is cleared
# by the running clocks, so it shows nothing at the pins.
GATE_CUT_RESET := u_core.u_tap.sel_extest$$_DFFE_NN0P_

gate-reset-fault:
	@rm -rf $(GATE_BUILD)/faults/reset
	@$(call gate_netlist,$(GATE_BUILD)/faults/reset/routed.v)
	@python3 scripts/netlist_fault.py $(GATE_BUILD)/faults/reset/routed.v $(GATE_BUILD)/faults/reset/$(TOP).v \
		tie '$(GATE_CUT_RESET)' RESET_B 1
	@if $(call gate_sim,$(GATE_BUILD)/faults/reset/reset.log,reset_x_tb,$(GATE_SRAMS) \
		$(GATE_BUILD)/faults/reset/$(TOP).v $(GATE_TB)/gate/reset_x_tb.sv +reset_case=trst_held,$(GATE_PASS)); \
	then echo "reset check passed with a flop left out of reset"; exit 1; fi; \
	grep -q 'ERROR: unknown link control' $(GATE_BUILD)/faults/reset/reset.log && \
	echo "reset check failed on the unknown link control, as it must" || \
	{ echo "reset check failed, but not on the link control"; exit 1; }

# one bit of every 512x16 macro stuck at 0: the two CIR buffers and the coefficient buffer
gate-mbist-fault:
	@rm -rf $(GATE_BUILD)/faults/mbist && mkdir -p $(GATE_BUILD)/faults/mbist
	@$(call gate_netlist,$(GATE_BUILD)/faults/mbist/$(TOP).v)
	@sed -e 's/\.A_DOUT(A_DOUT)/.A_DOUT(dout_model)/' \
		-e 's/^\( *input \[15:0\] A_BIST_BM;\)/\1\n    wire [15:0] dout_model;\n    assign A_DOUT = dout_model \& 16'"'"'hfff7;/' \
		$(GATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v > $(GATE_BUILD)/faults/mbist/sram_512x16.v && \
	test $$(grep -c 'dout_model' $(GATE_BUILD)/faults/mbist/sram_512x16.v) -eq 4
	@if $(call gate_sim,$(GATE_BUILD)/faults/mbist/mbist.log,mbist_tb, \
		$(GATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v $(GATE_BUILD)/faults/mbist/sram_512x16.v \
		$(GATE_BUILD)/faults/mbist/$(TOP).v $(GATE_TB)/gate/mbist_tb.sv,$(GATE_PASS)); \
	then echo "memory BIST passed with a stuck bit"; exit 1; fi; \
	grep -q 'MBIST result 1f00 ' $(GATE_BUILD)/faults/mbist/mbist.log && \
	echo "memory BIST reported the three 512x16 macros, as it must" || \
	{ echo "memory BIST failed, but not with result 1f00"; exit 1; }

# one bit of every macro stuck at 0: each of the ten must set its own fail bit, and bit 7 of the
# absent lane bank must stay clear
gate-mbist-every-fault:
	@rm -rf $(GATE_BUILD)/faults/mbist_every && mkdir -p $(GATE_BUILD)/faults/mbist_every
	@$(call gate_netlist,$(GATE_BUILD)/faults/mbist_every/$(TOP).v)
	@for width in 32 16; do \
		sed -e 's/\.A_DOUT(A_DOUT)/.A_DOUT(dout_model)/' \
			-e 's/^\( *input \['"$$((width - 1))"':0\] A_BIST_BM;\)/\1\n    wire ['"$$((width - 1))"':0] dout_model;\n    assign A_DOUT = dout_model \& ~'"$$width""'"'h8;/' \
			$(GATE_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x$${width}_c2_bm_bist.v > $(GATE_BUILD)/faults/mbist_every/sram_512x$$width.v && \
		test $$(grep -c 'dout_model' $(GATE_BUILD)/faults/mbist_every/sram_512x$$width.v) -eq 4 || exit 1; \
	done
	@if $(call gate_sim,$(GATE_BUILD)/faults/mbist_every/mbist.log,mbist_tb, \
		$(GATE_BUILD)/faults/mbist_every/sram_512x32.v $(GATE_BUILD)/faults/mbist_every/sram_512x16.v \
		$(GATE_BUILD)/faults/mbist_every/$(TOP).v $(GATE_TB)/gate/mbist_tb.sv,$(GATE_PASS)); \
	then echo "memory BIST passed with a stuck bit in every macro"; exit 1; fi; \
	grep -q 'MBIST result 1f7f ' $(GATE_BUILD)/faults/mbist_every/mbist.log && \
	echo "memory BIST reported each of the ten macros, as it must" || \
	{ echo "memory BIST failed, but not with result 1f7f"; exit 1; }

# The re-entry runs of release 1.1 on release 1.0, which lacks the fix: the chip testbench's
# mbist_reentry on the 1.0 RTL and the gate-level memory BIST run on the 1.0 netlist must
# both fail, and on the re-entry, while the single run before it still passes.
ECO_OLD_NETLIST ?= $(BUILD)/finish/$(TOP).v
ECO_OLD_RTL ?= $(RTL)

eco-reentry-on-1v0:
	@rm -rf $(GATE_BUILD)/reentry_1v0
	@mkdir -p $(GATE_BUILD)/reentry_1v0
	@if $(call gate_sim,$(GATE_BUILD)/reentry_1v0/bench.log,dfe_chip_tb,--timescale 1ns/1ps $(GATE_SRAMS) $(ECO_OLD_RTL) \
		$(GATE_TB)/dfe_chip_tb.sv +test=mbist_reentry,^BENCH PASS$$); \
	then echo "mbist_reentry passed on the 1.0 RTL"; exit 1; fi; \
	grep -q -E '^BENCH FAIL: [0-9]+ errors in test mbist_reentry' $(GATE_BUILD)/reentry_1v0/bench.log && \
	echo "mbist_reentry failed on the 1.0 RTL, as it must" || { echo "mbist_reentry did not end in its own failure"; exit 1; }
	@awk '/^ *bondpad_70x70 / { next } { print }' $(ECO_OLD_NETLIST) > $(GATE_BUILD)/reentry_1v0/$(TOP).v
	@if $(call gate_sim,$(GATE_BUILD)/reentry_1v0/mbist.log,mbist_tb,$(GATE_SRAMS) $(GATE_BUILD)/reentry_1v0/$(TOP).v \
		$(GATE_TB)/gate/mbist_tb.sv,$(GATE_PASS)); \
	then echo "the gate-level re-entry run passed on the 1.0 netlist"; exit 1; fi; \
	grep -q -E '^1 passed, 1 failed$$' $(GATE_BUILD)/reentry_1v0/mbist.log && grep -q 're-entry: capture' $(GATE_BUILD)/reentry_1v0/mbist.log && \
	echo "the gate-level re-entry run failed on the 1.0 netlist, as it must" || { echo "the gate-level run did not fail on the re-entry alone"; exit 1; }

# The chip testbench's workload test with the power harness as a second top, for power by
# phase; $(1) log, $(2) design sources, $(3) harness and its plusargs, $(4) threads, $(5) cache
# folder. A run that ends on its window closes without the bench's closing line, so the
# caller reads the log.
power_sim = $(SIM_TOOL) sim $(GATE_MODELS) $(GATE_SRAMS) $(2) $(GATE_TB)/dfe_chip_tb.sv $(3) \
	--top dfe_chip_tb --top power_harness --threads $(4) --build-threads $(4) --seed 1 --cache $(5) \
	+test=workload > $(1) 2>&1 || { tail -20 $(1); echo "$(1): the simulator failed"; exit 1; }

# toggle counts of every net under the bench's dut from $(2) ps to the end of the run, as SAIF in $(1)
power_activity = --activity $(1) --activity-scope dfe_chip_tb.dut --activity-from $(2)

# the same run on the RTL, whose state register the harness reads by its RTL name
power_sim_rtl = $(call power_sim,$(1),--timescale 1ns/1ps $(GATE_RTL) \
	+define+POWER_STATE=dfe_chip_tb.dut.u_core.u_solver.u_seq.state,$(2),$(3),$(4))
