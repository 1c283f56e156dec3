========
Releases
========

``dfe_chip`` has been released five times, the last as release 2.2. Every
release is judged by the sign-off command at a sign-off level of its own.
Releases 1.0 to 2.0 ended SIGNOFF OPEN with the mutant check alone open, and
releases 2.1 and 2.2 are signed off (SIGNOFF PASS) at ``dfe_chip``.

=======  ===============================  ==================  ==========================================
release  commit                           sign-off level      how it is rebuilt
=======  ===============================  ==================  ==========================================
1.0      ``6bc99e6``                      ``dfe_chip`` at     ``make v1.0``, from that commit
                                          that commit
1.1      ``9b51a7f``, with its records    ``dfe_chip_eco1``   ``make eco``, the ECO on the rebuilt 1.0
         completed at ``e439d76``                             layout
2.0      ``1620496``, SIGNOFF OPEN        ``dfe_chip``        ``make gds`` on a checkout of that commit
         (mutants only)
2.1      ``e5e4d1d``, SIGNOFF PASS        ``dfe_chip``        ``make gds`` on a checkout of that commit
2.2      ``44daf98``, SIGNOFF PASS        ``dfe_chip``        ``make gds`` on a checkout of that commit
=======  ===============================  ==================  ==========================================

Sign-off verdicts
=================

The ``make signoff`` of commit ``9b51a7f`` from a clean checkout (run record
*Release 1.1 ECO*) rebuilt release 1.0 and its ECO, release 1.1, and ended
SIGNOFF OPEN at both levels, ``dfe_chip`` and ``dfe_chip_eco1``. Every check
of the sign-off command passed in every mode at every corner, DRC with the
extra rules and LVS on each final GDS included, except the mutant check over
all modules. That check stays open in ``signoff/pending`` at 23 of 30
caught against 26, after three attempts (run record *Mutants*). The
project's own checks of both levels passed in the same run. The closure's
run of commit ``6bc99e6`` (run record *Closure*) gave the 1.0 level the same
verdict and figures.

Release 2.0 has the same verdict (see Release 2.0). Its sign-off figures
stand beside those of releases 1.0 and 1.1 in the README, section
Targets.

Release 1.0
===========

Release 1.0 is commit ``6bc99e6``, the closure layout (run record *Release
1.0*). ``make release`` on that checkout ran the sign-off command with
``--release``, which judges the mutant check without the pending list, so it
ended SIGNOFF FAIL on that check alone, and built and read back every
hand-off view (see Hand-off views). The views are handed off from this
layout with that verdict.

The RTL changed during the closure for the as-built review, and each change
has its reason in its commit and in the design review: the drain hold and
the 32-word transmit FIFO (R1), the load's range and the withheld packet of
a saturated solve (R2), the TAP's captures during ``rst_n`` (R3), and the
pad cells of the link edges (R4). A later RTL change needs a reason from a
report, a review or a failing test.

Release 1.1
===========

Release 1.1 is a metal-only ECO of release 1.0 for finding F1 of the
functional review (design review, section Functional review of release 1.0;
run record *Release 1.1 ECO*). In 1.0 an exit from MBIST and a re-entry
while a test ran got no test of their own, against the specification's rule
that BIST runs once for each entry. Release 1.1 adds one register to the
BIST sequencer, so such a re-entry gets a further test, which starts after
it.

The RTL and testbench changes are patches in ``eco/`` that make applies to
a copy, and ``eco/eco1.tcl`` makes the change on the routed 1.0 layout.
Eleven spare cells of the nearest group are rewired, 21 nets are rerouted,
and no cell is added, removed, moved or resized. Every layer below Metal1 is
the same as in 1.0 by XOR. The sign-off level is ``dfe_chip_eco1``, with the
chip's limits and a frozen table.

Release 1.1 is commit ``9b51a7f``, whose run ended SIGNOFF OPEN at the ECO
level with only the mutant check open (23 of 30 on the patched RTL), as at
1.0. The integration notes (section Memory BIST) say how a tester tells the
two releases apart.

Release 2.0
===========

Release 2.0 adds clock gating and changes the RTL in ``rtl/`` in place, so
``rtl/`` no longer holds release 1.0. The level ``dfe_chip`` is now the chip
of the checkout, and release 1.1 is rebuilt from the commit of release 1.0.
Release 2.0 keeps the function, pinout, die, pad order and testbench of
release 1.1 and adds 285 clock gates behind the ``clk_gate`` wrapper (292
gate cells in its final netlist, against seven), with F1 folded into the
BIST sequencer's RTL (specification, section Clock gating; design review,
section Review of release 2.0 clock gating).

