=====================
dfe_chip interface
=====================

This document gives everything that is seen at the pins and through the TAP,
fully enough to verify the chip from. The solver's arithmetic and phases are
in the specification.

Pins
====

=================  =====  ======  ==========  =====================================
pin                dir    width   clock       function
=================  =====  ======  ==========  =====================================
clk_core           in     1                   core clock, 118.38 MHz
clk_link           in     1                   link clock, 43.05 MHz
rst_n              in     1       async       chip reset, active low
lnk_rx_data        in     16      clk_link    receive data; scan inputs in scan mode
lnk_rx_valid       in     1       clk_link    receive word valid
lnk_rx_sop         in     1       clk_link    first word of a packet; ``scan_en`` in scan mode
lnk_rx_eop         in     1       clk_link    last word of a packet
lnk_tx_data        out    16      clk_link    coefficient data; scan outputs in scan mode
lnk_tx_valid       out    1       clk_link    coefficient word valid
lnk_tx_sop         out    1       clk_link    first word of a coefficient packet
lnk_tx_eop         out    1       clk_link    last word of a coefficient packet
tck                in     1                   test clock, 10 MHz at most
tms                in     1       tck         test mode select
tdi                in     1       tck         test data in
tdo                out    1       tck         test data out, three-state
trst_n             in     1       async       test reset, active low
=================  =====  ======  ==========  =====================================

The pads have no pull resistors. The board must hold ``trst_n`` low whenever
JTAG is idle, including at power-up, and must drive every input.

Link timing
-----------

Both link directions are system-synchronous to ``clk_link`` at the pads.
Inputs arrive at most 10 ns after the rising edge of ``clk_link`` at the pins
and are held at least 2 ns after it. Outputs are valid at most 12 ns after
the rising edge at the pins into a 10 pF load, which leaves the board's 11.2 ns
of external delay.

Receive packets
===============

A word is taken on a rising ``clk_link`` edge with ``lnk_rx_valid`` high.
``lnk_rx_sop`` marks the first word of a packet and ``lnk_rx_eop`` the last.
Cycles with ``lnk_rx_valid`` low may fall anywhere inside a packet. Words
taken outside a packet are ignored.

The first word is the header, whose bits 15 to 12 give the type. Bits 11 to
0 are ignored.

=====  ==============  ========================================================
type   packet          words after the header
=====  ==============  ========================================================
1      CIR             noise variance, then taps h[0] to h[N-1], 1 <= N <= 512
2      configuration   Nf, Nb, d, load (exactly four)
=====  ==============  ========================================================

Taps are signed with 15 fractional bits, the noise variance is unsigned with
16 fractional bits, and the load is unsigned with 5 fractional bits. Taps
past h[N-1] are zero. In a configuration packet each word's whole 16-bit
value, read as unsigned, must lie in the field's legal range, as the
specification's section Legal ranges gives it. A CIR whose energy is 1.0 or
more can saturate its solve, which then sends no packet.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - case
     - outcome
   * - configuration with a field out of range, such as a load above 32 (1.0)
     - rejected whole with ``cfg_reject``; the previous configuration stays in force
   * - unknown type, a one-word packet, or a packet of the wrong length (a CIR under 3 or over 514 words, a configuration other than 5 words)
     - ignored with ``format_error`` alone, and a configuration's fields are not checked; a bad CIR arms no deadline and gets no coefficient packet
   * - ``lnk_rx_sop`` while a packet is open
     - the open packet is abandoned with ``format_error`` and the new one starts
   * - CIR ending less than 12,032 link clocks after the end of the last accepted CIR
     - dropped whole with ``cir_drop``; no coefficient packet
   * - CIR that finds both CIR buffers busy
     - dropped whole with ``cir_drop``; no coefficient packet
   * - configuration packet during a solve
     - applies to the next CIR whose last word comes after the configuration's last word
   * - accepted CIR whose solve saturates (``overflow``)
     - no coefficient packet, as in the coefficient packets' table

