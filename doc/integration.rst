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

The link outputs use the kit's 30 mA output pads, whose timing tables reach
30 pF. Their Liberty capacitance limit (2.6 pF at the slow corner) lies below
the 10 pF board load, so the outside pins are listed as macro pins in the
sign-off configuration with the board load as the reason.

``tdo`` uses the kit's 30 mA three-state pad, whose tables end at 10 pF. The
bond pad and the pad's own wiring add 0.35 pF, so the timing of ``tdo`` holds
for a board line of up to 9.6 pF. The sign-off configuration puts the link
outputs' 10 pF on ``tdo`` too, and that item is open.
