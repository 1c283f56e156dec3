==============
Power recovery
==============

Release 2.0 gates the clock of every register group that holds its value in
some phase of the solve, keeps the function of release 1.1, and is laid out
again through the same flow. This record gives the baseline of release 1.1,
what was gated, the layout runs and the figures before and after.

Baseline of release 1.1
=======================

``make power-phases-eco1`` on the 1.1 layout (the ECO database and the
typical SPEF of the sign-off run of ``9b51a7f``) split the sustained
workload's second solve into its phases. Activity comes from the workload
test on the final netlist without cell delays, typical corner, so every figure
is an estimate. The build window is that of the testbench's ``FIGURE`` lines,
which the sign-off command's power check also uses, and its total (106.465 mW)
lies 0.09% under the command's 106.562 mW. Every window annotated 100.0% of
282,627 pins.

==========================  =======  ======  =====  ======  =====  =======
phase (cycles)              clock    regs    comb   macro   pads   total
==========================  =======  ======  =====  ======  =====  =======
correlation build (10,649)  24.733   65.098  7.561  5.729   3.344  106.465
factorization (11,470)      24.733   64.708  9.517  11.622  0.898  111.479
back substitution (4,356)   24.733   62.759  5.952  0.741   0.898  95.083
feedback (4,545)            24.733   70.415  9.187  26.289  0.898  131.522
idle tail (5,582)           12.921   31.584  0.120  0.039   0.964  45.627
interval average            22.931   60.247  7.049  8.668   1.620  100.515
==========================  =======  ======  =====  ======  =====  =======

===========================  ======  =========  ======  ========  ======  =======
unit (mW)                    build   factorize  back    feedback  idle    average
===========================  ======  =========  ======  ========  ======  =======
lanes                        58.766  65.915     52.357  81.354    3.054   54.552
reduction tree               3.832   4.996      3.824   3.973     3.798   4.208
pivot                        7.743   9.351      7.803   8.152     7.709   8.300
solver sequencer             4.553   4.508      4.570   4.736     4.532   4.561
CIR and coefficient buffers  14.645  12.082     12.023  18.599    12.004  13.618
link                         10.278  7.927      7.924   7.925     8.000   8.621
test logic                   6.595   6.646      6.529   6.731     6.478   6.602
===========================  ======  =========  ======  ========  ======  =======

The feedback convolution drew 131.5 mW, a quarter more than the build,
most of it in the macros (26.3 mW) and the lanes, so on this estimate the
build is not the peak of the workload that the IR-drop limit is set at. The
sign-off command judges the drop at the build's power, and the drop at the
feedback's power was not analysed.

Registers took 61% of the build and the clock network 23%. Outside the lanes
every unit drew about the same power in every phase, idle tail included,
because its registers took every clock edge whether they loaded or not. In
the build, 39 mW of register power (the sign-off run's own instance power
and activity of the 1.1 level, grouped by register name) sat in groups whose outputs toggled in
under 1% of the cycles: the lanes' row registers, the link FIFOs' storage,
the whole pivot unit and reduction tree, the sequencer's tag pipeline and the
BIST collars.

What was gated
==============

The specification (section Clock gating) gives every gate with its enable,
and the review of the plan is in the design review (section Review of
release 2.0 clock gating). In brief: each lane has 23 gates below its
existing gate (one per row of ``row_l``, the sum and hold outputs, the
broadcast capture, the held operands, the write queue, the command fields
and each multiplier stage); the pivot unit and the tree gate each stage by
the valid bit of the stage ahead; the sequencer gates its tag stages, its
configuration and counters and its command pipeline by a busy window; each
word row of both link FIFOs has its own gate; the CIR buffer's lag line
shifts only with a word of a read stream; each memory wrapper gates its BIST
collar outside MBIST and its read capture on a read; test control gates its
view copy and status. The final netlist holds 289 gate cells, against the
seven of release 1.1. F1 of release 1.1 is folded into the BIST sequencer's RTL, and its
``rerun`` register joins a scan chain.

The receiver's parser registers (137 flops) were first left on the free
clock. Gated on the parser's loads, the testbench's ``mbist`` run failed: lane
0 read bank address 334 while its write queue still held it, at 276.6 us.
Copies of the RTL with each unit's gating taken back one at a time placed the
fault in the receiver alone. The cause was then found: the testbench's
simulator starts every variable at 0 with ``rst_n`` already low, so it sees
no falling edge of the reset, and a register behind a shut gate keeps 0 in
place of its reset value. The receiver's configuration in force (nf 64, nb
448, delay 63, load 32 after reset) kept zeros, and the mbist run's first CIR
runs on the reset configuration. Every gate whose registers have a reset
value other than zero now opens while its reset is low (specification,
section *Clock gating*), and the parser's registers are gated again. With both, the chip
testbench passed 17 of 17 items (solve 31,021 cycles, latency 13,312) in
``signoff run signoff/dfe_chip.toml --only lock,design,bench,rtl`` on the
RTL of commit 989eb72.

