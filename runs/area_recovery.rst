=============
Area recovery
=============

Release 3.0 recovers standard-cell area at the function, pins and solve
schedule of release 2.1. This record gives the trace of release 2.1's final
layout that the plan rests on (specification of the floorplan, section Area
plan of release 3.0), and the figures of the release as its steps land.

Trace of release 2.1
====================

The trace reads the synthesized netlist and the final DEF of the ``make
signoff`` of ``d6e5aed`` (run record *Release 2.1*), the stage logs of that
build and the RTL. ``scripts/cell_table.py`` gives the cells by unit:

::

    unit or step                 cells   flops  flop area (um2)  area (um2)
    lanes                       29,638   6,013          294,635     523,108
    reduction tree               1,986     628           30,765      43,818
    pivot                        9,990   1,173           57,498     142,247
    solver sequencer             3,673     732           35,869      63,411
    CIR and coefficient buffers  3,834   1,688           82,695     103,198
    link                         3,367   1,271           62,265      83,297
    test logic                   3,340     978           47,916      69,804
    after synthesis             55,836  12,487          611,839   1,029,111
    scan swap                           12,274         +178,370    +178,370
    scan                         1,876                              +17,563
    clock trees                  4,634                              +65,806
    hold repair                  3,408                              +42,294
    timing repair                6,913                              +47,617
    spare cells                  1,225                              +22,760
    final layout                72,198                            1,389,001

Flops take 790,000 um2 of the final layout once scan-swapped. Flop counts by
register name in the netlist match the table for every unit. Each lane holds
859 flops; its BIST collar's 69 count as test logic. By register group:

.. list-table::
   :header-rows: 1
   :widths: 40 8 52

   * - register group
     - flops
     - why a flop
   * - command copies ``c1_*``, ``nf``
     - 39
     - copies of the sequencer's broadcast command and configuration, loaded under the command gate
   * - slot flags and destinations ``c2`` to ``c6``
     - 36
     - the slot decode delayed to the bank read (three cycles) and on to the accumulator
   * - late fields ``c4_asel``, ``c4_bsel``, ``c4_row``, ``c4_pidx``, ``c4_pair``
     - 17
     - copies of the sequencer's late fields at the operand select
   * - ``tap_h0_q``, ``tap_lane_q``
     - 32
     - CIR taps at the lane end of the tap buses; ``tap_h0_q`` is the same word in every lane
   * - ``bank_req``, ``bank_we``, ``bank_addr``
     - 11
     - macro inputs, holding the slot decode
   * - ``u_bank.rdata``, capture enable
     - 33
     - read capture beside the macro
   * - ``held_x``, ``held_ya``
     - 48
     - operands held over later slots of the single-port bank
   * - ``row_l[0..9]``
     - 180
     - the column's factor row, held for the rest of the column; row 9 is never written for Nf <= 64
   * - ``opa_q``, ``opb_q``, ``raw_q``
     - 68
     - multiplier operands, and the raw word beside them
   * - ``pp_lo``, ``pp_hi``, ``c5_raw_value``
     - 87
     - two 18x9 partial products, and the raw word beside them
   * - ``product``, ``acc``, ``hold``
     - 120
     - final add, accumulator, and a first-column or feedback sum held to its dump
   * - ``sum_out``, ``sum_loaded``
     - 41
     - lane output register to the tree
   * - ``bc_*_q``
     - 47
     - copy of the pivot broadcast, equal in all seven lanes
   * - ``wq_*``, ``bank_wdata``
     - 75
     - one-entry write queue and the macro's data register
   * - flags, ``c6_self``, ``ovf_event``
     - 25
     - pipeline flags and the self-write address, equal in all lanes
   * - lane
     - 859
     - 

