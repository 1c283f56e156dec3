=========
Floorplan
=========

``dfe_chip`` is one flat layout with its pad ring: a 2,320 um square die,
68 pads, eleven SRAM macros in the middle of the core and the standard cells
around them. Data flows from the west pads (link receive) through the CIR
buffers and the lane array to the coefficient buffer and the east pads (link
transmit). The layout scripts are in ``flow/`` and run in the order below,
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
place       timing-driven global placement, repair, detailed placement
groute      global route and congestion report
==========  ==============================================================

Die and pad ring
================

Each pad row starts 140 um inside the die edge (70 um of seal ring and 70 um
of bond pad) and is 180 um deep, so the rows run between the 180 um corners
from 320 um to 2,000 um. The west and east rows hold 21 pads of 80 um each,
exactly 1,680 um, which sets the die at 2 x 320 + 1,680 = 2,320 um.

=====  ====  ============================================================
side   pads  order (west and east from south, north and south from west)
=====  ====  ============================================================
west   21    ``lnk_rx_data[0..7]``, VDD, VSS, ``lnk_rx_data[8..15]``,
             ``lnk_rx_eop``, ``lnk_rx_sop``, ``lnk_rx_valid``
east   21    ``lnk_tx_data[0..7]``, VDD, VSS, ``lnk_tx_data[8..15]``,
             ``lnk_tx_eop``, ``lnk_tx_sop``, ``lnk_tx_valid``
north  16    IOVDD, IOVSS, ``trst_n``, ``tck``, ``tms``, ``tdi``, ``tdo``,
             VDD, VSS, ``clk_core``, ``clk_link``, ``rst_n``,
             IOVDD, IOVSS, IOVDD, IOVSS
south  10    IOVDD, IOVSS, IOVDD, IOVSS, VDD, VSS, VDD, VSS, IOVDD, IOVSS
=====  ====  ============================================================

Signal pads are found from their ports, supply pads by instance name (those
named for their side first). On the north and south rows the spare length is
shared out as pad fillers between the pads, except inside the pad supply
pairs, which stay next to the corners. The west and east rows have no spare
length, so no filler stands between their pads.

Core size
=========

The core is sized for 52% utilization with the macros, from the cell area
after scan swap and hold repair rather than from synthesis alone. The
floorplan stage computes it from the synthesized netlist and writes the
figures to ``build/flow/floorplan/core_size.txt``:

* every rising-edge flop of ``clk_core`` and ``clk_link`` becomes its scan
  flop, at the area difference of the two cells;
* every macro input that logic drives, and each link input register, gets
  one ``sg13g2_dlygate4sd3_1`` for hold;
* the core side is the square root of (cells + macros) / 0.52, rounded up to
  whole rows (3.78 um) and sites (0.48 um) and centred in the die.

The core ring needs 30 um between the core box and the pad rows, so the core
side can be at most 1,620 um. A larger core stops the floorplan stage.

The RTL built with seven lanes gives these figures (synthesis at 8.447 ns):

=========================================  ==============
figure                                     value
=========================================  ==============
cells after synthesis                      65,383
flip-flops                                 13,201
standard-cell area after synthesis         1,132,385 um2
scan flops                                 13,191
scan swap area                             191,470 um2
driven macro inputs                        814
hold cells                                 833
hold cell area                             13,603 um2
standard-cell area to place                1,337,458 um2
macro area                                 693,967 um2
core side at 52%                           1,977 um
=========================================  ==============

That core does not fit the 2,320 um die, so the design's own floorplan stage
stops. The architecture planned about 31,000 cells and 570,000 um2 to place.
At the largest core that fits (1,620 um) the same netlist would stand at
about 77%.

Macros
======

