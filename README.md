# arete-dfe

arete-dfe is an ATSC 8-VSB MMSE decision-feedback equalizer coefficient
solver in IHP SG13G2. It takes a channel impulse response and a noise
variance over a 16-bit link at 43.05 MHz, builds the noise-loaded
correlation matrix, factors it by Cholesky on seven multiply-accumulate
lanes at 118.38 MHz, and returns up to 64 feedforward and 448 feedback taps
exactly 13,312 link clocks after the last CIR word. The chip is one flat
block, `dfe_chip`, with its 68-pad ring and 10 SRAM macros, on a die of
2,720 um square. Release 2.2 is signed off at the `dfe_chip` level
(SIGNOFF PASS), as release 2.1 was; earlier releases ended SIGNOFF OPEN with
the mutant check alone open. Release 2.2 keeps the three PERF counts of the
last finished solve together. Its RTL also holds four of the cuts that the
floorplan document plans for release 3.0; the other cuts are not made.

![the final layout by unit](doc/images/units.png)

The final layout of release 2.2 (commit `44daf98`), drawn from its DEF by
`make units-picture`. Each standard cell is coloured by the unit of its
instance name, or else by that of the nearest named cell that it drives.

## Targets

Figures of release 2.2 are from the `make signoff` of commit `44daf98` on a
clean checkout, with its own checks (run record *Release 2.2*). Figures of
release 2.0 are from the `dfe_chip` level of `make signoff` on a
clean checkout of commit `1620496`, own checks included. Those of release
1.1 are from the `make signoff` of commit `9b51a7f`, which gave 1.0 the
same figures again, and those of release 1.0 from the closure's `make
signoff` of commit `6bc99e6`. Parasitics are extracted by the sign-off
command, with the SRAMs' Liberty at each corner. The other rows name their
run, and "as 1.0" marks a figure that the ECO left as it was. Figures of
release 2.1 are from the `make signoff` of commit `d6e5aed`, which ran both
levels whole with their own checks (run record *Release 2.1*).

| target | specification | release 2.2 | release 2.1 | release 2.0 | release 1.1 | release 1.0 | run |
| --- | --- | --- | --- | --- | --- | --- | --- |
| core clock | 118.38 MHz (8.447 ns), slow corner | worst setup slack +0.985 ns, 81 of 81 slack items | worst setup slack +0.889 ns, 81 of 81 slack items | worst setup slack +0.990 ns, 81 of 81 slack items | +1.057 ns (`func`, `bist`, `jtag`), +2.97 ns in `shift` | worst setup slack +1.056 ns (`func`, `bist`, `jtag`), +2.97 ns in `shift` | make signoff, slack |
| hold, slow and fast corners | no violation, 50 ps uncertainty | worst hold slack +0.087 ns, fast corner | worst hold slack +0.084 ns, fast corner | worst hold slack +0.090 ns | as 1.0 | worst hold slack +0.102 ns, fast corner | make signoff, slack |
| solve time | at most the CIR interval, 36,608 core cycles | 31,021 cycles (`FIGURE solve_cycles`) | 31,021 cycles (`FIGURE solve_cycles`) | 31,021 cycles (`FIGURE solve_cycles`) | as 1.0 | 31,021 cycles at Nf 64, Nb 448 (`FIGURE solve_cycles`) | make signoff, bench `workload` |
| coefficient latency | exactly 13,312 link clocks | 13,312 (`FIGURE coef_latency`) | 13,312 (`FIGURE coef_latency`) | 13,312 (`FIGURE coef_latency`) | as 1.0 | 13,312 on every packet (`FIGURE coef_latency`) | make signoff, bench |
| accuracy | within 16 output LSBs of double precision, with noise loading | as 2.1 (the same arithmetic and cases) | 10.1 LSBs worst over the cases, five range cases added (`weak_b`); the miss at light loading stays | the arithmetic of 1.0, not rerun | as 1.0 | 8.5 LSBs worst over the cases; 4.4 at the largest noise over every legal load; missed at light loading (62.9 LSBs at noise 0x1000, load 1), which stays open | `model/dfe_model.py --accuracy` |
| link clock-to-out | at most 12 ns into 10 pF | 8.082 ns worst (`lnk_tx_data[6]`) | 8.126 ns worst (`lnk_tx_data[4]`) | 8.715 ns worst (`lnk_tx_data[1]`) | as 1.0 | 7.79 ns worst (`lnk_tx_data[9]`), 16 mA pads, slow corner, extracted | make signoff, `make check-layout` |
| `tdo` | the project's 8 pF JTAG line, within the pad's tables | electrical 37 of 37 and slack 81 of 81 items; `tdo` +19.0 ns through the slow hand-off view | electrical 37 of 37 and slack 81 of 81 items; `tdo` +19.0 ns through the slow hand-off view | electrical 37 of 37 and slack 81 of 81 items; `tdo` +18.7 ns through the slow hand-off view | as 1.0 | 8.17 pF at the pad pin, slack +19.0 ns against `tck` | make signoff, slack and electrical |
| bench | every run passes on RTL and netlists | 17 of 17 items on the RTL, the PERF sequence added to `delays`; gatesim 24 of 24 items | 17 of 17 items on the RTL, five range cases added; gatesim 24 of 24 items | 17 of 17 items on the RTL; gatesim 24 of 24 items | 12 of 12 runs; `mbist` goes on with seven re-entry sequences, which fail on 1.0 (12 errors) | 12 of 12 runs on the RTL, the synthesized and the final netlist; `nf2` also at 8 and 9 lanes | make signoff, bench and gatesim; `make bench-lanes` |
| coverage | 90% of lines and branches | 98.1% of lines, 96.5% of branches | 3 of 3 items (at least 90% of lines and branches) | 3 of 3 items (at least 90% of lines and branches) | as 1.0 | 98.0% of lines, 96.5% of branches | make signoff, coverage |
| mutants | 26 of 30 over all modules, 14 of 20 in control | 26 of 30, 17 of 20 (closed) | 26 of 30, 17 of 20 (closed) | 23 of 30 (open), 17 of 20 | 23 of 30 (open), 18 of 20, on the patched RTL | 23 of 30 (open), 18 of 20 | make signoff, mutants |
| equivalence | final netlist equal to synthesis and RTL | equiv 6 of 6; equal to the RTL, 504 of 36,395 points on random cycles | equiv 6 of 6; equal to the RTL, 498 of 38,849 points on random cycles | equiv 6 of 6; equal to the RTL, 503 of 38,849 points on random cycles | equal to the patched synthesis; equal to the patched RTL, 508 of 38,744 points on random cycles | equal to synthesis; equal to the RTL, 499 of 38,741 points on 20,000 random cycles | make signoff, equiv and rtl |
| crossings | every crossing listed with its scheme | 16 of 16 items | 16 of 16 items | 17 of 17 items | as 1.0 | 16 of 16 items | make signoff, crossings |
| electrical | slew, capacitance and fanout | 37 of 37 items | 37 of 37 items | 37 of 37 items | as 1.0 | 37 of 37 items | make signoff, electrical |
| cells | about 31,000 planned, 62,000 in the locked limits | 54,671 after synthesis, 52,350 logic cells; 70,780 in the final layout | 55,882 after synthesis, 53,501 logic cells; 72,198 in the final layout | 55,748 after synthesis, 53,310 logic cells; 71,603 in the final layout | 64,146 after the patched synthesis, 60,231 logic cells; 11 spares renamed, none added | 64,996 after synthesis, 60,573 logic cells | make signoff, size |
| SRAM macros | one bank a lane and three buffers | as 1.0 | as 1.0 | as 1.0 | as 1.0 | 10 (seven lanes) | synthesis |
| die | 68 pads, near-square; at most 7,398,400 um2 | as 1.0 | as 1.0 | as 1.0 | as 1.0 | 2,720 um square, 7,398,400 um2; the core bounded by it | make signoff, placement and goals |
| core utilization | 52% with macros | 52.35%, core 1,965.6 um square | 52.15% | 52.06% | as 1.0 | 52.40% | make signoff, `make check-layout` |
| decap | 6% of standard-cell area, every 100 um square | 6.95%, no logic cell without decap in its 100 um square | 6.85%, no logic cell without decap in its 100 um square | 6.89%, no logic cell without decap in its 100 um square | as 1.0 | 6.61%, no logic cell without decap in its 100 um square | make signoff, `make check-layout` |
| spare cells | 1.5% of instances, every flop within 300 um | 1.660% (1,176 cells) in 49 groups, farthest flop 203.6 um | 1.696% (1,225 cells) in 49 groups, farthest flop 194.5 um | 1.710% (1,225 cells) in 49 groups, farthest flop 197.8 um | 1.80% (1,410 cells), farthest flop 194 um | 1.81% in 49 groups, farthest flop 194 um | make signoff, `make check-layout` |
| power (estimate) | no limit; the release goal is at most 85.0 mW at the correlation build for 2.0 and 105.2 mW in the feedback convolution for 2.1 | 94.05 mW in the feedback convolution, 48.7 mW at the build | 94.50 mW in the feedback convolution, 48.3 mW at the build | 47.27 mW at the build, 92.8 mW in the feedback convolution | 106.56 mW at the build, 131.5 mW in the feedback convolution | 106.6 mW at the build | make signoff, power and goals; `make power-phases` |
| IR drop | 1.6% at the power of the workload's peak phase (2% at 1.25 times it); 2.0 and earlier judged at the correlation build | 0.63% VDD, 0.67% VSS, at 94.05 mW in the feedback convolution | 0.91% VDD, 0.69% VSS, at 94.50 mW in the feedback convolution | 0.55% VDD, 0.42% VSS, at 47.27 mW | 1.06% VDD, 1.00% VSS, at 131.75 mW in the feedback convolution (2.1 run) | 0.91% (10.9 mV) at 106.6 mW | make signoff, power and ir |
| antennas | none | antenna 1 of 1 | antenna 1 of 1 | antenna 1 of 1 | as 1.0 | 0 by the technology LEF's rules, SRAM inputs counted; a diode on each of the 21 core-side pad inputs, which no check sees; no marker from the kit's stricter antenna deck | make signoff, antenna; the stricter deck on the layout of `00d4efc` (run record *Pad ring and antennas*) |
| routing | clean, signals on Metal2 to Metal5 | 0 router violations, no open or short (routing 5 of 5 items), 4.228 m of wire on Metal2 to Metal5 | 0 router violations, no open or short (routing 5 of 5 items), 4.606 m of wire on Metal2 to Metal5 | 0 router violations, no open or short (routing 5 of 5 items), 4.548 m of wire on Metal2 to Metal5; the reroute stage found no open net | 21 nets rerouted, 0 router violations, 4.367 m | 0 router violations, no open or short, 4.36 m of wire on Metal2 to Metal5 | make signoff, routing |
| fill | every density window | every window (drc 3 of 3, density deck) | every window (drc 3 of 3, density deck) | every window; Activ 38.4%, GatPoly 21.3%, Metal1 to Metal5 36.7 to 46.3%, TopMetal 42.7 and 36.6% | as 1.0 | every window; Activ 38.3%, GatPoly 21.0%, Metal1 to Metal5 36.1 to 46.7%, TopMetal 42.8 and 37.4% | make signoff, drc |
| seal ring, DRC, LVS | clean on the final GDS | DRC clean with the extra rules (876 pad markers, not counted); LVS 26 of 26 | DRC clean with the extra rules (876 pad markers, not counted); LVS 26 of 26 | DRC clean with the extra rules (the same 876 pad markers, not counted); LVS 26 of 26 | as 1.0 | DRC clean with the extra rules (876 markers where a bond pad meets its I/O cell, inside the kit's cells, not counted); LVS 26 of 26 | make signoff, drc and lvs |
| scan | chains in every core and link domain, shifted on the final netlist | 16 chains shift intact | 16 chains shift intact | 16 chains (15 on `clk_core`, 1 on `clk_link`) shift intact | as 1.0 | 16 chains (15 on `clk_core`, 1 on `clk_link`) shift intact | make signoff, `make gate-sims` |
| memory BIST | passes on every macro through the TAP, final netlist | all ten macros, result 1000, with the re-entry case | all ten macros, result 1000, with the re-entry case | all ten macros, result 1000, with the re-entry case | result 1000; the re-entry case reads 0 until a second test ends, 88.6 us after the entry | all ten macros, result 1000 (done, no fail) | make signoff, `make gate-sims` |

## Releases

| release | commit | what changed | verdict | run record |
|---|---|---|---|---|
| 2.2 | `44daf98` | PERF's build count held until the solve ends, so that its three counts are those of the last finished solve; cuts C1, C3, C8 and C11 of the area plan in the RTL (818 flops and 60,419 um2 of cells fewer in the final layout) | SIGNOFF PASS at `dfe_chip` in one `make signoff` of `44daf98` | *Release 2.2* |
| 2.1 | `e5e4d1d` | the clock gates' enables without reset terms, and the power and drop windows moved to the feedback convolution, with a power goal of 105.2 mW | SIGNOFF PASS at `dfe_chip`, and SIGNOFF OPEN at `dfe_chip_eco1` on mutants alone (23 of 30), in one `make signoff` of `d6e5aed` | *Release 2.1* |
| 2.0 | `1620496` | 285 clock gates and F1 in the RTL, for 47.27 mW at the correlation build against 106.56 mW | SIGNOFF OPEN, mutants alone open (23 of 30) | *Power recovery* |
| 1.1 | `9b51a7f`, records completed at `e439d76` | metal-only ECO of 1.0 for review finding F1, with eleven spares rewired and 21 nets rerouted | SIGNOFF OPEN, mutants alone open (23 of 30) | *Release 1.1 ECO* |
| 1.0 | `6bc99e6` | the closure layout, with review findings R1 to R4 in the RTL | SIGNOFF OPEN, mutants alone open (23 of 30), and SIGNOFF FAIL on them under the release bars | *Closure*, *Release 1.0* |

[Releases](doc/releases.rst) gives each release's history and verdict, how
releases 1.0 and 1.1 are rebuilt from their commit, every make target, the
project's own checks, the hand-off views and the source tree. The run
records are in `runs/`, listed in [Runs](runs/runs.rst).

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant
checks on the RTL, the range cases' criterion, the bench at 8 and 9 lanes, the flow
through global placement, equivalence of the placed netlist with the RTL,
and the early sign-off and floorplan checks. Its last run took 16 minutes
(973 s) at commit `44daf98`, the last commit that changed a source.

    make signoff

builds the chip to GDS, runs `signoff run` in every mode at every corner
with the project's own checks, and fails if any of them fails. `make
release` adds the release bars and then `make handoff`.

Release 1.1, the metal-only ECO of the 1.0 layout, is no longer needed by
this layout. Its scripts, patches and sign-off level (`eco/`,
`signoff/dfe_chip_eco1.toml` and the `eco*`, `v1.0` and `xor-base`
targets) stay in the tree but run neither in `make signoff` nor in CI. They
run at commit `d6e5aed`, whose `make signoff` built and judged both levels
in 182 minutes on 15 cores (`dfe_chip_eco1` SIGNOFF OPEN, mutants alone
open).

| target | what it does |
|---|---|
| `make synth`, `floorplan`, `place`, `groute`, `cts`, `route`, `finish`, `gds` | the flow's stages, from synthesis to the GDS with seal ring and fill |
| `make check-layout`, `gate-sims`, `gating-benches`, `power-phases` | the project's own checks of the final layout and netlist |
| `make equiv`, `signoff-early`, `check-floorplan`, `bench-lanes` | the checks of the placed layout and the bench at 8 and 9 lanes, in CI |
| `make check-layout-bad`, `gate-faults`, `trees-bad`, `handoff-bad`, `pinout-bad`, `bsdl-bad`, `xor-base-bad`, `eco-tb-check-bad`, `worst-paths-bad` | each own check on broken inputs, which must fail |
| `make handoff`, `pinout`, `bsdl`, `cell-table` | hand-off views, pinout, BSDL description and the cell table |
| `make worst-paths` | the worst setup path of each mode and path group in the timing reports of a sign-off run (`SIGNOFF_RUN`, `WORST_CORNER`), as text and as a table for the run record |
| `make picture`, `chip-picture`, `units-picture`, `eco-picture` | pictures of the placed layout, the final GDS, the final layout by unit (another build's with `UNITS_DEF`) and the ECO's wires |
| `make v1.0`, `eco-src`, `eco-synth`, `eco`, `eco-check-layout`, `eco-gate-sims`, `eco-bench-1v0`, `xor-base`, `eco-handoff` | releases 1.0 and 1.1, rebuilt and checked, at commit `d6e5aed` |
| `python3 model/dfe_model.py --cases tests/cases`, `--cycles`, `--accuracy` | the reference model's test vectors, cycle table and accuracy over the cases |
| `make case-criterion`, `case-criterion-bad` | the range cases' criterion over the committed cases, and its refusal of a weak case with a strong CIR and of a cut file |

Every stage keeps its database under `build/` and is rerun only when the
content of its inputs changes.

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
  pictures, Verilator 5 and Python 3 with NumPy and KLayout's module;
- Python 3.12 or later (`python3.13`, set by `BSDL_PYTHON`) for the BSDL
  parser `cb_bsdl_parser` 0.12.0, which `make bsdl` installs from PyPI into
  `build/bsdl-venv`.

`make tools-present`, which `.ci/run` calls first, fails on any of these
commands that is missing, the BSDL parser's Python apart.
