# arete-dfe: synthesis and layout of dfe_chip
THREADS ?= 8
BUILD := build/flow
ECO := build/eco
TOP := dfe_chip

include tools/tools.mk

RTL := $(sort $(wildcard rtl/*.sv))
MODES := func shift bist jtag
SDC := $(addprefix sdc/,$(addsuffix .sdc,$(MODES)))
LAYOUT_COMMON := flow/lefs.tcl flow/setup.tcl tools/tools.mk

# gate-level simulations run on the final netlist
GATE_NETLIST := $(BUILD)/finish/$(TOP).v
include tools/sim.mk

export FLOW_BUILD := $(BUILD)
export FLOW_NETLIST := $(BUILD)/synth/$(TOP).v
export FLOW_SDC := sdc/func.sdc

.PHONY: area-conditions area-conditions-bad case-criterion case-criterion-bad worst-paths worst-paths-bad eco-tb-patch gating-benches power-phases power-phases-eco1 power-phases-bad trees-bad ci-layout ci-signoff-eco1-lock v1.0 v1.0-src eco-tb-check eco-tb-check-bad eco-picture signoff-early-eco1 ci-signoff-chip ci-signoff-eco1 eco-handoff eco eco-src eco-synth eco-check-layout eco-gate-sims eco-bench-1v0 xor-base xor-base-bad tools-present release handoff handoff-bad cell-table pinout pinout-bad bsdl bsdl-bad all synth floorplan place groute timing cts route finish gds check-layout check-layout-bad signoff signoff-early equiv check-floorplan picture chip-picture units-picture ci clean FORCE
.DELETE_ON_ERROR:

all: groute

# A stage runs again only when the content of its inputs changes: each stage has a
# file of input sums, which is rewritten only when a sum differs.
define stage_sums
$(BUILD)/$(1).sums: $(2) FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# synthesis
$(eval $(call stage_sums,synth,$(RTL) sdc/func.sdc tools/synth.tcl tools/tools.mk))
$(BUILD)/synth/$(TOP).v: $(BUILD)/synth.sums
	$(call synth_run,$(TOP),$(RTL),sdc/func.sdc,$(BUILD)/synth)

synth: $(BUILD)/synth/$(TOP).v

# layout stages, each from the database of the one before
LAYOUT_STAGES := floorplan macros scan pdn gplace stitch spares global gates resets place groute
floorplan_inputs := $(BUILD)/synth/$(TOP).v sdc/func.sdc flow/floorplan.tcl flow/pad_order.tcl flow/pads.tcl signoff/dfe_chip.limits.toml
macros_inputs := $(BUILD)/floorplan/$(TOP).odb flow/macros.tcl
scan_inputs := $(BUILD)/macros/$(TOP).odb flow/scan_swap.tcl
pdn_inputs := $(BUILD)/scan/$(TOP).odb flow/pdn.tcl
gplace_inputs := $(BUILD)/pdn/$(TOP).odb flow/gplace.tcl
stitch_inputs := $(BUILD)/gplace/$(TOP).odb flow/scan_stitch.tcl
spares_inputs := $(BUILD)/stitch/$(TOP).odb flow/spares.tcl
global_inputs := $(BUILD)/spares/$(TOP).odb flow/global.tcl sdc/func.sdc
gates_inputs := $(BUILD)/global/$(TOP).odb flow/gates.tcl flow/net_trees.tcl
resets_inputs := $(BUILD)/gates/$(TOP).odb flow/resets.tcl flow/net_trees.tcl sdc/func.sdc
place_inputs := $(BUILD)/resets/$(TOP).odb flow/place.tcl flow/net_trees.tcl sdc/func.sdc
groute_inputs := $(BUILD)/place/$(TOP).odb flow/groute.tcl

$(foreach stage,$(LAYOUT_STAGES),$(eval $(call stage_sums,$(stage),$($(stage)_inputs) $(LAYOUT_COMMON))))

$(BUILD)/%/$(TOP).odb: $(BUILD)/%.sums
	@mkdir -p $(@D)
	$(call pnr_run,flow/$(patsubst scan,scan_swap,$(patsubst stitch,scan_stitch,$*)).tcl,$(@D)/$*.log)

floorplan: $(BUILD)/pdn/$(TOP).odb
place: $(BUILD)/place/$(TOP).odb
groute: $(BUILD)/groute/$(TOP).odb

# the tree check stopping on a resized buffer, a moved reset pin and an added buffer
trees-bad: $(BUILD)/place/$(TOP).odb
	$(call pnr_run,scripts/trees_bad.tcl,$(BUILD)/place/trees_bad.log)
	@grep ': caught' $(BUILD)/place/trees_bad.log

# placed timing of each mode at the slow corner, ideal clocks
TIMING_MODES := func bist
timing: $(addprefix $(BUILD)/place/timing_,$(addsuffix .txt,$(TIMING_MODES)))

$(BUILD)/place/timing_%.txt: $(BUILD)/place/$(TOP).odb sdc/%.sdc flow/timing.tcl
	FLOW_MODE=$* $(call pnr_run,flow/timing.tcl,$(BUILD)/place/timing_$*.log)

# layout picture of the placed design: cell density, macros and pads
picture: $(BUILD)/place/$(TOP).odb flow/picture.py
	python3 flow/picture.py $(BUILD)/place/$(TOP).def $(BUILD)/place/placed.png 600

# picture of the final GDS: routing, power grid, pad ring and seal ring
chip-picture: $(BUILD)/gds/$(TOP).gds flow/gds_picture.py
	klayout -zz -r flow/gds_picture.py -rd gds_file=$< -rd png_file=doc/images/chip.png -rd width=800

# the final layout with its standard cells coloured by unit, the macros outlined and labelled
# and the pad ring plain; UNITS_DEF draws another build's final DEF
UNITS_DEF ?= $(BUILD)/finish/$(TOP).def
PYTHON_EXE ?= python3

units-picture: $(UNITS_DEF) flow/units_picture.py
	$(PYTHON_EXE) flow/units_picture.py $(UNITS_DEF) doc/images/units.png 800

$(BUILD)/finish/$(TOP).def: $(BUILD)/finish/$(TOP).odb ;

# floorplan and scan targets of the placed design
check-floorplan: $(BUILD)/place/$(TOP).odb
	$(call pnr_run,scripts/check_floorplan.tcl,$(BUILD)/place/check_floorplan.log)

# equivalence of the placed netlist with the RTL
equiv: $(BUILD)/place/$(TOP).odb
	$(call equiv_run,$(BUILD)/place/$(TOP).v,$(BUILD)/equiv)

# sign-off's early checks of the constraints on the placed layout
signoff-early: $(BUILD)/place/$(TOP).odb
	signoff run signoff/$(TOP).toml --early $(BUILD)/place/$(TOP).def

# the same early checks of release 1.1, whose layout CI does not build, on its synthesized netlist
signoff-early-eco1: $(ECO)/synth/$(TOP).v eco-src
	signoff run signoff/$(TOP)_eco1.toml --early $(ECO)/synth/$(TOP).v

# the installed tools that the build calls
tools-present:
	@missing=0; for tool in signoff $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL) openroad klayout verilator python3; do \
		command -v $$tool > /dev/null || { echo "missing tool: $$tool"; missing=1; }; \
	done; exit $$missing

# What CI runs on every landing, one step after the other, each stopping it on failure.
ci:
	$(MAKE) ci-signoff-chip
	$(MAKE) ci-layout

ci-layout:
	$(MAKE) case-criterion case-criterion-bad
	$(MAKE) bench-lanes
	$(MAKE) place
	$(MAKE) equiv
	$(MAKE) signoff-early
	$(MAKE) check-floorplan

# the quick checks of the chip
ci-signoff-chip:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants

# Release 1.1's level, the ECO of the 1.0 layout, which this layout no longer needs. Its
# targets stay for the commit named in the README and run neither in make signoff nor in CI.
ci-signoff-eco1:
	signoff run signoff/$(TOP)_eco1.toml --only lock,design,bench,coverage,mutants

ci-signoff-eco1-lock:
	signoff run signoff/$(TOP)_eco1.toml --only lock

# clock trees with setup and hold repair, then the routed layout
$(eval $(call stage_sums,cts,$(BUILD)/place/$(TOP).odb flow/cts.tcl flow/net_trees.tcl $(SDC) $(LAYOUT_COMMON)))
$(eval $(call stage_sums,route,$(BUILD)/cts/$(TOP).odb flow/route.tcl flow/pad_diodes.tcl flow/net_trees.tcl $(SDC) $(LAYOUT_COMMON)))

cts: $(BUILD)/cts/$(TOP).odb
route: $(BUILD)/route/$(TOP).odb

# nets that the exported layout's extraction reads open, routed again in a session of their own
$(eval $(call stage_sums,reroute,$(BUILD)/route/$(TOP).odb flow/reroute.tcl flow/reroute_opens.tcl flow/opens.tcl flow/spef_opens.py $(LAYOUT_COMMON)))

# filler cells, then the chip's GDS with pad ring, bond pads, seal ring and fill
$(eval $(call stage_sums,finish,$(BUILD)/reroute/$(TOP).odb flow/finish.tcl $(LAYOUT_COMMON)))

# the same layout written by OpenROAD itself, which sign-off reads
$(BUILD)/finish/$(TOP)_signoff.odb: $(BUILD)/finish/$(TOP).odb flow/export.tcl
	openroad -exit -no_init -log $(BUILD)/finish/export.log flow/export.tcl > /dev/null 2>&1 || \
		{ tail -20 $(BUILD)/finish/export.log; exit 1; }

finish: $(BUILD)/finish/$(TOP)_signoff.odb

# the GDS: every cell's layout from the kit, then the seal ring and fill in the top cell
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
GDS_LEFS := $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(PLATFORM)/lef/sg13g2_io.lef \
	$(PLATFORM)/lef/bondpad_70x70.lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef \
	$(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef
GDS_LIBRARIES := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_io/gds/sg13g2_io.gds \
	$(PLATFORM)/gds/bondpad_70x70.gds $(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_512x32_c2_bm_bist.gds \
	$(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_512x16_c2_bm_bist.gds
KLAYOUT_KIT := KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout PDK=ihp-sg13g2 klayout -n sg13g2 -zz

$(eval $(call stage_sums,gds,$(BUILD)/finish/$(TOP).odb flow/gds.py flow/fill.py))

# $(1) DEF, $(2) GDS; KLayout exits with 0 where a script stops with a message, so each
# step's output is removed first and must exist after it
gds_run = mkdir -p $(dir $(2)) && rm -f $(dir $(2))merged.gds $(2) && \
	$(KLAYOUT_KIT) -r flow/gds.py -rd map_file=$(PLATFORM)/sg13g2.map -rd def_file=$(1) \
		-rd out_file=$(dir $(2))merged.gds -rd lefs="$(GDS_LEFS)" -rd gds_files="$(GDS_LIBRARIES)" > $(dir $(2))merge.log 2>&1 || \
		{ tail -20 $(dir $(2))merge.log; exit 1; }; \
	test -s $(dir $(2))merged.gds || { tail -20 $(dir $(2))merge.log; exit 1; }; \
	$(KLAYOUT_KIT) -r flow/fill.py -rd in_file=$(dir $(2))merged.gds -rd out_file=$(2) > $(dir $(2))fill.log 2>&1 || \
		{ tail -20 $(dir $(2))fill.log; exit 1; }; \
	test -s $(2) || { tail -20 $(dir $(2))fill.log; exit 1; }; \
	grep -v 'Box.destroy' $(dir $(2))fill.log | grep 'fill shapes'

$(BUILD)/gds/$(TOP).gds: $(BUILD)/gds.sums $(BUILD)/finish/$(TOP)_signoff.odb
	@$(call gds_run,$(BUILD)/finish/$(TOP).def,$@)

gds: $(BUILD)/gds/$(TOP).gds

# the specification's targets that sign-off does not measure, on the final layout
LAYOUT_DEF ?= $(BUILD)/finish/$(TOP).def

CHECK_DIR ?= build/checks

# $(1) DEF, $(2) folder of the reports
layout_check = mkdir -p $(2) && \
	CHECK_LAYOUT=$(1) CHECK_WORK=$(2) openroad -threads 4 -exit -no_init -log $(2)/check_layout.log scripts/check_layout.tcl

check-layout: $(BUILD)/finish/$(TOP).odb
	$(call layout_check,$(LAYOUT_DEF),$(CHECK_DIR))

# the whole chip from the RTL to GDS, then sign-off in every mode at every corner and the
# project's own checks; each part runs whatever the one before gave, and any failure fails it
SIGNOFF_FLAGS ?=

signoff: $(BUILD)/gds/$(TOP).gds $(BUILD)/finish/$(TOP)_signoff.odb
	@status=0; \
	signoff run signoff/$(TOP).toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory check-layout || status=1; \
	$(MAKE) --no-print-directory gate-sims THREADS=4 || status=1; \
	$(MAKE) --no-print-directory gating-benches || status=1; \
	$(MAKE) --no-print-directory power-phases || status=1; \
	exit $$status

# the gated units beside those of release 1.1, register by register, each also failing on
# copies with a wrong enable
gating-benches:
	@status=0; \
	for bench in tests/gating_tb.sh tests/lane_gating.sh tests/bist_gating.sh; do $$bench || status=1; done; \
	exit $$status

# hand-off views at every corner from the final layout and the last whole sign-off run, each one
# read back, with that run's timing reports and drop maps
handoff: $(BUILD)/gds/$(TOP).gds $(BUILD)/finish/$(TOP)_signoff.odb
	flow/handoff.sh

# the same views of release 1.1, from its layout and its level's last whole sign-off run
eco-handoff: $(ECO)/gds/$(TOP).gds $(ECO)/finish/$(TOP)_signoff.odb
	FLOW_BUILD=$(ECO) SIGNOFF_RUN=build/signoff/$(TOP)_eco1 flow/handoff.sh

# pinout page from the final layout, held to the pad order of the interface document
pinout: $(BUILD)/finish/$(TOP).odb
	python3 scripts/pinout.py --def $(LAYOUT_DEF) --interface doc/interface.rst --out doc/pinout.rst

# the pinout script refusing an interface document with two pads swapped
pinout-bad: $(BUILD)/finish/$(TOP).odb
	PINOUT_DEF=$(LAYOUT_DEF) scripts/pinout_bad.sh

# BSDL of the TAP and the boundary register, read back by a BSDL parser from PyPI, which
# needs Python 3.12 or later and is installed in a folder of its own under build/
BSDL_PYTHON ?= python3.13
BSDL_VENV := build/bsdl-venv

$(BSDL_VENV)/installed:
	rm -rf $(BSDL_VENV)
	$(BSDL_PYTHON) -m venv $(BSDL_VENV)
	$(BSDL_VENV)/bin/pip install -q cb-bsdl-parser==0.12.0
	touch $@

bsdl: $(BSDL_VENV)/installed
	python3 scripts/bsdl.py --interface doc/interface.rst --spec doc/spec.rst --pinout doc/pinout.rst --out doc/dfe_chip.bsd
	$(BSDL_VENV)/bin/python scripts/bsdl_check.py doc/dfe_chip.bsd

bsdl-bad: $(BSDL_VENV)/installed
	BSDL_CHECK_PYTHON=$(BSDL_VENV)/bin/python scripts/bsdl_bad.sh

# cells and area by unit from the synthesized netlist and the final layout, into the floorplan document
cell-table: $(BUILD)/synth/$(TOP).v $(BUILD)/finish/$(TOP).odb
	python3 scripts/cell_table.py --synth $(BUILD)/synth/$(TOP).v --def $(LAYOUT_DEF) --doc doc/floorplan.rst

# the release: the whole chip and the sign-off command's release bars, then the hand-off views
release:
	@status=0; \
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status

# each read-back check of the views failing on a broken copy
handoff-bad:
	flow/handoff_bad.sh

# each layout check failing on a broken copy of the layout
check-layout-bad: $(BUILD)/finish/$(TOP).odb
	CHECK_LAYOUT=$(LAYOUT_DEF) scripts/check_layout_bad.sh

# worst setup path of each mode and path group in a sign-off run's timing reports, as text and
# as a table for the run record
SIGNOFF_RUN ?= build/signoff/$(TOP)
WORST_CORNER ?= slow_1p08V_125C

worst-paths:
	@mkdir -p build/worst_paths
	python3 scripts/worst_paths.py $(SIGNOFF_RUN) --corner $(WORST_CORNER) \
		--rst build/worst_paths/$(notdir $(SIGNOFF_RUN))_$(WORST_CORNER).rst

# the worst path script refusing broken copies of the run's setup reports
worst-paths-bad:
	SIGNOFF_RUN=$(SIGNOFF_RUN) scripts/worst_paths_bad.sh

# Release 1.0 is rebuilt from its own commit by that commit's Makefile, in a copy under
# build/, so that the ECO of release 1.1 keeps its base while rtl/ and flow/ move on. The
# commit is fixed, so its id alone decides whether the copy is extracted again.
V1_COMMIT := 6bc99e6
V1 := build/v1.0
V1_SRC := $(V1)/src
V1_BUILD := $(V1_SRC)/build/flow
V1_RTL = $(sort $(wildcard $(V1_SRC)/rtl/*.sv))
V1_LAYOUT := $(V1_BUILD)/finish/$(TOP).odb $(V1_BUILD)/finish/$(TOP)_signoff.odb $(V1_BUILD)/gds/$(TOP).gds

$(V1)/commit: FORCE
	@git cat-file -e '$(V1_COMMIT)^{commit}' 2> /dev/null || \
		{ echo "release 1.0 is built from commit $(V1_COMMIT), which this checkout lacks (a shallow clone needs git fetch --unshallow)"; exit 1; }
	@mkdir -p $(@D)
	@git rev-parse '$(V1_COMMIT)^{commit}' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# extraction empties the copy, its build folder included
$(V1)/extracted: $(V1)/commit
	rm -rf $(V1_SRC) $(V1)/src.tar && mkdir -p $(V1_SRC)
	git archive -o $(V1)/src.tar $$(cat $<)
	tar -x -f $(V1)/src.tar -C $(V1_SRC)
	rm $(V1)/src.tar
	cp $< $@

v1.0-src: $(V1)/extracted

# The copy's own targets decide what to rebuild; the sums change only when the layout does.
$(V1)/layout.sums: $(V1)/extracted FORCE
	$(MAKE) -C $(V1_SRC) --no-print-directory THREADS=$(THREADS) finish gds
	@sha256sum $(V1_LAYOUT) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

v1.0: $(V1)/layout.sums

# release 1.1: a copy of the 1.0 RTL and testbench with the patches of eco/, applied in order
ECO_SRC := $(ECO)/src
ECO_RTL = $(sort $(wildcard $(ECO_SRC)/rtl/*.sv))
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

$(ECO)/src.sums: $(V1)/extracted $(ECO_PATCHES) FORCE
	@mkdir -p $(@D)
	@sha256sum $(V1)/extracted $(ECO_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC)/patched: $(ECO)/src.sums
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(V1_SRC)/rtl $(V1_SRC)/tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@

# The testbench patch is generated: the release 1.0 testbench against tb/, so that both
# levels run one testbench.
eco-tb-patch: $(V1)/extracted
	@rm -rf $(ECO)/tbdiff && mkdir -p $(ECO)/tbdiff/a $(ECO)/tbdiff/b
	@cp -r $(V1_SRC)/tb $(ECO)/tbdiff/a/ && cp -r tb $(ECO)/tbdiff/b/
	@echo "# generated by make eco-tb-patch: the release 1.0 testbench against tb/" > eco/tb.patch
	@cd $(ECO)/tbdiff && git diff --no-index --no-color --src-prefix= --dst-prefix= a/tb b/tb | \
		sed -e '/^diff --git /d' -e '/^index /d' >> $(CURDIR)/eco/tb.patch; \
		test $$(grep -c '^+++ ' $(CURDIR)/eco/tb.patch) -gt 0
	@echo "eco/tb.patch: $$(grep -c '^+++ ' eco/tb.patch) files"

# the patched testbench must be tb/ byte for byte, so that both levels run one testbench
ECO_TB_LOCKED ?= tb

eco-tb-check: $(ECO_SRC)/patched
	@diff -r -q $(ECO_SRC)/tb $(ECO_TB_LOCKED) || \
		{ echo "the patched testbench in $(ECO_SRC)/tb differs from $(ECO_TB_LOCKED)"; exit 1; }
	@echo "the patched testbench equals $(ECO_TB_LOCKED)"

# the same comparison failing on a copy of tb/ with one byte added
eco-tb-check-bad: $(ECO_SRC)/patched
	@rm -rf $(ECO)/tb-bad && cp -r tb $(ECO)/tb-bad && printf ' ' >> $(ECO)/tb-bad/gate/mbist_tb.sv
	@if $(MAKE) --no-print-directory eco-tb-check ECO_TB_LOCKED=$(ECO)/tb-bad; then \
		echo "the testbench check passed on a changed copy"; exit 1; fi; \
	echo "the testbench check failed on a changed copy, as it must"

eco-src: $(ECO_SRC)/patched eco-tb-check

# synthesis of the patched RTL, the reference of the ECO level's equivalence
$(ECO)/synth.sums: $(ECO_SRC)/patched sdc/func.sdc tools/synth.tcl tools/tools.mk FORCE
	@sha256sum $(ECO_RTL) sdc/func.sdc tools/synth.tcl tools/tools.mk > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO)/synth/$(TOP).v: $(ECO)/synth.sums
	$(call synth_run,$(TOP),$(ECO_RTL),sdc/func.sdc,$(ECO)/synth)

eco-synth: $(ECO)/synth/$(TOP).v

# the ECO on the routed and filled 1.0 layout, then its database for sign-off and its GDS
$(ECO)/layout.sums: $(V1)/layout.sums eco/eco1.tcl FORCE
	@mkdir -p $(@D)
	@sha256sum $(V1_BUILD)/finish/$(TOP).odb eco/eco1.tcl > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO)/finish/$(TOP).odb: $(ECO)/layout.sums
	@mkdir -p $(@D)
	ECO_BASE=$(V1_BUILD) ECO_BUILD=$(ECO) $(call pnr_run,eco/eco1.tcl,$(@D)/eco1.log)

$(ECO)/finish/$(TOP)_signoff.odb: $(ECO)/finish/$(TOP).odb flow/export.tcl
	FLOW_BUILD=$(ECO) openroad -exit -no_init -log $(ECO)/finish/export.log flow/export.tcl > /dev/null 2>&1 || \
		{ tail -20 $(ECO)/finish/export.log; exit 1; }

$(ECO)/gds/$(TOP).gds: $(ECO)/finish/$(TOP)_signoff.odb flow/gds.py flow/fill.py
	@$(call gds_run,$(ECO)/finish/$(TOP).def,$@)

eco: $(ECO)/gds/$(TOP).gds $(ECO)/synth/$(TOP).v eco-src

# picture of the wires that the ECO changed, around the spare group that it used and the BIST sequencer
eco-picture: $(ECO)/gds/$(TOP).gds $(V1)/layout.sums eco/eco_picture.py
	klayout -zz -r eco/eco_picture.py -rd old_file=$(V1_BUILD)/gds/$(TOP).gds -rd new_file=$(ECO)/gds/$(TOP).gds \
		-rd png_file=doc/images/eco1.png -rd window=1000,1650,1350,2200 -rd width=500
	test -s doc/images/eco1.png

# the project's layout checks and gate-level runs on the 1.1 layout and netlist, with the
# patched testbench and the scan chains of the 1.0 layout, which the ECO leaves as they were
eco-check-layout: $(ECO)/finish/$(TOP).odb
	@$(call layout_check,$(ECO)/finish/$(TOP).def,$(ECO)/checks)

eco-gate-sims: $(ECO)/finish/$(TOP).odb eco-src
	@$(MAKE) --no-print-directory gate-sims THREADS=4 GATE_NETLIST=$(ECO)/finish/$(TOP).v GATE_BUILD=$(ECO)/gatesim \
		GATE_CHAINS=$(V1_BUILD)/stitch/chains.txt GATE_TB=$(ECO_SRC)/tb GATE_RTL="$(ECO_RTL)"

# the patched testbench's re-entry runs failing on the 1.0 RTL and netlist
eco-bench-1v0: $(V1)/layout.sums eco-src
	@$(MAKE) --no-print-directory eco-reentry-on-1v0 THREADS=4 GATE_BUILD=$(ECO)/gatesim GATE_TB=$(ECO_SRC)/tb \
		ECO_OLD_RTL="$(V1_RTL)" ECO_OLD_NETLIST=$(V1_BUILD)/finish/$(TOP).v

# every layer below Metal1 of release 1.1 against release 1.0, by XOR of the two GDS files
XOR_OLD ?= $(V1_BUILD)/gds/$(TOP).gds
XOR_NEW ?= $(ECO)/gds/$(TOP).gds
XOR_REPORT ?= $(ECO)/xor/xor.txt

xor-base:
	klayout -zz -r scripts/xor_base.py -rd old_file=$(XOR_OLD) -rd new_file=$(XOR_NEW) \
		-rd report_file=$(XOR_REPORT) -rd threads=4

# the same XOR failing on a copy of the release GDS with one standard cell moved one site
xor-base-bad:
	XOR_OLD=$(XOR_OLD) XOR_BAD_DIR=$(ECO)/xor/bad scripts/xor_bad.sh

# power by phase of the sustained workload: one gate-level run of the whole test finds the
# phases of one solve from the sequencer's state, one run per phase records each net's
# toggles, and the timer gives each instance's power at the typical corner
POWER_NETLIST ?= $(BUILD)/finish/$(TOP).v
POWER_DB ?= $(BUILD)/finish/$(TOP)_signoff.odb
POWER_SPEF ?= build/signoff/$(TOP)/parasitics/typ_1p20V_25C.spef
POWER_OUT ?= build/power/$(TOP)
POWER_REFERENCE ?= $(wildcard build/signoff/$(TOP)/power/instances.tsv)
POWER_SOLVE ?= 1
POWER_JOBS := 4
POWER_WINDOWS := build factorization backsub feedback idle
POWER_BENCH := $(sort $(wildcard tb/*.sv tb/*.svh tests/cases/*.hex))

# the window that the sign-off's power check judges, for the comparison of instance power
POWER_REFERENCE_WINDOW ?= feedback

# The printed feedback window may lie this many core cycles off the sequencer's at either end.
# The bench derives it from the pin time of the CIR's last word and the schedule, not from the
# sequencer, so a few cycles of the crossing into the core clock are allowed; a window moved by
# a phase lies thousands of cycles off.
POWER_FEEDBACK_CYCLES := 4

# The goals of release 2.0 at the build and the idle tail stay as limits of their own, since the
# sign-off's power figure is now that of the feedback convolution: the build at most 85.0 mW, at
# least 20% under release 1.1's 106.6 mW, and the idle tail at most 22.8 mW, half of release 1.1's.
POWER_MAX_MW := build=85.0 idle=22.8

# $(1) sums file, $(2) files summed, $(3) settings summed with them; the file is rewritten only
# when a sum differs
define power_sums
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2); $(if $(3),echo "$(strip $(3))";) } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi
endef

# seconds since $$start, for the step named $(1)
power_time = echo "$(1): $$(( $$(date +%s) - start )) s"

$(POWER_OUT)/run.sums: FORCE
	$(call power_sums,$@,$(POWER_NETLIST) $(POWER_BENCH) scripts/power_harness.sv scripts/power_phases.py tools/sim.mk,\
		feedback tolerance $(POWER_FEEDBACK_CYCLES) cycles)

$(POWER_OUT)/windows.txt: $(POWER_OUT)/run.sums
	@rm -rf $(POWER_OUT)/run $@ && mkdir -p $(POWER_OUT)/run
	@test -s $(POWER_NETLIST) && awk '/^ *bondpad_70x70 / { next } { print }' $(POWER_NETLIST) > $(POWER_OUT)/run/$(TOP).v
	@start=$$(date +%s); $(call power_sim,$(POWER_OUT)/run/full.log,$(POWER_OUT)/run/$(TOP).v,scripts/power_harness.sv,$(POWER_JOBS),$(POWER_OUT)/run/cache); \
	$(call power_time,full run)
	@grep -E '^FIGURE|^BENCH' $(POWER_OUT)/run/full.log
	python3 scripts/power_phases.py windows --log $(POWER_OUT)/run/full.log --solve $(POWER_SOLVE) \
		--tolerance-cycles $(POWER_FEEDBACK_CYCLES) --out $@

$(POWER_OUT)/activity.sums: $(POWER_OUT)/windows.txt FORCE
	$(call power_sums,$@,$(POWER_OUT)/windows.txt $(POWER_OUT)/run.sums)

$(POWER_OUT)/activity/done: $(POWER_OUT)/activity.sums
	@rm -rf $(POWER_OUT)/activity && mkdir -p $(POWER_OUT)/activity
	@start=$$(date +%s); $(MAKE) --no-print-directory -j $(POWER_JOBS) \
		$(foreach window,$(POWER_WINDOWS),$(POWER_OUT)/activity/$(window).act) && $(call power_time,window runs)
	@touch $@

# one window: the run starts recording at the window's start and stops at its end
$(POWER_OUT)/activity/%.act:
	@set -- $$(awk '$$1 == "$*" { print $$2, $$3 }' $(POWER_OUT)/windows.txt); test $$# -eq 2 || exit 1; \
	start=$$(date +%s); \
	$(call power_sim,$(POWER_OUT)/activity/$*.log,$(POWER_OUT)/run/$(TOP).v,scripts/power_harness.sv +window_end_ps=$$2 \
		$(call power_activity,$(POWER_OUT)/activity/$*.saif,$$1),1,$(POWER_OUT)/activity/cache_$*); \
	$(call power_time,$* run); rm -rf $(POWER_OUT)/activity/cache_$*
	@python3 scripts/power_phases.py activity --saif $(POWER_OUT)/activity/$*.saif --log $(POWER_OUT)/activity/$*.log \
		--reference-log $(POWER_OUT)/run/full.log --windows $(POWER_OUT)/windows.txt --window $* --out $@

POWER_ACTIVITIES := $(foreach window,$(POWER_WINDOWS),$(POWER_OUT)/activity/$(window).act)

$(POWER_OUT)/power.sums: $(POWER_OUT)/activity/done FORCE
	$(call power_sums,$@,$(POWER_ACTIVITIES) $(POWER_DB) $(POWER_SPEF) sdc/func.sdc scripts/power_phases.tcl flow/lefs.tcl)

$(POWER_OUT)/power/done: $(POWER_OUT)/power.sums
	@rm -rf $(POWER_OUT)/power && mkdir -p $(POWER_OUT)/power
	@start=$$(date +%s); $(MAKE) --no-print-directory -j $(POWER_JOBS) \
		$(foreach window,$(POWER_WINDOWS),$(POWER_OUT)/power/$(window).tsv) && $(call power_time,power of the windows)
	@touch $@

# $(1) activity, $(2) table, $(3) log
power_run = POWER_DB=$(POWER_DB) POWER_SPEF=$(POWER_SPEF) POWER_ACTIVITY=$(1) POWER_TABLE=$(2) \
	openroad -threads 1 -no_init -exit -log $(3) scripts/power_phases.tcl > /dev/null 2>&1; \
	status=$$?; grep -E '^(ERROR|annotated pins)' $(3); test $$status -eq 0 && test -s $(2) || \
	{ tail -5 $(3); echo "$(3): the power step failed"; exit 1; }

$(POWER_OUT)/power/%.tsv:
	@start=$$(date +%s); $(call power_run,$(POWER_OUT)/activity/$*.act,$@,$(POWER_OUT)/power/$*.log); $(call power_time,$* power)

$(POWER_OUT)/report.sums: $(POWER_OUT)/power/done FORCE
	$(call power_sums,$@,$(foreach window,$(POWER_WINDOWS),$(POWER_OUT)/power/$(window).tsv) $(POWER_ACTIVITIES) $(POWER_OUT)/windows.txt \
		$(POWER_OUT)/run/$(TOP).v $(POWER_REFERENCE) scripts/power_phases.py scripts/cell_table.py,\
		limits $(POWER_MAX_MW) reference $(POWER_REFERENCE_WINDOW))

# $(1) folder of the power tables, $(2) report
power_report = python3 scripts/power_phases.py report --windows $(POWER_OUT)/windows.txt --power-dir $(1) \
	--activity-dir $(POWER_OUT)/activity --netlist $(POWER_OUT)/run/$(TOP).v --db $(POWER_DB) --spef $(POWER_SPEF) \
	--solve $(POWER_SOLVE) $(if $(POWER_REFERENCE),--reference $(POWER_REFERENCE) --reference-window $(POWER_REFERENCE_WINDOW)) \
	$(foreach limit,$(POWER_MAX_MW),--max-mw $(limit)) --out $(2)

$(POWER_OUT)/power_phases.rst: $(POWER_OUT)/report.sums
	@$(call power_report,$(POWER_OUT)/power,$@)

power-phases: $(POWER_OUT)/power_phases.rst
	@cat $<

# release 1.1's layout and its level's last sign-off run
power-phases-eco1: POWER_NETLIST = $(ECO)/finish/$(TOP).v
power-phases-eco1: POWER_DB = $(ECO)/finish/$(TOP)_signoff.odb
power-phases-eco1: POWER_SPEF = build/signoff/$(TOP)_eco1/parasitics/typ_1p20V_25C.spef
power-phases-eco1: POWER_OUT = build/power/$(TOP)_eco1
power-phases-eco1: POWER_REFERENCE = $(wildcard build/signoff/$(TOP)_eco1/power/instances.tsv)

# release 1.1 is the baseline that the phase limits are set against, so they do not apply to it
power-phases-eco1:
	@$(MAKE) --no-print-directory power-phases POWER_NETLIST=$(POWER_NETLIST) POWER_DB=$(POWER_DB) \
		POWER_SPEF=$(POWER_SPEF) POWER_OUT=$(POWER_OUT) POWER_REFERENCE="$(POWER_REFERENCE)" POWER_MAX_MW=

# $(1) case, $(2) pattern of the window step's refusal, $(3) what the case holds
define power_refuse_window
	@if python3 scripts/power_phases.py windows --log $(POWER_OUT)/bad/$(1).log --tolerance-cycles $(POWER_FEEDBACK_CYCLES) \
		--out $(POWER_OUT)/bad/$(1).txt > $(POWER_OUT)/bad/$(1).out 2>&1; then \
		cat $(POWER_OUT)/bad/$(1).out; echo "$(3) passed"; exit 1; fi
	@cat $(POWER_OUT)/bad/$(1).out
	@grep -q -E '$(2)' $(POWER_OUT)/bad/$(1).out && echo "the window step refused $(3), as it must" || \
		{ echo "the window step failed on $(3) for another reason"; exit 1; }
endef

# The power steps refusing bad inputs, each for its own reason: a build window of zero length;
# a printed feedback window moved onto the back substitution, one whose end is a cycle past the
# tolerance, and a log without it; power tables that put the feedback's power in the build and
# the factorization's in the idle tail; and the activity of the RTL, another design, whose net
# names the layout lacks. All take the run, windows and power tables of the last power-phases
# run in the same folder.
power-phases-bad: $(POWER_OUT)/power/done
	@rm -rf $(POWER_OUT)/bad && mkdir -p $(POWER_OUT)/bad
	@awk '/^FIGURE build_start_ns/ { start = $$3 } /^FIGURE build_end_ns/ { $$0 = "FIGURE build_end_ns " start } { print }' \
		$(POWER_OUT)/run/full.log > $(POWER_OUT)/bad/zero.log
	$(call power_refuse_window,zero,window build from .* holds no clock edge,a build window of zero length)

	@set -- $$(awk '$$1 == "backsub" { print int($$6 / 1000), int($$7 / 1000) }' $(POWER_OUT)/windows.txt); test $$# -eq 2 || exit 1; \
	awk -v start=$$1 -v end=$$2 '/^FIGURE feedback_start_ns/ { $$0 = "FIGURE feedback_start_ns " start } \
		/^FIGURE feedback_end_ns/ { $$0 = "FIGURE feedback_end_ns " end } { print }' $(POWER_OUT)/run/full.log > $(POWER_OUT)/bad/moved.log
	$(call power_refuse_window,moved,printed feedback window .* differ by more than [0-9]+ core cycles at the start and end,the feedback window moved onto the back substitution)

	@set -- $$(awk '$$1 == "clock" { period = $$3 } $$1 == "feedback" { print int(($$7 + period / 4 + ($(POWER_FEEDBACK_CYCLES) + 1) * period) / 1000) + 1 }' \
		$(POWER_OUT)/windows.txt); test $$# -eq 1 || exit 1; \
	awk -v end=$$1 '/^FIGURE feedback_end_ns/ { $$0 = "FIGURE feedback_end_ns " end } { print }' $(POWER_OUT)/run/full.log > $(POWER_OUT)/bad/late.log
	$(call power_refuse_window,late,printed feedback window .* differ by more than [0-9]+ core cycles at the end .start,a feedback window that ends a cycle past the tolerance)

	@awk '!/^FIGURE feedback_(start|end)_ns /' $(POWER_OUT)/run/full.log > $(POWER_OUT)/bad/unprinted.log
	$(call power_refuse_window,unprinted,has no FIGURE feedback_start_ns,a log without the feedback window)

	@mkdir -p $(POWER_OUT)/bad/power
	@for window in $(POWER_WINDOWS); do ln -s $(abspath $(POWER_OUT)/power/$$window.tsv) $(POWER_OUT)/bad/power/$$window.tsv; done
	@ln -sf $(abspath $(POWER_OUT)/power/feedback.tsv) $(POWER_OUT)/bad/power/build.tsv
	@ln -sf $(abspath $(POWER_OUT)/power/factorization.tsv) $(POWER_OUT)/bad/power/idle.tsv
	@if $(call power_report,$(POWER_OUT)/bad/power,$(POWER_OUT)/bad/limits.rst) > $(POWER_OUT)/bad/limits.out 2>&1; then \
		cat $(POWER_OUT)/bad/limits.out; echo "the report took a build and an idle tail over their limits"; exit 1; fi
	@cat $(POWER_OUT)/bad/limits.out
	@grep -q -E 'correlation build draws [0-9.]+ mW, over its limit of [0-9.]+ mW; the idle tail draws [0-9.]+ mW, over its limit' \
		$(POWER_OUT)/bad/limits.out && echo "the report step refused the build and the idle tail over their limits, as it must" || \
		{ echo "the report step failed for another reason"; exit 1; }

	@set -- $$(awk '$$1 == "build" { print $$2, $$3 }' $(POWER_OUT)/windows.txt); test $$# -eq 2 || exit 1; \
	$(call power_sim_rtl,$(POWER_OUT)/bad/rtl.log,scripts/power_harness.sv +window_end_ps=$$2 \
		$(call power_activity,$(POWER_OUT)/bad/rtl.saif,$$1),$(POWER_JOBS),$(POWER_OUT)/bad/cache)
	@python3 scripts/power_phases.py activity --saif $(POWER_OUT)/bad/rtl.saif --log $(POWER_OUT)/bad/rtl.log \
		--reference-log $(POWER_OUT)/run/full.log --windows $(POWER_OUT)/windows.txt --window build --out $(POWER_OUT)/bad/rtl.act
	@if ( $(call power_run,$(POWER_OUT)/bad/rtl.act,$(POWER_OUT)/bad/rtl.tsv,$(POWER_OUT)/bad/rtl_power.log) ) \
		> $(POWER_OUT)/bad/rtl.out 2>&1; then cat $(POWER_OUT)/bad/rtl.out; echo "the power step took the RTL's activity"; exit 1; fi
	@cat $(POWER_OUT)/bad/rtl.out
	@grep -q '^ERROR: [0-9]* of [0-9]* leaf pins annotated, under 95%' $(POWER_OUT)/bad/rtl.out && \
		echo "the power step refused the RTL's activity for its coverage, as it must" || \
		{ echo "the power step failed for another reason"; exit 1; }

# schedule conditions of the release 3.0 area cuts, checked by monitors bound into the
# solver testbench over every case and the back-to-back runs
area-conditions:
	tests/area_conditions.sh

# the same monitors catching a copy of the RTL whose pivot x1 no longer copies value[0]
area-conditions-bad:
	tests/area_conditions.sh -bad

# range cases of the bench, each of which must carry its criterion's change into its packet
RANGE_CASES := $(sort $(wildcard tests/cases/weak_*.hex tests/cases/edge_*.hex))
CRITERION_OUT := build/criterion

case-criterion:
	python3 model/dfe_model.py --criterion $(RANGE_CASES)

# $(1) case file, $(2) pattern of the refusal, $(3) what the case holds
define criterion_refuse
	@if python3 model/dfe_model.py --criterion $(1) > $(1:.hex=.out) 2>&1; then \
		cat $(1:.hex=.out); echo "$(3) passed"; exit 1; fi
	@cat $(1:.hex=.out)
	@grep -q -E '$(2)' $(1:.hex=.out) && echo "the criterion refused $(3), as it must" || \
		{ echo "the criterion failed on $(3) for another reason"; exit 1; }
endef

# A weak case with a strong CIR, whose pivots take too small a shift for bit 1 of their input
# to reach the reciprocal, and a committed case cut short.
case-criterion-bad:
	@rm -rf $(CRITERION_OUT) && mkdir -p $(CRITERION_OUT)
	python3 model/dfe_model.py --strong-case $(CRITERION_OUT)/weak_strong.hex
	$(call criterion_refuse,$(CRITERION_OUT)/weak_strong.hex,^weak_strong +pivot inputs x .* packet unchanged,a weak case with a strong CIR)
	@head -n 520 tests/cases/weak_a.hex > $(CRITERION_OUT)/weak_a.hex
	$(call criterion_refuse,$(CRITERION_OUT)/weak_a.hex,^weak_a.hex +cannot be read: 519 words,weak_a cut to 519 words)

clean:
	rm -rf $(BUILD)

FORCE:
