=========
Floorplan
=========

``dfe_chip`` is one flat layout with its pad ring: a square die whose side
follows from the core, 68 pads, the SRAM macros in the middle of the core and
the standard cells around them. Data flows from the west pads (link receive)
through the CIR buffers and the lane array to the coefficient buffer and the
east pads (link transmit). The layout scripts are in ``flow/`` and run in the order below,
each saving its own database under ``build/flow/STAGE/``.

==========  ==============================================================
stage       work
==========  ==============================================================
floorplan   core box, rows, tracks, pad ring, corners, fillers, bond pads
macros      banks and buffers, keep-outs, density cap in the central channel
scan        flops swapped for scan flops, scan enable built
pdn         rings, straps, rails and the macro grid
gplace      first global placement, for the chain order only
stitch      scan chains stitched by location
spares      spare-cell groups and decap, fixed in place
global      clock root buffers, timing-driven global placement
gates       clock gates moved to the centroid of their registers
resets      reset and scan enable buffer trees, legalization
place       repair, detailed placement
groute      global route and congestion report
==========  ==============================================================

Die and pad ring
================

Each pad row starts 140 um inside the die edge (70 um of seal ring and 70 um
of bond pad) and is 180 um deep, and the core ring needs 35 um between the
pad row and the core box. The die side is therefore derived from the core
side (see Core size) as

    die side = max(core side + 2 x (70 + 70 + 180 + 35) um, pad-limited side)

rounded up to a whole number of pad pitches (80 um). The pad-limited side is
the one at which the longest row (25 pads of 80 um on the east edge) still
has 1 um of filler between neighbouring pads: 2 x 320 + 25 x 80 + 24 x 1 =
2,664 um. The 2,320 um of the first floorplan, at which the west and east
rows were full and their supply pads abutted, is no longer allowed.

The specification's outline goal bounds the die to 2,720 um, which leaves a
core of at most 2,720 - 710 = 2,010 um. The pad ring alone needs 2,664 um,
which rounds up to 2,720 um, so a row of the 2,720 um die has room for 25 pads
and no more.

Each row is cut into equal slots of whole micrometres, one for each pad, and
every pad stands in the middle of its slot. The gaps between neighbouring
pads of a row are equal and are filled with I/O filler cells
(``sg13g2_Filler*``), so no two pads abut. In the 2,720 um die the row
between the corners is 2,080 um long:

======  =====  ======  ======  ==============================================
side    pads   slot    gap     order (west and east from south, north and
                               south from west)
======  =====  ======  ======  ==============================================
west    23     90 um   10 um   ``lnk_rx_data[0..3]``, IOVDD, IOVSS,
                               ``lnk_rx_data[4..7]``, VDD, VSS,
                               ``lnk_rx_data[8..15]``, ``lnk_rx_eop``,
                               ``lnk_rx_sop``, ``lnk_rx_valid``
east    25     83 um   3 um    ``lnk_tx_data[0..4]``, IOVDD, IOVSS,
                               ``lnk_tx_data[5..8]``, VDD, VSS,
                               ``lnk_tx_data[9..13]``, IOVDD, IOVSS,
                               ``lnk_tx_data[14..15]``, ``lnk_tx_eop``,
                               ``lnk_tx_sop``, ``lnk_tx_valid``
north   16     130 um  50 um   IOVDD, IOVSS, ``trst_n``, ``tck``, ``tms``,
                               ``tdi``, ``tdo``, VDD, VSS, ``clk_core``,
                               ``clk_link``, ``rst_n``, IOVDD, IOVSS, IOVDD,
                               IOVSS
south   4      520 um  440 um  VDD, VSS, VDD, VSS
======  =====  ======  ======  ==============================================

Three I/O supply pairs stand among the link pads, two on the east edge and
one on the west, so that the output pads draw their current close by. They
were taken from the south edge, which has no signal pad, so the ring keeps
68 pads, and the five core supply pairs stay on all four edges. The
integration notes give the outputs per pair and the reasoning.

Signal pads are found from their ports, supply pads by instance name (those
named for their side first). A row whose slots leave less than 1 um between
pads stops the floorplan stage.

