================
First full pass
================

The whole chip was taken from the RTL through every stage to a GDS with pad
ring, bond pads, seal ring and fill, and the sign-off command was run on it
in every mode at every corner, three times, with the project's own layout
checks and gate-level simulations beside it, and then ``make signoff`` ran
once from a clean checkout. The flow ran on 8 threads: synthesis and the
layout stages up to the finish stage take about a minute, and the GDS with
its fill about six. The clean ``make signoff`` took 73 minutes on 15 cores,
most of it in the DRC's extra rules (64 minutes on one core).

Runs
====

.. list-table::
   :header-rows: 1

   * - sign-off run
     - commit
     - what changed before it
   * - 1
     - ``c70b434``
     - first GDS; pads and bond pads read from an OpenROAD database of the finish DEF
   * - 2
     - ``698641f``
     - names escaped, test-enable nets repaired, scan-input delay cells, signal ports on Metal5, scan held in the equivalence, fill on grid and 1 um wide, the bench's monitor stopped before SCAN
   * - 3
     - ``5c44ac2``
     - the drain hold in the RTL (a failing test), Metal2 fill with 4.5 um squares
   * - make signoff
     - ``8154595``
     - a clean checkout, rebuilt from the RTL; the same layout as run 3

Run 2 was stopped once its DRC had given the back-end result, and its LVS
compared a GDS built after the RTL had changed with the older database, so
only its other checks count. Run 1 was stopped in its back-end DRC, which had
then written 3 million markers. Run 3 was stopped after its LVS, so that the
clean ``make signoff`` could run, and gave the same results up to there.

Run 1
=====

::

    FAIL  parasitics   0 of 3 items passed
        fail slow_1p08V_125C: 26855 of 74258 loaded nets have no or partial parasitics
    FAIL  electrical   17 of 37 items passed
        fail slew/func/slow_1p08V_125C: 8 pins over; worst u_core.u_solver.g_lane[3].u_lane.u_gate.u_cell/SCE 5.688 ns (at most 2.507)
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_n_tdo/pad 1.035e+04 fF (at most 1e+04)
    FAIL  slack        80 of 81 items passed
        fail hold/shift/slow_1p08V_125C: -0.060969 ns, lnk_rx_data[14] to ...row_l[2][16]$_DFFE_PP_/SCD; 5 of 24700 endpoints miss
    FAIL  equiv        4 of 6 items passed
        fail registers: 11607 of 12056 registers' next states differ from the synthesised netlist
    FAIL  routing      4 of 5 items passed
        fail top_layer: 46 nets above Metal5: clk_core on TopMetal2 at 1555.000 2615.000 um ...
    FAIL  gatesim      21 of 24 items passed
        fail final/test=reset: ... ERROR: tx edge 29719: expected idle, seen valid 0 sop 0 eop 0 data 6540
    PASS  lvs          26 of 26 items passed
    back-end DRC: metal5_filler_Offgrid 2,976,868; extra rules: M1Fil.a1 397,120, M2Fil.a1 440,214

Each of these had one cause:

- Parasitics. The router's DEF gives flattened names with bare brackets,
  where OpenROAD keeps the brackets of an escaped name escaped. Parasitics
  written from the bare names were not found again by the timer, so a third
  of the nets were timed without wires. The export to the sign-off database
  now gives the names OpenROAD's form (``flow/export.tcl``).
- Slew. One gate drives the clock gates' test enable in all seven lanes. The
  functional case analysis makes that net constant, and both the repair and
  the wire estimate leave a constant net alone. The placement stage now
  repairs once more with the TAP decodes free, on wires estimated again, and
  a buffer now drives the net.
- Shift hold. The scan input's 2 ns of hold is less than the ``clk_core``
  tree latency of about 2.5 ns. A delay cell (``sg13g2_dlygate4sd3_1``) now
  stands at the head of every chain.
- Equivalence. The scan chains were compared with the functional logic. The
  scan enable of the scan flops and the select of the scan output
  multiplexers are now held low under ``[[inserted]]``.
- Top layer. Each signal port was marked on TopMetal2 of its bond pad. The
  bond pad's stack runs from Metal2 to TopMetal2, and the signal ports are
  now marked on its Metal5, so no signal net of the database reaches above
  Metal5. The supply ports stay on TopMetal2.
- Gate-level bench. The testbench stopped its link monitor after loading
  SCAN, while the scan outputs take ``lnk_tx_data`` from the update on. On
  the RTL the scan outputs are tied low, so only the final netlist showed it.
