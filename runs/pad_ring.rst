=======================
Pad ring and antennas
=======================

The locked limits now put the 10 pF board load on the link outputs alone, and
the as-built review asked for I/O supply pads beside the link outputs (R4).
The chip was rebuilt from the RTL with a load of its own on ``tdo``, output
pads chosen from the clock-to-out budget, three I/O supply pairs moved from
the south edge to the link edges, and an antenna diode at each core-side pad
input. The antenna records of the SRAM pins were checked against the reports.

Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what it gave
   * - ``signoff run signoff/dfe_chip.toml --only antenna``
     - ``ca038b6``, layout of the first full pass
     - how the sign-off antenna check treats the SRAM and pad pins
   * - ``make gds THREADS=6``, then the same seven sign-off groups as below
     - ``1e3c687``
     - the new pad ring; recovery in ``shift`` missed
   * - ``make gds THREADS=6``
     - ``00d4efc``
     - the final layout of this record
   * - ``signoff run signoff/dfe_chip.toml --only slack,electrical,antenna,size,placement,routing,parasitics``
     - ``00d4efc``
     - all seven pass
   * - ``FLOW_BUILD=build/flow openroad -exit -no_init scripts/pad_drive.tcl``
     - ``00d4efc``
     - clock-to-out of each candidate pad (integration notes, Output drive)
   * - ``make check-layout``, ``make check-layout-bad``
     - ``cd02981``
     - all checks pass, and each fails on its bad copy
   * - the electrical check without ``u_pad_n_tdo/pad`` among the macro pins
     - ``00d4efc``, a scratch copy of the configuration
     - fails, so the entry stays

Synthesis and the layout stages up to the finish stage took about a minute
on 6 threads, and the GDS with its fill about six.

tdo load and output pads
========================

``tdo`` now carries 8 pF, a JTAG line with one receiver (integration notes,
Output loads), in the constraints of every mode and as a ``load_ff`` of the
sign-off configuration. The twelve ``tdo`` capacitance items are gone from
``signoff/pending``. The 0.35 pF that the first full pass saw above the
board load on ``tdo`` was the 30 mA three-state pad's own pin capacitance
from its Liberty, not the bond pad's, which no timing view holds; the
integration notes now count 0.35 pF for the bond pad separately.

The pad drive study put each of the kit's output pads on all 19 link outputs,
and each three-state pad on ``tdo``, in the routed layout. The 4 mA output
pad misses 12 ns (12.31 ns) and its tables end at 10 pF, the 16 mA pad gives
7.73 ns, and the 30 mA pad 7.56 ns. The link outputs now use
``sg13g2_IOPadOut16mA`` and ``tdo`` uses ``sg13g2_IOPadTriOut4mA`` (10.69 ns
from the falling edge of ``tck``, slack +19.07 ns). The integration notes
give the whole table and the rule.

The Liberty capacitance limit of the 4 mA three-state pad (0.66 pF) and its
library's default slew limit (1.2 ns) lie far below the board's line, so
``u_pad_n_tdo/pad`` stays among the macro pins. Without it the electrical
check failed in every mode::

    FAIL  electrical   13 of 37 items passed
        fail slew/func/slow_1p08V_125C: 1 pins over; worst u_pad_n_tdo/pad 11.63 ns (at most 1.2)
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_n_tdo/pad 8171 fF (at most 661.2)

The sign-off timing of the two outputs, ``func`` and ``jtag``, slow corner::

    u_core.u_lnk_tx.tx_data[0]$_DFF_PP0_/CLK   1.647
    u_pad_e_lnk_tx_data_0/pad (sg13g2_IOPadOut16mA)   10000.0000 fF   4.6095   7.8012
    output external delay -11.2000, slack 3.5268 (MET)

    u_core.u_tap.tdo_en$_DFF_NN0_/CLK   52.133
    u_pad_n_tdo/pad (sg13g2_IOPadTriOut4mA)   8161.8306 fF   8.1131   60.7057
    output external delay -20.0000, slack 19.0443 (MET)

I/O supplies
============

Two IOVDD and IOVSS pairs now stand among the east pads and one among the
west pads, taken from the south edge. The east row holds 25 pads in slots of
83 um with 3 um of filler between them, the most that a 2,720 um die takes
(pad-limited side 2,664 um), so the die and its area (7,398,400 um2) are
unchanged. The pad order check reads the new table of the interface
document, and a new bad copy, in which ``u_pad_e_iovdd_3`` and
``lnk_tx_data[5]`` change places, fails it::

    FAIL pad_order: 68 pads, 3 of 4 edges in the order of the interface document, section Pad order, east pad 6 is lnk_tx_data[5] where the table gives IOVDD

The first rebuild missed recovery in ``shift`` by 0.33 ns, from ``rst_n``
through the reset bypass to seven transmit registers, a path that the flow
repaired in no mode. The clock tree stage now repairs setup in ``shift`` as
well, and the path has +3.68 ns.

Antennas
========

The kit's SRAM LEFs give a gate area for every input pin, 156 of the 191
pins of the 512x32 view and 92 of the 111 of the 512x16 view (0.20085 um2
on Metal2 for ``A_DIN``, ``A_BM``, ``A_BIST_DIN`` and the others), and the
flow reads those LEFs from the kit. Both the router's ``check_antennas`` and
the sign-off command's count them: the router lists only the pad pins as
inputs without a gate area, and the sign-off note names the bond pad and the
two output pads alone::

    [WARNING ANT-9312] 67 input pins on signal nets have no ANTENNAGATEAREA or ANTENNADIFFAREA in the LEF (sg13g2_IOPadOut16mA/c2p). They don't count as gates.
    note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of bondpad_70x70, sg13g2_IOPadOut16mA, sg13g2_IOPadTriOut4mA