Its layout is that of commit ``1620496``. ``make signoff`` on a clean
checkout of that commit (run record *Power recovery*, section Sign-off of
release 2.0) ended SIGNOFF OPEN at ``dfe_chip`` with 28 checks passed, DRC
with the extra rules and LVS on the final GDS included, and only the mutant
check open (23 of 30 caught against 26, listed in ``signoff/pending``). The
testbench is locked at release 1.1, so no test can be added. The same run
gave ``dfe_chip_eco1``, release 1.1 rebuilt from the commit of 1.0 through
the ECO, the verdict of its record (SIGNOFF OPEN, 29 passed, mutants open),
and every own check of both levels passed. Release 2.0 is therefore not
signed off either, and its verdict is that of releases 1.0 and 1.1.

Power at the correlation build is 47.27 mW against 106.56 mW for release
1.1, under the release's goal of 85.0 mW, with setup slack of +0.990 ns,
hold slack of +0.090 ns and a static drop of 0.55% (VDD) and 0.42% (VSS).
The idle tail of the CIR interval fell from 45.6 to 6.5 mW and the
interval's average from 100.5 to 47.4 mW (``make power-phases``). Every
power figure is an estimate, at the typical corner with activity from a run
without cell delays. The integration notes (section Supplies and bonding)
give the power of every phase of the workload for both releases.

Release 2.1
===========

Release 2.1 is commit ``e5e4d1d`` (run record *Release 2.1*). Its locked
limits move the power and drop windows of both levels from the correlation
build to the feedback convolution, the workload's peak, with the drop limit
unchanged, and its power goal is at most 105.2 mW there, 80% of release
1.1's 131.5 mW. It draws 94.5 mW there, with a static drop of 0.91% on VDD
and 0.69% on VSS. Its RTL takes the reset terms out of the clock gates'
enables, since the asynchronous reset needs no clock, and every testbench
starts with ``rst_n`` high and drops it. Five bench cases over the edges of
the arithmetic's range bring the mutant check of ``dfe_chip`` to 26 of 30.
Both levels run the testbench of ``tb/``.

Release 2.1 is signed off at ``dfe_chip``. ``make signoff`` on a clean
checkout of ``d6e5aed``, the commit of the release's records, ran both
levels whole and every own check of both levels: ``dfe_chip`` ended SIGNOFF
PASS, and ``dfe_chip_eco1`` SIGNOFF OPEN with its mutant check (23 of 30)
alone open. The make of ``e5e4d1d`` before it had been killed for memory by
a CI run beside it.

Release 2.2
===========

Release 2.2 is commit ``44daf98`` (run record *Release 2.2*). Its sequencer
holds the build count of a solve until the solve ends, so that PERF shows
the three counts of the last finished solve together and a solve that
memory BIST aborts changes none of them (specification, section Test
access). The chip testbench's ``delays`` run ends with a sequence that reads
PERF past a solve's build and after such an abort, and fails on the RTL
before the fix. The RTL also holds cuts C1, C3, C8 and C11 of the area plan
(floorplan document, section Area plan of release 3.0), with 818 flops and
60,419 um2 of standard cells fewer in the final layout than release 2.1, in
the same 2,720 um die.

``make signoff`` on a clean checkout of ``44daf98`` ended SIGNOFF PASS at
``dfe_chip`` with 29 checks passed, and every own check passed, in 121
minutes. Setup slack is +0.985 ns, hold slack +0.087 ns, and the feedback
convolution draws 94.05 mW (estimate) with a static drop of 0.63% on VDD and
0.67% on VSS. Release 1.1's level no longer runs in ``make signoff`` (see
Whole sign-off).

Rebuilding releases 1.0 and 1.1
===============================

``make v1.0`` extracts commit ``6bc99e6`` with ``git archive`` into
``build/v1.0/src`` and builds its layout there with that commit's own
Makefile (``make finish gds``), so the 1.0 database, DEF, netlist and GDS
are under ``build/v1.0/src/build/flow``. The copy is extracted again only
when the commit id in ``build/v1.0/commit`` changes, and the copy's own
stage sums decide what it rebuilds. A checkout without that commit (a
shallow clone) stops there with a message.

