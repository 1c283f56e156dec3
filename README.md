# arete-dfe

arete-dfe is an ATSC 8-VSB MMSE decision-feedback equalizer coefficient
solver in IHP SG13G2. It takes a channel impulse response and a noise
variance over a 16-bit link at 43.05 MHz, builds the noise-loaded
correlation matrix, factors it by Cholesky on seven multiply-accumulate
lanes at 118.38 MHz, and returns up to 64 feedforward and 448 feedback taps
exactly 13,312 link clocks after the last CIR word. The chip is one flat
block, `dfe_chip`, with its 68-pad ring and 10 SRAM macros.

![final GDS](doc/images/chip.png)

The design is **not signed off**. The first full pass has built the whole
chip from the RTL to a GDS with pad ring, bond pads, seal ring and fill, and
the sign-off command has run on it in every mode at every corner
(`runs/first_full_pass.rst`). The `make signoff` run from a clean checkout of
commit `8154595` ended SIGNOFF FAIL on two items beyond the open ones: 207,736
markers of the GatPoly fill rule GFil.j, since mended in the fill (a DRC run of
the sign-off command on the new GDS then passed, 3 of 3 items), and the
record check, which had no recorded figures yet and now has them in
`runs/signoff.csv`. What is open stands in
`signoff/pending`: the mutant check over all modules.

The pad ring has changed since (run record *Pad ring and antennas*): `tdo`
has a JTAG load of its own, the link outputs use 16 mA pads and `tdo` a 4 mA
three-state pad, three I/O supply pairs stand among the link pads, and every
core-side pad input has an antenna diode. On that layout the sign-off
command's slack, electrical, antenna, size, placement, routing and
parasitics checks pass; no whole sign-off has run on it yet. `make
check-floorplan`, a step of `make ci`, now fails on the placed utilization
(49.98% against its lower bound of 50%), which is open.

The RTL is frozen at commit `e5cde50`, apart from the pad cells and supply
pad names of `dfe_chip` (commit `437a381`, design review R4). A later RTL
change needs a reason from a report, a review or a failing test, given in
its commit.

## Targets

Measured figures name the run that gave them. Sign-off figures are from the
`make signoff` run of commit `8154595` (`runs/first_full_pass.rst`), with
parasitics extracted by the command and the SRAMs' Liberty at each corner.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 118.38 MHz (8.447 ns), slow corner | worst setup slack +1.027 ns in `func`, `bist` and `jtag`, +0.612 ns in `shift` | make signoff, slack |
| hold, slow and fast corners | no violation, 50 ps uncertainty | worst hold slack +0.100 ns, fast corner, every mode | make signoff, slack |
| solve time | at most the CIR interval, 36,608 core cycles | 31,021 cycles at Nf 64, Nb 448 (`FIGURE solve_cycles`) | sign-off bench, `workload` |
| coefficient latency | exactly 13,312 link clocks | 13,312 on every packet (`FIGURE coef_latency`) | sign-off bench, all runs |
| accuracy | within 16 output LSBs of double precision, with noise loading | 8.5 LSBs worst | `model/dfe_model.py --accuracy` |
| link clock-to-out | at most 12 ns into 10 pF | 7.73 ns worst (`lnk_tx_data[0]`), 16 mA pads, slow corner, extracted | `make check-layout`, commit `cd02981` |
| bench | twelve runs pass on RTL and netlists | 12 of 12 on the RTL, the synthesized and the final netlist | make signoff, bench and gatesim |
| coverage | 90% of lines and branches | 97.4% of lines, 95.7% of branches | make signoff, coverage |
| mutants | 26 of 30 over all modules, 14 of 20 in control | 23 of 30 (open), 18 of 20 | make signoff, mutants |
| equivalence | final netlist equal to synthesis and RTL | equal to synthesis; equal to the RTL, 728 of 37,544 points on 20,000 random cycles | make signoff, equiv and rtl |
| crossings | every crossing listed with its scheme | 14 of 14 items | make signoff, crossings |
| cells | about 31,000 planned, 62,000 in the locked limits | 62,266 after synthesis, 58,430 logic cells | make signoff, size |
| SRAM macros | one bank a lane and three buffers | 10 (seven lanes) | synthesis |
| die | 68 pads, near-square | 2,720 um square, core-limited (the pad ring alone needs 2,664 um) | floorplan stage, commit `00d4efc` |
| core utilization | 52% with macros | 51.9% | `make check-layout` |
| decap | 6% of standard-cell area, every 100 um square | 6.83%, no logic cell without decap in its 100 um square | `make check-layout` |
| spare cells | 1.5% of instances, every flop within 300 um | 1.82% in 49 groups, farthest flop 196 um | `make check-layout` |
| IR drop | 1.6% at 1.25 times the correlation-build power | 0.75% (8.9 mV) at 108 mW | make signoff, power and ir |
| antennas | none | 0 by the technology LEF's rules, SRAM inputs counted; a diode on each core-side pad input, which no check sees; bond pad pins not covered; no marker from the kit's stricter antenna deck on the GDS | `signoff run --only antenna` and the stricter deck, commit `00d4efc` |
| routing | clean, signals on Metal2 to Metal5 | 0 router violations, no open or short, 4.40 m of wire on Metal2 to Metal5 | make signoff, routing |
| fill | every density window | every window; Activ 40.2%, GatPoly 21.4%, Metal1 to Metal5 42.0 to 46.6%, TopMetal 37.5 and 42.6% | make signoff, drc |
| seal ring, DRC, LVS | clean on the final GDS | LVS clean; DRC clean but for GFil.j (207,736 markers), then clean on the mended fill | make signoff, drc and lvs; `signoff run --only drc` on the mended GDS |
| scan | chains in every core and link domain, shifted on the final netlist | 16 chains (15 on `clk_core`, 1 on `clk_link`) shift intact | `make gate-sims` |
| memory BIST | passes on every macro through the TAP, final netlist | result 1000 (done, no fail) | `make gate-sims` |

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks on the RTL, the chip bench's `nf2` run at 8 and 9 lanes, synthesis and the layout flow through global placement,
the equivalence check of the placed netlist against the RTL, the early
sign-off check of the placed layout, and the floorplan and scan target check.

    make signoff