Core size
=========

The core is sized for 52% utilization with the macros in the routed layout,
from the cell area after scan swap, timing repair, the clock trees and hold
repair rather than from synthesis alone. The floorplan stage computes it from
the synthesized netlist and writes the figures to
``build/flow/floorplan/core_size.txt``:

* every rising-edge flop of ``clk_core`` and ``clk_link`` becomes its scan
  flop, at the area difference of the two cells;
* placement repair, the clock trees and hold repair add 11% to that area.
  In the run record *Route trial* they added 131,600 um2 to 1,236,000 um2
  (10.6%), most of it delay cells on the macro inputs (1,855 cells) and clock
  buffers, and the routed core then stood at 55.1%;
* the core side is the square root of (cells + macros) / 0.52, rounded up to
  whole rows (3.78 um) and sites (0.48 um) and centred in the die;
* where that side exceeds the 2,010 um that the outline goal allows, the core
  is 2,010 um, rounded down to whole rows and sites, and utilization rises
  above 52%. The stage stops if the expected utilization exceeds 53%, the
  layout check's limit.

The die is then derived from the core side as described under Die and pad
ring. The ring itself takes 30 um (two 10 um rings, 5 um apart, 5 um off the
core), so the floorplan stage stops if the centred core box comes within 30 um
of a pad row.

The RTL built with seven lanes gives these figures (synthesis at 8.447 ns,
``make gds`` of the closure build, recorded in the run record *Closure*):

=========================================  ==============
figure                                     value
=========================================  ==============
standard-cell area after synthesis         1,102,540 um2
scan flops                                 12,442
scan swap area                             180,598 um2
allowed for repair, trees and hold         141,145 um2
standard-cell area to place                1,424,283 um2
macro area                                 693,967 um2
core side at 52%                           2,018.3 um
core side for the outline goal             2,010.0 um
core box (531 rows of 4,187 sites)         2,009.8 x 2,007.2 um
expected utilization                       52.4%
core-limited die side                      2,719.8 um
pad-limited die side                       2,664 um
die side                                   2,720 um
=========================================  ==============

The core of 52% grew from 1,995 um to 2,018 um with the closure's RTL: the
transmit FIFO of 32 words and the drain's word count (review finding R1) and
the TAP's reset flag (R3) added 37,700 um2 after synthesis and 395 flops. A
52% core would have needed a 2,800 um die, so the outline goal now sets the
core, and the routed layout stands at 52.40%.

The architecture planned about 31,000 cells and 570,000 um2 to place, which
fitted a 1,610 um core in the pad-limited die. Any change of the cell area
moves the core, and the die with it once the die side crosses a pad pitch,
and the floorplan stage writes the new figures to
``build/flow/floorplan/core_size.txt``. For release 2.2 (the ``make
signoff`` of commit ``44daf98``) it gave 984,328 um2 after synthesis, 11,655
scan flops, 1,314,993 um2 to place, a core side of 1,965.5 um (520 rows of
4,095 sites, 52.0% expected) and a core-limited die side of 2,675.6 um,
which rounds up to the same 2,720 um die; the routed layout stands at
52.35%.

Cells by unit
=============

The table gives the standard cells of each unit after synthesis, and what the
layout stages added to them, beside the architecture's plan. It is made by
``scripts/cell_table.py`` (``make cell-table``) from the synthesized netlist
and the final DEF. A register, macro or pad counts with the unit of its
instance name, and every other gate of the flat netlist counts with the unit
of the nearest register, macro or pad that it drives. The BIST collars of the
macros count as test logic. Areas are the cells' LEF sizes. Pads, SRAM macros,
decap and fill cells are left out, and the script prints the decap and fill
beside the table (7,490 decap cells of 95,129 um2 here). The figures are
those of release 2.0: ``scripts/cell_table.py`` on the synthesized netlist and
final DEF that ``make signoff`` built on a clean checkout of commit
``1620496`` (run record *Power recovery*). The 461 other added cells are the
buffers of the core and link reset trees (391 and 48) with the reset's
inverter, and the antenna diodes at the pads' core-side inputs (21). The
scan row holds the scan enable's tree (1,868 buffers). Release 1.0's table
(closure build of commit ``26032b9``) had 78,344 cells and 1,419,899 um2 in
the final layout.