The lane's logic is 32,639 um2: the 18x18 multiplier 12,809, the slot decode
and bank address 5,390, the accumulate, sum and hold routing 6,123, the
operand multiplexers 3,660, the final add 1,800 and the write queue 1,406.
Synthesis already removed the lane's recursion monitors, which only
assertions read. The other units:

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - unit
     - flops
     - register groups
   * - reduction tree
     - 628
     - ``lane_q`` input registers 280, three adder levels 280 (``node[1][3]`` a plain copy of lane 6), tags 64, valid 4
   * - pivot
     - 1,173
     - side pipeline (``value``, ``addr``, ``kind``, ``lane``, flags, valid) 510, of which 256 only carry a value down the stages; reciprocal steps 193; multiplier stages 316; rounding stage 41; output registers 82; ``x1`` 31, a copy of ``value[0]``
   * - solver sequencer
     - 732
     - tag pipe 187, slot-to-command pipeline 132, late pipeline 123, configuration 65 (``delta`` 32), written-w flags 64, performance counters 64, state and counters 56, dump control 28, other 13
   * - CIR and coefficient buffers
     - 1,688
     - lag line 1,024, tap output registers 128, macro ports and captures 132, configuration per buffer 114, drain queue 83, control and ages 207
   * - link
     - 1,271
     - transmit FIFO 608 (32 words of 19 bits), receive FIFO 304 (16 words), pointers and synchronizers 92, parser 182, pad registers 38, deadlines 47
   * - test logic
     - 978
     - ten BIST collars 642 (``bist_din`` 272, whose bits all take one value; sequencers 170, which step together; pin registers 120; compare 80), TAP view copies 154, TAP 67, boundary register 60, MBIST controller 35, other 20

The pivot's four multipliers take 60,153 um2, 71% of its logic. Every
arithmetic stage of the lanes, the tree and the pivot has 1.2 to 1.5 ns of
setup slack on the final layout, while plain copy registers have 4.5 to
7.4 ns at their inputs (sign-off timing of ``func`` at the slow corner).

The layout's additions by cause, traced from each added cell to the
register or macro pin that it serves:

.. list-table::
   :header-rows: 1
   :widths: 12 8 8 72

   * - step
     - cells
     - um2
     - cause
   * - hold repair
     - 3,408
     - 42,294
     - macro data and control pins 844, macro BIST pins 840 (603 on ``A_BIST_DIN``), scan paths 919 (916 of them between flops of different clock-gate branches), register D pins 606, mixed 199; 2,253 cells from the ``func`` repair at both corners with the 0.1 ns margin, 1,098 from ``shift``, 46 from ``bist`` and ``jtag``; none at the link input registers
   * - timing repair
     - 6,913
     - 47,617
     - design rules, not setup (setup was met before repair): 1,861 buffers on the tie net to the reset pins of the 10,288 flops without reset, 2,625 on the lanes' operand, product and sum nets, 566 inside the pivot, 270 on the pivot broadcast, 197 on the CIR tap broadcast, 398 in the link, 335 on sequencer controls, 332 in test logic
   * - clock trees
     - 4,634
     - 65,806
     - ``clk_core`` 4,325 buffers over 11,833 sinks in 14 levels, 4,171 of them below the 292 clock gates; the gates' registers spread over the placement and each branch balanced to the full depth, against about 2,000 buffers at the fanout bound; ``clk_link`` 222, ``tck`` 85
   * - scan enable tree
     - 1,876
     - 17,563
     - 1,859 buffers over 12,274 scan flops, at the fanout limit of 8
   * - scan swap
     - 12,274 flops
     - 178,370
     - 14.5 um2 a flop
   * - spares
     - 1,225
     - 22,760
     - 49 groups, 1.696% of the instances

These figures come from scripts run on the netlists, the DEF and the logs.
No synthesis, placement or timing run was made for the trace, so every
saving in the plan is an estimate.

Synthesis of releases 2.0 and 2.1
---------------------------------