Rebuilt with 4 threads on commit ``c5bf5fe``, the 1.0 DEF, database and
netlist equal those of an earlier build of the same layout byte for byte,
and so do the 1.1 ECO's DEF, database and netlists. The GDS files differ
only in the dates of their library and cell records (run record *Release
1.0 rebuilt from its commit*). ``make v1.0`` took 332 s and ``make eco``
256 s.

Release 1.1 starts from the same copy. ``make eco-src`` applies
``eco/rtl.patch`` and ``eco/tb.patch`` to the 1.0 ``rtl/`` and ``tb/`` in
``build/eco/src`` and then requires the patched testbench to equal the
locked ``tb/`` of the checkout byte for byte (``make eco-tb-check``; ``make
eco-tb-check-bad`` sees it fail on a copy with one byte added).
``eco/eco1.tcl`` reads the 1.0 layout from the folder in ``ECO_BASE``, and
the frozen table of ``signoff/dfe_chip_eco1.toml`` starts from the rebuilt
1.0 database. The 1.1 level's own checks (``make eco-check-layout``,
``eco-gate-sims``, ``eco-bench-1v0`` and ``xor-base``) and ``make
eco-picture``, ``eco-handoff`` and ``signoff-early-eco1`` take 1.0 from
there too.

Continuous integration
======================

CI runs ``make ci`` through ``.ci/run``. It runs the sign-off command's
lock, design, bench, coverage and mutant checks on the RTL, the model's
criterion over the range cases and its refusal of a bad case, the chip
bench's ``nf2`` run at 8 and 9 lanes, synthesis and the layout flow through
global placement, the equivalence check of the placed netlist against the
RTL, the early sign-off check of the placed layout, and the floorplan and
scan target check. Release 1.1's level is no longer part of it (see Whole
sign-off).

Its last run took 16 minutes (973 s) through ``.ci/run`` on a clean
checkout of commit ``44daf98`` with an empty home folder; the run of
``83111ce`` took 17 minutes, that of ``d6e5aed`` 16 minutes, that of ``b563333`` 20 minutes, and that of
``1620496`` 15 minutes. The mutant checks run at the
configuration's patience of 4, which multiplies the command's time-outs and
so costs CI nothing unless a step hangs.

Whole sign-off
==============

``make signoff`` builds the chip of the checkout to GDS, runs ``signoff run
signoff/dfe_chip.toml`` in every mode at every corner, and then the
project's own checks: ``make check-layout``, ``make gate-sims``, ``make
gating-benches`` and ``make power-phases``. It fails if any of them fails.
Its results are under ``build/signoff/dfe_chip``, ``build/checks``,
``build/gatesim`` and ``build/power``.

Release 1.1, the ECO of the 1.0 layout, is no longer needed by the layout of
the checkout, whose RTL carries the memory BIST re-entry fix. Its patches in
``eco/``, its script, its level ``signoff/dfe_chip_eco1.toml`` and the make
targets of Rebuilding releases 1.0 and 1.1 stay in the tree, but neither
``make signoff`` nor CI runs them. They run at commit ``d6e5aed``, whose
``make signoff`` built both levels and ran each level's own checks
(``make eco-check-layout``, ``eco-gate-sims``, ``eco-bench-1v0`` and
``xor-base`` for release 1.1) in 182 minutes on 15 cores. From commit
``e66539d`` on, whose testbench adds the PERF sequence, the patched 1.0
testbench no longer equals ``tb/``, and ``make eco-src`` stops at that
comparison (``make eco-tb-check``), as was seen on ``44daf98``. The runs of commits ``9b51a7f`` and ``1620496``, with both levels,
took 175 and 202 minutes, most of it in the two DRC runs with the extra
rules.

``make release`` runs ``make signoff`` under the sign-off command's release
bars and then ``make handoff``.

Make targets
============