Coefficient packets
===================

For every accepted CIR the chip sends one coefficient packet of Nf + Nb words,
w[0] to w[Nf-1] and then b[1] to b[Nb], using the Nf, Nb and d that were in
force at the CIR's last word. Words leave on consecutive ``clk_link`` edges,
with ``lnk_tx_sop`` on the first and ``lnk_tx_eop`` on the last.
``lnk_tx_data``, ``lnk_tx_sop`` and ``lnk_tx_eop`` are zero while
``lnk_tx_valid`` is low. Coefficients are signed
with 14 fractional bits.

If the rising edge n of ``clk_link`` samples ``lnk_rx_eop`` and
``lnk_rx_valid`` high on an accepted CIR, edge n + 13,312 is its deadline. Two
deadlines can be pending at once, since an accepted CIR may end as little as
12,032 link clocks after the one before.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - solve at its deadline
     - what the pins show
   * - ended without ``overflow``
     - the deadline edge launches the first word of the packet
   * - ended with ``overflow``
     - no packet; ``lnk_tx_valid`` stays low through the deadline and the demodulator keeps its taps, as for a dropped CIR; ``overflow`` is set; the next CIR's packet is not affected
   * - not ended (cannot happen at the legal spacing)
     - no packet; ``late`` is set, and the coefficients of that solve are discarded when they are ready

The drain of one packet and the writes of the next solve share the
coefficient buffer. The drain reads a packet 36 words ahead of the pins, and
the next solve writes word a only after the drain has read word a, so the
packet on the pins is always the one solve's. While the packet is on the
pins, the next solve is also held back whenever the drain falls behind, so
the packet's words leave on consecutive edges for every Nf, Nb and CIR
spacing, with both clocks anywhere in the range of the integration notes.
The cycles of such a hold are counted in the PERF register.

Resets and modes at the pins
============================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - event
     - what the pins show
   * - ``rst_n`` low
     - the link outputs fall to zero at once, without a clock; pending deadlines are lost; the TAP is unaffected
   * - ``rst_n`` high
     - the link side is released after the core side; words up to the next ``lnk_rx_sop`` are ignored. With ``clk_core`` running, a packet whose first word is sampled at the fourth rising ``clk_link`` edge after ``rst_n`` rises, or later, is taken. One whose first word is sampled at the third edge is taken whole or ignored whole, and earlier ones are ignored
   * - ``clk_core`` stopped after reset
     - the link side stays in reset, so no word is taken
   * - ``trst_n`` low
     - TAP reset, instruction BYPASS; traffic continues
   * - MBIST entered
     - pending deadlines are cancelled and ``lnk_tx_valid`` stays low; packets are ignored until BIST ends. BIST ends at the Update-IR or ``trst_n`` that leaves MBIST, or at the end of the test if MBIST was left while it ran. A packet whose first word is sampled at the fifth rising ``clk_link`` edge after that point, or later, is taken, and one that starts earlier is taken whole or ignored whole

Test access port
================

The TAP follows IEEE 1149.1. The instruction register is four bits wide and
captures 0001. ``tdo`` is driven only in Shift-IR and Shift-DR and changes on
the falling edge of ``tck``. Instruction codes and data registers are listed
in the specification, section Test access.

Captures around a reset
-----------------------

STATUS, PERF and MBIST are copied into the ``tck`` domain, and a capture
normally reads a value at most 8 ``tck`` cycles old. While ``rst_n`` holds
the core in reset, they capture 0. Edges below are rising edges of ``tck``
at the Capture-DR state, counted from the change of ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - capture
     - value read
   * - edges 1 to 4 after ``rst_n`` falls
     - 0, or the last value from before the reset
   * - edge 5 after ``rst_n`` falls and later, ``rst_n`` still low
     - 0
   * - edges 1 to 10 after ``rst_n`` rises
     - 0
   * - edges 11 and 12 after ``rst_n`` rises
     - 0, or a value from after the reset
   * - edge 13 after ``rst_n`` rises and later
     - a value at most 8 ``tck`` cycles old
   * - edges after ``trst_n`` rises
     - as after ``rst_n`` rises