Layout runs
===========

The flow is unchanged but for the stages of the reset and scan enable trees
and the gate moves (run record *Reset trees*), and the placed-area
allowance. The first 2.0 layout took the allowance of release 1.0 (11%) and
ended at 53.1% utilization, over the layout check's 53.0%: the planned trees
and the subtrees below 289 gates added 14.6% of cell area after scan swap,
against 10.6% before. 15% then left the placed design at 49.1%, under the
floorplan check's 50%, which CI failed. 12% gives 50.1% placed and the
final figures below. Each run took about 5 minutes from synthesis to GDS
on 8 threads.

Results
=======

Two runs of the sign-off command gave the figures below. The partial run
(``--only bench,placement,parasitics,power,ir,slack,clocks,electrical,goals``)
was made on the first 2.0 layout, whose allowance of 11% left it at 53.1%.
The whole run on the committed layout (12%) was stopped by the machine
running out of memory after about five minutes, while other runs shared it.
By then lock, design, size, structure, antenna, placement, equiv, grid,
parasitics and electrical had passed and ``rtl`` had failed (below). Power,
IR drop, slack, DRC, LVS, crossings, coverage and mutants were not run on the
committed layout, and ``make power-phases`` was not run on release 2.0.

==================================  ============  ==================  =================
figure                              release 1.1   first 2.0 layout    committed layout
==================================  ============  ==================  =================
power at the build (mW)             106.562       49.648 (-53%)       not run
static drop, worst rail             0.91%         0.38%               not run
setup slack, slow (ns)              +1.057        +0.902              +0.862 (route stage)
hold slack, fast (ns)               +0.102        +0.024              +0.077 (route stage)
clocks, electrical, slack items     35, 37, 81    35, 37, 81 passed   electrical 37 passed
bench figures                       31021, 13312  31021, 13312        31021, 13312 (CI)
utilization, layout check           52.40%        53.10% (failed)     52.94%
cell area (um2)                     1,419,900     1,389,723           1,397,206
clock gate cells                    7             289                 289
clock-tree cells (by name)          2,609         not counted         5,132
flops with spares                   14,494        not counted         14,638
clock_core insertion, spread (ns)   2.34, 0.14    3.09, 0.23          3.54, 0.14
core reset tree depth, buffers      16, 347       6, 406              7, 392
recovery, core reset, slow (ns)     +3.751        +4.509              +4.446
link clock-to-out, slow (ns)        7.785         8.069               7.779
==================================  ============  ==================  =================

Power at the build fell from 106.56 to 49.65 mW on the first 2.0 layout, well
under the goal of 85.0 mW. The sign-off runs' instance power, grouped by the
instance names of each unit (clock buffers at the top level left out), gave
17.7 mW in the seven lanes against 40.7 mW in release 1.1, 6.6 against 10.3
in the CIR buffer, 1.85 against 3.65 in the sequencer, 0.42 against 3.29 in
the transmitter, and 0.33 or less in each of the coefficient buffer, the
pivot unit (5.98 before), the tree (3.21 before) and test control. The
release 1.1 column's clock tree and reset figures are those of the 1.0
layout, which the ECO kept. The idle tail and the interval average
of release 2.0 were not measured in this record, so the target on the idle
tail (at most 22.8 mW, half of 45.6 mW) stays open.

On the committed layout ``make check-layout`` passed every item (52.94%,
decap 6.59% with full coverage, spares 1.675% within 195.8 um, clock-to-out
7.779 ns, pad order) and ``make gate-sims`` passed: scan shift through 16 of
16 chains, six reset runs, and memory BIST through the TAP with the re-entry
case (2 of 2).

Second 2.0 layout
=================

The layout of commit 0247af1 follows from the changes below, each found by a
run on the layout before it.

- RTL: the receiver's parser is gated again, and the gates whose registers
  reset to a value other than zero open in reset (above). The register
  arrays are packed arrays, so the ``rtl`` check's reader takes none of them
  as a memory; ``signoff run --only lock,design,rtl,parasitics,equiv`` then
  passed ``rtl`` (498 of 38,849 points on 20,000 random cycles, the rest
  proved) and ``equiv``.
- Floorplan: with the parser gated, an allowance of 12% gave 49.9% placed
  and 53.08% final, over the layout check's 53.0%, since the trees and
  repairs after placement add about 3.2 points. The allowance is 14%, and
  the floorplan check holds the placed design to 48% to 53% in place of 52%
  within two points, which no allowance could meet together with the layout
  check.