- Fill. The fill placer picks its own origin in each free area, so the metal
  fill was off the 5 nm grid, and the third size of Metal1 and Metal2 fill
  (0.6 um) was under the 1 um minimum width of fill. Every square is now
  moved to the grid and none is under 1 um.
- ``tdo`` capacitance. The locked limits put the 10 pF board load on every
  output, ``tdo`` too, while the requirements give it for the link outputs.
  ``tdo`` must be a tri-state pad (second review, case 5), and the kit's
  tri-state pads are characterized to 10 pF, to which the bond pad adds
  0.35 pF. These twelve items stay open in ``signoff/pending``. (The
  0.35 pF is in fact the 30 mA tri-state pad's own pin capacitance from its
  Liberty; the bond pad is in no timing view. The items were closed in the
  run record *Pad ring and antennas*.)

Run 2
=====

Every check that run 1 had failed passed on the changed layout, apart from
the ``tdo`` items, which the pending list holds (OPEN). Timing with the
parasitics read in full, all modes and corners::

    PASS  parasitics   3 of 3 items passed
    PASS  slack        81 of 81 items passed
    setup_slack_func_slow_1p08V_125C_ns 0.805125
    hold_slack_func_fast_1p32V_m40C_ns 0.099776
    setup_slack_shift_slow_1p08V_125C_ns 1.348935
    PASS  power  power_mw 107.1
    PASS  ir     ir_drop_pct 0.707

Its DRC found the front end, the wells, the density windows and the extra
rules clean, and the back end clean but for the markers of the bond pads
against the kit's pad cells (``Pad.fR``), which the command notes and does
not count.

RTL change
==========

During run 2 the testbench found a fault in the RTL. An Nf = 2 CIR
13,212 link clocks after one whose 512-word packet was then on the pins
broke that packet: ``lnk_tx_valid`` fell at word 250. The drain read the
coefficient buffer only in cycles without a coefficient write, and the
feedback groups at Nf = 2 write seven cycles in eight. The coefficient
buffer now holds the solver at its next feedback dump while its reader is
two words behind a packet on the pins (commit ``e5cde50``; the derivation
is in the specification, section Coefficient drain). The ``nf2`` run now
puts solves of Nf 2, 1 and 6 behind packets on the pins, and fails on the
earlier RTL. A solve with no packet on the pins is never held, so the cycle
table is unchanged.

make signoff
============

The clean checkout rebuilt the same layout as the working tree: the route
stage's slack and the finish DEF were the same to the byte. Its report::

    PASS  lock, design, size, structure, placement, antenna, bench, grid, equiv,
          macros, parasitics, corners, crossings, slack, coverage, constrained,
          clocks, sdc, exceptions, routing, gatesim, power, ir, rtl, lvs, goals
    OPEN  electrical   25 of 37 items passed (the tdo capacitance, pending)
    OPEN  mutants      1 of 2 items passed
        fail all: 76.667 % (at least 85), 23 of 30 caught
    FAIL  drc          3 of 4 items passed, 3851 s
        fail rule/GFil.j: 207736 of 'Min. GatPoly:filler extension over Activ:filler (end cap) = 0.18'
        note: not counted: 939 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_...)
    ERROR record       0 of 1 items passed
        error run: runs/signoff.csv has no row for dfe_chip: run once with --record, and commit it
    figures: synth_cells=62266 die_area_um2=7.3984e+06 core_area_um2=3.9767e+06 cell_area_um2=1.3702e+06
             wire_length_um=4.4007e+06 power_mw=108.24 setup_slack_ns=0.61246 hold_slack_ns=0.10024
    SIGNOFF FAIL dfe_chip (not signed off): 26 passed; failed: drc, record; open: mutants, electrical

