# arete-dfe

arete-dfe is an ATSC 8-VSB MMSE decision-feedback equalizer coefficient
solver in IHP SG13G2. It takes a channel impulse response and a noise
variance over a 16-bit link at 43.05 MHz, builds the noise-loaded
correlation matrix, factors it by Cholesky on seven multiply-accumulate
lanes at 118.38 MHz, and returns up to 64 feedforward and 448 feedback taps
exactly 13,312 link clocks after the last CIR word. The chip is one flat
block, `dfe_chip`, with its 68-pad ring and 10 SRAM macros, on a die of
2,720 um square.

![final GDS](doc/images/chip.png)

The chip is **not signed off** in any of its three releases: each ends
SIGNOFF OPEN with the mutant check alone open (release 2.0 below). The
`make signoff` of commit `9b51a7f` from a clean checkout (run record *Release 1.1 ECO*,
`runs/eco1.rst`) rebuilt release 1.0 and its ECO, release 1.1, and ended
SIGNOFF OPEN at both levels, `dfe_chip` and `dfe_chip_eco1`: every check of
the sign-off command passed in every mode at every corner, DRC with the
extra rules and LVS on each final GDS included, except the mutant check
over all modules, which stays open in `signoff/pending` at 23 of 30 caught
against 26, after three attempts (`runs/mutants.rst`). The project's own
checks of both levels passed in the same run. The closure's run of commit
`6bc99e6` (run record *Closure*, `runs/closure.rst`) gave the 1.0 level the
same verdict and figures.

The RTL changed during the closure for the as-built review, each change with
its reason in its commit and in the design review: the drain hold and the
32-word transmit FIFO (R1), the load's range and the withheld packet of a
saturated solve (R2), the TAP's captures during `rst_n` (R3), and the pad
cells of the link edges (R4). A later RTL change needs a reason from a
report, a review or a failing test.

Release 1.0 is commit `6bc99e6`, the closure layout (run record *Release
1.0*, `runs/release.rst`). `make release` on that checkout ran the sign-off
command with `--release`, which judges the mutant check without the pending
list and so ended SIGNOFF FAIL on it alone, and built and read back every
hand-off view below. The views are handed off from this layout with that
verdict.

Release 1.1 is a metal-only ECO of release 1.0 for finding F1 of the
functional review (design review; run record *Release 1.1 ECO*,
`runs/eco1.rst`). In 1.0 an exit from MBIST and a re-entry while a test ran
got no test of their own, against the specification's rule that BIST runs
once for each entry. 1.1 adds one register to the BIST sequencer, so such a
re-entry gets a further test, which starts after it. The RTL and testbench
changes are patches in `eco/` that make applies to a copy, and
`eco/eco1.tcl` makes the change on the routed 1.0 layout. Eleven spare
cells of the nearest group are rewired, 21 nets are rerouted, and no cell is
added, removed, moved or resized. Every layer below Metal1 is the same as in
1.0 by XOR. Its sign-off level is `dfe_chip_eco1`, with the chip's limits
and a frozen table. Release 1.1 is commit `9b51a7f`, whose run ended
SIGNOFF OPEN at the ECO level with only the mutant check open (23 of 30 on
the patched RTL), as at 1.0. The integration notes say how a tester tells
the two releases apart.

Release 2.0, which adds clock gating, changes the RTL in `rtl/` in place,
so `rtl/` no longer holds release 1.0. The level `dfe_chip` is now the chip of the
checkout, and release 1.1 is rebuilt from the commit of release 1.0.
Release 2.0 keeps the function, pinout, die, pad order and testbench of
release 1.1 and adds 285 clock gates behind the `clk_gate` wrapper (292 gate
cells in its final netlist, against seven), with F1 folded into the BIST
sequencer's RTL (specification, section Clock gating; design review,
section Review of release 2.0 clock gating). Its layout is that of commit
`1620496`. `make signoff` on a clean checkout of that commit (run record
*Power recovery*, `runs/power_recovery.rst`, section Sign-off of release
2.0) ended SIGNOFF OPEN at `dfe_chip` with 28 checks passed, DRC with the
extra rules and LVS on the final GDS included, and only the mutant check
open (23 of 30 caught against 26, listed in `signoff/pending`; the
testbench is locked at release 1.1, so no test can be added). The same run gave `dfe_chip_eco1`, release
1.1 rebuilt from the commit of 1.0 through the ECO, the verdict of its record (SIGNOFF OPEN, 29
passed, mutants open), and every own check of both levels passed.
Power at the correlation build is 47.27 mW against 106.56 mW for release
1.1, under the release's goal of 85.0 mW, with setup +0.990 ns, hold +0.090
ns and a static drop of 0.55% (VDD) and 0.42% (VSS). The idle tail of the
CIR interval fell from 45.6 to 6.5 mW and the interval's average from 100.5
to 47.4 mW (`make power-phases`, estimates). Release 2.0 is therefore not
signed off either: its verdict is that of releases 1.0 and 1.1.

