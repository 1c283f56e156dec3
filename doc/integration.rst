=================
Integration notes
=================

The chip is a complete die of 2,720 um square with its pad ring of 68 pads.
These notes give what a board or a chip integrator must provide, beyond the
pins and packets of the interface document. The pinout document numbers the
pads and gives each one's cell, supply and bond pad centre as built.

Supplies and bonding
====================

The core runs from one 1.2 V supply on five VDD and five VSS pads, and the
pad ring from 3.3 V on six IOVDD and six IOVSS pads. Every supply pad must be
bonded. There is no power sequencing requirement beyond the pad library's.
The pad order is given in the interface document, section Pad order.

The output pads draw their switching current from IOVDD and return it on
IOVSS through the I/O rails of the pad ring, so the I/O supply pairs stand
among the outputs that switch together. The core supply pairs stay on all
four edges.

=====  ==========  ===================================  ====================
edge   I/O pairs   outputs                              outputs per pair
=====  ==========  ===================================  ====================
east   2           19 link outputs                      9 (``lnk_tx_data[0]``
                                                        to ``[8]``) and 10
                                                        (the rest)
north  3           ``tdo``                              1
west   1           none (19 link inputs)                0
south  0           none                                 0
=====  ==========  ===================================  ====================

Before this order the east edge carried the 19 link outputs on 30 mA pads
and no I/O supply pad, and the nearest pairs stood about 1 mm along the ring
on the north and south edges. Two pairs now stand among the link outputs,
each output within five pad slots (415 um) of its pair, and the outputs
use 16 mA pads (see Output drive). The west pair feeds the 3.3 V side of
the input pads at the south end of that edge, which is the farthest from
the north edge's pairs. The south edge has no signal pad and keeps two core
supply pairs only.

No package, bond wire or pad-ring resistance model was used, and no
simultaneous-switching (ground bounce) analysis was run. The share of outputs
per pair rests on the placement above and on the weaker drive, not on a
simulation. A board that needs the noise on IOVSS must simulate it with the
package model.

The static drop on the core grid is analysed with the grid fed at the supply
pads. The drop map of each net is handed off with the views (see Hand-off
views).

Release 2.0 gates the clocks of every register group that holds its value,
with the die, pad order, pinout and memory BIST behaviour of release 1.1,
and releases 2.1 and 2.2 keep them. The supply must carry the sustained
workload's peak phase, the feedback convolution, where release 2.2 draws
94.05 mW by the sign-off command (release 1.1: 131.8 mW), with a static drop
of 0.63% on VDD (7.6 mV) and 0.67% on VSS (8.0 mV); release 1.1 drops 1.06%
and 1.00% there. Both drops are judged against 1.6% at that power, which is
2% at 1.25 times it. By phase (``make power-phases``, run record *Release
2.2*):

==========================  ===========  ===========
phase (mW)                  release 2.2  release 1.1
==========================  ===========  ===========
correlation build           48.7         106.5
Cholesky factorization      58.9         111.5
back substitution           25.7         95.1
feedback convolution        93.8         131.5
idle tail                   7.0          45.6
CIR interval average        48.4         100.5
==========================  ===========  ===========

Every figure is an estimate at the typical corner, with activity from the
workload test on the final netlist without cell delays. The supply sees a
step from about 7 mW in the idle tail to about 48 mW when the next build
starts, and from 25 to 94 mW when the feedback convolution starts.
No dynamic drop analysis was run.

Clocks
======

``clk_core`` (118.38 MHz, eleven times the symbol rate), ``clk_link``
(43.05 MHz, four times the symbol rate) and ``tck`` (10 MHz at most) are
asynchronous to each other. The link is system-synchronous, so the board must
deliver ``clk_link`` to the chip and to the demodulator with the skew that
the link budget allows: inputs valid within 10 ns of the clock at the pins
and held 2 ns, outputs valid within 12 ns into 10 pF.

Each of ``clk_core`` and ``clk_link`` must stay within 0.5% of its nominal
frequency, in any combination of the two. The coefficient drain's hold
threshold and margin are derived for a slow ``clk_core`` against a fast
``clk_link`` at that edge, and the longest solve then still fits the minimum
CIR spacing. The chip is timed at the nominal periods, with more than 1.0 ns
of setup slack on every clock in every mode, which covers a period 0.5%
short.

``clk_core`` may be stopped or slowed only in reset, or for test access with
the solver idle, no packet on the link and no deadline pending. It must run
for the link side to leave reset. A board that starts ``clk_core`` late loses
nothing but the words sent before it starts.

Frequency range
---------------