A capture never reads a mixture of values from before and after a reset.
This holds for an ``rst_n`` low for at least two ``tck`` periods. A shorter
pulse may pass unseen by the TAP, and a capture in the 8 ``tck`` cycles
after it can then read such a mixture.

Memory BIST captures
--------------------

An MBIST capture reads the result register of the specification, section
Test access, at most 8 ``tck`` cycles old. Times below are counted from the
Update-IR that loads MBIST, with ``clk_core`` at its period and no fault in
any macro. The test starts, with the clear of the result, between the 9th and
the 43rd rising edge of ``clk_core`` after the Update-IR. The later edges
apply when the entry aborts a solve, because the solver counts as idle only
once the lanes' 31-cycle clock tail has run out. A test then ends 43.4 to
43.7 us after its entry.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - sequence
     - captures read
   * - MBIST loaded and held
     - 0 until the test ends, then 1000 (hex) while MBIST is held
   * - MBIST left and loaded again while the test runs
     - 0, or 1000 if the copy falls in the four core cycles between the tests,
       until a second test ends, 43.3 us after the first one's end, then 1000
   * - MBIST left while the test runs, not loaded again before its end
     - after a later entry, 0 until that entry's own test ends
   * - MBIST left and loaded again after the test has ended
     - 0 until the new test ends, then 1000
   * - MBIST left and loaded again before the test starts, a few core cycles
       after the entry (possible only with ``clk_core`` slow or stopped)
     - as for MBIST loaded and held: one test

Release 1.0 reads 1000 from the end of the first test in the second row, and
runs no second test.

Boundary register
-----------------

The boundary register has 41 cells. Bit 0 is next to ``tdo`` and bit 40 next
to ``tdi``. Input cells capture the pin. Output cells capture the core's
value and, in EXTEST, drive the pad from their update latch. The cells on the
two clock pins are observe-only.

=======  ===================  ==========
bits     pin                  cell
=======  ===================  ==========
0-15     lnk_rx_data[0..15]   input
16       lnk_rx_valid         input
17       lnk_rx_sop           input
18       lnk_rx_eop           input
19       rst_n                input
20       clk_core             observe
21       clk_link             observe
22-37    lnk_tx_data[0..15]   output
38       lnk_tx_valid         output
39       lnk_tx_sop           output
40       lnk_tx_eop           output
=======  ===================  ==========

Pad order
=========

The die carries 68 pads, 23 on the west edge, 25 on the east, 16 on the
north and 4 on the south, spread evenly along each edge with I/O fillers
between them. The west and east rows are listed from south to north, the
north and south rows from west to east. The layout flow places the pads in
this order.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - edge
     - pads in order
   * - west
     - lnk_rx_data[0] to lnk_rx_data[3], IOVDD, IOVSS, lnk_rx_data[4] to
       lnk_rx_data[7], VDD, VSS, lnk_rx_data[8] to lnk_rx_data[15],
       lnk_rx_eop, lnk_rx_sop, lnk_rx_valid
   * - east
     - lnk_tx_data[0] to lnk_tx_data[4], IOVDD, IOVSS, lnk_tx_data[5] to
       lnk_tx_data[8], VDD, VSS, lnk_tx_data[9] to lnk_tx_data[13], IOVDD,
       IOVSS, lnk_tx_data[14], lnk_tx_data[15], lnk_tx_eop, lnk_tx_sop,
       lnk_tx_valid
   * - north
     - IOVDD, IOVSS, trst_n, tck, tms, tdi, tdo, VDD, VSS, clk_core,
       clk_link, rst_n, IOVDD, IOVSS, IOVDD, IOVSS
   * - south
     - VDD, VSS, VDD, VSS
