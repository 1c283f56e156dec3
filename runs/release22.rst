===========
Release 2.2
===========

Release 2.2 mends the PERF register, which could show the build count of a
solve that had not finished beside the other two counts of the last finished
one. Its RTL also holds cuts C1, C3, C8 and C11 of the area plan (run record
*Area recovery*), which are laid out here for the first time. The function,
pinout, pad order, die and flow are those of release 2.1.

The fault
=========

The specification (section Test access) gives PERF the three counts of the
last finished solve. Two sequences showed otherwise on the RTL of
``96ab47c``:

* A PERF capture between the end of a solve's build and the end of the
  solve read the solve and hold counts of the solve before, with the build
  count of the running one.
* After a solve that memory BIST aborted past its build, PERF kept that
  solve's build count beside the previous solve's other two counts until the
  next solve ended.

The sequencer loaded ``perf_build_cycles`` from the buffer's age counter in
the last cycle of ``S_GAP1``, at the end of the build, and the other two
fields in ``S_FLUSH`` with ``solve_done``.

The fix
=======

The build count now waits in ``build_count``, 16 flops behind the PERF gate,
and goes into ``perf_build_cycles`` in the cycle in which the solve ends,
together with the other two fields. An abort changes none of them, and
``rst_n`` clears all four registers. The gate's enable is unchanged, since
``S_GAP1`` already opened it.

Tests
=====

The chip testbench's ``delays`` run ends with a PERF sequence, which
``+test=perf`` also runs alone. The sign-off's bench takes at most twelve
runs, so the sequence joins an existing run. It solves ``nf2_nb448_a`` (Nf
2) and then ``full_d63`` (Nf 64) at the minimum spacing, reads PERF after the
first solve, between the build end and the end of the second (the capture
must fall at least 8 ``tck`` cycles after the build end, else the run stops
as a bench error), and after the second packet has started. A third solve,
``nf2_nb448_a`` again, is aborted by an MBIST update placed halfway between
its build end and its end. The test runs to result 1000, BYPASS is loaded,
and PERF must still read ``full_d63``'s counts. Every read must equal the
schedule exactly, with ``hold_cycles`` 0.

On the RTL before the fix (the sequencer of ``96ab47c`` with the rest of the
RTL of this release) the ``delays`` run fails on both reads::

    1890058.7 ns ERROR: full_d63 past its build: PERF solve 1395 build 10650 hold 0, the schedule of Nf 2 Nb 448 gives 1395, 730 and 0
    2190373.3 ns ERROR: nf2_nb448_a aborted after its build: PERF solve 31021 build 730 hold 0, the schedule of Nf 64 Nb 448 gives 31021, 10650 and 0
    BENCH FAIL: 2 errors in test delays

With the fix the ``delays`` run and the ``perf`` run pass in the simulator,
the ``perf`` run also at nine lanes (a second top sets the chip's LANES by
defparam, as ``make bench-lanes`` does). The capture fell 2,635 ns after the
build end of ``full_d63`` and 169 us before its end, and the MBIST update
1,063 core cycles into the aborted solve, whose build ends at 730 and whose
solve would end at 1,395.

The sequencer's gating bench compared ``perf_build_cycles`` with release
1.1's, which loads it at the end of the build. It now takes release 1.1's
count in the cycle in which that solve ends (state ``S_FLUSH`` with
``solve_done`` and no abort) and compares the result in every cycle. A copy
of the sequencer that loads PERF's build count at the end of the build again
is caught by the ``full_d0`` run (``tests/gating_tb.sh``, 14 passed).

The solver bench passed 21 of 21. The sign-off command's lock, design,
bench, coverage and mutant checks passed on the RTL: mutants 26 of 30 (the
survivors 0, 5, 18 and 25 of release 2.1) and 17 of 20 in control.

Release 1.1's level
===================

The layout carries the memory BIST re-entry fix in its RTL since release
2.0, so the metal-only ECO of release 1.0 (release 1.1) is not needed by it.
``make signoff`` and CI now run the chip's level alone. The ECO's scripts,
patches, level and make targets stay in the tree, and run at commit
``d6e5aed`` (see the releases document, section Whole sign-off). From commit
``e66539d`` on, the patched 1.0 testbench no longer equals ``tb/``, so ``make
eco-src`` stops at that comparison.

Layout
======

The flow is unchanged. The floorplan stage sized the core at 52% with the
macros from the smaller netlist (1,965.6 um square, 520 rows of 4,095
sites), and the die stays 2,720 um square: the core-limited side of 2,675.6
um and the pad-limited side of 2,664 um both round up to it. The layout reached GDS in 6 minutes 51 seconds with 8 threads,
synthesis included.

Figures of release 2.1 are those of the ``make signoff`` of ``d6e5aed``, and
those of release 2.2 of the ``make signoff`` of ``44daf98`` below:

==================================  ======================  ======================
figure                              release 2.1             release 2.2
==================================  ======================  ======================
cells after synthesis               55,882                  54,671
logic cells (buffers, ties aside)   53,501                  52,350
flops                               12,487                  11,669
placed cells (final layout)         72,198                  70,780
standard-cell area                  1,389,001 um2           1,328,582 um2
core area, utilization              3.994 mm2, 52.15%       3.864 mm2, 52.35%
die                                 2,720 um square         2,720 um square
decap                               6.85%                   6.95%
spare cells                         1.696%, 194.5 um        1.660%, 203.6 um
wire on Metal2 to Metal5            4.606 m                 4.228 m
setup slack (slow corner)           +0.889 ns               +0.985 ns
hold slack (fast corner)            +0.084 ns               +0.087 ns
link clock-to-out                   8.126 ns                8.082 ns
power, feedback convolution         94.50 mW                94.05 mW
drop VDD, VSS                       0.91%, 0.69%            0.63%, 0.67%
==================================  ======================  ======================

The power and drop figures are estimates at the typical corner, with
activity from the workload run without cell delays.

Sign-off of the release commit
==============================

``make signoff`` on a clean checkout of ``44daf98`` (the RTL, testbench and
recorded figures of this release), with nothing beside it, took 121 minutes
on 15 cores and exited 0::

    PASS  slack        81 of 81 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 0 (all): rtl/lane.sv:334 ... c3_mac
            note: survivor 5 (all): rtl/coef_buf.sv:152 ... head_withheld
            note: survivor 18 (all): rtl/sram_512x16.sv:50 ... capture_enable stuck at 1
            note: survivor 25 (all): rtl/lane.sv:307 ... c2_capy is never reset
    PASS  lvs          26 of 26 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed, 5449 s
            note: not counted: 876 markers inside black boxes, where a bond pad meets its I/O cell
    PASS  record       21 of 21 items passed
    SIGNOFF PASS dfe_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lock check has nothing to compare in a checkout without the lock's
source folder, as in CI; ``signoff run --only lock`` passed in the working
tree. The survivors are those of release 2.1, traced in the run record
*Release 2.1*. The equivalence with the RTL proved 11,165 of 11,669
registers' next states, and the remaining 504 compare points showed no
difference over 64 random runs of 20,000 cycles.

The project's own checks in the same make all passed:

* ``make check-layout``: utilization 52.35%, decap 6.95% with no logic cell
  outside its reach, 1,176 spare cells (1.660%) in 49 groups with the
  farthest flop 203.6 um away, clock-to-out 8.082 ns at ``lnk_tx_data[6]``,
  and the pad order of the interface document.
* ``make gate-sims``: 16 of 16 chains shift intact, the four-state reset
  runs (6 of 6), and memory BIST through the TAP on the final netlist with
  the re-entry sequences (result 1000, ``BENCH PASS``).
* ``make gating-benches``: 14, 5 and 6 passed.
* ``make power-phases``: the window lay -0.95 and -0.02 cycles off the
  sequencer's states; by phase (estimates, typical corner, activity of the
  netlist run without delays):

==========================  =======  ======  =====  ======  =====  =======
phase, release 2.2 (mW)     clock    regs    comb   macro   pads   total
==========================  =======  ======  =====  ======  =====  =======
correlation build           14.255   20.694  4.674  5.728   3.344  48.695
Cholesky factorization      15.168   23.538  7.692  11.607  0.898  58.904
back substitution           11.014   10.596  2.447  0.740   0.898  25.694
feedback convolution        19.368   38.154  9.079  26.277  0.898  93.776
idle tail                   3.907    1.978   0.076  0.035   0.964  6.960
interval average            13.212   19.697  5.200  8.660   1.620  48.390
==========================  =======  ======  =====  ======  =====  =======

The build and the idle tail stay under their limits of 85.0 and 22.8 mW.
Against release 2.1 the registers draw less in every busy phase (0.1 to
0.9 mW) and the clock network more (0.3 to 0.6 mW), with the new placement
and tree.

``make handoff`` in the same checkout after the make read that run's
parasitics, timing reports and drop maps and passed its 27 read-back checks.
Through the slow timing view the worst link output (``lnk_tx_data[6]``) had
3.155 ns of slack at 10 pF and ``tdo`` 19.005 ns; through the fast view
7.833 and 25.207 ns.

Not run
=======

* The ``perf`` run at nine lanes ran in the simulator on the RTL alone; the
  ``delays`` run, which holds the same sequence, ran at seven lanes on the
  RTL and both netlists.
* The PERF sequence does not wait for the aborted solve's deadline, so the
  pins are not watched there; the ``mbist`` run covers packets cancelled by
  an entry.