The layout is timed at the nominal periods only: 8.447 ns for ``clk_core``,
23.228 ns for ``clk_link`` and 100 ns for ``tck``, at every corner. The 0.5%
range above rests on that setup slack (0.042 ns of an 8.447 ns period) and on
the drain hold's derivation, not on a timing run at the edges of the range.
``tck`` may run at any rate up to 10 MHz.

Reset and JTAG
==============

``rst_n`` may be asserted at any time and needs no clock to take effect. It
is released in the core domain first and then in the link domain. ``trst_n``
resets the TAP alone. The pads have no pull resistors, so the board must
hold ``trst_n`` low whenever JTAG is not in use, including at power-up, or
the TAP may wake in any state. ``tdo`` is three-state and is driven only in
Shift-IR and Shift-DR, so the board must pull the line up to IOVDD. It may
share a line with other devices' TDO.

The BSDL description ``dfe_chip.bsd``, generated from the interface document
and the pinout (``make bsdl``), gives the TAP, the instructions and the
41-cell boundary register for board test tools. It marks SCAN as private,
since that instruction hands the link pins to the scan chains. Input and
clock cells observe only, so in EXTEST the outputs are driven from the
boundary register while the core still sees the input pins.

Scan test
=========

Scan uses the functional pads. The TAP instruction SCAN holds ``test_mode``;
``lnk_rx_sop`` is then ``scan_en``, ``lnk_rx_data[k]`` feed the chains and
``lnk_tx_data[k]`` return them. Shift runs at 20 MHz on both ``clk_core`` and
``clk_link``. There are 16 chains, 15 on ``clk_core`` of 755 to 762 flops
and one on ``clk_link`` of 459. The layout flow writes the chain list, with
each chain's clock, length and first and last flop, to
``build/flow/stitch/chains.txt``. Each chain starts with a delay cell after
its input pad, which keeps the 2 ns of input hold against the clock tree.

Memory BIST
===========

The instruction MBIST runs the March C- test on all ten SRAM macros at once
(the seven lane banks, the two CIR buffers and the coefficient buffer). It
takes 5,124 cycles of ``clk_core`` (43.3 us at its period) once the solver
is idle. A tester loads MBIST and reads the 13-bit result register through
the same instruction, each capture after at least 8 ``tck`` cycles in
Run-Test/Idle, until bit 12 is set. Bit 11 is set when any macro failed, and
bits 10 to 0 name the macro (lane banks 0 to 7, CIR buffers 0 and 1,
coefficient buffer). Bit 7 always reads 0, since there is no lane bank 7. A
passing chip reads 1000 (hex). Entering MBIST aborts a solve and drops
pending coefficient packets, as the interface document says.

Each entry into MBIST gets a test that starts after it. In release 1.1 a
tester that leaves MBIST and loads it again while a test runs gets a further
test once the first ends, so its captures read 0 until that second test ends,
about 87 us after the first entry. Several exits in one test give one further
test, and a test that started after the last entry always decides the result
that is read. The specification (section Test access) gives the rule for
every phase of the test, and the interface document (section Memory BIST
captures) the value of each capture.

Release 1.0 has no such further test. There, a re-entry during a test reads
that test's result as soon as it ends, about 43 us after the first entry.
The chip has no IDCODE, and the ECO sets no revision value in STATUS, whose
bits 15 to 8 read 0 in both releases. A tester tells the two apart by that
sequence: MBIST, BYPASS about 3 us later, MBIST about 3 us after that, and a
capture about 60 us after the first entry, which reads 1000 on release 1.0
and 0 on release 1.1. The sequence takes about 90 us and, like any BIST,
aborts a solve and drops pending coefficient packets.

On the 1.1 netlist the gate-level run of that sequence read 1000 first
88.6 us after the entry, with ``A_BIST_EN`` high on all ten macros from
0.1 to 86.6 us, and on the 1.0 netlist it read 1000 from 44.6 us on
(``make eco-gate-sims`` and ``make eco-bench-1v0`` on the layouts of
release 1.1 and 1.0, run record *Release 1.1 ECO*).

On the final netlist the run through the TAP read 1000 after 17 polls, with
all ten macros in the netlist (``make gate-mbist`` in the closure's ``make
signoff``, run record *Closure*). A copy with one data bit stuck in every
macro read 1f7f, every macro's own bit (``make gate-mbist-every-fault`` at
commit ``a4bf037``, on the layout of the first full pass).

Output loads
============

