=============
Design review
=============

The plan was reviewed twice before design work, each time by reviewers who
had only the requirements and the plan. Each finding below was worked
through with a concrete failing case. The table gives the fix that the
specification now holds and the test or run that covers it. Bench runs are
named by their ``+test`` argument.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 4 6 24 30 24

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - O1
     - high
     - 8 lanes at d = 130 need about 37,500 cycles against the 36,608-cycle interval
     - d bounded to 0 to Nf + 62 and rejected outside; the build no longer depends on d, so the solve time is fixed for a given Nf and Nb
     - bench ``delays`` (d = 0, 63, 126), ``workload`` with FIGURE solve_cycles, and the model's cycle table over every Nf and Nb
   * - O2
     - high
     - a product needs h[m] and h[m-g], but one tap a cycle was broadcast
     - 64-tap lag line at the CIR read port with one tap for each lane (second review, case 2)
     - bench ``workload`` (build window from FIGURE build_start_ns and build_end_ns) and the synthesized area of cir_buf
   * - O3
     - medium
     - a configuration change, or a fast solve at Nf = 2, overwrites the packet being drained
     - each solve hands its own Nf and Nb to the transmitter; write-after-drain interlock in coef_buf
     - bench ``cfg_change`` and ``nf2``
   * - L1
     - high
     - clk_core starting 20 us after rst_n lets the link side fill the FIFO into a reader in reset
     - link reset released after the core's; the receiver discards to the next start of packet
     - bench ``late_core``
   * - L2
     - high
     - CIRs 13,056 link clocks apart leave two deadlines pending
     - two deadline counters; minimum spacing 12,032 link clocks; closer CIRs dropped with ``cir_drop``
     - bench ``spacing``
   * - L3
     - medium
     - the MBIST decode loads on tck at any phase of clk_core and breaks the A_BIST_EN idle rule
     - decode and start synchronized into the core; sequenced entry and exit; ``trst_n`` held low by the board when idle
     - bench ``mbist`` and ``trst``; assertion in the SRAM wrappers
   * - L4
     - medium
     - a zero CIR with zero noise gives a zero diagonal, and rounding can make one negative
     - diagonal clamped to 2^-16 with ``pivot_floor``
     - bench ``singular``
   * - L5
     - medium
     - the boundary register left out the clock pads
     - observe-only cells on clk_core and clk_link
     - bench ``boundary``
   * - B1
     - high
     - 21 pads a side do not fit a 2,065 um die
     - die derived from the core and the pad rows, 1 um of I/O filler at least between pads (2,720 um, core-limited)
     - floorplan stage; pad order against the interface document on the final layout (``make check-layout``, run record *First full pass*)
   * - B2
     - medium
     - no north-south route over the bank strips
     - central channel of at least 120 um; local BIST collars
     - global route with no overflow and detailed route with no violation; sign-off routing check (run record *First full pass*)
   * - B3
     - medium
     - a core sized from the pre-scan area lands near 55%
     - core sized from the area after scan swap, with 11% for repair, clock trees and hold cells measured in the route trial
     - utilization of the final layout, 52.1% (``make check-layout``, run record *First full pass*)
   * - B4
     - medium
     - the output pads' Liberty load limit is below the 10 pF board load
     - sg13g2_IOPadOut30mA, whose tables reach 30 pF; outside pins listed as macro pins with the board load as the reason
     - sign-off electrical and slack checks on the routed layout: the link outputs pass; ``tdo`` needs a tri-state pad, whose tables end at 10 pF, and its 10.35 pF stayed open (run record *First full pass*) until ``tdo`` got a JTAG load of its own, 8 pF, and the pads were chosen again under R4 (run record *Pad ring and antennas*)

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 4 6 24 30 24

   * - case
     - severity
     - failing case
     - fix
     - covered by
   * - 1
     - high
     - Nb = 64 leaves 384 more columns in the correlation, so the build alone takes 111,000 cycles
     - build by the shift recurrence from the first column, whose cost does not depend on Nb
     - model cycle table over every Nf and Nb; bench ``cfg_change`` (Nb = 64)
   * - 2
     - high
     - one shared pair and a serial lag line need about 31,200 build cycles
     - one lag-line tap for each lane; the other elements by recurrence
     - model cycle table; bench ``workload`` build window
   * - 3
     - high
     - three CIRs 34,000 cycles apart: the third misses its deadline
     - minimum spacing of 12,032 link clocks (33,088 core cycles), above the longest solve
     - bench ``spacing`` (three in a row at the minimum)
   * - 4
     - medium
     - a configuration after a CIR applies to it or not depending on whether the lanes are busy
     - configuration bound to each CIR at its last word, in stream order
     - bench ``cfg_change``
   * - 5
     - medium
     - a tdo that is always driven breaks IEEE 1149.1 on a shared TDO line
     - sg13g2_IOPadTriOut30mA, enabled in Shift-IR and Shift-DR only, enable changed on the falling edge
     - bench ``boundary``