.. cells by unit: scripts/cell_table.py

==============================  ============  ======  ===============  =============  ======
unit or step                           cells   flops  flop area (um2)     area (um2)   share
==============================  ============  ======  ===============  =============  ======
lanes                                 29,390   6,013          294,695        520,241   37.7%
reduction tree                         2,293     628           30,776         46,115    3.3%
pivot                                  9,902   1,173           57,518        141,148   10.2%
solver sequencer                       3,661     732           35,873         63,234    4.6%
CIR and coefficient buffers            3,815   1,688           82,695        103,040    7.5%
link                                   3,339   1,271           62,265         83,081    6.0%
test logic                             3,290     978           47,922         69,328    5.0%
resets and clock roots                    12       4              196            287    0.0%
after synthesis                       55,702  12,487          611,939      1,026,473   74.4%
scan swap, flops to scan flops                12,274         +178,619       +178,619  +12.9%
scan                                   1,885                                 +17,721   +1.3%
clock trees                            4,516                                 +59,884   +4.3%
hold repair                            3,314                                 +41,357   +3.0%
timing repair                          6,788                                 +46,826   +3.4%
spare cells                            1,225                                 +22,760   +1.6%
macro pin ties                           554                                  +4,021   +0.3%
antenna diodes                             7                                     +38   +0.0%
other added cells                        461                                  +4,590   +0.3%
synthesis buffers removed             -2,849                                 -23,948   -1.7%
cells resized in repair                                                       +1,736   +0.1%
final layout                          71,603                               1,380,078  100.0%
architecture's plan             about 31,000                           about 570,000
==============================  ============  ======  ===============  =============  ======

The final layout holds 2.3 times the planned cells and 2.4 times the planned
area, and the share column gives each part against its cell area. Most of
the difference is registers. Synthesis keeps 12,487 flops, each with a reset
pin and of 49 um2, so the flops alone take 612,000 um2 after synthesis and
791,000 um2 once the scan stage has made them scan flops, more than the plan
gave to all cells. The seven lanes hold about half of the flops and nearly as
many cells as the plan gave the whole chip. The pivot unit and the CIR and
coefficient buffers come next. The layout then adds 196,000 um2 for scan and
its enable tree and 171,000 um2 for clock trees, timing and hold repair and
spare cells, less the 24,000 um2 of synthesis buffers that placement removed.
The core is sized for this area (see Core size), so the die is core-limited.

Area plan of release 3.0
========================

Release 3.0 cuts the standard-cell area of the final layout by 15%, to at
most 1,180,650 um2 from release 2.1's 1,389,001 um2, with the function, the
pins, the solve schedule (``solve_cycles`` 31,021, the 24-cycle pivot
recursion, 13,312 link clocks to the first coefficient), scan, memory BIST,
boundary scan and the clock gating unchanged. The trace behind it is in the
run record *Area recovery*: every register group of every unit of the 2.1
sign-off netlist, the logic by function and the layout's additions by cause.
A removed flop saves its scan flop (63.5 um2) and, on average, 8.7 um2 of
clock tree and hold cells. Every figure below is an estimate from the 2.1
netlist and the cells' LEF areas; none was synthesized.

Cuts in the RTL. "Exact" means that every remaining register holds, in every
cycle, the value of a register of release 2.1, so that the two designs are
equivalent with a register map. "At reads" means equal in every cycle in
which a reader uses the value; such a cut gets an assertion of its
condition, which the unit and chip testbenches run.