The link outputs carry the specification's board load of 10 pF. ``tdo`` is
given 8 pF: a JTAG line of up to 5 cm of board trace at about 1 pF/cm and
one receiver (the next device's TDI or a probe) of up to 3 pF. The constraints
of every mode and the sign-off configuration give both loads.

The bond pad is in no timing view, so 0.35 pF is counted for it on top of
the load when a pad's delay tables are judged. The link outputs then reach
10.35 pF and ``tdo`` 8.52 pF, the three-state pad's own 0.17 pF included.
The pads' Liberty capacitance limits (2.1 pF for the 16 mA pad, 0.66 pF for
the 4 mA three-state pad) lie below these loads, so the outside pins are
listed as macro pins in the sign-off configuration, where their load is held
to the range of their delay tables instead.

Output drive
============

Each output uses the weakest of the kit's pads that meets its budget at the
slow corner with its load inside the pad's delay tables. A link output must
be valid 12 ns after the rising edge of ``clk_link`` at its pin, and a pad is
taken only where it leaves at least 2 ns of that for what the analysis does
not model (bond wire, package, simultaneous switching). ``tdo`` leaves on the
falling edge of ``tck`` and is read 20 ns before the next rising edge, which
gives it 29.75 ns with the clock uncertainty.

The pad drive study (``scripts/pad_drive.tcl``) puts each candidate on all
19 link outputs, and then on ``tdo``, in the final layout, and times them on
extracted wires at the slow corner with the functional constraints and their
derates. Clock-to-out counts from the clock edge at the pin, the clock tree
and the last register included. The figures below are from
``FLOW_BUILD=build/flow openroad -exit -no_init scripts/pad_drive.tcl`` on the layout of commit
``00d4efc`` (run record *Pad ring and antennas*).

======================  =======  ==========  ===========  ============  =========
pad                     load     tables end  edge at pad  clock-to-out  slack
======================  =======  ==========  ===========  ============  =========
sg13g2_IOPadOut4mA      10.0 pF  10 pF       14.2 ns      12.31 ns      -0.98 ns
sg13g2_IOPadOut16mA     10.0 pF  15 pF       3.8 ns       7.73 ns       +3.60 ns
sg13g2_IOPadOut30mA     10.0 pF  30 pF       2.5 ns       7.56 ns       +3.77 ns
sg13g2_IOPadTriOut4mA   8.17 pF  10 pF       11.6 ns      10.69 ns      +19.07 ns
sg13g2_IOPadTriOut16mA  8.25 pF  10 pF       3.2 ns       6.91 ns       +22.84 ns
sg13g2_IOPadTriOut30mA  8.35 pF  10 pF       3.5 ns       6.88 ns       +22.87 ns
======================  =======  ==========  ===========  ============  =========

The load is that at the pad pin (the constraints' load, the pad's own pin and
the wire), without the bond pad. The ``tdo`` clock-to-out counts from the
falling edge of ``tck``.

The 4 mA output pad misses 12 ns, and its tables end at 10 pF, below the
10.35 pF with the bond pad. The 16 mA pad leaves 4.3 ns of the 12 ns and its
tables reach 15 pF, so the link outputs use ``sg13g2_IOPadOut16mA``. The
30 mA pad would gain 0.17 ns for nearly twice the switching current. Every
three-state pad meets the ``tdo`` budget with its load inside its tables, so
``tdo`` uses the weakest, ``sg13g2_IOPadTriOut4mA``. Its slow edge at the
pad (11.6 ns) ends long before the tester samples, half a period later.

Hand-off views
==============

``make handoff`` writes the views of the final layout into
``build/flow/handoff``, reads each one back, and gathers the sign-off run's
reports beside them. The netlists and the timing views and parasitics come
from the same database that the sign-off command read, and the target fails
when the sign-off run's netlist differs from it. Every timing view is written
in an OpenROAD session of its own, with that corner's libraries and
parasitics alone loaded.

``make eco-handoff`` writes the same views of release 1.1 into
``build/eco/handoff``, from the 1.1 layout and the last whole sign-off run of
its level, and reads them back in the same way. Its 27 read-back checks
passed on the views of commit ``9b51a7f`` (run record *Release 1.1 ECO*).
The two releases have the same ports, pins, pad order and outline, so their
abstracts differ only in the metal of the core.

=========================  ==========  ========  =========================================
view                       corner      mode      left out
=========================  ==========  ========  =========================================
``dfe_chip.gds``           any         any       nothing: cells, pads, bond pads, seal ring
                                                 and fill
``dfe_chip.lef``           any         any       the inside, given as obstructions; signal
                                                 pins are the 70 um bond pad squares
``dfe_chip.v``             any         any       supply pins, supply pads, I/O fillers,
                                                 corners, fill and decap
``dfe_chip_power.v``       any         any       nothing: every instance with its supply
                                                 pins