``check_antennas -net`` on the net into ``A_DIN[5]`` of the coefficient
buffer gives a ratio of 3.61 on Metal2 and 18.24 cumulative on Metal3, both
against the pin's gate area. No net into an SRAM broke a rule, so none of the
seven diodes of the repair stands at an SRAM pin. The earlier records that
said the SRAM abstracts carry no antenna values were wrong, and the flow
needed no change there.

The pads' core-side inputs have no gate area in the I/O LEF, so no check
sees the 19 link output nets, ``tdo`` and its output enable. The route stage
now puts an ``sg13g2_antennanp`` on each of these 21 nets, in the core row
nearest the pad pin, before the global route (``flow/pad_diodes.tcl``). The
legalization moved cells by 3.8 um at most::

    pad diodes: 21
    antenna violations 0, wiring faults 0

The kit's antenna deck was also run on the final GDS (commit ``00d4efc``)
in a stricter copy, which takes a diode into account only on the net it
stands on and so sees a gate that only a higher metal joins to its driver.
The copy is made from the kit's ``antenna.drc`` as the sign-off command's
notes on closing describe, and run with
``klayout -b -r strict.drc -rd input=dfe_chip.gds -rd topcell=dfe_chip``.
It read the whole chip with the pads' and SRAMs' own layout, took 23 minutes,
and wrote no marker in any of its 31 rules (Ant.a to Ant.i, each metal and
via layer).

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - first full pass (``make signoff``)
     - this record
   * - setup slack, slow, every mode (ns)
     - +0.612 (``shift``)
     - +0.984 (``func``, ``bist``, ``jtag``)
   * - hold slack, fast (ns)
     - +0.100
     - +0.114
   * - link clock-to-out (``make check-layout``)
     - 7.32 ns, 30 mA pads
     - 7.73 ns, 16 mA pads
   * - ``tdo`` load and slack
     - 10.35 pF, open
     - 8.17 pF at the pad pin, +19.04 ns
   * - electrical
     - 25 of 37, ``tdo`` pending
     - 37 of 37
   * - cells after synthesis
     - 62,266
     - 62,903
   * - utilization with macros
     - 51.9%
     - 51.95%
   * - wire
     - 4.40 m
     - 4.36 m, 0 router violations
   * - antenna
     - 0, pad inputs unprotected; stricter deck not run
     - 0, 21 pad diodes; stricter deck 0 markers
   * - die
     - 2,720 um square
     - 2,720 um square

``make check-layout`` gave::

    PASS utilization: 51.95% of the core (cells 1375043 um2, macros 693967 um2, core 3982419 um2)
    PASS decap: 7490 decap cells, 95129 um2, 6.92% of the standard-cell area of 1375043 um2, at least 6%
    PASS decap_coverage: 0 of 75465 logic cells have no decap cell in the 100 um square around them
    PASS spares: 1372 spare cells in 49 groups, 1.816% of 75543 instances
    PASS spare_distance: 0 of 12057 flops lie over 300 um from the nearest group's bounding box, the farthest 195.3 um
    PASS clock_to_out: worst 7.725 ns at lnk_tx_data[0] from the rising edge at the clk_link pin
    PASS pad_order: 68 pads, 4 of 4 edges in the order of the interface document, section Pad order

Synthesis gave 637 more cells (+3,738 um2) than in the first full pass. The
pad cells alone cause it: the new RTL with the old pad cells gives the old
count, the old RTL with the new pad cells the new one, and the thread count
changes nothing.

The steps of ``make ci`` and the gate-level runs were also run on this
layout (commit ``cd02981``). The sign-off design and bench checks, ``make
equiv``, ``make signoff-early`` (sdc, constrained and exceptions with the new
``tdo`` load) and ``make gate-sims`` (16 chains shift, reset, memory BIST)
pass. ``make check-floorplan`` fails::

    utilization 50.0% (cells 1296449 um2, macros 693967 um2, core 3982419 um2)
    FAIL utilization 50.0% is not 52%

The placed cells (before the clock trees and hold repair) cover 49.98% of
the core, against a lower bound of 50%. The first full pass stood at 50.2%.
The new pads gave 3,738 um2 more cells after synthesis, which widened the
core by four sites, while the placed cells came to 5,706 um2 less than in
the first full pass. The
routed layout stands at 51.95%, within its own check. This miss is left
open; neither the check nor the core sizing was changed for it.

Not run or open
===============

- No whole sign-off was run. DRC, LVS, power, IR drop, equivalence, the
  bench on the netlists and the gate-level simulations were not rerun on this
  layout, whose pads, supply pads and netlist changed.
- No package, bond wire or pad-ring resistance model, and no
  simultaneous-switching analysis (integration notes, Supplies).
- ``make check-floorplan`` fails on the placed utilization, as above.
- ``runs/signoff.csv`` still holds the figures of the first full pass. The
  setup slack has moved from +0.612 to +0.984 ns, 4.4% of the period, so the
  record check of the next whole sign-off will fail until the figures are
  recorded again on this layout.
