===========
Reset trees
===========

Release 1.0 left the core reset, the link reset and ``scan_en`` to the
placement's repairs, which strung buffers along them: the core reset reached
its 1,977 reset pins through up to 16 buffers, with 3.7 ns between its
earliest and latest pin. Release 2.0 adds clock gates across the core, so
the flow now builds these three nets as planned trees, moves each clock gate
to its registers and balances the clock trees through the gates. The stages
are described in the floorplan document, sections Clock gates and Reset and
scan enable trees. Every run below is on the RTL of release 1.0 (seven
lanes, seven lane gates), synthesized afresh and equal to the closure's
netlist.

Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what it gave
   * - ``make cts groute`` from a clean build folder
     - ``1e6e666``
     - the placed and clock-tree databases byte for byte those of the
       closure build, the reference of every "1.0" figure from the flow
   * - ``make synth``, ``make cts groute``, ``make route finish``
       from a clean build folder
     - ``7ecb82d``
     - 10 s, 53 s and 25 s at four threads, no overflow, 0 antenna
       violations and 0 wiring faults, the trees unchanged after routing
   * - ``make timing trees-bad``
     - ``7ecb82d``
     - placed setup slack +1.02 ns in ``func`` and ``bist``, and the tree
       check caught each of its three broken copies
   * - ``make equiv check-floorplan``
     - ``7ecb82d``
     - the placed netlist EQUIVALENT to the RTL, so the placement's buffers
       and the inverter into the link reset logic were taken out and put
       back right, and the floorplan and scan targets held
   * - ``make gate-sims``, ``make check-layout``
     - ``7ecb82d``
     - scan shift 16 of 16 chains and the reset runs 6 of 6 passed, memory
       BIST 1 passed and 1 failed on the re-entry case, as on 1.0 (run
       record *Release 1.1 ECO*), and every layout check passed
   * - ``signoff run --early build/flow/place/dfe_chip.def``
     - ``7ecb82d``
     - PARTIAL: lock, constrained, sdc and exceptions pass (54 s)
   * - ``signoff run --only slack,electrical,clocks``
     - ``7ecb82d``
     - PARTIAL: 81 of 81 slack, 37 of 37 electrical and 35 of 35 clocks
       items pass (3.5 min)

Results
=======

Slacks from sign-off are the command's own, on its extraction of the routed
layout. The 1.0 column's sign-off figures are from the closure run (run
record *Closure*). Figures marked "flow" are from ``build/flow/cts``, on the
wires that the clock tree stage estimates from the placement.

====================================================  ===============  ===============
figure                                                1.0              this run
====================================================  ===============  ===============
core reset: depth, buffers                            16, 347          6, 375
link reset: depth, buffers                            12, 32           4, 37
``scan_en``: depth, buffers and inverters             20, 2,079        8, 1,865
core reset arrival spread, slow, flow                 3.68 ns          0.64 ns
link reset arrival spread, slow, flow                 2.60 ns          0.36 ns
``scan_en`` arrival spread at ``clk_core``, flow      3.57 ns          0.15 ns
recovery, ``clk_core``, slow, sign-off                +3.751 ns        +5.249 ns
recovery, ``clk_core``, fast, sign-off                +6.415 ns        +6.980 ns
removal, core reset, slow / fast, sign-off            +0.848 / +0.320  +1.938 / +0.734
removal, link reset, slow / fast, sign-off            +0.771 / +0.278  +1.427 / +0.563
recovery in ``shift`` from ``rst_n``, slow, sign-off  +2.972 ns        +4.483 ns
setup slack, sign-off                                 +1.056 ns        +1.010 ns
hold slack, sign-off                                  +0.102 ns        +0.074 ns
clock skew (``tck``), sign-off                        0.321 ns         0.401 ns
``clk_core`` spread, gated / ungated, slow, sign-off  0.145 / 0.143    0.184 / 0.149
``clk_core`` mean, gated / ungated, slow, sign-off    2.345 / 2.327    2.367 / 2.339
``clk_core`` spread, gated / ungated, slow, flow      0.141 / 0.140    0.121 / 0.115
routed cell and macro area, router's report           2,113,866 um2    2,113,840 um2
====================================================  ===============  ===============

