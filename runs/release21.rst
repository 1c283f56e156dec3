===========
Release 2.1
===========

Release 2.1 keeps the function, pinout, die and pad order of release 2.0. It
judges power and static drop at the workload's peak phase, the feedback
convolution, adds bench cases at the edges of the arithmetic's range, takes
the reset terms out of the clock gates' enables, and is laid out again through
the same flow. This record gives the causes found, the fixes and the figures
against release 2.0. Both levels now run one testbench, that of ``tb/``.

The peak window
===============

The sign-off of releases 1.0 to 2.0 judged power and drop at the correlation
build, which the plan took for the peak. ``make power-phases`` had shown the
feedback convolution drawing more in both releases (131.5 mW against 106.5 in
1.1, 92.8 against 47.1 in 2.0), and the drop there was never analysed. The
workload test now prints that window, from the pin time of the last CIR word
and the schedule (specification, section Power integrity), and both levels'
power and drop checks use it.

The window was first checked against the 2.0 netlist run's state log, where
the printed start lay 0.95 core cycles before the first entry into
``S_FWAIT`` and the printed end on the edge of the return to idle. The
simulator rounds the half period to whole picoseconds, so the bench takes the
period that it measures at the pin (8.448 ns): with the nominal 8.447 ns the
end drifted 3.7 cycles over the solve. ``make power-phases`` now fails when
either end differs by more than four cycles from the sequencer's states, and
``make power-phases-bad`` shows it failing on a window moved onto the back
substitution (-4,356 and -4,545 cycles) and on one that ends a cycle past the
tolerance, besides its earlier cases. The build and the idle tail keep their
2.0 goals (85.0 and 22.8 mW) as limits of that script.

``signoff run --only parasitics,power,ir`` at each level on the layouts of
this release (``dfe_chip``) and of release 1.1 (``dfe_chip_eco1``, the ECO
database, unchanged), with the testbench of ``tb/``, judged the printed
window (548,636 to 587,040 ns of the workload run). Excerpts::

    dfe_chip       PASS  power        5 of 5 items passed
                   note: activity is counted from 548636 to 587040 ns of the run's 959459
                   PASS  ir           2 of 2 items passed
                   drop/VDD 0.90858 % (at most 1.6), 10.9 mV at _072371_ (1315.31, 1428.51)
                   drop/VSS 0.68575 % (at most 1.6), 8.23 mV at u_core.u_solver.g_lane[0].u_lane.product[15]$_DFF_P_ (1401.54, 813.002)
                   figures: power_mw=94.499
    dfe_chip_eco1  drop/VDD 1.0598 % (at most 1.6), 12.7 mV at _058423_ (1311.14, 1424.72)
                   drop/VSS 1.0011 % (at most 1.6), 12 mV at clkbuf_4_0__f__000338_ (1401.08, 1429.14)
                   figures: power_mw=131.75

Both rails pass at both levels, so the grid stays as it is. The drop maps
(``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv`` of each run, over every
cell's supply pin) were summarized by the largest drop in each of 16 tiles of
628 um over the die; the four central tiles, where the TopMetal straps lie
farthest from the pads, hold the largest drop on both rails, and the edge
tiles about half of it:

============================  =====  ======  =====  ==============  ==================
level, rail                   worst  median  99%    over 0.5% (of   worst tile, edge
                                                    supply pins)    tiles (largest)
============================  =====  ======  =====  ==============  ==================
release 2.1, VDD              0.91%  0.46%   0.57%  27.3%           0.91%, 0.56%
release 2.1, VSS              0.69%  0.37%   0.48%  0.2%            0.69%, 0.49%
release 1.1, VDD              1.06%  0.64%   0.75%  89.5%           1.06%, 0.81%
release 1.1, VSS              1.00%  0.51%   0.62%  55.5%           1.00%, 0.63%
============================  =====  ======  =====  ==============  ==================

``make power-phases`` on the 2.1 layout, with the typical parasitics of that
run, split the workload's second solve (estimates: typical corner, activity
of the netlist run without delays). The printed window lay 0.70 cycles before
the sequencer's first feedback state and 0.23 cycles after the edge that
writes the last coefficient, well inside the four cycles allowed. Its
feedback total (94.228 mW) lies 0.29% under the command's 94.499 mW. The
build drew 48.264 mW (limit 85.0) and the idle tail 6.910 mW (limit 22.8).