.. list-table::
   :header-rows: 1
   :widths: 4 50 8 10 12

   * - cut
     - change
     - flops
     - um2
     - class
   * - C1
     - one capture of the pivot broadcast for all lanes, in place of seven equal copies (``bc_*_q``); the valid flag keeps its ungated clock and abort clear, and only the data flops are gated
     - -282
     - 18,100
     - exact
   * - C2
     - raw words (R elements, reciprocals, right-hand sides, passes) carried in the operand and partial-product registers, since a raw slot never shares a stage with a product slot; ``raw_q`` and ``c5_raw_value`` removed
     - -448
     - 26,000
     - at reads
   * - C3
     - ``row_l[9]`` removed: rows are written and read only for t <= 8, since Nf <= 64 at seven lanes
     - -126
     - 9,000
     - at reads
   * - C4
     - ``sum_out`` replaced by a registered select of ``acc`` and ``hold``; a pass becomes a first term with the product as addend, and a hold load that meets a dump of the same lane loads one cycle later from ``acc``
     - -273
     - 17,500
     - at reads
   * - C5
     - one copy of ``tap_h0_q``, ``c4_pidx`` and ``c6_self`` for all lanes
     - -186
     - 11,800
     - exact (``c6_self``), at reads
   * - C6
     - one copy of the command fields ``c1_i``, ``c1_j``, ``c1_jl`` and ``nf`` for all lanes, only after a timing query on the placed layout (estimate -0.9 ns), else one copy per lane pair
     - -150
     - 9,500
     - exact
   * - C8
     - pivot: the reciprocal's fields ride in the ``value`` side pipeline, which a diagonal item does not use after stage 1, and ``x1`` (a copy of ``value[0]``) goes
     - -211
     - 12,300
     - at reads
   * - C9
     - pivot: one multiplier for the three reciprocal steps (y0 squared, m times y0 squared, y0 times u), which a diagonal item uses in different cycles, with at most one diagonal item in those stages
     - about -40
     - at most 20,000, counted only after synthesis
     - at reads
   * - C10
     - reduction tree with three-input additions, same latency
     - -80
     - 5,100
     - equal at the tree output
   * - C11
     - memory BIST collars: one ``bist_din`` flop per collar (all its bits are equal), ``issue_read`` and ``issue_value`` merged into their twins, one ``bist_mode`` flop, and most of the 603 hold cells on ``A_BIST_DIN``
     - -291
     - 28,300
     - exact
   * - C12
     - one March sequencer for the ten collars, which start on one edge and step together; each collar keeps its pin registers, its compare and its fail bit
     - -189
     - 18,000
     - exact
   * - C13
     - ``wdone`` (64 flags) kept as the lowest written index, since the feedforward taps w are written in falling index order
     - -57
     - 5,400
     - at reads
   * - C14
     - constant bits of the TAP view registers and of ``delta``, parser fields held at their legal width, one write-data register for both CIR macros, the transmit ``sop`` derived with its flag also set by the link reset and abort
     - -75
     - 6,900
     - at reads

Cuts in the layout stages:

.. list-table::
   :header-rows: 1
   :widths: 4 60 14

   * - cut
     - change
     - um2
   * - L1
     - scan chains stitched by clock-gate branch: 916 of the 919 hold cells on scan paths join flops of different branches
     - 6,000 to 8,000
   * - L2
     - the registers of each clock gate placed together, so that the 4,171 buffers below the gates approach the fanout bound (about 2,000)
     - 10,000 to 20,000
   * - L3
     - the macros' clock taken earlier in the tree, which clears most of the 1,081 hold cells on macro inputs other than ``A_BIST_DIN`` while the read paths gain the same time
     - about 9,700
   * - L4
     - the clock and hold share of the flops of C1 to C10 that L1 to L3 and C11 to C14 do not already claim
     - 7,000 to 12,000

The RTL cuts add up to about 188,000 um2, of which C6 and C9 (29,500 um2)
count only once synthesis and timing show them, and the layout cuts to
about 33,000 to 50,000 um2: about 221,000 to 238,000 um2 against the 208,351
um2 needed, and 191,000 to 208,000 without C6 and C9. C7 (``bank_wdata``)
was dropped, because the write queue takes broadcast entries in dequeue
cycles (review of the area plan, F3). The reserve is the receive FIFO at 8
words (about 13,000 um2), once its depth is derived in the specification.
The work goes in this order, each step synthesized and placed before the
next: the cuts with no timing question (C1, C3, C8, C11, C14, the
``c6_self`` part of C5), then those with a timing or schedule condition (C2,
C4, C5, C13, then C6 and C9), then the layout cuts, then C10 and C12 if the
target is still missed. ``make area-conditions`` checks the schedule
conditions of the "at reads" cuts on the release 2.1 RTL with monitors in
the solver testbench, and each cut carries its condition into the RTL as an
assertion.

