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
view copy and status. The final netlist of the first 2.0 layout held 289
gate cells; with the receiver's parser gated again (below), that of the
signed-off layout holds 292, against the seven of release 1.1. F1 of release 1.1 is folded into the BIST sequencer's RTL, and its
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
the sign-off DRC of the next section passed it. ``record`` failed because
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

Sign-off of release 2.0
=======================

``make signoff`` ran once from a clean checkout of commit ``1620496``, with
an empty build folder, in 202 minutes on 15 cores. The layout is that of
0247af1 with the Metal3 fill of ``c533397``; the commits after 0247af1
changed only the fill and the records. It built release 2.0 from the RTL to
the GDS, rebuilt release 1.0 from its commit and release 1.1 through the
ECO, and signed off both levels with the project's own checks, ending with
exit 0. The lock check is N/A in a checkout outside the project's own
folder; ``signoff run --only lock`` on a checkout of ``1620496`` beside the
locked limits passed 3 of 3 items at each level. Excerpts::

    SIGNOFF OPEN dfe_chip (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  slack        81 of 81 items passed, 138 s
    PASS  equiv        6 of 6 items passed, 162 s
    PASS  crossings    17 of 17 items passed, 190 s
    PASS  bench        17 of 17 items passed, 583 s
            note: the runs took 68 s in all; over 40 s makes gatesim and mutants slow
    PASS  rtl          7 of 7 items passed, 1134 s
            note: not a full proof: 503 of 38849 compare points rest on 20000 random cycles
    PASS  power        5 of 5 items passed, 1191 s
    PASS  ir           2 of 2 items passed, 1422 s
    PASS  lvs          26 of 26 items passed, 1690 s
    PASS  gatesim      24 of 24 items passed, 1907 s
    OPEN  mutants      1 of 2 items passed, 2090 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent)
    PASS  drc          3 of 3 items passed, 4916 s
            note: not counted: 876 markers inside black boxes, where a bond pad meets its I/O cell
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN dfe_chip_eco1 (not signed off): 29 passed; open: mutants; not applicable: lock, rebuilt, levels, faults
    PASS  frozen       10 of 10 items passed, 293 s
    PASS  drc          3 of 3 items passed, 4463 s
    PASS  record       19 of 19 items passed, 0 s
    OPEN  mutants      1 of 2 items passed, 1422 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)

The Metal3 fill passed: ``drc`` ran 863 rules with the density deck and
found no marker, where the run of 0247af1 failed M3Fil.h in two windows.
``record`` passed 19 of 19 against ``runs/signoff.csv`` as renewed on the
layout of 0247af1, so the fill changed no recorded figure. The project's
own checks of the chip level passed in the same run: ``make check-layout``
(52.06%, decap 6.89% with full coverage, spares 1.710% within 197.8 um,
``clk_core`` insertion 2.733 ns mean and 0.317 ns spread, clock-to-out
8.715 ns, pad order), ``make gate-sims`` (16 of 16 chains, the reset runs,
memory BIST with result 1000 and the re-entry case), ``make
gating-benches`` (13, 5 and 4 runs) and ``make power-phases`` (below).
The ``dfe_chip_eco1`` level gave the verdict of the release 1.1 record and
its figures (106.562 mW, setup +1.0573 ns, hold +0.1018 ns, 4.367 m of
wire; ``record`` 19 of 19), with its GDS filled by the new fill script, and
its own checks passed: ``make eco-check-layout``, ``make eco-gate-sims``
(16 chains, the reset runs, memory BIST with the re-entry case), ``make
eco-bench-1v0`` (the re-entry runs failing on the 1.0 RTL and netlist, as
they must) and ``make xor-base`` (17 pairs, 0 failing).

``make handoff`` in the same checkout after the run wrote the views of 2.0
from the ``dfe_chip`` level's run and passed its 27 read-back checks (slow
view ``lnk_tx_data[1]`` +2.438 ns and ``tdo`` +18.711 ns at 10 and 8 pF;
1,176 open spare outputs). Its script had also passed when started by hand
while the run's own checks went on, with the same slacks.