As-built review
===============

Findings against the design as built, with the same columns.

.. list-table::
   :header-rows: 1
   :widths: 4 6 24 30 24

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - the drain hold, raised from the four-word queue alone, breaks a packet on the pins at 8 and 9 lanes: at LANES = 8, Nf = 6, Nb = 448, with the feedback starting 152 core cycles after a 512-word packet starts on the pins, ``lnk_tx_valid`` drops for one link clock and ``late`` is set
     - the hold is raised from the words ahead of the pins as the core counts them (transmit FIFO, queue and reads in flight), below a threshold derived from LANES, the dump latency and the refill delay at the edge of the clock range, with four words of margin and release six words higher; transmit FIFO deepened from 16 to 32 words; PERF gains ``hold_cycles`` (specification, Coefficient drain)
     - bench ``nf2``, which fails on any gap between ``lnk_tx_sop`` and ``lnk_tx_eop``: 27 drain points (Nf 3 to 5 across a packet on the pins, Nf 1 and 4 with both clocks at the edge of their range, a short solve that must not wait) and PERF checked on every held solve, passing at 7 lanes in the sign-off command's bench check and at 8 and 9 in ``make bench-lanes``, both at commit ``b93c497``; on copies of that RTL the old hold rule fails the run at 8 lanes, and a threshold of one word at 7; all bench runs pass on the RTL and both netlists in the closure's ``make signoff`` of ``6bc99e6`` (run record *Closure*)
   * - R2
     - high
     - noise 0xFFFF and load 255 give a diagonal load of 7.97, saturated to 2.0; with h[0] = 0.5, Nf = 1, Nb = 0 and d = 0 the exact w[0] is 996 LSBs and the chip sent 4,096 on time, with ``overflow`` seen only through the TAP; R saturates wherever noise x load reaches 2 less the CIR energy
     - load limited to 0 to 32 (1.0) and a larger load rejected whole with ``cfg_reject``, so the diagonal load stays below 1.0 and R below 2.0 for a CIR energy below 1.0; a solve that still sets ``overflow`` sends no packet, its deadline leaves ``lnk_tx_valid`` low and the next CIR's packet is normal
     - ``python3 model/dfe_model.py --accuracy`` at 55ba7ab: ``load_reject`` 0.3 LSB, ``load_max`` (noise 0xFFFF, load 32, energy 0.999) 0.6 LSB, loads 1 to 32 at noise 0xFFFF 4.4 LSBs at most, ``two_path`` overflow and no packet. Bench ``cfg_change`` at d664792: loads 33 and 255 rejected and the next packet under load 32, no packet at ``two_path``'s deadline with ``overflow`` in STATUS, the packet after it correct; passes, and fails with the load check or the withheld packet removed; all bench runs pass on the RTL and both netlists in the closure's ``make signoff`` of ``6bc99e6`` (run record *Closure*)
   * - R3
     - medium
     - a STATUS capture 20 ``tck`` cycles into an ``rst_n`` that fell with the view request out returns 0x0008, the status from before the reset; with the acknowledge out, the clear of the held copy can land on the ``tck`` edge that loads it
     - view loop reset by ``trst_n`` alone; the core reset synchronized into ``tck`` clears the view and stops its loads; restart with a fresh copy; a third acknowledge stage behind the reset flag; captures around a reset specified edge by edge
     - bench ``reset``: eight resets one ``tck`` cycle apart, PERF and STATUS captured with ``rst_n`` low and STATUS on the first edge after it rises; 6 errors on the RTL of ca038b6, none at f217a54 (``signoff run signoff/dfe_chip.toml --only design,bench,coverage,crossings``); the crossing check ran on the synthesized netlist, the layout was not rebuilt; all bench runs pass on the RTL and both netlists in the closure's ``make signoff`` of ``6bc99e6`` (run record *Closure*)
   * - R4
     - medium
     - the east edge carries 19 outputs on 30 mA pads and no IOVDD or IOVSS pad; the nearest I/O supply pads stand about 1 mm along the ring on the north and south edges (not shown to fail, since no package or ring resistance model exists)
     - output pads chosen from the clock-to-out budget: ``sg13g2_IOPadOut16mA`` on the link outputs and ``sg13g2_IOPadTriOut4mA`` on ``tdo``, the weakest that meet their budgets; three I/O supply pairs moved from the south edge among the link pads, two on the east and one on the west, 68 pads and a 2,720 um die as before
     - pad drive study, 7.73 ns worst link clock-to-out into 10 pF (4.3 ns margin); ``make check-layout`` pad order and clock-to-out, and the pad order check failing on a copy with an east supply pad moved; sign-off slack and electrical pass (run record *Pad ring and antennas*). Simultaneous switching and the package are not analysed (integration notes, Supplies); in the closure's ``make signoff`` of ``6bc99e6``, clock-to-out 7.79 ns, pad order, electrical 37 of 37 (run record *Closure*)