builds the chip from a clean checkout to GDS, runs
`signoff run signoff/dfe_chip.toml` in every mode at every corner, and then
the project's own checks. Its results are under `build/signoff/dfe_chip`,
`build/checks` and `build/gatesim`. The run of commit `8154595` took 73 minutes on 15
cores.

| target | what it does |
|---|---|
| `make synth` | synthesis of `dfe_chip` at 8.447 ns |
| `make floorplan` | die, pad ring, macros and power grid |
| `make place` | scan swap, global placement, chain stitching, spare cells, decap, detailed placement |
| `make groute` | global route and congestion map |
| `make cts` | clock trees, setup and hold repair in every mode |
| `make route` | global and detailed route with antenna repair |
| `make finish` | filler cells, and the database that sign-off reads |
| `make gds` | the GDS with the kit's cells, pads and SRAMs, seal ring and fill |
| `make check-layout` | utilization, decap, spares, clock insertion, clock-to-out and pad order on the final layout |
| `make gate-sims` | scan shift, four-state reset and memory BIST on the final netlist |
| `make check-layout-bad`, `make gate-faults` | the same checks on broken copies, each of which must fail |
| `make handoff` | GDS, abstract, netlists, LVS netlist, constraints, and a timing view and parasitics at each corner, each read back, with the sign-off run's reports (after `make signoff`) |
| `make pinout`, `make bsdl` | the pinout document from the final layout, and the BSDL description read back by a BSDL parser |
| `make cell-table` | cells and area by unit, into the floorplan document |
| `make handoff-bad`, `make pinout-bad`, `make bsdl-bad` | the read-back, pinout and BSDL checks on broken inputs, each of which must fail |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make signoff-early` | the sign-off command's early check on the placed layout |
| `make picture`, `make chip-picture` | the placed layout and the final GDS as pictures in `doc/images/` |
| `make model` | the reference model's test vectors and cycle table |
| `make bench-lanes` | the chip bench's `nf2` run on the RTL at 8 and 9 lanes |

Every stage keeps its database under `build/` and is rerun only when the
content of its inputs changes.

## Own checks

The sign-off command measures timing, layout, DRC, LVS and the bench. Short
scripts of the project cover what it does not, and each was seen to fail on
a broken input (`make check-layout-bad`, `make gate-faults`, `make handoff-bad`,
`make pinout-bad`, `make bsdl-bad`):

- `scripts/check_layout.tcl`: utilization against 52%, decap of 6% with a
  decap cell in the 100 um square of every logic cell, spare cells of 1.5%
  with every flop within 300 um of a group, clock insertion and spread of
  each clock, clock-to-out of the link outputs against 12 ns into 10 pF, and
  the pad order against the interface document;
- `tb/gate/`: a scan shift through every chain, a four-state simulation in
  which no control output is unknown after reset (also `rst_n` alone with
  the TAP idle), and memory BIST through the TAP on all ten macros, on the
  final netlist;
- `flow/handoff_check.tcl`: the abstract and each timing view placed and
  timed in a wrapper, and each corner's parasitics on the final netlist with
  no unannotated driver on a routed net;
- `scripts/pinout.py`: the pads of the final layout against the pad order of
  the interface document; `scripts/bsdl_check.py`: the BSDL description read
  by a BSDL parser;
- `scripts/check_floorplan.tcl`: the placed layout against the floorplan and
  scan targets, in CI.

`scripts/pad_drive.tcl` judges nothing: it times each of the kit's output
and three-state pads in place of the chosen ones on the final layout, the
study behind the pad choice in the integration notes
(`FLOW_BUILD=build/flow openroad -exit -no_init scripts/pad_drive.tcl`).

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command, configured in `signoff/dfe_chip.toml`
  with the specification's locked limits in `signoff/dfe_chip.limits.toml`;
- the synthesis, layout, simulation and equivalence tools, with versions and
  the step that each one runs in [tools/README.rst](tools/README.rst);
- OpenROAD for the sign-off database, the layout checks and the hand-off
  views, KLayout with the kit's technology for the GDS, seal ring, fill and
  picture, Verilator 5 and Python 3 with NumPy;
- Python 3.12 or later (`python3.13`, set by `BSDL_PYTHON`) for the BSDL
  parser `cb_bsdl_parser` 0.12.0, which `make bsdl` installs from PyPI into
  `build/bsdl-venv`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench, and the gate-level benches in `tb/gate/` |
| `tests/` | test vectors from the reference model (`tests/cases/`), the solver's unit testbench |
| `model/` | the bit-exact reference model with its double-precision check and cycle table |
| `sdc/` | constraints of the modes `func`, `shift`, `bist` and `jtag` |
| `flow/` | layout stages from floorplan to the finish stage, the GDS merge and fill |
| `scripts/` | the floorplan and scan target check, the layout checks |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, floorplan, integration notes, the design review, and the generated pinout and BSDL description |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names a tool: make includes, synthesis script, equivalence job |