The clock tree stage's reset report (``build/flow/cts/resets.txt``) of this
run reads, in part::

    core_reset  depth 6, 375 buffers, 1979 sinks
    func_slow recovery u_core.u_rst_core.stage2$_DFF_PN0_ to clk_core   1977  min  5.291  max  5.928  spread  0.637  worst slack  4.480
    func_fast removal u_core.u_rst_link.stage2$_DFF_PN0_ to clk_link    157  min  1.495  max  1.804  spread  0.309  worst slack  0.714

The gated and ungated figures of sign-off were sorted from its list of clock
pin arrivals, with the 5,768 pins behind the lane gates traced from the
routed layout. Sign-off itself reports only the largest spread, which is
that of ``tck``.

``make check-layout`` measures clock spread on its own extraction of the
final layout. There ``clk_core`` spreads over 0.200 ns, against 0.165 ns in
1.0 and 0.161 ns in a build of the split stages alone (``d868694``). Builds
with the trees but without the gate moves (0.206 ns) or without the
``scan_en`` tree (0.187 ns) suggest that the rise follows the trees' placement
changes and not one tree or the gates. The clock tree stage itself read
0.12 ns in all four builds, so the difference comes with routing. Clock to
output of the link stands at 8.238 ns (1.0 7.785 ns, at most 12 ns).

Clock gates
===========

Each lane gate drives 824 registers spread over the lane. The move to their
centroid brought the farthest register closer, but not near:

===========  ==================  ==================
lane gate    farthest, before    farthest, after
===========  ==================  ==================
0            2,017.8 um          1,542.1 um
1            1,995.2 um          1,415.4 um
2            2,111.9 um          1,499.5 um
3            1,661.5 um          1,199.4 um
4            1,665.2 um          866.3 um
5            1,235.8 um          781.5 um
6            1,176.9 um          983.0 um
===========  ==================  ==================

``-balance_levels`` changed nothing: the clock tree database was byte for
byte the same without it, since the router balances through gates unasked.
On the routed wires and the flow's extraction, a build without the gate
moves gave 0.177 ns of spread behind the gates, this run 0.140 ns and 1.0
0.143 ns. Sign-off
reads the same layout's gated spread as 0.184 ns against 0.145 ns in 1.0,
so the move is no clear gain on today's seven gates.

Cause and fix
=============

The timing-driven placement keeps the buffers of its own repair, so after it
the three nets were already buffered (353, 40 and 2,117 cells). In a trial,
marking the nets ``dont_touch`` through the placement kept them bare, but
their unbuffered recovery paths (-67 ns) then took the placement's timing
weights, and setup after the clock tree fell from +1.045 to +0.714 ns. Keeping the
placement's whole repair virtual gave +0.873 ns. The resets stage now takes
the placement's buffers and inverters off the three nets instead, so the
global placement is that of 1.0 (final wire length 3,666,172 um in both), and
setup after the clock tree is +1.026 ns.

The first trees took every load of the core reset as a sink, among them the
inverter into the link reset's bypass logic. In ``shift`` the path from
``rst_n`` to the link registers then ran through both trees, and its recovery
slack fell to +0.275 ns. Only the reset and scan enable pins are now grouped,
and other loads stay on the driver's net.

Leaves of 60 um held three reset pins on average, since the reset flops lie
among flops without a reset, and the core reset's tree had 702 buffers. Leaves of 150 um
hold six. Every buffer drives at most 2 mm of star wire. The top nets, which
cross the core, end at 0.62 ns of slew on the core reset with ``buf_16``, over
the 0.3 ns that the stage aims at.

Outline
=======

The floorplan stage derives the core from the synthesized netlist: cell area
1,102,540 um2, 12,442 scan flops adding 180,598 um2, 11% for repair, the
clock trees and hold cells, and the macros, at 52%. That core (2,018 um) is
larger than the 2,010 um that the outline goal leaves, so the core is 2,010
um at an expected 52.4%, and the die stays at 2,720 um with the pad order of
1.0. The stage also took a die side from the environment, which no target
set. That override is gone.

Not run
=======

No whole sign-off, GDS or bench ran on this layout, and nothing ran on the
RTL of release 2.0. Sign-off's DRC, LVS, antenna, power, IR, crossings and
gate-level checks did not run. The sign-off command used more cores than the
four that the flow was given.