The eight lane banks stand in four strips of two, with a vertical channel of
120 um between the two columns, centred in the core. From south to north:
strip A (banks 0 and 1, MX, pins up), lane channel of 280 um, strip B
(banks 2 and 3, R0, pins down), middle channel of 150 um, strip C (banks 4
and 5, MX), lane channel, strip D (banks 6 and 7, R0). The macro's pins lie
on its lower edge in R0, so every bank faces its lanes. Even banks are in the
west column. With seven lanes the east place of strip D stays empty. Where the core is too short for these channels, all three are
scaled by the same factor.

The two CIR buffers stand 60 um west of the array beside strips B and C, and
the coefficient buffer 60 um east of it beside strip B, each with its pins
towards the middle channel. Banks are found by the lane index in their
instance name and the coefficient buffer by its name. Every macro is checked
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
``VDD!`` pins at the pin edge as well as over ``VDDARRAY!``. The grid stage
checks both nets with ``check_power_grid``. Signals are routed on Metal2 to
Metal5 only.

Scan
====

The scan stage rebuilds each rising-edge flop of the two functional clocks as
the kit's scan flop under its own name, since the scan flops have two more
pins. The TAP and the boundary register stay off the chains. ``scan_en`` is
the ``lnk_rx_sop`` pad gated by ``test_mode`` from the TAP, as in test
control; synthesis folds that gate into the clock-gate enables, so the scan
stage builds it again for the flops.

After the first global placement up to 16 chains are stitched, in proportion
to the flops of each clock and never mixing the two (15 chains of about 840 flops on ``clk_core`` and one of
459 on ``clk_link`` for the seven-lane RTL). Each chain takes a band of rows and runs
west to east in 30 um columns that go up and down in turn, so that it starts
near its ``lnk_rx_data[k]`` pad and ends near the scan output mux of
``lnk_tx_data[k]`` in test control. No chain ends on the first stage of a
synchronizer. No lock-up latches are placed: the chains of one clock cross
gated and free branches of its tree, so shift hold relies on repair.

Spares and decap
================

Spare-cell groups stand on a 300 um grid over the core, moved off the macro
keep-outs to the nearest free row, so no point of the core is more than
212 um from a group. Together they hold 1.6% of the instances, each group a
tie cell and a mix of gates and scan and plain flops. Decap cells
(``sg13g2_decap_8``) come in pairs on a grid of 50 um or finer, which puts one
in every 100 um square of logic, until they reach 6.5% of the cell area. Both
are legalized and then fixed before the timing-driven placement.

Checks
======

``make check-floorplan`` holds the placed layout to the targets above:
utilization within two points of 52%, the die, core ring room, macro
orientation and keep-outs, pad sides, the scan chains (traced through
repair buffers and inverter pairs) and the signal layers in the flow's
scripts. The flow through placement stops on an unconstrained endpoint, a
constraint that matches nothing, a macro that is not legal and a supply pin
that is not connected.

What was run
============

The floorplan, pad ring, macros and grid were developed on a stand-in
netlist, which is not the design and is not kept. On the first RTL the
design's floorplan stage stops as described under Core size. To time the
netlist, a trial widened the die to 2,880 um (``FLOW_DIE_UM``) and ran every
stage through global route at 52%; its figures are estimates for a die that
is not the design's. The picture ``images/placed.png`` is that trial's placed
layout.

=======================================  ==================================
trial at 2,880 um, placed, slow corner   value
=======================================  ==================================
utilization with macros                  53.2%
worst setup slack, ``clk_core``, ideal   +0.14 ns (``func`` and ``bist``)
clocks
worst hold slack, ideal clocks           -0.59 ns, before hold repair
global route overflow                    41 gcell edges, 14.3% of the
                                         capacity used
=======================================  ==================================

The only setup miss of that trial is the boundary cell that observes
``clk_core``: before the clock tree the observe buffer hangs on the unbuffered
clock net of about 8,000 sinks, so its bound of 20 ns is missed by 3.4 ns.

Clock tree synthesis, detailed routing and extraction were not run.
