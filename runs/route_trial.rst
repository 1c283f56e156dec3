===========
Route trial
===========

The placed layout of the run record *Placed trial* was taken through the clock
tree, setup and hold repair, global route, antenna repair and detailed route
by ``make cts`` and ``make route`` on 8 threads. Timing is in the functional
mode with propagated clocks, derate and the SDC's uncertainty. Figures after
the tree are on placement estimates, those after routing on extracted wires.
The tree stage took 20 s and the route stage 45 s.

A later reading showed that the route stage's extraction had annotated no
net, so the figures given here as on extracted wires are on the wire
estimates of the global route. The route stage now reads the extracted
parasitics through a SPEF (run record *First full pass*).

Clock trees
===========

Each clock is built below its root buffer (``tck`` from its pad) with at most
8 sinks a cluster. Arrival at the rising-edge registers, slow corner, placement
estimates:

=========  =======  ===========  =============  ===========================
clock      sinks    mean (ns)    spread (ns)    spread at link port registers
=========  =======  ===========  =============  ===========================
clk_core   11,442   2.64         0.11           0.04 (15 registers)
clk_link   459      1.97         0.03           0.03 (39 registers)
tck        146      2.06         0.16           0.03 (19 registers)
=========  =======  ===========  =============  ===========================

With derates and both edges, the router's own latency report gives 0.45 ns of
skew on ``clk_core`` and 0.30 ns on ``clk_link`` after the tree, and 0.67 ns
and 0.21 ns on extracted wires, where the ``clk_core`` latency rises to
3.7 to 4.4 ns at the slow corner.

Hold
====

Hold is repaired to 0.1 ns in hand at both corners, first in ``func`` and then
in each test mode. The SRAM inputs were the worst ends before repair
(``A_BIST_DIN`` and ``A_ADDR``, -0.66 ns at the slow corner). The repair added
2,758 hold buffers, against the 833 that the floorplan allows for, and
utilization went from 56.6% to 57.5%.

Results
=======

=================================  ============  =============  ============
figure                             after tree    global route   routed
=================================  ============  =============  ============
setup WNS, ``func``, slow (ns)     +0.48         +0.52          +0.42
setup TNS (ns)                     0.00          0.00           0.00
hold WNS, ``func``, fast (ns)      +0.100        +0.085         +0.104
hold WNS, ``func``, slow (ns)      +0.33         +0.30          +0.31
global route overflow              not run       none           none
router violations                  not run       not run        0
antenna violations                 not run       0              0
=================================  ============  =============  ============

::

    [INFO DRT-0199]   Number of violations = 560.    (first pass)
    [INFO DRT-0199]   Number of violations = 0.      (sixth pass)
    [INFO GRT-0302] Inserted 204 jumpers for 200 nets.
    antenna violations 0, wiring faults 0

Open problems
=============

- In ``shift`` at the slow corner, seven scan inputs from the
  ``lnk_rx_data`` pads to the first flop of a chain miss hold by up to
  0.10 ns (TNS -0.67 ns): their 2 ns input hold is less than the ``clk_core``
  tree latency. Hold repair in that mode did not take them in this flow,
  though it did in a session with only that mode loaded.
- ``shift`` misses setup by 9.2 ns on ``lnk_tx_data`` (a 8 ns delay bound
  against 11.2 ns of output delay) and ``jtag`` by 28.6 ns. Both misses were
  there at placement and come from the constraints of those modes.
- The ``clk_core`` latency of about 4 ns on extracted wires moves the link
  port budgets, which sign-off counts from the mean arrival.
- The SRAM LEFs give a gate area for every input pin, and the antenna check
  counts them (run record *Pad ring and antennas*); an earlier version of this
  record said they carry none. The pads' core-side inputs have no gate area,
  so their nets were not protected in this run.
- Not run: filler insertion, sign-off extraction and timing, DRC and LVS on
  GDS, IR drop, equivalence of the routed netlist.