Functional review of release 1.0
================================

Findings against the RTL, specification and interface of release 1.0, from
cases worked at the limits, on errors and around mode changes, with the same
columns. F1 is fixed in release 1.1 as a metal-only ECO. F2 and F3 are left
as they are, for the reasons given.

.. list-table::
   :header-rows: 1
   :widths: 4 6 24 30 24

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - F1
     - low
     - MBIST loaded at t0, BYPASS at t0 + 3 us and MBIST again at t0 + 6 us, all inside the first test of 5,124 core cycles, then a capture at t0 + 60 us: the specification's rule that BIST runs once for each entry wants a second test, whose start clears the result, so the capture should read 0; release 1.0 stays in its hold state, reads 1000 and runs March C- once
     - a register in the BIST sequencer remembers an exit during the test; if MBIST is held at the test's end, ``A_BIST_EN`` stays high and a further test starts three cycles later; behaviour at exit and re-entry in every phase of the test written into the specification (section Test access) and the interface document (section Memory BIST captures); release 1.1 makes it with eleven spare cells and 21 rerouted nets on the 1.0 layout (run record *Release 1.1 ECO*)
     - the re-entry sequences of bench ``mbist`` in release 1.1 (seven sequences, each capture predicted from the specification, and a CIR sent during a test whose deadline must pass with no packet): ``+test=mbist_reentry`` alone gives 12 errors on the 1.0 RTL and passes on the patched RTL and on the 1.1 netlist; the gate-level memory BIST run with the failing case, which also holds ``A_BIST_EN`` high on all ten macros between the two tests, fails on the 1.0 netlist and passes on the 1.1 netlist (``make eco-bench-1v0``, ``make eco-gate-sims``, run record *Release 1.1 ECO*)
   * - F2
     - low
     - ``clk_core`` stopped or far below its range while the link carries traffic: the receive FIFO fills and drops the CIR's last word, but the receiver still arms the deadline, which finds no packet, sets ``late`` and discards the next good packet
     - none: the integration notes (section Clocks) require ``clk_core`` within 0.5% of its period whenever the chip runs, and with the core clock stopped in traffic the CIR is lost whether or not the deadline is armed, so gating the arm with the FIFO's full flag would only save the packet after it, for a case outside the specification; the ECO is kept to F1
     - not covered by a test; listed as a known behaviour outside the clock range
   * - F3
     - low
     - a CIR whose start arrives in the core cycle in which a solve frees its CIR buffer, with the other buffer holding a CIR that is ready, is dropped with ``cir_drop``, though a buffer is free one cycle later; possible only below the minimum CIR spacing or with ``clk_core`` below its range
     - none: the specification (section CIR spacing and drops) drops a CIR that ends closer than 12,032 link clocks after the last accepted one, and at the legal spacing a buffer is always free when a CIR starts, so the drop stays within the specified behaviour
     - the spacing rule's drops are covered by bench ``spacing``; the exact cycle of F3 is not tested