``dfe_chip_lvs.v``         any         any       the cells without a signal pin, as in the
                                                 netlist that LVS compared with the GDS
``dfe_chip_CORNER.lib``    its own     func      the test modes, the board's drivers and
                                                 loads (the tables span them), and paths
                                                 that stay inside the chip
``dfe_chip_CORNER.spef``   its own     any       pad nets, which the bond pad's and the I/O
                                                 cell's own metal join, and the open outputs
                                                 of spare cells
``dfe_chip_MODE.sdc``      any         its own   nothing
=========================  ==========  ========  =========================================

=======  =====================  ===========================  ===================  ==============
corner   cells                  pads                         SRAMs                wires
=======  =====================  ===========================  ===================  ==============
slow     1.08 V, 125 C          1.08 V and 3.0 V, 125 C      1.08 V, 125 C        maximum RC
typ      1.20 V, 25 C           1.2 V and 3.3 V, 25 C        1.20 V, 25 C         typical RC
fast     1.32 V, -40 C          1.32 V and 3.6 V, -40 C      1.32 V, -55 C        minimum RC
=======  =====================  ===========================  ===================  ==============

The kit gives the SRAMs no view at -40 C, so the fast corner takes their
-55 C view, as sign-off does. The parasitics are the sign-off command's
extraction at each corner.

The timing views are characterized from the functional constraints without
their driving cells and loads, so the user's own drivers and loads apply. The
clock pins carry the insertion delay of the clock trees as clock-tree path
arcs, and the outputs are timed from the clock pins through the output pads' tables. The boundary register's captures of the link inputs appear as setup
arcs to ``tck``. The constraints bound them by a maximum delay inside the
chip, so a top that times across the asynchronous clocks sees them against
the common period of ``tck`` and ``clk_link`` and must treat them as the
interface document's captures at any phase.

Each view is read back before the target passes:

* the abstract and each corner's timing view in a placement and timing
  session of a wrapper, in which the block places, its size equals the die,
  every signal port of the netlist has a pin of the same direction in both
  views, and every port but the clocks is timed through the view;
* each corner's parasitics on the final netlist, in which every driver on a
  routed net is annotated (the pad nets and open spare outputs are counted
  apart), and none partly;
* the LVS netlist against the netlist that the sign-off run wrote from the
  same database, which must be equal.

``make handoff-bad`` runs the read-back on views with one fault each (a net
taken out of the parasitics, a pin renamed in the timing view, the abstract
10 um narrow), and the target against a sign-off run whose netlist differs,
and passes only when each fails. The target also copies the
sign-off run's timing reports of every mode and corner, with their worst
paths, and the drop maps of VDD and VSS, into ``reports/``, and writes
``summary.txt`` with the read-back results and the worst slacks, and
``MANIFEST`` with the sum of every file.

On the closure layout and its sign-off run (run record *Closure*), ``make
handoff`` passed every read-back at every corner. Through the slow timing
view, the worst link output (``lnk_tx_data[9]``) had 3.44 ns of slack at
10 pF, and ``tdo`` 19.2 ns.

On the layout of release 2.2 and the sign-off run of the ``make signoff`` of
commit ``44daf98`` on a clean checkout, ``make handoff`` in that checkout
after the run passed its 27 read-back checks (run record *Release 2.2*).
Through the slow timing view the worst link output (``lnk_tx_data[6]``) had
3.16 ns of slack at 10 pF, and ``tdo`` 19.0 ns; through the fast view 7.83
and 25.2 ns. The parasitics leave 1,127 open outputs and the 46 pad nets
unannotated, by design.

On the layout of release 2.1, rebuilt by the ``make signoff`` of commit
``e5e4d1d`` on a clean checkout, ``make handoff`` in that checkout read the
parasitics, timing reports and drop maps of that make's ``dfe_chip`` run,
whose checks had all passed before the run was stopped in its DRC (run
record *Release 2.1*), and passed its 27 read-back checks. Through the slow
timing view the worst link output (``lnk_tx_data[4]``) had 3.06 ns of slack
at 10 pF, and ``tdo`` 19.0 ns; through the fast view 7.87 and 25.2 ns.

On the layout of release 2.0 and the ``dfe_chip`` sign-off run of the
``make signoff`` of commit ``1620496`` on a clean checkout, ``make
handoff`` in that checkout after the run passed its 27 read-back checks
(run record *Power recovery*). Through the slow timing view the worst
link output (``lnk_tx_data[1]``) had 2.44 ns of slack at 10 pF, and ``tdo``
18.7 ns; through the fast view 7.62 and 25.1 ns. The parasitics leave 1,176
open spare outputs and the 46 pad nets unannotated, by design.