What stays. The lag line of the CIR buffer holds 63 past taps and the
current one with one read a cycle from a single-port macro, so it keeps its
1,024 flops. Every arithmetic stage of the lanes, tree and pivot has 1.2 to
1.5 ns of slack after repair, so no two stages merge, and the tree's input
registers stay. The operand holds (``held_x``, ``held_ya``, ``row_l``) stand
in for a second bank port. The receive and transmit FIFO depths, the fanout
limit of the constraints, the hold margin of the repair and the scan enable
tree are kept: the FIFO depths rest on derivations of the specification, and
the constraints and margins are not changed in this release. Latches in
place of flops were not taken, since the design has no latch timing or latch
scan.

The die. The core is sized at 52% by the rule under Core size. At 1,180,650
um2 of cells it is about 1,899 um, against 2,010 um, and the die derived
from it is 1,899 + 710 = 2,609 um. The pad ring needs 640 + 25 x 81 = 2,665
um (25 east pads in slots of 81 um, with 1 um of filler between them), so
the die becomes pad-limited at about 1,291,000 um2 of cells, and cuts beyond
that shrink the core only. Release 2.1 rounded the die up to a whole number
of pad pitches (80 um), which would keep 2,720 um; release 3.0 takes the
larger of the two sides in whole micrometres, 2,665 um (7,102,225 um2, 4.0%
below 7,398,400 um2), with the core centred and the rows' slots derived as
before. The section Die and pad ring, the floorplan check and the
integration notes change with it.

Macros
======

The eight lane banks stand in four strips of two, with a vertical channel of
120 um between the two columns, centred in the core. From south to north:
strip A (banks 0 and 1, MX, pins up), lane channel of 280 um, strip B
(banks 2 and 3, R0, pins down), middle channel of 150 um, strip C (banks 4
and 5, MX), lane channel, strip D (banks 6 and 7, R0). The macro's pins lie
on its lower edge in R0, so every bank faces its lanes. Even banks are in the
west column. With seven lanes the east place of strip D stays empty. Where
the core is too short for these channels, all three are scaled by the same
factor.

The two CIR buffers stand 120 um west of the array beside strips B and C, and
the coefficient buffer 120 um east of it beside strip B, each with its pins
towards the middle channel. The 120 um gap gives the routes between the lane
channels and the middle channel beside the buffers as much room as the
central channel has; with 60 um the global route overflowed at the bank
corners there. Banks are found by the lane index in their instance name and
the coefficient buffer by its name. Every macro is checked
to be R0 or MX, inside the core, on the 5 nm grid and apart from the others.
Rows are cut 10 um around each macro. The central channel beside each strip
carries a placement density cap of 30%, to keep room for the buses that cross
the strips there.

Power grid
==========

=============  ============================================================
layer          use
=============  ============================================================
TopMetal1/2    core ring, 10 um wide, 5 um apart, 5 um outside the core,
               joined to the five VDD and five VSS pads
TopMetal1      vertical straps, 6 um, a pair every 80 um
TopMetal2      horizontal straps, 6 um, a pair every 80 um
Metal5         horizontal straps over each macro, 2 um, a pair every 20 um,
               crossing the macro's upright Metal4 supply pins
Metal1         rails along the rows
=============  ============================================================

The 20 um pitch over the macros puts at least two VDD straps across the short
``VDD!`` pins at the pin edge as well as over ``VDDARRAY!``. The via stacks
from the Metal1 rails up to the TopMetal1 straps are at most three cuts wide.
A stack as wide as the 6 um strap blocks 6 um of every vertical signal layer
at each row, and next to the bank corners that was enough to overflow the
global route. The grid stage
checks both nets with ``check_power_grid``. Signals are routed on Metal2 to
Metal5 only.