Review of release 2.0 clock gating
==================================

Findings against the clock-gating plan of release 2.0 (specification,
section Clock gating, and floorplan document, section Clock gates and reset
distribution), from cases worked through the plan with only the
requirements, the specification, the interface document and the floorplan
document, before the RTL. E1 and E2 are the low findings at the landing of
release 1.1, carried into this release.

.. list-table::
   :header-rows: 1
   :widths: 4 6 24 30 24

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - E1
     - low
     - the ``rerun`` register of release 1.1 is on no scan chain, so a stuck-at fault on it or on its ten gates is not seen by the tester's patterns
     - accepted for the metal-only ECO, whose chains and patterns are those of 1.0; in 2.0 ``rerun`` is a register of the BIST sequencer's RTL, and the scan stage swaps and stitches it with every other flop
     - the scan stage swaps and stitches every ``clk_core`` flop, ``rerun`` among them; the gate-level scan shift runs through every chain on the 2.0 netlist
   * - E2
     - low
     - a BIST sequencer that routes the further test of a re-entry through its quiesce state, with ``A_BIST_EN`` dropped between the two tests, passes the sign-off bench, which sees the pins only
     - the gate-level memory BIST run watches ``A_BIST_EN`` on all ten macros between the two tests and fails on it; the run stays in ``make signoff`` for both levels
     - ``make gate-sims`` (memory BIST run with the failing case and the ``A_BIST_EN`` watch) in ``make signoff`` on the 2.0 netlist, and ``make eco-gate-sims`` on the 1.1 netlist
   * - G1
     - medium
     - a lane's ``sum_out`` gate opened only on a load or in the cycle after one; an abort (BIST entry) in the cycle of a first-column dump clears the flag of the cycle after, the gate shuts with ``sum_out`` holding the dump, and after BIST the reduction tree adds the stale value into another lane's sum
     - ``abort`` is part of the enable of the ``sum_out`` gate, so the register returns to zero during every abort
     - ``tests/lane_gating.sh``: gated lanes beside the lane of release 1.1 in the solver, with aborts in the cycle of a first-column dump, a factor sum and a pass, and ``sum_out`` checked to be zero in every cycle without a result; it fails on copies with a load term left out of an enable
   * - G2
     - medium
     - the plan's sections disagreed on the SRAM wrappers: the lane and buffer sections kept the collars and read captures on the free clock, the memory BIST section gated both, and the savings counted them twice or not at all
     - the wrapper gates its collar (enable ``abort``, high from entry to the end of the exit sequence) and its read capture (enable a read at the edge before); every wrapper instance connects both enables and the free clock
     - ``tests/bist_gating.sh``: the gated BIST sequencer, memory wrappers and test control beside the copies of release 1.1, register by register, across BIST re-entry, ``trst_n`` and ``rst_n``; the testbench's ``mbist`` run on the RTL
   * - G3
     - medium
     - a lane's root gate sits above its lower gates, so its clock leads the lane's registers by about 1 ns, and its enable and the lower gates' enables cross the array; the plan's budget of 0.5 ns and the placed trial's ideal-clock slack do not hold
     - the lanes' enable is a flop in the solver, loaded one cycle ahead, with no logic after it; every gate's clock-gating setup is timed after the tree at both corners in every mode
     - sign-off slack after the tree, which times the clock-gating setup and hold of every gate in every mode at both corners (run record *Power recovery*)
   * - G4
     - low
     - the tag pipeline's valid bits stood behind the sequencer's command gate in the table and on the free clock in the text, and the flop counts did not add up
     - the valid bits stand behind the command gate, whose window (busy and 15 cycles) outlasts the 11 tag stages; 719 of the sequencer's 725 flops are gated
     - ``tests/gating_tb.sh``: the gated pivot unit, tree and sequencer beside the units of release 1.1, every stage compared while it holds a valid item, over aborts in each phase and a reset mid-factorization; it fails on copies with a wrong enable
   * - G5
     - low
     - the CIR age counters' gates save nothing in the correlation build, since both counters are below their limit in every build cycle
     - the age counters stay on the free clock
     - not covered by a test: a counter left on the free clock changes no behaviour
   * - G6
     - low
     - the plan counted a gate's own clock power in three ways, and the read captures' saving above the bound that the bank read rate allows
     - the estimates of the plan are replaced by the power of release 2.0 measured by phase, group and unit (run record *Power recovery*)
     - ``make power-phases`` on the 2.0 layout (run record *Power recovery*)
   * - G7
     - low
     - found on the integrated RTL after the review: a gated register with a reset value keeps its start value in a simulation that begins with ``rst_n`` already low, since no falling edge of the reset occurs and a shut gate gives no clock edge; the receiver's configuration in force kept zeros, and the testbench's ``mbist`` run stopped on a lane assertion. The hardware's asynchronous reset needs no clock
     - release 2.0: every gate whose registers have a reset value other than zero also opened while that reset was low. Release 2.1 takes those terms out again (P4 below): the testbenches start with ``rst_n`` high and drop it, so every asynchronous reset sees a falling edge (specification, section Clock gating)
     - the chip testbench's ``mbist`` run on the RTL, which fails with the old start and passes with the new one (run record *Release 2.1*); ``tests/lane_gating.sh`` with its fault ``wdata_reset_shut``