## Releases

| release | commit | sign-off level | how it is rebuilt |
|---|---|---|---|
| 1.0 | `6bc99e6` | `dfe_chip` at that commit | `make v1.0`, from that commit |
| 1.1 | `9b51a7f`, with its records completed at `e439d76` | `dfe_chip_eco1` | `make eco`, the ECO on the rebuilt 1.0 layout |
| 2.0 | `1620496`, SIGNOFF OPEN (mutants only) | `dfe_chip` | `make gds`, from the checkout |

`make v1.0` extracts commit `6bc99e6` with `git archive` into
`build/v1.0/src` and builds its layout there with that commit's own
Makefile (`make finish gds`), so the 1.0 database, DEF, netlist and GDS are
under `build/v1.0/src/build/flow`. The copy is extracted again only when
the commit id in `build/v1.0/commit` changes, and the copy's own stage sums
decide what it rebuilds. A checkout without that commit (a shallow clone)
stops there with a message. Rebuilt with 4 threads on commit `c5bf5fe`,
the 1.0 DEF, database and netlist equal those of an earlier build of the
same layout byte for byte, and so do the 1.1 ECO's DEF, database and
netlists. The GDS files differ only in the dates of their library and cell
records (run record *Release 1.0 rebuilt from its commit*,
`runs/v1_rebuild.rst`). `make v1.0` took 332 s and `make eco` 256 s.

Release 1.1 starts from the same copy. `make eco-src` applies
`eco/rtl.patch` and `eco/tb.patch` to the 1.0 `rtl/` and `tb/` in
`build/eco/src` and then requires the patched testbench to equal the locked
`tb/` of the checkout byte for byte (`make eco-tb-check`; `make
eco-tb-check-bad` sees it fail on a copy with one byte added).
`eco/eco1.tcl` reads the 1.0 layout from the folder in `ECO_BASE`, the
frozen table of `signoff/dfe_chip_eco1.toml` starts from the rebuilt 1.0
database, and the 1.1 level's own checks (`make eco-check-layout`,
`eco-gate-sims`, `eco-bench-1v0`, `xor-base`) and `make eco-picture`,
`eco-handoff` and `signoff-early-eco1` take 1.0 from there too.

## Targets

Sign-off figures of release 1.0 are from the closure's `make signoff` of
commit `6bc99e6`, and those of release 1.1 from the `make signoff` of
commit `9b51a7f`, which gave 1.0 the same figures again. Those of release
2.0 are from the `dfe_chip` level of `make signoff` on a clean checkout of
commit `1620496`, own checks included. Parasitics are
extracted by the command, with the SRAMs' Liberty at each corner. The other
rows name their run, and "as 1.0" marks a figure that the ECO left as it
was.