=================================  ============================================
figure                             value
=================================  ============================================
setup slack, slow, ``func``        +1.027 ns (also ``bist`` and ``jtag``)
setup slack, slow, ``shift``       +0.612 ns
hold slack, fast, every mode       +0.100 ns
hold slack, slow                   +0.284 ns
clock skew, latency (command's)    0.58 ns, 2.21 ns; port skew 0.43 ns
power, ``workload`` build window   108.2 mW (clock 26.7, macros 5.7, pads 4.7)
IR drop                            0.75% (8.9 mV), limit 1.6%
coverage                           97.4% of lines, 95.7% of branches
mutants                            23 of 30 over all modules, 18 of 20 control
equivalence                        equal to synthesis; equal to the RTL with
                                   728 of 37,544 compare points resting on
                                   20,000 random cycles
LVS                                clean, 26 of 26 items
DRC                                front end, wells, density, the other extra
                                   rules and the back end clean; GFil.j fails
=================================  ============================================

GFil.j, an extra rule, wants GatPoly fill to pass over the ends of Activ fill
by 0.18 um. The fill stacked GatPoly and Activ squares of the same size, so
every Activ fill square broke it. Each Activ fill square is now 3.0 um and
stands 0.2 um inside its 3.4 um GatPoly square, which takes Activ from 40.2%
to about 38.4% (commit after ``8154595``). A DRC run of the sign-off command
on the new GDS was started for this; its result is under Not run or open.

The record check compares the main figures with ``runs/signoff.csv``, which
did not exist yet. The file is written by the sign-off command:
``signoff run signoff/dfe_chip.toml --only size,placement,routing,parasitics,slack,power,bench --record``
on the same layout gave the same 13 figures as the clean run (setup
+0.612459 ns, hold +0.100236 ns, 108.235 mW, 62,266 cells, 4.40066 m of
wire), and the file is committed.

Own checks
==========

On the finish DEF of the clean ``make signoff`` run (``make check-layout``,
``make gate-sims``), the same as on run 3:

::

    PASS utilization: 51.91% of the core (cells 1370130 um2, macros 693967 um2, core 3976671 um2)
    PASS decap: 7366 decap cells, 93554 um2, 6.83% of the standard-cell area
    PASS decap_coverage: 0 of 75389 logic cells have no decap cell in the 100 um square around them
    PASS spares: 1372 spare cells in 49 groups, 1.818% of 75467 instances
    PASS spare_distance: 0 of 12057 flops lie over 300 um from the nearest group, the farthest 195.7 um
    PASS clock_to_out: worst 7.318 ns at lnk_tx_data[9]
    clocks, slow corner, extracted, at the register clock pins (reported, not judged):
      clk_core  insertion 2.233 to 2.378 ns, spread 0.145 ns
      clk_link  insertion 1.567 to 1.630 ns, spread 0.063 ns; receive registers
                (west) mean 1.591 ns, transmit registers (east) mean 1.604 ns,
                spread over both 0.052 ns
      tck       insertion 1.625 to 1.765 ns, spread 0.139 ns
    PASS pad_order: 68 pads, 4 of 4 edges in the order of the interface document
    scan shift: 16 chains listed, 16 ports checked, 16 passed, 0 failed
    reset: 3 cases on the netlist and 3 on the RTL pass
    mbist: result 1000, status 0040; the testbench's mbist run passes on the netlist

Figures before and after
========================

.. list-table::
   :header-rows: 1

   * - figure
     - route trial
     - run 1
     - make signoff
   * - setup WNS, slow (ns)
     - +0.42 (flow, estimate)
     - +0.81, a third of nets without parasitics
     - +0.61 (shift), +1.03 (func)
   * - hold WNS (ns)
     - +0.10 (flow, fast)
     - -0.061 (shift, slow)
     - +0.100 (fast)
   * - utilization with macros
     - 57.5% (decap in)
     - 55.1%
     - 51.9%
   * - spare cells
     - 1.6%
     - 1.38%
     - 1.82%
   * - LVS
     - not run
     - pass
     - pass
   * - DRC
     - not run
     - fill off grid, narrow fill
     - GFil.j only

Not run or open
===============

- The mutant check over all modules stays at 23 of 30 (needs 26). The bench
  now catches mutant 104, which is in the control draw (18 of 20 there).
  Mutant 24 shows only in how far ahead the drain reads, which the
  specification does not fix, and 15 only in scan capture, which the RTL
  bench cannot reach.
- The 10 pF on ``tdo`` stays open, as above (closed since, with a load of
  its own on ``tdo``; run record *Pad ring and antennas*).
- GFil.j: a DRC run of the sign-off command on the mended GDS
  (``signoff run signoff/dfe_chip.toml --only drc``, 62 minutes) passed, 3 of
  3 items, with Activ at 38.41%; the 939 Pad.fR markers of the bond pads
  were noted and not counted. The other checks were not rerun on that GDS,
  whose fill alone changed.
- The layout's antenna check does not see the inputs of the output pads and
  the bond pads, whose LEFs give no gate area; no diodes were put at them.
  The SRAM inputs do have a gate area in the kit's LEFs and were checked (an
  earlier version of this record said otherwise; run record *Pad ring and
  antennas*). The kit's stricter antenna deck was not run on the GDS; it ran
  later on the GDS of the new pad ring, with no marker (same record).
- No ATPG was run, and the scan run covers shift only, not capture.
- The gate-level runs are zero-delay functional simulations; timing rests on
  the sign-off command's static analysis.