==========================  =======  ======  =====  ======  =====  =======
phase, release 2.1 (mW)     clock    regs    comb   macro   pads   total
==========================  =======  ======  =====  ======  =====  =======
correlation build           13.681   20.779  4.732  5.728   3.344  48.264
Cholesky factorization      14.959   24.461  7.928  11.607  0.898  59.853
back substitution           10.417   10.819  2.558  0.740   0.898  25.432
feedback convolution        18.792   38.636  9.624  26.277  0.898  94.228
idle tail                   3.834    1.976   0.101  0.035   0.964  6.910
interval average            12.826   20.097  5.376  8.660   1.620  48.579
==========================  =======  ======  =====  ======  =====  =======

``make power-phases-eco1`` on the 1.1 layout with the typical parasitics of
its run gave the same window bounds and the table below. Its feedback total
(131.504 mW) lies 0.19% under the command's 131.754 mW. Release 1.1 is the
baseline of the phase limits, so they are not applied to it; the first run of
the target stopped on them (build 106.5 mW, idle tail 45.6 mW), and the
target now runs without them.

==========================  =======  ======  =====  ======  =====  =======
phase, release 1.1 (mW)     clock    regs    comb   macro   pads   total
==========================  =======  ======  =====  ======  =====  =======
correlation build           24.733   65.098  7.561  5.729   3.344  106.465
Cholesky factorization      24.733   64.708  9.517  11.622  0.898  111.479
back substitution           24.733   62.759  5.952  0.741   0.898  95.083
feedback convolution        24.732   70.409  9.185  26.280  0.898  131.504
idle tail                   12.921   31.584  0.120  0.039   0.964  45.627
interval average            22.931   60.246  7.049  8.666   1.620  100.513
==========================  =======  ======  =====  ======  =====  =======

Against release 1.1 at the peak, release 2.1 draws 94.5 mW for 131.8, 28%
less, inside the goal of at most 105.2 mW (80% of 131.5 mW).

The feedback convolution takes 26.3 mW in the macros at both levels, against
5.7 mW in the build, and the lanes take 68.4 mW of the 94.2 in release 2.1. Against release 2.0 every phase rose by
1 to 4% (build 47.135, feedback 92.836 mW), with the new placement.

Bench over the arithmetic's range
=================================