Scan
====

The scan stage rebuilds each rising-edge flop of the two functional clocks as
the kit's scan flop under its own name, since the scan flops have two more
pins. The TAP and the boundary register stay off the chains. ``scan_en`` is
the ``lnk_rx_sop`` pad gated by ``test_mode`` from the TAP, as in test
control; synthesis folds that gate into the clock-gate enables, so the scan
stage builds it again for the flops. Its buffer tree is built in the resets
stage (see Reset and scan enable trees).

After the first global placement up to 16 chains are stitched, in proportion
to the flops of each clock and never mixing the two (15 chains of about 760 flops
on ``clk_core`` and one of 459 on ``clk_link`` for the seven-lane RTL). Each
chain takes a band of rows and runs west to east in 30 um columns that go up and down in turn, so that it starts
near its ``lnk_rx_data[k]`` pad and ends near the scan output mux of
``lnk_tx_data[k]`` in test control. No chain ends on the first stage of a
synchronizer. No lock-up latches are placed: the chains of one clock cross
gated and free branches of its tree, so shift hold relies on repair.

Spares and decap
================

Spare-cell groups stand on a 300 um grid over the core (seven by seven),
moved off the macro keep-outs to the nearest free row. Together they hold
1.7% of 1.2 times the instances at that stage, since the clock trees and
repairs that follow added 18% to the instances in the route trial, each group
a tie cell and a mix of gates and scan and plain flops. Decap cells
(``sg13g2_decap_8``) come in pairs on a grid of 50 um or finer, which puts one
in every 100 um square of logic, until they reach 6.5% of the cell area. Both
are legalized and then fixed before the timing-driven placement.

Clock pads
==========

``clk_core`` and ``clk_link`` each get a root buffer (``sg13g2_buf_16``) at
the output of their pad before the timing-driven placement, and every clock
pin moves behind it. The pad output is then shared only by the root buffer and
the observe buffer of the boundary register, so the path from the clock pad
into the boundary cell is timed against its 20 ns bound on a net of two loads
and not on the unbuilt tree of about 5,700 pins. The clock tree is later built
below the root buffer, which is kept by ``set_dont_touch``.

Clock gates
===========

After global placement each clock gate (``sg13g2_slgcp_1`` or
``sg13g2_lgcp_1``, found by its cell) is moved to the centroid of the clock
pins behind its gated clock. A gate that feeds another gate is moved after
it. The gates stage writes the Manhattan distance from each gate to its
farthest clock pin before and after the move to
``build/flow/gates/gates.txt``, and the resets stage legalizes the moved
gates with the rest. The clock tree stage balances the registers behind the
gates against the free ones (``-balance_levels``) and writes the insertion
delay and spread of both groups of each clock at the slow corner to
``build/flow/cts/gated.txt``.

Reset and scan enable trees
===========================

The core reset, the link reset and ``scan_en`` each get a buffer tree of
their own, built after global placement and left alone by every later
repair. The root of each reset is the net behind the test bypass of its
synchronizer (``u_rst_core`` and ``u_rst_link``) that reaches the most reset
pins, and the root of the scan enable is ``u_core.scan_en``.