- Reroute stage: the sign-off ``parasitics`` check found net ``_006634_``
  open at all three corners (a pin under a Via1 and Via2 stack), though the
  router's own extraction joined it. The new stage extracts the exported
  DEF as sign-off does, finds such nets with ``flow/spef_opens.py`` (which
  printed that net on the layout's extraction and nothing on the committed
  layout's route stage), and routes them again in a session of its own: in
  the route stage's session the router laid the same wires again. After one
  reroute no net was open and ``parasitics`` passed 3 of 3. On the layout of
  0247af1 the stage found no open net.
- Resets: the first whole sign-off run of this release (commit 3f9659a,
  stopped after its first 20 checks) failed ``electrical`` on a fanout of 20
  on the core reset's root, whose net is dont_touch, and ``crossings`` on
  the reset reaching the BIST sequencer's gate. Only the gates whose
  registers reset to a value other than zero now open in reset, the
  crossing of the reset's assertion into their enables is listed with its
  reason, and the reset stage builds a tree for a reset's other loads when
  they outnumber the fanout limit. On the layout of 0247af1 that stage found
  2 such loads on the core reset and built no tree, so the branch has not
  run on a layout; the fanout miss went with the narrower set of gates
  (``electrical`` 37 of 37, ``crossings`` 17 of 17).

Own checks on the layout of 0247af1, run in the working tree:
``make check-layout`` passed every item (52.06%, decap 6.89% with full
coverage, spares 1.710% within 197.8 um, clock-to-out 8.715 ns at
``lnk_tx_data[1]``, pad order), ``make gate-sims`` passed (scan 16 of 16
chains, six reset runs, memory BIST with the re-entry case), and ``make
gating-benches`` passed all three benches (13, 5 and 4 runs). The route
stage read setup +0.548 ns and hold +0.064 ns; ``signoff run --only
parasitics,electrical,crossings,slack`` gave setup +0.990 ns and hold
+0.090 ns, 81 of 81 slack items. The clock trees: ``clk_core`` insertion
2.733 ns mean with 0.317 ns spread on extracted wires; the core reset tree 6
levels and 391 buffers, the link reset 4 and 48, the scan enable 8 and
1,868.

``make signoff`` on a clean checkout of 0247af1 rebuilt the layout (its
final DEF and route netlist equal those of the working tree by SHA-256) and
ran the ``dfe_chip`` level whole: SIGNOFF FAIL, with 26 checks passed,
``mutants`` open and ``drc`` and ``record`` failed. Its figures: power at the build 47.269 mW (goal
at most 85.0; release 1.1 106.56), setup +0.990 ns and hold +0.090 ns
(81 of 81 slack items), static drop 0.55% on VDD and 0.42% on VSS, LVS 26
of 26, electrical 37 of 37, crossings 17 of 17, clocks 35 of 35, goals 9 of
9, gatesim 24 of 24, bench 17 of 17 with solve 31,021 cycles and latency
13,312, 55,748 cells after synthesis. ``drc`` failed M3Fil.h (Metal3 and
its fill at least 25% in every 800 um window) in two windows of the core;
an own measurement of the GDS gave 24.7% and 24.8% there. The fill then
takes 1.0 um squares on Metal3 in what the 1.2 um squares leave, which
raised the least window to 26.8% on a 160 um grid by the same measurement;
no DRC run has checked it yet. ``record`` failed because
``runs/signoff.csv`` still held release 1.1's figures (power, cells, cell
area, wire length, excepted endpoints). ``signoff run --only
bench,size,placement,exceptions,slack,power,routing,parasitics --record``
on the same layout renewed them. Mutants: 23 of 30 caught (1 more proved
equivalent), control 17 of 20; the survivors are listed in
``signoff/pending``. The session ended while the make's own checks after
the level were running: its log showed the solver's gating bench passing 13
of 13 runs and the lane bench's comparison with release 1.1 passing, and
the rest of those checks and the ``dfe_chip_eco1`` level did not finish.
The log was lost with the session, and the own checks' results above are
those of the working tree.

Power by phase on this layout, from ``make power-phases`` with the typical
parasitics of that ``--only`` run (an estimate: typical corner, activity of
the workload test's second solve on the netlist without delays):

==========================  ===========  ===========
phase (mW)                  release 1.1  release 2.0
==========================  ===========  ===========
correlation build           106.465      47.135
Cholesky factorization      111.479      58.434
back substitution           95.083       24.415
feedback convolution        131.522      92.836
idle tail                   45.627       6.491
CIR interval average        100.515      47.448
==========================  ===========  ===========

The idle tail is 14% of release 1.1's, under the goal of half (22.8 mW).
The feedback convolution stays the phase of highest power, 1.97 times the
build, so the premise that the build is the peak, at which the IR-drop
limit is set, holds for neither release on this estimate.

Misses
======

The ``rtl`` check and the lane gating bench, misses of the first layout,
pass on the second (above). The lane bench's failure had two causes in the
bench: its stimulus changed at the clock edge, and the simulator let free
registers take such an input in the cycle it was set, while a gate's latch
passed it a cycle later (a ten-line test showed the simulator's ordering);
and the copy of the release 1.1 lane did not open its gate in reset as the
2.0 lane does. The bench now drives 1 ns after the edge and opens the copy's
gate with the 2.0 lane's.

The testbench's runs took 52 to 56 s together, against 40 s before gating,
which the sign-off command notes as slowing its netlist and mutant runs.
