============
Placed trial
============

The seven-lane RTL as of commit ``4d881fc`` was synthesized at 8.447 ns and
taken through every layout stage up to global route, with the die derived
from the core for the first time. The layout scripts are those committed with
this record, run on 8 threads. Timing is at the slow corner with ideal
clocks, scan flops, clock gates, 5% derate and the SDC's uncertainty, before
the clock tree and hold repair.

Die
===

The RTL gives 62,352 cells and needs 1,247,411 um2 of cells after scan swap
and hold cells, with 693,967 um2 of macros. At 52% that is a core of
1,932.2 um, rounded to 1,932.5 x 1,935.4 um. With 355 um on each side for the
seal ring, bond pad, pad row and core ring room the die would be 2,645.4 um,
which rounds up to 2,720 um on the 80 um pad pitch. The pad-limited side is
2,340 um, so the die is core-limited. Every pad row now has equal gaps
between its pads (19 um on the west and east rows, 50 um north, 128 um
south), filled with I/O fillers.

::

    core side (um)                           1932.2
    core box (um)                            393.60 393.12 2326.08 2328.48
    core-limited die side (um)               2645.4
    pad-limited die side (um)                2340.0
    die side (um)                            2720

Observe tap of the clock pads
=============================

Before this run the path from the ``clk_core`` pad into the boundary cell that
observes it missed its 20 ns bound by 3.37 ns. The observe buffer shared the
pad output with every clock pin of the unbuilt tree, so the net carried the
load of about 5,700 pins. A root buffer (``sg13g2_buf_16``) now takes all
clock pins of each clock pad before placement, and the pad output drives only
that buffer and the observe buffer. The tree will be built below the root
buffer. No timing exception was added.

::

    clk_core: root buffer u_clk_core_root1 drives 5681 pins
    clk_link: root buffer u_clk_link_root2 drives 459 pins
    Startpoint: clk_core (clock source 'clk_core')
    Endpoint: u_core.u_bscan.cells[20]$_DFFE_PP_
                                         1.428   data arrival time
                                        18.360   slack (MET)

Global route
============

With the CIR and coefficient buffers 60 um from the array, the global route
of the earlier RTL (``d8266d6``) overflowed on 17 tracks of 16 gcell edges,
all beside bank corners. A gap of 120 um left 9, and a routability-driven
placement 1. On this RTL the same flow overflowed on 9 tracks. Every
overflowing gcell lay on one of the TopMetal1 straps next to a bank edge: the
via stacks from the Metal1 rails to the strap were as wide as the 6 um strap
and closed 6 um of Metal2 and Metal4 at every row. With the stacks at most
three cuts wide the route ends with no overflow. A two-cut stack left one
track over. Other target densities, a 15 um keep-out, a 160 um central
channel and channels stretched to the core height gave 2 to 64 overflowing
tracks and were dropped.

::

    [INFO GRT-0096] Final congestion report:
    Total          3837331        581438           15.15%             0 /  0 /  0
    [INFO GRT-9011] Tightest area (777.6, 1425.6) (806.4, 1454.4) um: 103% of what
    detailed routing can fill; 0.0% of the die is above 100%.

The central channel beside each strip, as routes on Metal2 and Metal4 against
500 tracks, measured by the groute stage:

::

    strip     width  tracks    mean    body    peak
    A         120.0     500   59.6%   73.4%   90.0%
    B         120.0     500   40.5%   42.8%   62.7%
    C         120.0     500   56.4%   66.7%   88.3%
    D         120.0     500   13.7%   17.3%   22.6%

Strips A and C are at or just under the floorplan's 60% on average, and above
it in the rows near their ends, where the routes turn into the lane channels
and into the rows south of the array.

Timing
======

``func`` and ``bist`` have the same constraints apart from the mode's case
analysis, and give the same slacks. The worst setup path runs from a lane's
operand register through its multiplier's partial products (34 cells,
6.86 ns of arrival). Hold is before any hold repair.

::

    worst slack max 0.96
    tns max 0.00
    worst slack min -0.57
    u_core.u_solver.g_lane[5].u_lane.pp_lo[27]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.82    6.86    0.96 (MET)
    u_core.u_solver.g_lane[2].u_lane.pp_lo[26]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.82    6.86    0.96 (MET)
    lnk_tx_data[6] (output)                11.33    6.75    4.58 (MET)

Before and after
================

=====================================  =====================  =====================
figure                                 oversized die          this run
=====================================  =====================  =====================
RTL                                    first seven-lane       ``4d881fc``
cells after synthesis                  65,383                 62,352
die                                    2,880 um, typed        2,720 um, derived
utilization with macros                53.2%                  53.1%
worst setup slack, ``func``/``bist``   -3.37 ns (observe      +0.96 ns
                                       tap), +0.14 ns on
                                       ``clk_core``
observe tap of ``clk_core``            -3.37 ns               +18.36 ns
worst hold slack, before repair        -0.59 ns               -0.57 ns
global route overflow                  41 gcell edges         none
supply pads that abut                  8 pairs                none
=====================================  =====================  =====================

Checks
======

The equivalence check of the placed netlist against the RTL fails. Before
this run it stopped at a difference: every input pad was a box to the
checker, so the held ``trst_n`` never reached the TAP, ``test_mode``
(``u_core.u_tap.sel_scan``) was free and the scan enable could switch the
flops to their chains. With the input pad modelled it finds no difference,
but after the search budget of 1,500 s it has no proof either (exit 2), with
and without ``rst_n`` named as the reset, and with registers that no reset
sets chosen after the reset. Exit 2 is a failure.

::

    diagnosis: points that differ, with registers paired by name or behaviour (11702):
      u_pad_e_lnk_tx_data_15.c2p, ... and 11698 more
    diagnosis: suspect: u_core.u_test_ctrl.g_scan_port[15].u_scan_out_mux (sg13g2_mux2_1)
    diagnosis: registers without partner (none found): golden _10188_[0], ... and 26 more
    diagnosis: no trace: no run was found that reaches a case in which the designs part;
      2543 registers of the golden stayed unknown
    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its
      share at 1324 s; no-proof no relation between the registers was found

The points that differ are those of a check with every register free, in
which ``sel_scan`` may still be 1. The search does not establish that it is
held at 0, which the scan enable gate and the scan output muxes need. The
30 registers without a partner are bits that synthesis dropped as constant
(``u_pivot.t5[0][0..5]`` and ``u_mbist.bist_mode[7]`` among them).

The same job on the synthesized netlist, with no scan and no layout, ends the
same way (INCONCLUSIVE, exit 2, 2,543 registers of the golden unknown, 252
points that differ with every register free), so the missing proof starts at
synthesis and not in the layout. The check takes its whole budget, about 23
minutes with the reference, in either case.

The floorplan check held every target on this run (utilization 53.1%, the
derived die, 16 chains). It was seen to fail on a copy of the placed database
with the die 80 um too large and the west VDD pad moved against its
neighbour::

    FAIL die is 2800.0 x 2800.0 um, not the derived 2720 um square
    pads u_pad_w_lnk_rx_data_7 and u_pad_w_vdd_0 touch
    FAIL 1 pairs of pads abut

The sign-off command's early run passed ``constrained``, ``sdc`` and
``exceptions`` on the placed DEF (47 s). It failed ``lock`` while the sign-off
configuration set ``against`` on its port budgets outside the locked file;
``lock`` passes since the configuration leaves that to the default.

Not run: clock tree synthesis, hold repair, detailed routing, extraction,
IR drop (the rail vias changed), DRC and LVS. The RTL was taken from the
commit named above, not from the working tree.