Review of release 2.0 as landed
===============================

Findings against release 2.0 as it landed, read from its run record, the
design review, the pending list, the sign-off configuration, the clock gate
wrapper, the reset stage and the README, with the same columns. They are
answered in release 2.1.

.. list-table::
   :header-rows: 1
   :widths: 4 6 24 30 24

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - P1
     - high
     - the drop was signed off at the correlation build, which the power by phase shows is not the peak: the feedback convolution draws 92.8 mW in release 2.0 (1.97 times the build) and 131.5 mW in release 1.1 (1.23 times), and the drop there was never analysed. The requirement sets the limit at the peak
     - the workload run prints the feedback convolution's window (``feedback_start_ns``, ``feedback_end_ns``) from the specification's fixed schedule, and the sign-off configuration of both levels judges power and drop in it; the specification's power integrity section states the limit at the peak phase with the table of phases; the power goal is restated at that window (at most 105.2 mW, 80% of release 1.1's)
     - sign-off ``power`` and ``ir`` at both levels; ``make power-phases``, which fails when the printed window and the sequencer's feedback states differ by more than four cycles, and ``make power-phases-bad``, which shows that failing on a window moved by a phase (run record *Release 2.1*)
   * - P2
     - medium
     - ``clk_core`` spread 0.317 ns in release 2.0 against 0.14 ns in 1.1, with no traced cause, while hold at the fast corner (+0.090 ns) rests on it
     - none in the clock tree stage, with the reason traced branch by branch (run record *Release 2.1*): the tree builder balances each gated branch on the placement estimate, which prices the upper tree about 0.2 ns slower than the extracted wires and branches below the gates almost exactly, so free and once-gated registers arrive early and the lane registers behind two gates late, and the estimate's error of about 0.03 ns a branch sets the two ends over 276 branches; gates already stand within a few tens of um of their registers' centroid. Pricing the tree on Metal4 and Metal5 removed the mean error but widened the per-branch error, and the spread rose from 0.223 to 0.274 ns, so it was not kept. Release 2.1's spread is 0.223 ns, most of the difference to 2.0's 0.317 ns being placement variation
     - ``make check-layout`` (insertion and spread on extracted wires) and sign-off slack, before and after (run record *Release 2.1*)
   * - P3
     - medium
     - survivors 26 and 27 of the mutant check are test holes: no bench case drives a diagonal below 2^23 or puts a sum at a rounding edge, the bench's numeric range was never measured, and the causes in the pending list were read from the RTL, not traced
     - five cases from the specification, computed with the model, for weak CIRs under light loading and for sums at a rounding edge, in two of the twelve runs and filled into the second CIR buffer; the bench's range of diagonals, pivots and sums measured with the model (specification, section Accuracy); each survivor traced from the command's run files
     - the sign-off ``mutants`` check at both levels: 26 of 30 at ``dfe_chip``, which catches 26, 27 and 15; 23 of 30 at ``dfe_chip_eco1``, whose draw holds none of them (run record *Release 2.1*)
   * - P4
     - low
     - the clock gates' enables OR in the reset so that a two-state simulation that starts with the reset already low takes the reset values; the silicon's asynchronous reset needs no clock, so that logic and the crossing from ``rst_n`` into the gate enables serve the simulator alone
     - the terms and their crossing entry are removed; every testbench starts with ``rst_n`` high and drops it, since a two-state simulation needs the falling edge and the chip does not (specification, section Clock gating)
     - every run of the chip testbench on the RTL and both netlists, the gate-level scan, reset and memory BIST runs, and the three gating benches under ``tests/``, each with the new start
   * - P5
     - low
     - the reset stage's tree for a reset's other loads had never run on a layout; with the reset terms gone the core reset has no such loads beyond the fanout limit
     - the branch is removed from the reset stage; a reset net over the fanout limit would now fail the sign-off electrical check
     - sign-off ``electrical`` (fanout of every net)
   * - P6
     - low
     - the README was 323 lines, with release prose between the picture and the targets table, and the GDS picture hid the macros under the fill and grid
     - the README gives the design, a picture of the placed units and macros, the targets table with a 2.1 column and the releases in one table; the history moved to the releases document and the run records
     - not covered by a test