* The buffers and inverters that the timing-driven placement put on the
  three nets are taken out, and every load goes back onto the root. Loads
  that sat behind an odd number of inverters (the link reset's bypass logic)
  share one new inverter.
* The reset pins (``RESET_B``) or scan enable pins (``SCE``) are grouped by
  place into leaves of at most 8 pins, the kit's fanout limit, within 150 um
  (x plus y extent). Each level above groups the buffers below it in the same
  way, with at most 2 mm of wire from a buffer to its loads, and the top
  buffer stands beside the driver. Other loads stay on the root.
* Every buffer stands at the centroid of its loads. Buffers are sized from
  the leaves up to the smallest ``sg13g2_buf`` whose loads see at most 0.3 ns
  of slew at the slow corner, and legalized.
* Tree nets and buffers are ``dont_touch``. The stage records each tree's
  buffers, cells and pins in ``build/flow/resets/trees.tsv``, and the place,
  clock tree and route stages stop if a tree has changed. ``make trees-bad``
  shows that check failing on a resized buffer, a moved reset pin and an
  added buffer.

The clock tree stage writes each tree's depth and buffer count, the spread of
arrival at its pins, and the worst recovery and removal slack of each clock at
the slow and fast corners to ``build/flow/cts/resets.txt``. The figures
below are from that file in the run record *Reset trees*, on the wires that
the clock tree stage estimates from the placement:

==========  =====  =======  ======  ==================  =============  ===================
tree        depth  buffers  pins    spread slow / fast  recovery slow  removal slow / fast
==========  =====  =======  ======  ==================  =============  ===================
core reset  6      375      1,977   0.64 / 0.39 ns      4.48 ns        2.37 / 1.09 ns
link reset  4      37       157     0.36 / 0.35 ns      20.01 ns       1.70 / 0.71 ns
scan_en     8      1,865    12,243  0.15 ns (slow)      not timed      not timed
==========  =====  =======  ======  ==================  =============  ===================

The worst recovery slack of the link domain as a whole (6.31 ns) is on the
path from ``rst_n`` through the bypass, not on the link reset's tree.
``scan_en`` is held by case analysis in every mode, so its spread is read in
the functional mode with the TAP decodes free. The sign-off figures of the
same layout are in the run record.

Placement and global route
==========================

The timing-driven placement is also routability-driven, at a target density
of 0.62. The global route uses Metal2 to Metal5 with 30% of each layer kept
for the detailed router. After it the groute stage measures the central
channel beside each strip: for each row of gcells, the routes on the vertical
layers (Metal2 and Metal4) inside the channel against its 500 tracks (120 um
at 0.48 um, two layers). It writes the mean over the strip's height, the
largest row apart from the two end rows, and the largest row, to
``build/flow/groute/channel.txt``.

Checks
======

``make check-floorplan`` holds the placed layout to the targets above:
utilization within two points of 52%, the derived die side, core ring room,
pads apart from each other, macro orientation and keep-outs, pad sides, the
scan chains (traced through repair buffers and inverter pairs) and the signal
layers in the flow's scripts. The flow through placement stops on an
unconstrained endpoint, a constraint that matches nothing, a macro that is not
legal and a supply pin that is not connected. The central channel's use is
measured but not checked.

What was run
============

The figures below are from the run record *Placed trial*: the seven-lane RTL
synthesized, then every stage through global route, with the derived die of
2,720 um. Timing is at the slow corner with ideal clocks, scan flops, clock
gates, 5% derate and the SDC's uncertainty, before the clock tree and hold
repair. The picture ``images/placed.png`` is this run's placed layout, drawn
by ``flow/picture.py`` from the DEF: cell density in bins of about 18 um,
macros in orange and pads in grey.

============================================  ===========================
placed trial, 2,720 um die                    value
============================================  ===========================
utilization with macros                       53.1%
worst setup slack, ``func`` and ``bist``      +0.96 ns, no failing
                                              endpoint
worst hold slack                              -0.57 ns, before hold repair
global route overflow                         none
central channel, strip A                      60% mean, 73% largest
                                              inner row, 90% at an end
central channel, strip C                      56% mean, 67% largest
                                              inner row, 88% at an end
central channel, strips B and D               41% or less mean, 43% or
                                              less inner
============================================  ===========================

The central channel beside strips A and C is at or just under the 60% target
on average but above it near the ends, where the routes turn into the lane
channels and into the rows south of the array.

The placed trial ran no clock tree synthesis, hold repair, detailed routing
or extraction.

The run record *First full pass* took the same floorplan, with the core
derived as above, through the clock trees, routing, the finish stage and the
GDS. On its final layout the utilization with macros is 51.9%, the decap
6.83% of the cell area with a decap cell in the 100 um square of every logic
cell, and the spare cells 1.82% of the instances in 49 groups, with no flop
more than 196 um from one (``make check-layout``).