| target | specification | release 1.0 | release 1.1 | release 2.0 | run |
|---|---|---|---|---|---|
| core clock | 118.38 MHz (8.447 ns), slow corner | worst setup slack +1.056 ns (`func`, `bist`, `jtag`), +2.97 ns in `shift` | +1.057 ns (`func`, `bist`, `jtag`), +2.97 ns in `shift` | worst setup slack +0.990 ns, 81 of 81 slack items | make signoff, slack |
| hold, slow and fast corners | no violation, 50 ps uncertainty | worst hold slack +0.102 ns, fast corner | as 1.0 | worst hold slack +0.090 ns | make signoff, slack |
| solve time | at most the CIR interval, 36,608 core cycles | 31,021 cycles at Nf 64, Nb 448 (`FIGURE solve_cycles`) | as 1.0 | 31,021 cycles (`FIGURE solve_cycles`) | make signoff, bench `workload` |
| coefficient latency | exactly 13,312 link clocks | 13,312 on every packet (`FIGURE coef_latency`) | as 1.0 | 13,312 (`FIGURE coef_latency`) | make signoff, bench |
| accuracy | within 16 output LSBs of double precision, with noise loading | 8.5 LSBs worst over the cases; 4.4 at the largest noise over every legal load; missed at light loading (62.9 LSBs at noise 0x1000, load 1), which stays open | as 1.0 | the arithmetic of 1.0, not rerun | `model/dfe_model.py --accuracy` |
| link clock-to-out | at most 12 ns into 10 pF | 7.79 ns worst (`lnk_tx_data[9]`), 16 mA pads, slow corner, extracted | as 1.0 | 8.715 ns worst (`lnk_tx_data[1]`) | make signoff, `make check-layout` |
| `tdo` | the project's 8 pF JTAG line, within the pad's tables | 8.17 pF at the pad pin, slack +19.0 ns against `tck` | as 1.0 | electrical 37 of 37 and slack 81 of 81 items; `tdo` +18.7 ns through the slow hand-off view | make signoff, slack and electrical |
| bench | every run passes on RTL and netlists | 12 of 12 runs on the RTL, the synthesized and the final netlist; `nf2` also at 8 and 9 lanes | 12 of 12 runs; `mbist` goes on with seven re-entry sequences, which fail on 1.0 (12 errors) | 17 of 17 items on the RTL; gatesim 24 of 24 items | make signoff, bench and gatesim; `make bench-lanes` |
| coverage | 90% of lines and branches | 98.0% of lines, 96.5% of branches | as 1.0 | 3 of 3 items (at least 90% of lines and branches) | make signoff, coverage |
| mutants | 26 of 30 over all modules, 14 of 20 in control | 23 of 30 (open), 18 of 20 | 23 of 30 (open), 18 of 20, on the patched RTL | 23 of 30 (open), 17 of 20 | make signoff, mutants |
| equivalence | final netlist equal to synthesis and RTL | equal to synthesis; equal to the RTL, 499 of 38,741 points on 20,000 random cycles | equal to the patched synthesis; equal to the patched RTL, 508 of 38,744 points on random cycles | equiv 6 of 6; equal to the RTL, 503 of 38,849 points on random cycles | make signoff, equiv and rtl |
| crossings | every crossing listed with its scheme | 16 of 16 items | as 1.0 | 17 of 17 items | make signoff, crossings |
| electrical | slew, capacitance and fanout | 37 of 37 items | as 1.0 | 37 of 37 items | make signoff, electrical |
| cells | about 31,000 planned, 62,000 in the locked limits | 64,996 after synthesis, 60,573 logic cells | 64,146 after the patched synthesis, 60,231 logic cells; 11 spares renamed, none added | 55,748 after synthesis, 53,310 logic cells; 71,603 in the final layout | make signoff, size |
| SRAM macros | one bank a lane and three buffers | 10 (seven lanes) | as 1.0 | as 1.0 | synthesis |
| die | 68 pads, near-square; at most 7,398,400 um2 | 2,720 um square, 7,398,400 um2; the core bounded by it | as 1.0 | as 1.0 | make signoff, placement and goals |
| core utilization | 52% with macros | 52.40% | as 1.0 | 52.06% | make signoff, `make check-layout` |
| decap | 6% of standard-cell area, every 100 um square | 6.61%, no logic cell without decap in its 100 um square | as 1.0 | 6.89%, no logic cell without decap in its 100 um square | make signoff, `make check-layout` |
| spare cells | 1.5% of instances, every flop within 300 um | 1.81% in 49 groups, farthest flop 194 um | 1.80% (1,410 cells), farthest flop 194 um | 1.710% (1,225 cells) in 49 groups, farthest flop 197.8 um | make signoff, `make check-layout` |
| IR drop | 1.6% at 1.25 times the correlation-build power | 0.91% (10.9 mV) at 106.6 mW | as 1.0 | 0.55% VDD, 0.42% VSS, at 47.27 mW | make signoff, power and ir |
| antennas | none | 0 by the technology LEF's rules, SRAM inputs counted; a diode on each of the 21 core-side pad inputs, which no check sees; no marker from the kit's stricter antenna deck | as 1.0 | antenna 1 of 1 | make signoff, antenna; the stricter deck on the layout of `00d4efc` (run record *Pad ring and antennas*) |
| routing | clean, signals on Metal2 to Metal5 | 0 router violations, no open or short, 4.36 m of wire on Metal2 to Metal5 | 21 nets rerouted, 0 router violations, 4.367 m | 0 router violations, no open or short (routing 5 of 5 items), 4.548 m of wire on Metal2 to Metal5; the reroute stage found no open net | make signoff, routing |
| fill | every density window | every window; Activ 38.3%, GatPoly 21.0%, Metal1 to Metal5 36.1 to 46.7%, TopMetal 42.8 and 37.4% | as 1.0 | every window; Activ 38.4%, GatPoly 21.3%, Metal1 to Metal5 36.7 to 46.3%, TopMetal 42.7 and 36.6% | make signoff, drc |
| seal ring, DRC, LVS | clean on the final GDS | DRC clean with the extra rules (876 markers where a bond pad meets its I/O cell, inside the kit's cells, not counted); LVS 26 of 26 | as 1.0 | DRC clean with the extra rules (the same 876 pad markers, not counted); LVS 26 of 26 | make signoff, drc and lvs |
| scan | chains in every core and link domain, shifted on the final netlist | 16 chains (15 on `clk_core`, 1 on `clk_link`) shift intact | as 1.0 | 16 chains (15 on `clk_core`, 1 on `clk_link`) shift intact | make signoff, `make gate-sims` |
| memory BIST | passes on every macro through the TAP, final netlist | all ten macros, result 1000 (done, no fail) | result 1000; the re-entry case reads 0 until a second test ends, 88.6 us after the entry | all ten macros, result 1000, with the re-entry case | make signoff, `make gate-sims` |

## Hand-off views

`make handoff` writes every view of the final layout into
`build/flow/handoff`, reads each one back, and gathers the sign-off run's
timing reports and drop maps beside them. The integration notes give the
corner and mode of each view and what it leaves out.

| view | file | make target |
|---|---|---|
| GDS with pad ring, seal ring and fill | `dfe_chip.gds` | `make gds`, copied by `make handoff` |
| abstract | `dfe_chip.lef` | `make handoff` |
| timing view, each corner | `dfe_chip_slow.lib`, `dfe_chip_typ.lib`, `dfe_chip_fast.lib` | `make handoff` |
| parasitics, each corner | `dfe_chip_slow.spef`, `dfe_chip_typ.spef`, `dfe_chip_fast.spef` | `make handoff`, from `make signoff` |
| netlist, with and without supplies | `dfe_chip_power.v`, `dfe_chip.v` | `make handoff` |
| LVS netlist | `dfe_chip_lvs.v` | `make handoff` |
| constraints, each mode | `dfe_chip_func.sdc`, `dfe_chip_shift.sdc`, `dfe_chip_bist.sdc`, `dfe_chip_jtag.sdc` | `make handoff` |
| pinout and pad order | `doc/pinout.rst` | `make pinout` |
| BSDL | `doc/dfe_chip.bsd` | `make bsdl` |

`make release` runs `make signoff` under the sign-off command's release
bars and then `make handoff`. `make eco-handoff` writes the same views of
release 1.1 into `build/eco/handoff`, from its layout and its level's last
whole sign-off run, and reads them back in the same way.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks on the RTL of both levels, side by side (release 1.1 on the patched
copy that `make eco-src` writes), the chip bench's `nf2` run at 8 and 9
lanes, synthesis and the layout flow through global placement, the
equivalence check of the placed netlist against the RTL, the early sign-off
check of the placed layout, the floorplan and scan target check, and the
early sign-off check of release 1.1's synthesized netlist. It took 15
minutes through `.ci/run` on a clean checkout of commit `1620496`, with an
empty home folder (10 minutes at commit `79c4580`, before clock gating
slowed the bench). The mutant checks run at the configuration's
patience of 4, which multiplies the command's time-outs and so costs CI
nothing unless a step hangs.

Release 1.1's patched copy is made from commit `6bc99e6`, which a shallow
clone lacks. CI then prints that the commit is missing and runs only the
lock check of the 1.1 level (`signoff run signoff/dfe_chip_eco1.toml
--only lock`), because its design, bench, coverage and mutant checks and
its early check need the patched copy. CI does not build the 1.0 layout.

    make signoff

builds the chip of the checkout to GDS, rebuilds the 1.0 layout from its
commit and release 1.1 from it through the ECO, runs `signoff run
signoff/dfe_chip.toml` and `signoff run signoff/dfe_chip_eco1.toml` in every
mode at every corner, and then each level's own checks: `make check-layout`,
`make gate-sims`, `make gating-benches` and `make power-phases` on release
2.0, and `make eco-check-layout`,
`eco-gate-sims`, `eco-bench-1v0` and `xor-base` for release 1.1. It fails
if either level fails. Its results are under `build/signoff/dfe_chip`,
`build/signoff/dfe_chip_eco1`, `build/checks`, `build/eco/checks`,
`build/gatesim`, `build/eco/gatesim`, `build/power` and `build/eco/xor`.
The run of commit `9b51a7f` took 175 minutes on 15 cores, most of it in the
two DRC runs with the extra rules, and that of commit `1620496` 202 minutes.

| target | what it does |
|---|---|
| `make synth` | synthesis of `dfe_chip` at 8.447 ns |
| `make floorplan` | die, pad ring, macros and power grid |
| `make place` | scan swap, global placement, chain stitching, spare cells, decap, clock gates moved to their registers, reset and scan enable trees, repair and detailed placement |
| `make groute` | global route and congestion map |
| `make cts` | clock trees, setup and hold repair in every mode |
| `make route` | global and detailed route with antenna repair |
| `make finish` | filler cells, and the database that sign-off reads |
| `make gds` | the GDS with the kit's cells, pads and SRAMs, seal ring and fill |
| `make check-layout` | utilization, decap, spares, clock insertion, clock-to-out and pad order on the final layout |
| `make gate-sims` | scan shift, four-state reset and memory BIST on the final netlist |
| `make check-layout-bad`, `make gate-faults` | the same checks on broken copies, each of which must fail |
| `make trees-bad` | the check of the reset and scan enable trees on three broken copies, each of which must fail |
| `make handoff` | GDS, abstract, netlists, LVS netlist, constraints, and a timing view and parasitics at each corner, each read back, with the sign-off run's reports (after `make signoff`) |
| `make release` | `make signoff` under the sign-off command's release bars, then `make handoff` |
| `make pinout`, `make bsdl` | the pinout document from the final layout, and the BSDL description read back by a BSDL parser |
| `make cell-table` | cells and area by unit, into the floorplan document |
| `make handoff-bad`, `make pinout-bad`, `make bsdl-bad` | the read-back, pinout and BSDL checks on broken inputs, each of which must fail |
| `make equiv` | equivalence of the placed netlist with the RTL |
| `make signoff-early` | the sign-off command's early check on the placed layout |
| `make picture`, `make chip-picture` | the placed layout and the final GDS as pictures in `doc/images/` |
| `make model` | the reference model's test vectors and cycle table |
| `make bench-lanes` | the chip bench's `nf2` run on the RTL at 8 and 9 lanes |
| `make v1.0` | release 1.0: commit `6bc99e6` extracted into `build/v1.0/src` and its layout built there by its own Makefile |
| `make eco-src`, `make eco-synth` | release 1.1: the patched copy of the 1.0 RTL and testbench in `build/eco/src`, checked against the locked testbench, and its synthesis |
| `make eco` | release 1.1: the rebuilt 1.0 layout through the ECO script, its sign-off database and its GDS |
| `make eco-check-layout`, `make eco-gate-sims` | the layout checks and gate-level runs on the 1.1 layout and netlist |
| `make eco-bench-1v0` | the re-entry runs of the patched testbench on the 1.0 RTL and netlist, which must fail |
| `make xor-base`, `make xor-base-bad` | every layer below Metal1 of the 1.1 GDS against the 1.0 GDS, and the same on a copy with one cell moved, which must fail |
| `make eco-handoff` | the hand-off views of release 1.1, each read back |

Every stage keeps its database under `build/` and is rerun only when the
content of its inputs changes.

## Own checks

The sign-off command measures timing, layout, DRC, LVS and the bench. Short
scripts of the project cover what it does not, and each was seen to fail on
a broken input (`make check-layout-bad`, `make gate-faults`, `make handoff-bad`,
`make pinout-bad`, `make bsdl-bad`, `make trees-bad`):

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
  scan targets, in CI;
- `flow/net_trees.tcl`: the reset and scan enable trees after placement,
  clock tree and routing against what the resets stage built (`make
  trees-bad` resizes a buffer, moves a reset pin and adds a buffer, and must
  see each caught);
- `scripts/xor_base.py`: an XOR of every layer below Metal1 (wells,
  implants, Activ, GatPoly, contacts, their fill and the marker layers)
  between the 1.0 and 1.1 GDS, which must find nothing (`make
  xor-base-bad` moves one cell one site and must see it fail);
- `make eco-bench-1v0`: the patched testbench's re-entry runs must fail on
  the 1.0 RTL and netlist, on the re-entry.

`scripts/pad_drive.tcl` judges nothing: it times each of the kit's output
and three-state pads in place of the chosen ones on the final layout, the
study behind the pad choice in the integration notes
(`FLOW_BUILD=build/flow openroad -exit -no_init scripts/pad_drive.tcl`).

## Tools

The project needs these installed tools:

- `signoff`, the sign-off command, configured in `signoff/dfe_chip.toml`
  with the specification's locked limits in `signoff/dfe_chip.limits.toml`,
  and for release 1.1 in `signoff/dfe_chip_eco1.toml` with the same limits
  locked in `signoff/dfe_chip_eco1.limits.toml`;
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
| `rtl/` | SystemVerilog, one module per file, of the chip in development; release 1.0's is at commit `6bc99e6` |
| `eco/` | release 1.1: the RTL and testbench patches, the patched copy's design description and the ECO script |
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