Review of release 2.1 as landed
===============================

Findings against release 2.1 as it landed, read from its closing records,
the run record, the mutant record, the specification's accuracy and power
integrity sections, the floorplan's cell table, the pending list, the
sign-off configuration, the testbench's changes and the README, with the
same columns. They are answered in release 3.0.

.. list-table::
   :header-rows: 1
   :widths: 4 6 24 30 24

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - Q1
     - medium
     - the release was not one sign-off run: the ``make signoff`` of ``e5e4d1d`` was killed for memory in DRC by a CI run beside it, the ``dfe_chip`` PASS came from a second whole run on that layout, and ``dfe_chip_eco1`` was never run whole with the 2.1 testbench, while the README gave that level's verdict
     - ``make signoff`` of ``d6e5aed`` on a clean checkout with nothing beside it during DRC and LVS. Both levels ran whole with every own check: SIGNOFF PASS at ``dfe_chip``, SIGNOFF OPEN at ``dfe_chip_eco1`` with only its listed mutant row open (23 of 30), the gate-level runs of 1.1 with the 2.1 testbench passing. The README and the releases document take the 2.1 verdicts and figures from that run
     - that run (run record *Release 2.1*, section Sign-off of the release commit)
   * - Q2
     - low
     - the README gave ``make ci`` as about 15 minutes while CI took 20 minutes at ``b563333``, at the edge of its aim
     - the README and the releases document give the last CI run's time (16 minutes, 974 s, at ``d6e5aed``) and are updated with each release
     - the CI run of each landing
   * - Q3
     - low
     - synthesis gave 134 more cells than for release 2.0 although 2.1 only removed logic (five reset terms), with no traced cause
     - traced by unit: synthesis of ``1620496`` run again gave 2.0's netlist count exactly, and the cell table of both netlists by unit and cell type shows the difference spread over units whose RTL did not change (reduction tree -307 cells, pivot +88, test logic +50, link +28, buffers +19, lanes +248, sequencer +12) and over cell types (-351 ``a21oi_1``, +234 ``inv_1``, -172 ``o21ai_1``, +131 ``xor2_1``). The timing-driven mapping of the whole netlist chose other structures once its input changed: its estimated miss before the layout moved from 0.68 to 0.61 ns. The 2,638 um2 (+0.26%) is mapping variation, not logic, so no change follows
     - the cell tables by unit of releases 2.0, 2.1 and 3.0 (specification of the floorplan, section Cells by unit; run record *Area recovery*)
   * - Q4
     - low
     - the range cases' seeds were chosen with mutated copies of the model kept outside the project, so the choice could not be repeated from the checkout
     - the criterion is written in the specification's accuracy section (section Range cases): a weak case must change its packet when bit 1 of every pivot input is set, an edge case when bit 5 of ``R[2][0]`` is set. ``model/dfe_model.py --criterion`` reprints it over the committed cases (5 of 5)
     - ``make case-criterion``, and ``make case-criterion-bad``, which shows the option refusing a weak case with a strong CIR and a cut case file
   * - Q5
     - low
     - the run records gave the worst setup slack but never its path, so it could not be told which logic stands near the period
     - ``scripts/worst_paths.py`` (``make worst-paths``) gives the worst setup path of each mode and path group of a sign-off run (start, end, logic levels, cell and wire delay), and each release's run record gives that table before and after. In release 2.1 the worst ``clk_core`` path is a lane bank's read into its capture register (+0.889 ns, no logic between), the worst ``clk_link`` path the transmit register of ``lnk_tx_data[4]`` to its pad (+3.071 ns)
     - ``make worst-paths-bad`` (cut, unknown and slack-less reports refused); run record *Area recovery*


