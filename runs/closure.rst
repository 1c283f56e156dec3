=======
Closure
=======

The first full pass ended SIGNOFF FAIL on the GatPoly fill rule and the
missing record, with the mutant check and the ``tdo`` pad capacitance open.
The closure mended the limits' ``tdo`` load, the four findings of the
as-built review (R1 to R4) and the antennas at the pad inputs, and then ran
``make signoff`` once from a clean checkout. Every figure below is from that
run unless its row names another.

Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what it gave
   * - ``signoff run --only mutants`` at patience 5 and 30
     - ``ca038b6``
     - 23 of 30 both times; the survivors' proofs kept a CPU limit of 20 s
   * - the branch runs of R1, R2, R3 and R4 (bench, coverage, crossings,
       and the seven layout groups for R4)
     - ``977a4a7``, ``95a29b4``, ``4fb0d57``, ``00d4efc``
     - each finding fixed with its test (design review, As-built review)
   * - ``signoff run --only design,bench,coverage,mutants`` on the merged RTL
     - ``98174c0``
     - 17 of 17 bench items; mutants 23 of 30 and 18 of 20
   * - ``make gds``, then every group but bench, coverage, mutants, drc
       and lvs
     - ``65d621c``
     - all pass but the outline goal: the die had grown to 2,800 um
   * - ``make gds``, ``signoff run --only size,placement,routing,parasitics,slack,power,bench,goals --record``
     - ``f22e87d``
     - the die back at 2,720 um, every group passing, ``runs/signoff.csv``
       written
   * - ``make signoff`` from a clean checkout
     - ``e26d30c``
     - stopped in its DRC after 27 minutes: electrical failed on the slew
       of the lanes' clock-gate test enable; every other check up to there
       passed, mutants open
   * - ``make route finish``, ``signoff run --only slack,electrical``
     - ``26032b9``
     - the test-enable nets repaired again on the global routes; 37 of 37
       electrical items
   * - ``make signoff`` from a clean checkout
     - ``26032b9``
     - 79 minutes; every check passed but the record, which lacked four
       figures of the exceptions and constrained checks; mutants open
   * - ``signoff run --only size,placement,routing,parasitics,slack,power,bench,constrained,exceptions --record``
     - ``26032b9``, the same build
     - ``runs/signoff.csv`` with all 17 recorded figures
   * - ``make signoff`` from a clean checkout
     - ``6bc99e6``
     - SIGNOFF OPEN, the closure run below

Outline and core
================

The RTL changes of R1 and R3 added 37,700 um2 after synthesis and 395 flops,
most of it the transmit FIFO's 16 more words. Sized for 52%, the core grew
from 1,995 um to 2,018 um, and the derived die, in steps of one 80 um pad
pitch, from 2,720 um to 2,800 um. The sign-off run of ``65d621c`` failed the
outline goal::

    FAIL  goals        0 of 3 items passed
        fail die_area_um2: 7.84e+06 (at most 7.3984e+06)

The floorplan stage now reads the outline goal from the locked limits and
takes the largest core that fits it, 2,010 um, when the core for 52% would
not. The stage stops if the expected utilization would pass 53%, the layout
check's limit. The routed layout stands at 52.40%, and the placed layout at
50.3%, inside the floorplan check's two points (the placed layout of
``00d4efc`` had read 49.98% and failed it).

Test-enable slew
================

The first clean run failed the electrical check in every mode at the slow
corner::

    FAIL  electrical   33 of 37 items passed
        fail slew/func/slow_1p08V_125C: 6 pins over; worst u_core.u_solver.g_lane[2].u_lane.u_gate.u_cell/SCE 3.837 ns (at most 2.507)

The functional mode holds the TAP's scan and EXTEST decodes at 0, so the
net from the OR of ``test_mode`` and ``scan_en`` to the seven lanes' clock
gates is constant there, and the flow's repairs leave it alone. The place
stage repairs such nets with the decodes free, but on estimated wires, and
the buffer it left (``fanout13175``) drove the routed net with 3.65 ns of
slew. The route stage now repeats that repair on the global routes before
detailed routing. It inserted 606 buffers and resized 513 cells (+0.3% of
area), and ``signoff run --only slack,electrical`` then passed 37 of 37
electrical and 81 of 81 slack items (setup +1.056 ns, hold +0.102 ns).

Record
======

The clean run of ``26032b9`` ended::

    FAIL  record       14 of 15 items passed
        fail listed: 4 figures are not in runs/signoff.csv (--record writes them): excepted_endpoints, exceptions, max_delays_ns, timed_endpoints
    SIGNOFF FAIL dfe_chip (not signed off): 28 passed; failed: record; open: mutants

The earlier recording runs had named only the groups of the main figures,
and the exceptions and constrained checks record four more. They were
recorded on the same build, and ``make signoff`` ran again from a clean
checkout.

Closure run
===========