No bench case of release 2.0 drove a diagonal below 2^23 or put a sum near a
rounding edge, and the mutant check left survivors 26 (pivot ``x1[1]`` stuck
at 1) and 27 (bit 5 of lane 2's hold register stuck at 1) with causes read
from the RTL alone. Each survivor's run was repeated from the command's own
run files (``mutants/runs/N.log.cmd``) on copies of its netlist, with probes
on the mutated nets, and every run passed again:

* 26 reaches the reciprocal only at a normalizing exponent of 4 or more.
  That happened only in ``two_path``, whose packet is withheld for overflow,
  and in ``zero_cir`` and its copies, where every sum is zero. Every other
  case's smallest diagonal was about 2^23.4 or more.
* 27's feedback half can never show, since setting bit 5 of a zero bit
  carries nothing into bits 16 and up. In the first column bit 5 was low in
  several cases, but the +32 moved the coefficient sums by at most 1,760
  steps of 2^-30 and none crossed a rounding edge.
* 15 (the second CIR buffer's read capture on the inverted clock): the solver
  read that buffer only in the late solves of the ``errors`` run, whose
  packets are discarded, and memory BIST's March test never reads two
  different words back to back, so an early capture looks the same.
* 18 (a read capture's enable stuck on): in every cycle with the enable low
  the memory output already equalled the captured word, in every run on
  both netlists. It shows only as power.
* 5 (``pending[0]`` stuck at 1 in ``head_withheld``): the term never differed
  in any run; it needs no pending packet with an overflow flag set, which the
  buffer never reaches.
* 0 (lane 2's ``c3_mac`` set by an abort): it acts only on memory BIST
  entries, where the one extra product goes into the accumulator, and the
  next sum's first term restarts it. The accumulator itself was not probed.
* 25 (lane 1's ``c2_capy`` never reset): the register was low at every reset
  edge of every run, the twelve of the ``reset`` run included. From the RTL,
  a stale 1 would only load a register that is loaded again before use.

Five cases were added, written from the specification and computed with the
model: weak CIRs under light loading, whose diagonals fall far below 2^23,
and CIRs whose coefficients lie at a rounding edge. Their seeds were picked
with a copy of the model with each mutation, kept outside the project; the
committed model stays the reference. The committed model now repeats that
choice from the case files with ``--criterion`` (specification, section
Accuracy, *Range cases*), and finds the word counts of the table below. They run in two of the twelve runs,
after the cases of ``singular`` and ``delays``, and every case after the first
starts as soon as the CIR before it ends, so that it fills the second CIR
buffer while the solve before it runs. Each packet is checked word by word,
and every case is within the accuracy target.

==========  ==  ==  ==  ====  ======  =========  ===========  ============  ===========  ======================
case        Nf  Nb  d   load  noise   energy     least diag   shift (bits)  error (LSB)  words moved by 26 / 27
==========  ==  ==  ==  ====  ======  =========  ===========  ============  ===========  ======================
weak_a      4   24  0   2     0x0040  2^-9       65,536       14            0.5          5 / 0
weak_b      6   8   4   4     0x000c  2^-10.5    326,089      12            10.1         2 / 6
weak_c      8   12  0   4     0x000c  2^-8       24,576       16            2.4          2 / 0
edge_a      8   8   6   1     0x0200  0.5        110,519,977  4             0.7          0 / 9
edge_b      8   16  4   4     0x0006  2^-5.5     1,337,743    10            4.8          0 / 17
==========  ==  ==  ==  ====  ======  =========  ===========  ============  ===========  ======================

The bench's range over all its cases, from ``model/dfe_model.py --range``, is
in the specification's accuracy section: diagonals down to 24,576 above the
floor, shifts up to 16 bits, and sums as close as 18 (coefficients) and 1
(feedback) steps of 2^-30 to a rounding edge, where release 2.0's cases
reached no diagonal under 2^23, no shift over 6 bits, and 25 and 15 steps.

``signoff run --only design,bench,coverage,mutants`` on the merged testbench
before the second-buffer change caught 25 of 30 (26 and 27 in ``singular``);
after it, 26 of 30, with 15 and 27 caught in ``delays``, control 17 of 20,
so the chip level's pending row went. The twelve runs take 79 to 82 s under
load, against 68 s. The ``dfe_chip_eco1`` level, with the same testbench,
still catches 23 of 30 (control 18 of 20): its draw, made from the patched
1.0 RTL, holds none of the mutants that the new cases catch, and its
survivors 0, 1, 5, 6, 9, 15 and 25 are those of its earlier runs.

Clock spread
============

``clk_core``'s spread rose from 0.14 ns in release 1.1 to 0.317 ns in 2.0,
and hold at the fast corner (+0.090 ns) rested on it. The insertion was traced
branch by branch on the 2.0 layout, once on the final DEF with the SPEF that
``make check-layout`` extracts (which gives the recorded 2.577 to 2.894 ns)
and once on the tree stage's database with placement parasitics (which gives
the stage's own 0.282 ns). The branches at the ends:

=============================  ====  =====  ===========  =====================  ======  ============
branch                         regs  gates  gate in/out  arrival min/mean/max   levels  off centroid
                                            (ns)         (ns)                   below   / reach (um)
=============================  ====  =====  ===========  =====================  ======  ============
lane 5 product gate            40    2      2.028/2.267  2.873/2.885/2.894      3       97/291
lane 6 queue gate              41    2      2.083/2.260  2.798/2.818/2.854      3       29/476
CIR buffer memory 0 gate       25    1      2.082/2.292  2.712/2.782/2.851      3       85/749
lane 6 command gate            34    2      2.140/2.344  2.749/2.793/2.851      3       16/407
free clock                     290   0      -            2.577/2.681/2.769      12-13   -
lane 3 lane gate, own flops    82    1      1.498/1.665  2.630/2.687/2.744      6       183/716
CIR buffer lag 0 gate          256   1      1.815/2.034  2.630/2.670/2.689      4       59/589
pivot stage 4 gate             113   1      1.954/2.141  2.636/2.653/2.668      3       21/323
=============================  ====  =====  ===========  =====================  ======  ============

Mean arrival by the number of gates on the path (ns):

====================  =====  ======  =======
layout                free   1 gate  2 gates
====================  =====  ======  =======
2.0, placement        2.898  2.905   2.924
2.0, extracted        2.681  2.711   2.762
2.1, extracted        2.817  2.811   2.844
====================  =====  ======  =======

The tree builder balances each gated branch on the placement estimate. Below
the gates the estimate is within 1.5% of the extracted delay, but the upper
tree is priced 0.19 to 0.22 ns slower than its extracted wires, which lie over
90% on Metal4 and Metal5 while the stage prices them over Metal2 to Metal5.
Free and once-gated registers, whose insertion is mostly upper tree, therefore
arrive early, and the lane registers behind the lane gate and a lower gate
arrive late. The per-branch error of the estimate is about 0.03 ns, and its
extremes over 276 gated branches set the two ends. The gates are not the
cause: most stand within a few tens of um of their registers' centroid, and
the branches that spread over a millimetre have wider internal ranges but do
not set the ends.

One fix was tried on the same placement: the tree stage priced on Metal4 and
Metal5, the layers that the router gives the tree. The estimate's mean error
fell from -0.18 to -0.02 ns and the builder's own skew from 216 to 174 ps, but
the short nets inside the tree, routed on Metal2 and Metal3, were now priced
too fast, the per-branch error grew (span 0.175 to 0.224 ns), and the
extracted spread rose from 0.223 to 0.274 ns. It was not kept, and the spread
stands. Most of the difference between 2.0 and 2.1 comes from the new
placement: the tree stage is deterministic, and a rebuild from it gave the
same reports.

==================================  ===================  ===================  ===================
figure                              release 2.0          2.1, tree as 2.0     trial (not kept)
==================================  ===================  ===================  ===================
``clk_core`` insertion mean (ns)    2.733                2.826                2.836
``clk_core`` min to max (ns)        2.577 to 2.894       2.713 to 2.936       2.700 to 2.974
``clk_core`` spread (ns)            0.317                0.223                0.274
route stage setup/hold, slow (ns)   +0.548 / +0.200      +0.827 / +0.240      +0.959 / +0.266
route stage hold, fast (ns)         +0.064               +0.076               +0.074
sign-off setup slow / hold fast     +0.990 / +0.090      +0.889 / +0.084      not run
==================================  ===================  ===================  ===================

The worst hold path of 2.1 at the fast corner (+0.084 ns) is this skew: from
a CIR buffer tap register behind one gate (clock at 1.074 ns) to a lane 1
register behind the lane gate and its select gate (1.272 ns). In 2.0 it ran
into a lane 0 SRAM's BIST clock and was held at the hold repair's margin.

Reset terms and the reset stage
===============================

Release 2.0 ORed ``!rst_n`` into five gate enables, so that a two-state
simulation with the synchronized resets low from its first instant loaded the
reset values. The hardware's asynchronous reset needs no clock, so the terms
and their crossing entry are gone. Every testbench now holds ``rst_n`` high
with the clocks running until both reset synchronizers have left reset (four
``clk_link`` edges and 1 ns in the chip testbench, 1 ns in the unit benches,
whose units take ``rst_n`` directly) and then drops it. The chip testbench
switches the design's assertions off until that edge: a four-state run of the
RTL otherwise stopped on lane assertions over unknown registers before the
first reset.

On the RTL without the terms, the chip testbench with the old start (``rst_n``
low at 0.5 ns) failed in its ``mbist`` run alone (at 276,551 ns, a lane read
before its write, since the configuration in force kept zeros) and the other
eleven runs passed; with the new start all twelve passed (64 s in all). The
gate-level scan, reset and memory BIST benches passed on the 2.0 and 1.1
netlists with the new start (16 of 16 chains, six reset cases with no control
output unknown after the reset, memory BIST 2 of 2), and the three gating
benches under ``tests/`` passed 13, 5 and 4 runs, each fault copy still
failing.

The reset stage's tree for a reset's other loads never ran on a layout: the
core reset had two such loads in 2.0, under the fanout limit. It is removed,
and a reset net over the limit would fail the sign-off's electrical check.

Layout
======

The flow ran once from synthesis with the RTL and scripts of this release
(``make gds``, 7 minutes on 8 threads). Moving the tree builder's skew bound
into the tools' make include changed no result: a rebuild gave a final DEF
equal to the one before by SHA-256. ``make check-layout`` passed every item,
and ``signoff run --only size,placement,routing,slack,exceptions,constrained,clocks,electrical``
passed 8 of 8 checks. The figures against release 2.0:

===================================  =========================  =========================
figure                               release 2.0                release 2.1
===================================  =========================  =========================
power at the feedback convolution    92.836 (phases, estimate)  94.499 (sign-off)
(mW)
power at the build (mW)              47.269 (sign-off)          48.264 (phases, estimate)
static drop at the peak, VDD, VSS    not analysed               0.91%, 0.69%
setup slack, slow (ns)               +0.990                     +0.889
setup slack in ``shift`` (ns)        +2.406                     +2.615
hold slack, fast (ns)                +0.090                     +0.084
hold slack, slow (ns)                +0.228                     +0.245
``clk_core`` insertion, spread (ns)  2.733, 0.317               2.826, 0.223
core reset tree depth, buffers       6, 391                     6, 380
link reset tree depth, buffers       4, 48                      5, 47
scan enable tree depth, buffers      8, 1,868                   8, 1,859
cells after synthesis                55,748                     55,882
logic cells after synthesis          53,310                     53,501
flops                                12,487                     12,487
clock gate cells                     292                        292
cells of the final layout            71,603                     72,198
cell area, final layout (um2)        1,380,078                  1,389,001
utilization, layout check            52.06%                     52.15%
decap                                6.89%                      6.85%
spares, farthest flop (um)           1.710%, 197.8              1.696%, 194.5
link clock-to-out, slow (ns)         8.715                      8.126
wire length (m)                      4.548                      4.606
===================================  =========================  =========================

The 2.0 column is from the ``make signoff`` of ``1620496`` (run record *Power
recovery*). The 2.1 column is from the runs named above on the layout of
this release, which the whole sign-off below rebuilt; the tree figures are
the reset stage's report. Synthesis gave 134 more cells than for 2.0 though
five OR terms left the RTL; the cause was not traced. The core reset's root still drives two loads besides its tree (the tck
domain's ready synchronizer and one inverter), under the fanout limit.

Sign-off of release 2.1
=======================

``make signoff`` ran from a clean checkout of commit ``e5e4d1d`` with an
empty build folder. It rebuilt the layout (its final DEF equal to the
working tree's), release 1.0 from its commit and release 1.1 through the
ECO, and started the ``dfe_chip`` level. Every check of that level that
ended passed, 29 in all, with ``mutants`` at 26 of 30 and so closed::

    PASS  crossings    16 of 16 items passed, 542 s
    PASS  equiv        6 of 6 items passed, 546 s
    PASS  electrical   37 of 37 items passed, 1048 s
    PASS  slack        81 of 81 items passed, 1072 s
    PASS  bench        17 of 17 items passed, 1783 s
    PASS  power        5 of 5 items passed, 2208 s
    PASS  lvs          26 of 26 items passed, 2278 s
    PASS  coverage     3 of 3 items passed, 2343 s
    PASS  ir           2 of 2 items passed, 2565 s
    PASS  gatesim      24 of 24 items passed, 2603 s
    PASS  rtl          7 of 7 items passed, 2848 s
    PASS  mutants      2 of 2 items passed, 2941 s
    Killed

While its DRC ran, a CI run of ``.ci/run`` was started beside it on the
same machine. Four coverage and mutant builds of about 6.5 GB each took the
memory, and the kernel's out-of-memory killer ended the sign-off process
itself, so the level gave no verdict and no ``drc`` result. An earlier CI
run beside the same make had lost one such build the same way. The make went
on to its own checks: ``make check-layout`` passed every item (52.15%, decap
6.85% with full coverage, spares 1.696% within 194.5 um, ``clk_core``
insertion 2.826 ns mean and 0.223 ns spread, clock-to-out 8.126 ns, pad
order), and ``make gate-sims`` passed (scan through 16 of 16 chains, the
three reset cases on the netlist with no control output unknown, memory
BIST with result 1000 and the re-entry case). It was then stopped, before
the gating benches, ``make power-phases`` and the ``dfe_chip_eco1`` level,
so that the ``dfe_chip`` level could be run whole again alone, in the same
checkout on the layout that the make had built, with nothing else on the
machine but the hand-off:

``signoff run signoff/dfe_chip.toml`` (every check, 77 minutes) ended::

    PASS  mutants      2 of 2 items passed, 2384 s
    PASS  drc          3 of 3 items passed, 4635 s
            note: not counted: 876 markers inside black boxes, where a bond pad meets its I/O cell
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dfe_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Release 2.1 is signed off at ``dfe_chip``: DRC with the extra rules and the
density deck, LVS 26 of 26, power 94.5 mW at the peak (goal at most 105.2),
drop 0.91% and 0.69%, setup +0.889 ns and hold +0.084 ns.

The gating benches and ``make power-phases`` had passed on the same RTL
and layout in the working tree (sections above). The ``dfe_chip_eco1``
level was not run whole in this release; its layout is that of release
1.1, and the checks that the new testbench and window touch were run with
``--only`` on it: design and bench (17 of 17), power and ir at the peak
window, and mutants (23 of 30, open). Its coverage passed in a CI run of ``b563333``,
whose testbench lacked only the second-buffer start of the range cases, and
its gate-level runs with the new testbench were not run. The lock check is N/A outside the project's folder; ``signoff
run --only lock`` on a checkout of ``e5e4d1d`` beside the locked limits
passed 2 of 2 items at each level.

Sign-off of the release commit
==============================

``make signoff`` ran again from a clean checkout of commit ``d6e5aed``, the
commit of this release's records, with an empty build folder and nothing
else on the machine while its DRC and LVS ran. The commits after the layout
commit ``e5e4d1d`` change records, documents and own scripts only, and the
make rebuilt the same layout: its figures below equal those of the runs
above. It took 182 minutes on 15 cores, with 13.2 GB at its largest, and
ended with exit status 0. Both levels ran whole, and every own check of
both levels passed::

    PASS  lvs          26 of 26 items passed, 1702 s
    PASS  mutants      2 of 2 items passed, 2165 s
    PASS  gatesim      24 of 24 items passed, 2419 s
    PASS  drc          3 of 3 items passed, 4254 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS dfe_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    layout checks passed
    scan shift: 16 chains listed, 16 ports checked, 16 passed, 0 failed, 0 bench errors
    13 passed, 0 failed        (tests/gating_tb.sh)
    5 passed, 0 failed         (tests/lane_gating.sh)
    4 passed, 0 failed         (tests/bist_gating.sh)
    correlation build: 48.264 mW, limit 85.0 mW
    idle tail: 6.910 mW, limit 22.8 mW
    OPEN  mutants      1 of 2 items passed, 1396 s
    PASS  lvs          26 of 26 items passed, 1502 s
    PASS  drc          3 of 3 items passed, 3976 s
    SIGNOFF OPEN dfe_chip_eco1 (not signed off): 29 passed; open: mutants; not applicable: lock, rebuilt, levels, faults
    XOR PASS

At ``dfe_chip`` every figure equals that of the whole run above: setup
+0.889 ns, hold +0.084 ns, power 94.499 mW and drop 0.909% at the peak,
mutants 26 of 30 (survivors 0, 5, 18 and 25). ``dfe_chip_eco1`` passed 29
checks with the testbench of ``tb/``, its gate-level runs among them
(gatesim 24 of 24, and the make's scan, reset and memory BIST runs with
re-entry on the 1.1 netlist, which still fail on the 1.0 netlist as they
must). Its only open check is ``mutants`` at 23 of 30 with the survivors 0,
1, 5, 6, 9, 15 and 25, the row that ``signoff/pending`` lists. Its power at
the peak is 131.754 mW. ``make power-phases`` placed the printed window
0.95 cycles before the sequencer's first feedback state and 0.02 cycles
before its end.

Misses
======

* The ``make signoff`` of ``e5e4d1d`` gave no verdict at ``dfe_chip``: the
  sign-off process was killed for memory by a CI run started beside it. The
  ``make signoff`` of ``d6e5aed`` (above) then ran both levels whole with
  nothing beside it.
* ``dfe_chip_eco1``: mutants 23 of 30 against 26, the same survivors as
  before (0, 1, 5, 6, 9, 15 and 25), none of the kinds that the range cases
  catch.
* ``dfe_chip`` survivors 0, 5, 18 and 25 stay, under the bar: 0 and 25 are
  traced to nothing at the pins, 5 is a redundant term, and 18 shows only as
  power. The accumulator under survivor 0 was not probed.
* The spread of ``clk_core`` stands at 0.223 ns; no fix in the tree stage
  lowered it.
* Synthesis gave 134 more cells than for 2.0; the cause was not traced.
* The twelve bench runs take 79 to 82 s under load, against 68 s in 2.0 and
  the command's advice of 40 s.
* Carried over: accuracy at light loading (62.9 LSBs at noise 0x1000, load
  1), the clock range of plus or minus 0.5% judged on nominal slack only,
  gate-level runs without delays and no ATPG, no SSO or dynamic drop
  analysis, and ten SRAM macros against the eleven of the requirements.
