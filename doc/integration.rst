=================
Integration notes
=================

The chip is a complete die with its pad ring. These notes give what a board
or a chip integrator must provide, beyond the pins and packets of the
interface document.

Supplies
========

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

Clocks
======

``clk_core`` (118.38 MHz, eleven times the symbol rate), ``clk_link``
(43.05 MHz, four times the symbol rate) and ``tck`` (10 MHz at most) are
asynchronous to each other. The link is system-synchronous, so the board must
deliver ``clk_link`` to the chip and to the demodulator with the skew that
the link budget allows: inputs valid within 10 ns of the clock at the pins
and held 2 ns, outputs valid within 12 ns into 10 pF.

``clk_core`` must run for the link side to leave reset. A board that starts
``clk_core`` late loses nothing but the words sent before it starts.

Reset and JTAG
==============

``rst_n`` may be asserted at any time and needs no clock to take effect. It
is released in the core domain first and then in the link domain. ``trst_n``
resets the TAP alone. The pads have no pull resistors, so the board must hold
``trst_n`` low whenever JTAG is not in use, including at power-up, or the TAP
may wake in any state. ``tdo`` is three-state and may share a line with other
devices' TDO.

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