Synthesis of ``1620496`` run again gave release 2.0's 55,780 cells (55,748
in the sign-off count), so it repeats. Against it, release 2.1 has 134 more
cells and 2,638 um2 more area, though its RTL only lost five OR terms in
clock gate enables (review finding Q3). By unit the difference is spread
over units whose RTL did not change: reduction tree -307 cells, pivot +88,
test logic +50, link +28, buffers +19, sequencer +12 and lanes +248. By cell
type it is a different mapping (-351 ``a21oi_1``, +234 ``inv_1``, -172
``o21ai_1``, +131 ``xor2_1``, +119 ``xnor2_1``). The timing-driven mapping of
the whole netlist chose other structures once its input changed; its
estimate of the worst path before layout moved from -0.68 to -0.61 ns. The
difference is mapping variation of 0.26%, not logic.

Worst setup paths of release 2.1
--------------------------------

``make worst-paths`` on the sign-off run of ``d6e5aed``, slow corner. Levels
count the cells after the launching register or input port. The reports
carry no input pins, so the cell delay includes the wire into each cell and
the wire column holds only the wire into the endpoint or output port.

.. list-table::
   :header-rows: 1
   :widths: 14 12 8 18 22 6 8 8

   * - modes
     - group
     - slack (ns)
     - start
     - end
     - levels
     - cell (ns)
     - wire (ns)
   * - ``func``, ``bist``, ``jtag``
     - ``clk_core``
     - +0.889
     - lane 3 bank macro
     - ``g_lane[3].u_bank.rdata[30]``
     - 0
     - 6.741
     - 0.000
   * - ``func``, ``bist``
     - ``clk_link``
     - +3.071
     - ``u_lnk_tx.tx_data[4]``
     - ``lnk_tx_data[4]``
     - 3
     - 6.348
     - 0.000
   * - every mode
     - ``tck``
     - +18.723
     - ``u_tap.tdo_en``
     - ``tdo``
     - 1
     - 8.780
     - 0.000
   * - ``func``, ``bist``, ``jtag``
     - asynchronous
     - +5.069
     - ``u_rst_core.stage2``
     - ``g_lane[1].c4_caprow`` (recovery)
     - 7
     - 2.631
     - 0.003
   * - every mode
     - path delay
     - +2.615
     - ``u_lnk_rx.u_fifo.storage[302]``
     - ``u_lnk_rx.u_fifo.rd_empty``
     - 16
     - 4.996
     - 0.001
   * - ``shift``
     - ``clk_core``, ``clk_link``
     - +27.99, +27.54
     - ``g_lane[3].pp_hi[15]``
     - ``lnk_tx_data[4]``
     - 4
     - 7.678
     - 0.000
   * - ``jtag``
     - ``clk_link``
     - +11.432
     - ``lnk_rx_data[15]``
     - ``u_lnk_rx.in_data[3]``
     - 2
     - 2.201
     - 0.032

The worst ``clk_core`` path is a bank's read into its capture register, with
no logic between them: the macro's clock-to-output is 6.74 ns. The worst
logic paths of the core stand at 1.2 to 1.5 ns (above).

Conditions of the plan on release 2.1
=====================================

``make area-conditions`` binds monitors into the lanes, pivot, sequencer
and solver top of the 2.1 RTL and runs the solver testbench over every case
of ``tests/cases`` and its three back-to-back runs (21 runs, seven lanes,
about 16 s). Every condition was exercised, and each holds except C7's::

    C13 w written in falling index order                     734 checked      0 violations  held
    C9 one diagonal item in stages 3 to 7                   3670 checked      0 violations  held
    C8 x1 equals value[0][30:0] at a diagonal stage-2 read   734 checked      0 violations  held
    C1 bc_*_q equal in all lanes                          332906 checked      0 violations  held
    C5 tap_h0_q equal in all lanes at every read          242914 checked      0 violations  held
    C6 c1_i c1_j c1_jl nf equal in all lanes              332906 checked      0 violations  held
    C2 raw_q read without q_mac                            40032 checked      0 violations  held
    C4 hold not reloaded on a dump edge                     6242 checked      0 violations  held
    C7 no enqueue in a dequeue cycle                       61832 checked   7420 violations  measured only, cut C7 dropped