The closure run, ``make signoff`` from a clean checkout of ``6bc99e6``,
took 72 minutes on 15 cores. Its layout is that of the run of
``26032b9``: synthesis and every layout stage gave the same files, since the
commits between them change only the record and documents. The sign-off
command's report ended::

    PASS  electrical   37 of 37 items passed
    PASS  slack        81 of 81 items passed
    PASS  crossings    16 of 16 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    OPEN  mutants      1 of 2 items passed
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 499 of 38741 compare points rest on 20000 random cycles
    PASS  lvs          26 of 26 items passed
    PASS  drc          3 of 3 items passed, 3822 s
            note: not counted: 876 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    PASS  goals        4 of 4 items passed
    PASS  record       19 of 19 items passed
    figures: synth_cells=64996 die_area_um2=7.3984e+06 core_area_um2=4.034e+06 cell_area_um2=1.4199e+06 wire_length_um=4.364e+06 power_mw=106.55 period_ns=8.447 setup_slack_ns=1.0556 hold_slack_ns=0.10175
    SIGNOFF OPEN dfe_chip (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults

The project's own checks ran after it in the same ``make signoff``::

    PASS utilization: 52.40% of the core (cells 1419752 um2, macros 693967 um2, core 4033950 um2)
    PASS decap: 7394 decap cells, 93910 um2, 6.61% of the standard-cell area of 1419752 um2, at least 6%
    PASS decap_coverage: 0 of 78317 logic cells have no decap cell in the 100 um square around them
    PASS spares: 1421 spare cells in 49 groups, 1.813% of 78395 instances
    PASS spare_distance: 0 of 12456 flops lie over 300 um from the nearest group's bounding box, the farthest 194.4 um
    PASS clock_to_out: worst 7.785 ns at lnk_tx_data[9] from the rising edge at the clk_link pin
    PASS pad_order: 68 pads, 4 of 4 edges in the order of the interface document, section Pad order
    scan shift: 16 chains listed, 16 ports checked, 16 passed, 0 failed, 0 bench errors
    50358.7 ns MBIST result 1000 after 17 polls, 47.6 us after entry

``make check-layout-bad``, ``make gate-faults``, ``make handoff-bad``,
``make pinout-bad`` and ``make bsdl-bad`` ran on the build of ``26032b9``,
whose layout is the same, and every check failed on its broken input as it
must. ``make handoff`` passed every read-back at every corner on that build.

Figures before and after
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - first full pass (``make signoff`` of ``8154595``)
     - closure (``make signoff`` of ``6bc99e6``)
   * - verdict
     - SIGNOFF FAIL: GFil.j, record; open mutants, ``tdo`` capacitance
     - SIGNOFF OPEN: 29 passed, mutants open
   * - setup slack, slow (ns)
     - +1.027 (``func``), +0.612 (``shift``)
     - +1.056 (``func``, ``bist``, ``jtag``), +2.972 (``shift``)
   * - hold slack, fast (ns)
     - +0.100
     - +0.102
   * - electrical
     - 25 of 37, ``tdo`` capacitance pending
     - 37 of 37
   * - ``tdo`` load
     - 10 pF board load, 10.35 pF at the pad, open
     - 8 pF JTAG line, 8.17 pF at the pad, slack +19.0 ns
   * - link clock-to-out
     - 7.32 ns, 30 mA pads
     - 7.79 ns, 16 mA pads
   * - cells after synthesis
     - 62,266
     - 64,996
   * - die, utilization with macros
     - 2,720 um, 51.9%
     - 2,720 um, 52.40%, core bounded by the outline goal
   * - power, IR drop
     - 108.2 mW, 0.75%
     - 106.6 mW, 0.91%
   * - DRC
     - GFil.j, 207,736 markers
     - clean, extra rules included
   * - LVS
     - 26 of 26
     - 26 of 26
   * - antennas
     - 0; pad inputs unprotected
     - 0; 21 pad-input diodes
   * - coverage
     - 97.4% lines, 95.7% branches
     - 98.0% lines, 96.5% branches
   * - mutants
     - 23 of 30, 18 of 20
     - 23 of 30, 18 of 20 (24 caught, 5 new)
   * - rtl check, points on random cycles
     - 728 of 37,544
     - 499 of 38,741
   * - record
     - no figures recorded
     - 17 figures within 2%

Not run or open
---------------

- The mutant check over all modules stays open at 23 of 30 (run record
  *Mutants*, Closure runs).
- The accuracy target of 16 LSBs is missed at light noise loading: 62.9 LSBs
  at noise 0x1000 and load 1 on the ``load_max`` CIR (specification,
  Accuracy). No bench case covers that region.
- The 0.5% clock range of the integration notes rests on the nominal-period
  slack and the drain's derivation; no timing run at the edges of the range
  was made.
- The gate-level runs are zero-delay, no ATPG was run and scan capture was
  not simulated. The rtl check leaves 499 compare points on random cycles.
- No package, bond wire or ring resistance model and no simultaneous
  switching analysis stand behind the I/O supply placement.
