===============
Release 1.1 ECO
===============

Release 1.1 fixes finding F1 of the functional review of release 1.0 (design
review, section Functional review of release 1.0): a re-entry into MBIST
while a test ran got no test of its own. The fix is one register in the BIST
sequencer, made as a metal-only ECO on the routed and filled 1.0 layout.
``make eco`` applies ``eco/rtl.patch`` and ``eco/tb.patch`` to a copy under
``build/eco/src``, synthesizes the patched RTL as the reference of the ECO
level's equivalence check, and runs ``eco/eco1.tcl`` on
``build/flow/finish/dfe_chip.odb``, which make rebuilds from the frozen 1.0
RTL and scripts. The ECO level is ``signoff/dfe_chip_eco1.toml``, with the
chip's limits locked in ``signoff/dfe_chip_eco1.limits.toml``.

RTL change
==========

In the HOLD state, which holds the result after a test, the sequencer now
goes back to ENTER when MBIST is held and a new register, ``rerun``, shows
that MBIST was left during the test. ``rerun`` is set in the RUN state when
the synchronized MBIST decode is low and cleared in HOLD. The eleven lines
of ``eco/rtl.patch`` change nothing else. As next-state functions:

- ``rerun`` next = not HOLD and (``rerun`` or (RUN and not request));
- state next = ENTER (010) when HOLD and request and ``rerun``, else as in
  1.0, so bits 0 and 2 are ANDed with the inverse of that term and bit 1 is
  ORed with it.

Netlist change
==============

``eco/eco1.tcl`` finds the decodes that the 1.0 netlist already holds by
their function (the inverters of ``state[1]`` and ``state[2]``, the NAND of
not ``state[1]`` and ``state[0]``, and the NAND3 that is not RUN), and stops
if synthesis made them otherwise. It takes the spare group nearest to the
state registers that holds every master the change needs, group 18, 174 um
away, and uses eleven of its 28 cells. Each spare keeps its master and place
and is renamed into the sequencer, the register by the patched RTL's name.
Its inputs leave the group's tie net.

=============  ====================================  ===============  ====================
1.0 name       1.1 name                              master           place (um)
=============  ====================================  ===============  ====================
u_spare_18_21  u_core.u_mbist.eco1_not_hold          sg13g2_or2_1     1126.08, 1708.56
u_spare_18_26  u_core.u_mbist.eco1_exit_in_run       sg13g2_nor2_2    1127.52, 1719.90
u_spare_18_6   u_core.u_mbist.eco1_rerun_next_n      sg13g2_o21ai_1   1141.92, 1701.00
u_spare_18_27  u_core.u_mbist.eco1_rerun_next        sg13g2_inv_4     1130.88, 1719.90
u_spare_18_23  u_core.u_mbist.rerun$_DFFE_PP0P_      sg13g2_dfrbpq_1  1145.28, 1708.56
u_spare_18_13  u_core.u_mbist.eco1_reenter_n         sg13g2_nand2_2   1144.32, 1712.34
u_spare_18_2   u_core.u_mbist.eco1_reenter           sg13g2_nor2_2    1127.04, 1693.44
u_spare_18_3   u_core.u_mbist.eco1_reenter_not       sg13g2_inv_4     1130.40, 1693.44
u_spare_18_20  u_core.u_mbist.eco1_state0_next       sg13g2_and2_1    1123.68, 1708.56
u_spare_18_9   u_core.u_mbist.eco1_state1_next       sg13g2_or2_1     1101.60, 1704.78
u_spare_18_8   u_core.u_mbist.eco1_state2_next       sg13g2_and2_1    1100.64, 1708.56
=============  ====================================  ===============  ====================

The register takes the clock leaf that clocks the three state registers
(``clknet_leaf_379_clk_core_root1``, 6 sinks before) and the core reset from
the nearest net of that reset's buffer tree with a free load
(``net13002``), because the state registers' own reset net already drives
the fanout limit of 8. The register is not a scan flop and joins no chain:
the chains, their lengths and the tester's shift patterns stay those of 1.0,
and a chain cannot take one more flop without a new stitch across the
routed layout. Scan therefore does not test the new register or its gates,
which the memory BIST runs do.

Routing
=======

The router works on the changed nets alone. Their wires are removed, the
global route is redone incrementally for them, and the detailed route adds
their wires with 0 violations, with every other wire of the design as it
was. Nets whose wire length changed, counted over the whole design by the
script, are exactly the 21 that the patch touches:

- 11 new nets, those of the eleven outputs;
- 9 existing nets that gain or lose a pin: request (the MBIST decode after
  its synchronizer), not ``state[2]``, the NAND of not ``state[1]`` and
  ``state[0]``, not RUN, the three 1.0 next-state nets, the clock leaf and
  the reset net;
- the group's tie net, which loses 22 inputs.

The router's antenna check found 0 violations and its wiring check 0
faults, so no wire needed a layer change. No diode was added.

The picture (``make eco-picture``) shows the XOR of the metal and via layers
of the two GDS files in the window from (1000, 1650) to (1350, 2200) um:
the new wires between group 18 at the bottom, the state registers in the
middle and the request synchronizer at the top. Metal fill is left out of the
XOR.

.. image:: ../doc/images/eco1.png
   :width: 350

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - frozen check (ports, pins, pin order, outline, base layers, placement, clock tree, TopMetal1 and TopMetal2 wires)
     - not applicable
     - 10 of 10 items; only the eleven renamed spares and the register's clock sink differ
   * - cells added, removed, moved, resized
     - not applicable
     - 11, 11 (the renamed spares), 0, 0
   * - nets rerouted
     - not applicable
     - 21 (goal at most 21)
   * - setup slack, worst of ``func``, ``bist`` and ``jtag``, slow corner
     - +1.056 ns
     - +1.057 ns
   * - setup slack, ``shift``, slow corner
     - +2.97 ns
     - +2.97 ns
   * - hold slack, fast corner
     - +0.102 ns
     - +0.102 ns
   * - pulse width
     - every clock pin passes
     - every clock pin passes; the new register's, at the end of a longer leaf wire, is the worst, +3.16 ns (``jtag``, slow)
   * - electrical (slew, capacitance, fanout)
     - 37 of 37
     - 37 of 37
   * - spare cells (layout check)
     - 1.813% in 49 groups, farthest flop 194.4 um
     - 1.799%, 1,410 unused cells of 78,395 instances, farthest of 12,457 flops 194.4 um
   * - utilization, decap
     - 52.40%, 6.61%
     - 52.40%, 6.61%
   * - wire
     - 4.364 m
     - 4.367 m
   * - power at the correlation build, IR drop
     - 106.55 mW, 0.91%
     - 106.56 mW, 0.91%

The first ECO run took the sequencer's own reset net for the new register.
Sign-off's electrical check then failed on every mode and corner with
``rebuffer10264/X 9 (at most 8)``, the fanout limit, so the script now takes
the nearest net of the same reset tree with a free load, and electrical
passes 37 of 37.

Base layers
===========

``make xor-base`` compares every layer below Metal1 of the two GDS files
after flattening: Activ, GatPoly, Cont, pSD, NWell, ThickGateOx, SalBlock,
Substrate, their fill datatypes, and the marker layers (17 pairs present, 75
more of the kit's table absent from both). The metal stack, the metal-level
markers, the layers above it and the text layer are left out::

    17 pairs, 0 failing, 4 threads, 250 s
    XOR PASS

``make xor-base-bad`` moves one ``sg13g2_nand2_1`` near the die centre by one
site in a copy of the 1.0 GDS, and the XOR then fails on Activ, GatPoly,
Cont and pSD, every difference inside the cell's boxes. A second fill of the
1.0 merged GDS gives the same front-end fill (48,692 Activ and GatPoly fill
shapes, XOR PASS), since the fill script places those shapes from the cell
and macro outlines alone.

Tests of the fix
================

The patched testbench runs the re-entry sequences after the 1.0 memory
BIST test within the ``mbist`` run, so the bench keeps the twelve runs that
the sign-off command allows. A first version with a thirteenth run and a
bind to the macros' ``A_BIST_EN`` was refused by the design check (``13 runs
(at most 12)``, ``2 places where the bench reaches inside the design``). The
``A_BIST_EN`` watch now stands in the gate-level memory BIST run. The
re-entry sequences alone (``+test=mbist_reentry``):

.. list-table::
   :header-rows: 1

   * - run
     - release 1.0
     - release 1.1
   * - chip testbench, RTL
     - ``BENCH FAIL: 12 errors in test mbist_reentry``, captures reading 1000 where 0 is due in four sequences
     - ``BENCH PASS``
   * - gate-level memory BIST with the failing case
     - ``1 passed, 1 failed``: ``re-entry: capture 44.6 us after the entry read 1000, expected 0000``
     - ``2 passed, 0 failed``: 1000 first read 88.6 us after the entry, ``A_BIST_EN`` high on all 10 macros from 0.1 to 86.6 us
   * - chip testbench ``mbist`` on the final netlist
     - not run with the patched testbench
     - ``BENCH PASS``