All 7,420 enqueues in a dequeue cycle are pivot broadcasts, so
``bank_wdata`` stays. ``make area-conditions-bad`` runs the same monitors
on a copy of the RTL whose ``x1`` takes a flipped bit, and C8 reports 734
violations of 734. The solver testbench never asserts ``abort``, and no
case sweeps Nf and Nb beyond the committed cases; the review's Nf = 1 case
(finding F2) is not among them.

First cuts
==========

Cuts C1 and C3 (lanes), C8 (pivot) and C11 (memory BIST collars) are in the
RTL. Each was made on its own branch from the same commit and synthesized
alone, and then all four together on the merged RTL (``make synth`` with
four threads; the synthesis figure of area includes the macros and pads,
so only its differences are the standard cells'):

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 14 12 14

   * - RTL
     - cells
     - registers
     - area (um2)
     - registers against 2.1
     - area against 2.1 (um2)
   * - release 2.1 (the RTL of ``d6e5aed``)
     - 55,914
     - 12,487
     - 2,702,050.8
     - 
     - 
   * - C1 and C3, lanes
     - 54,810
     - 12,079
     - 2,674,024.4
     - -408
     - -28,026.4
   * - C11, BIST collars
     - 55,214
     - 12,196
     - 2,682,157.0
     - -291
     - -19,893.8
   * - C8, pivot
     - 55,357
     - 12,352
     - 2,690,279.9
     - -135
     - -11,770.9
   * - C1, C3, C8 and C11 together
     - 54,609
     - 11,653
     - 2,655,498.0
     - -834
     - -46,552.8

The 834 flops are also 12,100 um2 of scan swap in the layout, before their
share of clock tree and hold cells. The plan expected 408 + 291 + 211 flops
from these cuts: C8 gave 135, because the trace's version of it changed the
pivot's outputs in cycles in which they are not read, which the design does
not allow. A harness that ran release 2.1's pivot beside the new one in
every solver run found 3,147 differing output cycles in ``cfg_a`` for that
version, and none for the one that was kept, which leaves the low 16 bits of
``value`` as they were and carries bits 21 to 6 of the reciprocal in the top
16 and its seed only (not its delay lines) for a diagonal item.

Checks on each branch and on the merged RTL: the solver testbench (21 of 21
runs, also at 8 and 9 lanes for C1 and C3), the three gating benches (13, 5
and 4 or 6 runs with their fault copies), the sign-off command's design and
bench checks with the locked testbench (17 of 17, ``solve_cycles`` 31,021,
``coef_latency`` 13,312), and ``make bench-lanes``. The gating benches
compared registers by name, and they now compare what stands in for the
removed ones. The memory BIST gating bench had built its release 1.1
reference collar from the current RTL, so it compared the collar with
itself; it now builds release 1.1's collar, and two fault copies break the
fan-out of the merged flops. New assertions: no row capture or row product
beyond ``ROWS``, and no pivot broadcast while the lane clocks are stopped,
each seen to fail once on a broken copy. CI at the merge of C1, C3 and C11
passed the mutant check at 26 of 30 (survivors 0, 5, 18 and 25).

Not run on these cuts: equivalence, the layout, timing after placement and
the gate-level runs. The free-running broadcast valid flag of C1 equals the
lanes' gated ones only while its assertion holds, which simulation shows and
no proof does.

CI on the merged cuts (commit ``83111ce``, 997 s) placed them with the
floorplan stage's own sizing: 982,574 um2 of standard cells after
synthesis (1,029,111 in release 2.1), 11,639 scan flops, 1,312,728 um2 to
place, and a core of 1,964.4 um at 52% inside the 2,720 um die, which the
pad ring keeps until the die rule of the plan is taken. Its mutant check of
``dfe_chip`` passed at 26 of 30 (survivors 0, 5, 18 and 25).
