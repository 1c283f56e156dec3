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
bonded, and the pinout document lists them by number. There is no power
sequencing requirement beyond the pad library's. Signal pads switch between
IOVSS and IOVDD at the pin.

The static drop on the core grid, fed at the supply pads, was 0.75% on VDD
(8.9 mV) and 0.67% on VSS (8.1 mV) in the sign-off run of the run record
*First full pass*. The drop map of each net is handed off with the views
(see Hand-off views).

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
CIR spacing. The chip is timed at the nominal periods, with more than 0.6 ns
of setup slack on every clock in every mode, which covers a period 0.5%
short.

``clk_core`` must run for the link side to leave reset. A board that starts
``clk_core`` late loses nothing but the words sent before it starts.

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

On the final netlist the run through the TAP read 1000 after 17 polls, and a
copy with one data bit stuck in every macro read 1f7f, every macro's own bit
(``make gate-mbist`` and ``make gate-mbist-every-fault`` at commit
``a4bf037``).

Output loads
============

Each link output drives a board load of 10 pF, and is valid within 12 ns of
the rising edge of ``clk_link`` at the pins. The worst clock-to-out was
7.32 ns (``lnk_tx_data[9]``) at the slow corner with extracted wires
(``make check-layout``, run record *First full pass*). The link outputs use
the kit's 30 mA output pads, whose timing tables reach 30 pF. Their Liberty
capacitance limit (2.6 pF at the slow corner) lies below the 10 pF board
load, so the outside pins are listed as macro pins in the sign-off
configuration with the board load as the reason.

``tdo`` uses the kit's 30 mA three-state pad, whose tables end at 10 pF. The
bond pad and the pad's own wiring add 0.35 pF, so the timing of ``tdo`` holds
for a board line of up to 9.6 pF. The sign-off configuration puts the link
outputs' 10 pF on ``tdo`` too, and that item is open.

Hand-off views
==============

``make handoff`` writes the views of the final layout into
``build/flow/handoff``, reads each one back, and gathers the sign-off run's
reports beside them. The netlists and the timing views and parasitics come
from the same database that the sign-off command read, and the target fails
when the sign-off run's netlist differs from it. Every timing view is written
in an OpenROAD session of its own, with that corner's libraries and
parasitics alone loaded.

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
arcs, and the outputs are timed from the clock pins through tables of 2 to
30 pF. The boundary register's captures of the link inputs appear as setup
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

At commit ``83566a7``, on the layout and sign-off run of the run record
*First full pass* with the mended fill, ``make handoff`` passed every
read-back at every corner. Through the slow timing view, the worst link
output (``lnk_tx_data[9]``) arrived 7.41 ns after the clock at 10 pF, with
3.92 ns of slack, against 7.32 ns on the extracted layout.