``make eco-bench-1v0`` runs the two 1.0 columns and passes only when both
fail on the re-entry. In the failing case of the chip testbench a CIR is
sent during the first test; no word may leave at its deadline, and the
first CIR after the exit must be solved on time. This catches survivor 13 of
the ECO level's mutant draw, whose abort is released at the test's start.

Mutants
=======

The ECO level's mutant check draws 30 mutants over all modules of the
patched RTL and 20 in control logic. 23 of 30 are caught (needs 26) and 18 of
20 in control. The survivors are 0, 1, 5, 6, 9, 15 and 25, the chip level's
own survivors at the same places, none in the BIST sequencer. The row stays
in ``signoff/pending``.

Hand-made mutants of the patched sequencer, run on the testbench: five of
six fail the ``mbist`` run (rerun never set, never cleared, cleared only on
leaving, checked before the exit, set in any state). The sixth, a further
test through QUIESCE with ``A_BIST_EN`` dropped, passes the sign-off bench,
since at the pins it only adds a few core cycles, and fails the gate-level
memory BIST run, which sign-off does not run.

Sign-off of both levels
=======================

``make signoff`` ran once from a clean checkout of commit ``9b51a7f``, with
an empty build folder, in 175 minutes on 15 cores. It rebuilt release 1.0
from the RTL to the GDS, then release 1.1 through the ECO, and signed off
both levels with the project's own checks. It ended with exit 0. Each level's
DRC ran the kit's extra rules (80 and 71 minutes). The lock check is N/A in
a checkout outside the project's own folder, so 28 checks passed where the
release record of 1.0 has 29::

    SIGNOFF OPEN dfe_chip (not signed off): 28 passed; open: mutants; not applicable: lock, frozen, rebuilt, levels, faults
    PASS  frozen       10 of 10 items passed, 280 s
            note: placement: frozen.except allows 11 changes
            note: clock_tree: frozen.except allows 2 changes
    PASS  equiv        6 of 6 items passed, 190 s
    PASS  rtl          7 of 7 items passed, 1226 s
            note: not a full proof: 508 of 38744 compare points rest on 20000 random cycles
    PASS  slack        81 of 81 items passed, 158 s
    PASS  lvs          26 of 26 items passed, 1900 s
    PASS  drc          3 of 3 items passed, 4265 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    OPEN  mutants      1 of 2 items passed, 1396 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
    SIGNOFF OPEN dfe_chip_eco1 (not signed off): 29 passed; open: mutants; not applicable: lock, rebuilt, levels, faults

The 1.0 level gave every figure of its record again (setup +1.0556 ns, hold
+0.10175 ns, 106.55 mW, 4.364 m of wire), so the frozen RTL and scripts
rebuild the same database. The project's checks in the same run passed on
both levels: the layout checks, scan shift through 16 chains, the four-state
reset runs, memory BIST through the TAP (on 1.1 with the re-entry case and
the chip testbench's ``mbist`` run on the final netlist), the re-entry runs
failing on 1.0, and the XOR::

    mbist_reentry failed on the 1.0 RTL, as it must
    the gate-level re-entry run failed on the 1.0 netlist, as it must
    17 pairs, 0 failing, 4 threads
    XOR PASS

``make eco-handoff`` then wrote the views of 1.1 from that run and read each
one back, 27 of 27 checks passing (slow view ``lnk_tx_data[9]`` +3.442 ns,
``tdo`` +19.223 ns; 1,361 open spare outputs, eleven fewer than 1.0).

After ``9b51a7f`` only documents, the picture target and one comment of
``eco/eco1.tcl`` changed. The script with that comment, run on the same 1.0
database, wrote the same DEF and netlist as the sign-off run.

Not checked or left open
========================

- The mutant check of the ECO level stays open at 23 of 30, as for 1.0.
- Scan does not reach the new register or its gates; the memory BIST runs
  test them.
- A further test that went through QUIESCE, with ``A_BIST_EN`` dropped
  between the tests, would pass the sign-off bench and fail only the
  gate-level run.
- An exit seen only in the cycle after the clear, and the four-cycle gap
  between two tests, are not tested: no capture resolves them.
- The XOR compares the count of texts on each layer, not their strings, and
  leaves the text layer out.
- The early check of the ECO level runs on its synthesized netlist, which
  has no scan flops, so six scan-input exceptions match no path there (a
  pending row of the early run). The whole run matches them on the 1.1
  layout.
- CI now takes 10 minutes (``.ci/run`` on a clean checkout of ``79c4580``
  with an empty home folder), against 5.5 before, since it runs the ECO
  level's bench, coverage and mutants beside the chip's.