===================================  ============  =========================
figure                               release 1.1   release 2.0
===================================  ============  =========================
power at the build (mW)              106.562       47.269 (-55.6%)
static drop, VDD and VSS             0.91%         0.55%, 0.42%
setup slack, slow (ns)               +1.057        +0.990
hold slack, fast (ns)                +0.102        +0.090
recovery, core reset, slow (ns)      +3.751        +5.186
worst removal slack (ns)             not recorded  +0.528 (link reset, fast)
core reset tree depth, buffers       16, 347       6, 391
cells after synthesis                64,146        55,748
flops after synthesis                12,456 (1.0)  12,487
cells of the final layout            78,344 (1.0)  71,603
cell area, final layout (um2)        1,419,900     1,380,078
clock gate cells                     7             292
clock-tree cells (cell table)        2,611 (1.0)   4,516
utilization, layout check            52.40%        52.06%
``clk_core`` insertion, spread (ns)  2.34, 0.14    2.733, 0.317
link clock-to-out, slow (ns)         7.785         8.715
wire length (m)                      4.367         4.548
===================================  ============  =========================

The release 1.1 column is from the ``make signoff`` of ``9b51a7f`` (run
record *Release 1.1 ECO*); its cell table figures are those of release 1.0,
to which the ECO added no cell, and its tree and reset figures are those of
the 1.0 layout, which the ECO kept. The release 2.0 column is from this run
and the cell table of the floorplan document, made from its netlist and
DEF. The recovery and removal figures are the sign-off command's worst
items; the core reset tree's figures are the reset stage's report.

Power by unit and phase from this run's ``make power-phases`` (estimates,
as the baseline; the build's total is 0.28% under the sign-off command's):

===========================  ======  =========  ======  ========  ======  =======
unit (mW), release 2.0       build   factorize  back    feedback  idle    average
===========================  ======  =========  ======  ========  ======  =======
lanes                        29.443  45.437     15.458  67.437    0.908   33.157
reduction tree               0.164   1.836      0.309   0.772     0.113   0.773
pivot                        0.275   3.087      0.714   1.508     0.183   1.347
solver sequencer             2.891   3.306      3.236   3.757     0.283   2.772
CIR and coefficient buffers  8.797   1.692      1.686   16.237    1.769   5.576
link                         4.188   1.684      1.680   1.689     1.921   2.449
test logic                   1.341   1.356      1.297   1.400     1.278   1.338
total                        47.135  58.434     24.415  92.836    6.491   47.448
===========================  ======  =========  ======  ========  ======  =======

Against the baseline, the pivot unit and the reduction tree fell from 7.7
and 3.8 mW in the build to under 0.3 mW, and from about the same figures in
every phase to power that follows their use; the lanes fell by half in the
build and to 0.9 mW in the idle tail; the link fell by 59% in the build and
72% on average, and test logic by four fifths. The clock network drew 12.5
mW in the build against 24.7 mW, and 3.4 mW in the idle tail against 12.9
mW. The feedback convolution keeps all of its macro power (26.3 mW, the
SRAM reads of that phase) and 83% of its lane power, since every lane's
multipliers and banks work in it.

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

Open after the sign-off of release 2.0:

- The mutant check over all modules, 23 of 30 against 26, as at releases
  1.0 and 1.1. The testbench is locked at release 1.1, so no test can be
  added; survivors 15 and 18 are in clock gating and show at the pins only
  as power or with cell delays. Each survivor's kind is in
  ``signoff/pending``.
- The drop at the feedback convolution's power (92.8 mW, an estimate, 1.97
  times the build) was not analysed; the sign-off command judges the drop
  at the build's power alone. Scaled in proportion to the current, the
  build's 0.55% would be about 1.1%, under the limit of 1.6%; that is an
  estimate, not an analysis.
- ``clk_core`` spreads 0.317 ns over its registers against 0.14 ns in
  release 1.1; the likely cause, not traced, is the tree builder's coarse
  balance of gated against free branches. Hold (+0.090 ns) and the clocks
  check pass with it.
- The reset stage's tree for a reset's other loads has not run on a layout:
  the core reset had 2 such loads, under the fanout limit.
- The testbench's runs took 68 s together in this run, against 40 s before
  gating, which the sign-off command notes as slowing its netlist and mutant
  runs.