Review of the area plan of release 3.0
======================================

One reviewer who had no part in the plan read the requirements, the
specification, the interface and floorplan documents with the area plan, the
trace of release 2.1, and the RTL of the units that the cuts change, and
worked cases through it: command sequences through the changed lane
pipelines, abort and reset in the cycle of a removed load, the pivot's item
stream, the BIST collars with re-entry and ``trst_n``, the scan view, and
the area and die arithmetic. One short solver testbench run with observing
monitors on a copy of the RTL showed F1 to F3. Synthesis, timing, the flow
and the gate-level runs were not run for the review. The monitors of
``make area-conditions`` then checked the plan's conditions on the 2.1 RTL
over every solver testbench run. The plan in the floorplan document was
fixed as below.

.. list-table::
   :header-rows: 1
   :widths: 4 6 26 30 24

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - F1
     - high
     - C4 on a back-substitution pass: the accumulator adds zero on the pass slot, so ``acc`` still holds the previous column's sum, and the select of ``acc`` sends that sum to the tree where release 2.1 sends the reciprocal, on every column of every solve (64 of 64 passes wrong in ``full_d0``)
     - C4 treats the pass as a first term with the product as addend, and asserts that the slot after a pass has ``c6_first``; with this change the four cases of the review passed
     - the solver and chip testbenches on the C4 RTL; the assertion
   * - F2
     - high
     - C4 on a feedback dump at Nf = 1: lane 6's dump of group q-1 and the only term of group q reach the last lane stage in the same cycle; release 2.1 sends the old ``hold`` and the select sends the new one (two wrong words in lane 6)
     - where a hold load meets a dump of the same lane, ``hold`` loads one cycle later from ``acc``, which stays unchanged for at least six more cycles; an Nf = 1, Nb >= 8 case written by the model joins the runs of the C4 assertions
     - the solver testbench with that case; the chip testbench
   * - F3
     - medium
     - C7's condition is false: an enqueue falls in a dequeue cycle in every first-column broadcast burst and in every factorization column at q = 0, so the macro would take the next word
     - C7 is dropped (14,200 um2); the condition's counts are printed by ``make area-conditions`` without a verdict
     - ``make area-conditions`` (7,420 enqueues in dequeue cycles over 21 runs)
   * - F4
     - medium
     - the area sum is overstated: C7 falls away, L4 counts clock-tree and hold area that L1 to L3 and C11 to C14 already claim (recounted 7,000 to 12,000 um2), and C9 rests on no trace; without C6 and C9 the low end is about 191,000 um2 against 208,351
     - the plan carries the recount, C6 and C9 count only after synthesis and timing, and a reserve is named
     - synthesis and the placed layout of each step (run record *Area recovery*)
   * - F5
     - medium
     - C6 timing: a shared ``c1_i`` drives the same 9-bit address adders as ``col_offset(c1_q)`` (1.32 ns at ``bank_addr``) one decode later, so the plan's own estimate gives about -0.9 ns
     - C6 is taken only after a timing query on the placed layout, with one copy per lane pair as the fallback
     - timing of the placed trial
   * - F6
     - low
     - C1 put the kept copy "behind one gate enabled by ``bc_valid``"; with ``bc_valid_q`` behind that gate it stays 1 after a broadcast and the same word is enqueued every cycle
     - ``bc_valid_q`` keeps its ungated clock, reset and abort clear as in release 2.1; only the 46 data flops go behind the gate
     - the solver and chip testbenches; the queue overflow assertion
   * - F7
     - low
     - "exact" is claimed where no register map exists: C10's level-1 three-term sum, C14's new range flags, and C14's shared CIR write data, which moves the idle macro's data pins that release 2.1 holds still
     - C10 is classed equal at the tree output, and the C14 items as "at reads" with an assertion on the idle macro's enable
     - equivalence of the tree output in the chip flow; the assertions
   * - F8
     - low
     - C13's reason named the feedback taps, which are written in rising order; ``wdone`` tracks the feedforward taps w, which are written in falling order
     - reworded, with the assertion on ``w_valid`` and ``w_idx``
     - ``make area-conditions`` (734 writes in falling order)
   * - F9
     - low
     - the die rule: the flow has no 5 um pad grid (pads stand on whole micrometres), the pad-limited 2,664 um leaves the east slots at 80 um with no filler, which stops the floorplan stage, and the floorplan check still rounds the die to 80 um
     - the die is the larger of the core-limited side and 640 + 25 x 81 = 2,665 um, in whole micrometres; the Die and pad ring section, the floorplan check and the integration notes change with it
     - ``make check-floorplan`` and the pad order check on the 3.0 layout
   * - F10
     - low
     - C14's derived ``sop``: a memory BIST entry while a packet is sent flushes its middle words; a flag set only by an eop or a skip then marks the next packet's first word as not ``sop``, and that packet is missed
     - the flag is also set by the link reset and by the link abort, and a bench case enters memory BIST in mid-drain; otherwise the stored ``sop`` stays
     - the chip testbench's ``mbist`` run and a unit case of the transmitter

Cases that held: raw and product slots never share a stage (C2); row 9 is
never written or read for a legal Nf (C3); the shared tap, pair index and
self-address copies equal the lanes' copies at every read (C5); ``x1``
equals ``value[0]`` on every diagonal item, and diagonal items are at least
28 cycles apart, so at most one is in pivot stages 3 to 7 (C8, C9); the
collars step together, and re-entry, reset and ``trst_n`` during memory BIST
are unchanged (C11, C12); an abort in the cycle of a dump or a pass changes
nothing that is read; no cut adds a cycle between units, changes a port or
removes a register that a testbench probes; an earlier macro clock keeps the
read capture's hold at the fast corner (L3); the core of 1,899 um holds the
macro stack without scaling its channels.
