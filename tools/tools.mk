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

# the router: one OpenROAD Tcl stage, $(1) script, $(2) log
pnr_run = $(PNR_TOOL) -threads $(THREADS) -no_init -exit -log $(2) $(1) > /dev/null 2>&1 || \
	{ tail -30 $(2); exit 1; }

# pictures come from OpenROAD itself, since the router draws none
picture_run = QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit $(1) > $(2) 2>&1 || \
	{ tail -30 $(2); exit 1; }

# simulation
sim_run = $(SIM_TOOL) sim