Every stage keeps its database under ``build/`` and is rerun only when the
content of its inputs changes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - target
     - what it does
   * - ``make synth``
     - synthesis of ``dfe_chip`` at 8.447 ns
   * - ``make floorplan``
     - die, pad ring, macros and power grid
   * - ``make place``
     - scan swap, global placement, chain stitching, spare cells, decap, clock gates moved to their registers, reset and scan enable trees, repair and detailed placement
   * - ``make groute``
     - global route and congestion map
   * - ``make cts``
     - clock trees, setup and hold repair in every mode
   * - ``make route``
     - global and detailed route with antenna repair
   * - ``make finish``
     - filler cells, and the database that sign-off reads
   * - ``make gds``
     - the GDS with the kit's cells, pads and SRAMs, seal ring and fill
   * - ``make check-layout``
     - utilization, decap, spares, clock insertion, clock-to-out and pad order on the final layout
   * - ``make gate-sims``
     - scan shift, four-state reset and memory BIST on the final netlist
   * - ``make gating-benches``
     - the gated units beside those of release 1.1, register by register
   * - ``make power-phases``
     - power by phase of the sustained workload on the final netlist
   * - ``make check-layout-bad``, ``make gate-faults``
     - the same checks on broken copies, each of which must fail
   * - ``make trees-bad``
     - the check of the reset and scan enable trees on three broken copies, each of which must fail
   * - ``make handoff``
     - GDS, abstract, netlists, LVS netlist, constraints, and a timing view and parasitics at each corner, each read back, with the sign-off run's reports (after ``make signoff``)
   * - ``make release``
     - ``make signoff`` under the sign-off command's release bars, then ``make handoff``
   * - ``make pinout``, ``make bsdl``
     - the pinout document from the final layout, and the BSDL description read back by a BSDL parser
   * - ``make cell-table``
     - cells and area by unit, into the floorplan document
   * - ``make handoff-bad``, ``make pinout-bad``, ``make bsdl-bad``
     - the read-back, pinout and BSDL checks on broken inputs, each of which must fail
   * - ``make equiv``
     - equivalence of the placed netlist with the RTL
   * - ``make signoff-early``
     - the sign-off command's early check on the placed layout
   * - ``make check-floorplan``
     - the placed layout against the floorplan and scan targets
   * - ``make picture``, ``make chip-picture``
     - the placed layout as a picture in ``build/flow/place/placed.png``, and the final GDS in ``doc/images/chip.png``
   * - ``make units-picture``
     - the final layout by unit as ``doc/images/units.png``, from the DEF in ``UNITS_DEF`` (the build's final DEF unless another is given)
   * - ``python3 model/dfe_model.py --cases tests/cases``, ``--cycles``, ``--accuracy``
     - the reference model's test vectors, cycle table and accuracy over the cases
   * - ``make bench-lanes``
     - the chip bench's ``nf2`` run on the RTL at 8 and 9 lanes
   * - ``make v1.0``
     - release 1.0: commit ``6bc99e6`` extracted into ``build/v1.0/src`` and its layout built there by its own Makefile
   * - ``make eco-src``, ``make eco-synth``
     - release 1.1: the patched copy of the 1.0 RTL and testbench in ``build/eco/src``, checked against the locked testbench, and its synthesis
   * - ``make eco``
     - release 1.1: the rebuilt 1.0 layout through the ECO script, its sign-off database and its GDS
   * - ``make eco-check-layout``, ``make eco-gate-sims``
     - the layout checks and gate-level runs on the 1.1 layout and netlist
   * - ``make eco-bench-1v0``
     - the re-entry runs of the patched testbench on the 1.0 RTL and netlist, which must fail
   * - ``make xor-base``, ``make xor-base-bad``
     - every layer below Metal1 of the 1.1 GDS against the 1.0 GDS, and the same on a copy with one cell moved, which must fail
   * - ``make eco-handoff``
     - the hand-off views of release 1.1, each read back
   * - ``make eco-picture``
     - the wires that the ECO changed, around the spare group that it used and the BIST sequencer, in ``doc/images/eco1.png``

Own checks
==========

The sign-off command measures timing, layout, DRC, LVS and the bench. Short
scripts of the project cover what it does not, and each was seen to fail on
a broken input (``make check-layout-bad``, ``make gate-faults``, ``make
handoff-bad``, ``make pinout-bad``, ``make bsdl-bad``, ``make trees-bad``).

=================================  ==========================================================
script                             what it checks
=================================  ==========================================================
``scripts/check_layout.tcl``       utilization against 52%, decap of 6% with a decap cell in
                                   the 100 um square of every logic cell, spare cells of 1.5%
                                   with every flop within 300 um of a group, clock insertion
                                   and spread of each clock, clock-to-out of the link outputs
                                   against 12 ns into 10 pF, and the pad order against the
                                   interface document
``tb/gate/``                       a scan shift through every chain, a four-state simulation
                                   in which no control output is unknown after reset (also
                                   ``rst_n`` alone with the TAP idle), and memory BIST through
                                   the TAP on all ten macros, on the final netlist
``flow/handoff_check.tcl``         the abstract and each timing view placed and timed in a
                                   wrapper, and each corner's parasitics on the final netlist
                                   with no unannotated driver on a routed net
``scripts/pinout.py``              the pads of the final layout against the pad order of the
                                   interface document
``scripts/bsdl_check.py``          the BSDL description read by a BSDL parser
``scripts/check_floorplan.tcl``    the placed layout against the floorplan and scan targets,
                                   in CI
``flow/net_trees.tcl``             the reset and scan enable trees after placement, clock tree
                                   and routing against what the resets stage built (``make
                                   trees-bad`` resizes a buffer, moves a reset pin and adds a
                                   buffer, and must see each caught)
``scripts/xor_base.py``            an XOR of every layer below Metal1 (wells, implants, Activ,
                                   GatPoly, contacts, their fill and the marker layers) between
                                   the 1.0 and 1.1 GDS, which must find nothing (``make
                                   xor-base-bad`` moves one cell one site and must see it fail)
``make eco-bench-1v0``             the patched testbench's re-entry runs, which must fail on
                                   the 1.0 RTL and netlist, on the re-entry
=================================  ==========================================================

``scripts/pad_drive.tcl`` judges nothing. It times each of the kit's output
and three-state pads in place of the chosen ones on the final layout, the
study behind the pad choice in the integration notes (section Output
drive), and is run as ``FLOW_BUILD=build/flow openroad -exit -no_init
scripts/pad_drive.tcl``.

Hand-off views
==============

``make handoff`` writes every view of the final layout into
``build/flow/handoff``, reads each one back, and gathers the sign-off run's
timing reports and drop maps beside them. ``make eco-handoff`` writes the
same views of release 1.1 into ``build/eco/handoff``, from its layout and
its level's last whole sign-off run, and reads them back in the same way.
The integration notes (section Hand-off views) give the corner and mode of
each view and what it leaves out.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - view
     - file
     - make target
   * - GDS with pad ring, seal ring and fill
     - ``dfe_chip.gds``
     - ``make gds``, copied by ``make handoff``
   * - abstract
     - ``dfe_chip.lef``
     - ``make handoff``
   * - timing view, each corner
     - ``dfe_chip_slow.lib``, ``dfe_chip_typ.lib``, ``dfe_chip_fast.lib``
     - ``make handoff``
   * - parasitics, each corner
     - ``dfe_chip_slow.spef``, ``dfe_chip_typ.spef``, ``dfe_chip_fast.spef``
     - ``make handoff``, from ``make signoff``
   * - netlist, with and without supplies
     - ``dfe_chip_power.v``, ``dfe_chip.v``
     - ``make handoff``
   * - LVS netlist
     - ``dfe_chip_lvs.v``
     - ``make handoff``
   * - constraints, each mode
     - ``dfe_chip_func.sdc``, ``dfe_chip_shift.sdc``, ``dfe_chip_bist.sdc``, ``dfe_chip_jtag.sdc``
     - ``make handoff``
   * - pinout and pad order
     - ``doc/pinout.rst``
     - ``make pinout``
   * - BSDL
     - ``doc/dfe_chip.bsd``
     - ``make bsdl``

Source tree
===========

==============  ==============================================================================
folder          contents
==============  ==============================================================================
``rtl/``        SystemVerilog, one module per file, of the chip in development; release
                1.0's is at commit ``6bc99e6``
``eco/``        release 1.1: the RTL and testbench patches, the patched copy's design
                description and the ECO script
``tb/``         the self-checking top-level testbench, and the gate-level benches in
                ``tb/gate/``
``tests/``      test vectors from the reference model (``tests/cases/``), the solver's unit
                testbench
``model/``      the bit-exact reference model with its double-precision check and cycle table
``sdc/``        constraints of the modes ``func``, ``shift``, ``bist`` and ``jtag``
``flow/``       layout stages from floorplan to the finish stage, the GDS merge and fill, and
                the layout pictures
``scripts/``    the floorplan and scan target check, the layout checks
``signoff/``    sign-off configuration, locked limits and the pending list
``doc/``        specification, interface, floorplan, integration notes, design review, this
                document, and the generated pinout and BSDL description
``runs/``       the table of runs and a record of each run that decided something
``tools/``      everything that names a tool: make includes, synthesis script, equivalence
                job
==============  ==============================================================================
