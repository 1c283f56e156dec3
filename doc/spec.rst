===============================
arete-dfe solver specification
===============================

The chip computes the feedforward and feedback taps of an ATSC 8-VSB MMSE
decision-feedback equalizer from a channel impulse response (CIR) and a noise
variance. The demodulator sends CIR and configuration packets over a 16-bit
link at 43.05 MHz. The solver runs on a 118.38 MHz core clock and returns the
coefficients over a second 16-bit link exactly 13,312 link clocks after the
last CIR word. The chip is built in IHP SG13G2 as one flat block,
``dfe_chip``, with its pad ring.

Problem solved
==============

Let ``h[k]``, k = 0 to 511, be the CIR (taps past the packet's end are zero,
and ``h[k]`` is zero for k < 0 or k > 511). Let Nf be the feedforward length,
Nb the feedback length and d the decision delay. The feedforward input vector
at time n is ``y = H x + v``, where ``H[i][k] = h[k - i]`` for row i = 0 to
Nf - 1. The feedback filter cancels the symbols k = d + 1 to d + Nb, the set
C. The feedforward taps w solve

.. math::

   R w = p, \qquad R[i][j] = \sum_{k \notin C} h[k-i]\,h[k-j] + \delta\,[i = j],
   \qquad p[i] = h[d - i]

with the diagonal load ``delta = noise * load`` (formats below). The feedback
taps are the post-cursor samples of the combined response,

.. math::

   b[m] = \sum_{i=0}^{N_f-1} w[i]\,h[d + m - i], \qquad m = 1 \ldots N_b .

Legal ranges
------------

================  ==========  ==========================================
field             range       note
================  ==========  ==========================================
Nf                1 to 64
Nb                0 to 448
d                 0 to Nf+62  the cursor lies in the first 64 taps
load              0 to 32     unsigned, 5 fractional bits (32 is 1.0)
CIR length        1 to 512    taps in one CIR packet
================  ==========  ==========================================

A configuration packet with a field outside its range is rejected whole. The
decision delay is checked against the Nf of the same packet. The
previous configuration stays in force and the status bit ``cfg_reject`` is
set. After reset the configuration is Nf = 64, Nb = 448, d = 63, load = 32.

The load is held to 1.0 because the noise variance is below 1.0 by its
format, so ``delta`` stays below 1.0 and never saturates. A diagonal element
of R is at most the CIR energy ``sum of h[k]^2`` plus ``delta``, and any
other element at most the energy, so no stored element of R can reach 2.0
while the energy is below 1.0. The demodulator must scale its CIR to keep
it there. A solve that still saturates (a larger energy, or taps w of 2.0 or
more for a weak CIR with little loading) sends no coefficient packet, as
the section Substitution and outputs gives.

Algorithm
=========

The solver has four phases: correlation build, Cholesky factorization of
the bordered matrix, back substitution and feedback convolution. Every phase
runs on the lanes, the reduction tree and the pivot unit. Column j of the
matrix is owned by lane ``j mod LANES``. Each lane keeps the lower triangle
of its columns in its own bank, first as R and then, in place, as the
Cholesky factor L. Below the lower triangle each column holds one more row,
first ``p[j]`` and then ``y[j]``, so the matrix factorized is R bordered
below by ``p^T``.

Correlation build
-----------------

The build uses the shift recurrence of the masked correlation. With
``a[n] = h[d - n]`` and ``b'[n] = h[d + Nb - n]``,

.. math::

   R[i+1][j+1] = R[i][j] + b'[i]\,b'[j] - a[i]\,a[j],

so that for any step S,

.. math::

   R[i][j] = R[i-S][j-S] + \sum_{s=0}^{S-1}
   \left( b'[i-S+s]\,b'[j-S+s] - a[i-S+s]\,a[j-S+s] \right).

1. **Pairs.** The CIR buffer streams the 64 pairs ``{a[n], b'[n]}``,
   n = 0 to 63, and every lane stores them in its bank.
2. **First column.** ``R[g][0]``, g = 0 to 63, is the masked lag correlation
   ``sum over k in [0, 511] \ C of h[k] h[k-g]``. The CIR buffer streams
   ``h[k]`` once per pass into a 64-tap lag line, and lane l takes the lag
   line's tap g = LANES*p + l in pass p. A tap that holds no word of the
   current pass yet reads as zero. Each pass ends by sending the
   lanes' sums one by one through the reduction tree and the pivot unit,
   which adds the diagonal load to ``R[0][0]`` and broadcasts each value to
   every lane.
3. **First owned column.** Lane l forms column l from column 0 with S = l.
4. **Later columns.** Lane l forms column j + LANES from its own column j
   with S = LANES.

Every product of the build is exact, and sums are held in the 40-bit
accumulator, so R is exact unless a stored element saturates.

Cholesky factorization
----------------------

The factorization is left-looking, ``R = L L^T``, and runs over the rows
i = j to Nf - 1 of column j and then over the row of p. For each row every
lane forms ``sum over owned k < j of L[i][k] L[j][k]``, one owned column a
cycle, and the owner of column j starts its sum from ``R[i][j]``. The
reduction tree then gives ``s[i] = R[i][j] - sum over k < j of L[i][k] L[j][k]``.
A lane reads ``L[j][k]`` from its bank in the diagonal row and keeps it in a
register for the later rows of the column, so a row of column j takes
``floor(j / LANES) + 2`` cycles.

The pivot unit turns the diagonal sum ``s[j]`` into the reciprocal
``r[j] = 1 / sqrt(s[j])`` and returns ``L[i][j] = s[i] r[j]`` for the later
rows to the owner of column j. The diagonal word of column j holds ``r[j]``
in place of ``L[j][j]``, which no later step reads. The row of p gives
``y[j] = (p[j] - sum over k < j of L[j][k] y[k]) r[j]``, which is forward
substitution of ``L y = p``, so y is the last row of the bordered factor and
no separate forward pass is run.

Back substitution
-----------------

Back substitution solves ``L^T w = y`` for j from Nf - 1 down to 0:
``w[j] = (y[j] - sum over i > j of L[i][j] w[i]) r[j]``. The owner of column
j alone does the work. It sends ``r[j]`` from the diagonal word to the pivot
unit, starts its sum from ``y[j]`` and reads two bank words a term,
``L[i][j]`` and ``w[i]``. The pivot unit scales the sum by ``r[j]`` and
broadcasts ``w[j]`` to every lane, which stores it in its bank.

Feedback convolution
--------------------

Lane l computes ``b[m]`` for m = LANES*q + l + 1 in group q. The CIR buffer
streams the CIR into the lag line, and lane l takes the tap that gives it
``h[d + m - i]`` while it reads ``w[i]`` from its bank. The group's sums
leave through the reduction tree and the pivot unit one lane a cycle.

Fixed-point formats
===================

============================  ======  =======================================
quantity                      bits    format
============================  ======  =======================================
CIR tap ``h``                 16      signed, 15 fractional bits
noise variance                16      unsigned, 16 fractional bits
load                          8       unsigned, 5 fractional bits
diagonal load ``delta``       32      signed, 30 fractional bits, below
                                      2^30 by the legal ranges
R, stored                     32      signed, 30 fractional bits, saturated
accumulator, tree sum         40      signed, 30 fractional bits, wraps
L, stored                     32      signed, 30 fractional bits, of which
                                      the top 18 bits are used (16
                                      fractional), rounded to nearest
multiplier operands           18      signed, 16 fractional bits
reciprocal ``r``              22      18-bit unsigned mantissa ``ry``
                                      (17 fractional bits) and a 4-bit
                                      exponent ``e``, ``r = ry 2^(e-17)``
y, w                          18      signed, 16 fractional bits
coefficients out (w and b)    16      signed, 14 fractional bits, rounded
                                      to nearest and saturated
============================  ======  =======================================

Values below are integers in the formats of the table. ``sat_n(x)`` clamps
x to the n-bit signed range, ``floor`` rounds toward minus infinity, and
every sum is taken modulo 2^40.

Products
--------

Every product is formed by the 18x18 multiplier from two operands with 16
fractional bits. A CIR tap enters as ``2 h``. The product is shifted right by
2 with floor and added to or subtracted from the accumulator, so one term is
``floor(A B / 4)`` in Q30. Build products are exact.

Correlation build
-----------------

``delta = noise load 2^9``, which is below 2^30. It is added to ``R[0][0]``
alone, and the recurrence carries it along the diagonal. The first column is
``R[g][0] = sat_32(sum over k in [0, 511] \ C of h[k] h[k-g] + delta [g = 0])``.
Lane l forms ``R[i][l]`` from ``R[i-l][0]`` with S = l, and column j from
column j - LANES with S = LANES, and each element is saturated to 32 bits
when it is stored. Each column also holds the row of the right-hand side,
``R[p][j] = a[j] 2^15``, so that the factorization of the bordered matrix
gives y as its last row.

Factorization and pivot
-----------------------

For column j and each row i (i = j to Nf - 1, then the row of p),
``s[i] = R[i][j] - sum over k < j of floor(L[i][k] L[j][k] / 4)``.

The diagonal is clamped: ``x = 2^14`` if ``s[j] <= 2^14`` (``pivot_floor``),
``x = 2^31 - 1`` if ``s[j] > 2^31 - 1`` (``overflow``), else ``x = s[j]``.
The reciprocal square root of x is:

1. ``e`` is the least integer, 0 to 8, with ``x 4^e >= 2^29``, and
   ``xn = x 4^e``.
2. ``y0 = T[floor(xn / 2^22)]``, with, for n = 128 to 511,
   ``T[n] = floor((floor(2^39 / (isqrt(n 2^40) + isqrt((n+1) 2^40))) + 1) / 2)``,
   which is ``2 / (sqrt(a) + sqrt(b))`` in Q13 over the interval
   [a, b) of the normalized input.
3. ``ysq = floor(y0^2 / 16)``, ``t = floor(floor(xn / 2^9) ysq / 2^21)``,
   ``u = 3 2^22 - t``.
4. ``ry = floor((y0 u + 2^18) / 2^19)``.

Over the whole input range the relative error of ``r`` is below 2^-16.9.

Scaling gives ``L[i][j] = sat_18(floor((sat_32(s[i]) ry + 2^(30-e)) / 2^(31-e)))``,
and the same for y. The diagonal word of column j holds ``{e, ry}`` in
place of ``L[j][j]``, which no later step reads.

Substitution and outputs
------------------------

Back substitution takes ``t = y[j] 2^14 - sum over i > j of floor(L[i][j] w[i] / 4)``
and scales it with ``r[j]`` as above to give ``w[j]``. The feedback sums are
``b[m] = sum over i of floor(2 w[i] h[d + m - i] / 4)``. The coefficients
are ``sat_16(floor((w[j] + 2) / 4))`` and ``sat_16(floor((b[m] + 2^15) / 2^16))``.

A diagonal clamped to the floor sets ``pivot_floor``. The saturation of a
stored R element, of a pivot input to 32 bits, of L, y or w to 18 bits, or
of an output coefficient sets ``overflow``. Both are reported once at the
end of the solve. A solve that sets ``overflow`` sends no coefficient packet,
so that no saturated coefficient reaches the demodulator. Its deadline
leaves ``lnk_tx_valid`` low, as for a dropped CIR, and the demodulator keeps
its taps. The packet of the next CIR is not affected.

Accuracy
========

The reference model solves each test case in this fixed point and in double
precision from the same taps, and reports the largest difference of the
coefficients in output LSBs (2^-14). The target is 16 LSBs for CIRs with
noise loading. Most of the error comes from storing L with 16 fractional
bits. The figures below are from ``python3 model/dfe_model.py --accuracy``
at commit 55ba7ab.

==============  ===  ===  ===  ====  ======  ========  ============
case            Nf   Nb   d    load  noise   status    error (LSB)
==============  ===  ===  ===  ====  ======  ========  ============
full_d0         64   448  0    32    0x028f  0         1.5
full_d63        64   448  63   32    0x028f  0         8.5
full_d126       64   448  126  32    0x028f  0         0.6
nf2_nb448_a     2    448  1    32    0x028f  0         1.4
nf2_nb448_b     2    448  0    32    0x028f  0         0.6
cfg_a           32   200  20   32    0x028f  0         1.0
cfg_b           48   64   90   32    0x028f  0         0.6
short_cir       16   24   10   32    0x028f  0         2.5
zero_cir        64   448  63   0     0       floor     0
near_singular   64   16   70   0     0       0         66.6
load_reject     1    0    0    32    0xffff  0         0.3
load_max        64   448  63   32    0xffff  0         0.6
two_path        16   24   5    32    0x028f  overflow  no packet
==============  ===  ===  ===  ====  ======  ========  ============

The largest error of the noise-loaded cases is 8.5 LSBs. ``near_singular``
has neither noise nor load, and its error follows from the condition of R.
``load_reject`` is h[0] = 0.5 alone, solved under load 32 after a packet
with load 255 has been rejected. ``load_max`` is a CIR of energy 0.999 at the
largest noise and load, and the largest element of its R is 1.96.
``two_path`` has two taps of 32767, whose ``R[0][0]`` saturates.

The same run solves ``load_max``'s CIR at noise 0xffff for every load from
1 to 32, and the largest error is 4.4 LSBs (load 1), with no saturation. At
lighter loading the error grows as R becomes worse conditioned. With noise
0x1000 the same CIR gives 62.9 LSBs at load 1, 32.5 at load 2 and 13.3 at
load 4, so the target is met only where ``delta`` is large enough for the
CIR.

Solve cycle count
=================

A solve runs its phases back to back on a fixed schedule, so its length
depends on Nf, Nb and LANES only. With ``P = ceil(Nf / LANES)``,
``G = ceil(Nb / LANES)``, ``T`` the tree depth ``ceil(log2 LANES)`` and
``n = Nf - 1 - j``:

=====================  ============================================================
phase                  core cycles
=====================  ============================================================
build                  128 (pairs) + 512 P + LANES + T + 24, then
                       ``sum over q < P of (Nf - q LANES + 1)(2 LANES + 2)`` + 8
factorization          ``sum over j of ((Nf - j + 1)(floor(j / LANES) + 2) + T + 21)``
back substitution      ``2 + sum over j < Nf - 1 of max(2 n + 3, T + 24)``
feedback, Nb > 0       ``T + 27 + G (Nf + LANES - 1) + ((Nb - 1) mod LANES) + 1 + T + 26``
end, Nb = 0            ``T + 25``
=====================  ============================================================

The count runs from the cycle after ``cir_end`` to the write of the last
coefficient (``solve_cycles``), and to the end of the build
(``build_cycles``). ``model/dfe_model.py --cycles`` evaluates it for every Nf
from 1 to 64 and Nb from 0 to 448:

======  =========  ===========  ========  ======  ==========
LANES   build      factor       back      feed    worst
======  =========  ===========  ========  ======  ==========
7       10,650     11,470       4,355     4,546   31,021
8       9,595      10,640       4,355     4,043   28,633
9       9,629      10,060       4,367     3,668   27,724
======  =========  ===========  ========  ======  ==========

The worst case is Nf = 64 and Nb = 448 (Nb = 441 to 448 differ by the last
group only). Every lane count from seven to nine meets the budget. The
first synthesis of the whole chip gave 82,134 cells at eight
lanes, against a plan of about 31,000, and seven lanes, the fewest, came
nearest the plan, so the solver is built with seven lanes. They leave 1,867 cycles
to the budget of 32,888, the minimum CIR spacing less 200 cycles of
handshakes. The unit
testbench measured exactly these counts for every test case at 7, 8 and 9
lanes. A solve is longer only when the drain of the previous packet holds
back a coefficient write, as the section Coefficient drain describes.

The diagonal recursion takes 22 core cycles at seven or eight lanes (23 at nine),
from the bank read of the last term of a diagonal sum to the reciprocal in
the lanes' input registers: 6 in the lane (read, operand register,
multiplier stages and accumulator), 1 + T in the tree, 11 in the pivot unit
and 1 at the lane. The factorization's gap of ``T + 21`` cycles between
columns follows from it. An assertion in the lanes measures the recursion on
every column of every factorization, and fails when it exceeds 24 cycles or
when a column goes unmeasured.

Throughput and latency
======================

A solve takes a fixed number of core cycles for a given Nf and Nb,
independent of d and of the CIR's values, unless the drain of the previous
packet holds it back (see Coefficient drain). The reference model reports the
cycle count for every legal configuration, and the largest must be below
the minimum CIR spacing below, in core cycles, less the handshake time.

The first coefficient word leaves exactly 13,312 link clocks after the CIR's
last word. Precisely: if the link clock rising edge n samples
``lnk_rx_eop`` high with ``lnk_rx_valid`` high at the pins, then
``lnk_tx_valid`` and ``lnk_tx_sop`` are first high after edge n + 13,312,
launched by that edge.

CIR spacing and drops
=====================

The minimum spacing between the ends of two accepted CIR packets is 12,032
link clocks (33,088 core cycles). A solve takes fewer core cycles than
that, so every accepted CIR finds a free CIR buffer and the lanes free, and
any number of CIRs in a row at that spacing meet their deadlines. A CIR
packet whose end comes closer than 12,032 link clocks after the end of the
last accepted CIR is dropped whole and ``cir_drop`` is set. So is a CIR that
finds both CIR buffers busy, which cannot happen at the legal spacing but is
defined for safety. The first CIR after reset or after memory BIST is always
accepted. The spacing counts from the last CIR that passed this rule, even
if the solver later dropped it for busy buffers.

A deadline sends a packet only if that packet has reached the transmitter. A
deadline that finds nothing sets ``late``, and the next packet to reach the
transmitter, which is the late one, is discarded.

Each accepted CIR carries the configuration in force when its last word
arrives, in stream order: a configuration packet that ends before the CIR's
last word applies to that CIR, one that ends after it applies to the next.
The configuration stays with the CIR's buffer until its solve ends, and the
solve passes its own Nf and Nb to the transmitter.

Coefficient drain
=================

A finished solve leaves its packet in the coefficient buffer, which drains
it ahead of the deadline into the transmit FIFO (32 words) through a queue of
four words. Before the deadline the drain reads a packet until both are
full, so it has read exactly 36 words of it when the first word leaves, and
afterwards it reads one more word for each word that the link takes. The
next solve writes into the same buffer while the drain reads it, and it
writes word a only after the drain has read word a. The buffer has a single
port, and a coefficient write takes the cycle from a read.

The packet of a solve that set ``overflow`` is not read. The buffer passes a
one-word marker in its place, which the transmitter takes at the deadline
without sending, and the next solve can write at once. A CIR dropped for
busy buffers leaves the same marker.

Once the packet is on the pins, the link takes one word every 2.75 core
cycles (43.05 M words/s). A feedback group of Nf + LANES - 1 cycles writes
LANES words, so at Nf = 1 the drain gets no read cycle at all, and at small
Nf it reads fewer words than the link takes. The coefficient buffer
therefore counts the words ahead of the pins as the core sees them: the
FIFO's fill from the core's copy of its read pointer, the queue and the
reads in flight. While a packet is being drained, the buffer holds the
solver at its next feedback dump once that count falls below ``HOLD_ON``,
and lets it go on once the count is back at ``HOLD_OFF``.

The threshold covers the worst case, Nf = 1, where the writes leave no read
cycle. The count falls by at most one word a core cycle, and the hold is a
register, so a dump may still start in the cycle in which the count first
reads ``HOLD_ON - 1``. The dumps already started write for the dump latency
of ``T + 23`` cycles and their own LANES cycles, and no word is read
meanwhile. The first word read after them is in the FIFO 5 cycles later
(read, memory, pipeline, queue and FIFO write) and can leave the pins at the
fourth ``clk_link`` edge after that (two synchronizer stages, the empty flag
and the output register). The core's copy of the read pointer is at most
two core cycles old and so misses at most one word that the link has taken.
With B = T + 23 + LANES + 5 blocked core cycles and the link taking a word
every R core cycles, the packet stays continuous if

.. math::

   \mathrm{HOLD\_ON} \ge \lceil B / R \rceil + 6 .

The ratio R is smallest with ``clk_core`` at the slow edge of its range and
``clk_link`` at the fast edge of its own, which the integration notes give
as 0.5% each: R = (23.228 / 8.447) x 0.995 / 1.005 = 2.7225. The buffer takes
R as 2.722. It adds four words
of margin to the bound and releases the hold six words above it:

======  =====  ===========  ==========  ===========  ==========
LANES   B      bound        HOLD_ON     HOLD_OFF     margin
======  =====  ===========  ==========  ===========  ==========
7       38     20 words     24          30           4 words
8       39     21 words     25          31           4 words
9       41     22 words     26          32           4 words
======  =====  ===========  ==========  ===========  ==========

The margin of four words is four link clocks, about 11 core cycles, beyond
the worst phase of both clocks. ``HOLD_OFF`` must not exceed the 36 words
that the FIFO and the queue hold. With a FIFO of 16 words the count reaches
20 at most, below the bound at nine lanes and with no room to release the
hold above it, so the FIFO holds 32 words. ``model/dfe_model.py --drain``
evaluates the table. On copies of the RTL of commit ``194f59c`` with the
threshold lowered, the chip bench's ``nf2`` run still passed with it two
words below the bound and broke a packet with it four words below at 7 lanes
and six words below at 9.

The hold costs the solve at least the cycles that the drain needs. With
Nf = 1 and Nb = 448 behind a 512-word packet, the 448 write cycles of the
feedback phase grow by h cycles with (448 + h) / 2.75 <= h, so h >= 256.
Each restart after a hold adds to this.

A solve waits for the drain only in three places: before its back
substitution, until the drain has read word Nf - 1, and at each feedback
dump, until the drain has read the last word of the group and while the
hold is raised. These cycles are ``hold_cycles``. A solve that no packet
ahead of it holds back has ``hold_cycles`` = 0. Behind a packet whose first
word leaves the pins at link edge P, the dump of the last group waits until
the drain has read the solve's last word a = min(Nf + Nb, packet length) - 1,
which is no earlier than link edge P + a - 36, and the solve then ends
``((Nb - 1) mod LANES) + 1 + T + 26`` cycles later. This gives the lower
bound of ``hold_cycles``.

A write is held only until the previous packet has been read, which is
before its last word leaves the pins 13,312 + 512 link clocks after its CIR,
or at most 1,792 link clocks (4,928 core cycles) after the next CIR at the
minimum spacing. A solve is held only in its back substitution and feedback
phases, so ``hold_cycles`` is at most 4,928 cycles less its build and
factorization, 4,186 at Nf = 1, and one that is held at all ends within
4,928 + 4,355 + 4,546 = 13,829 core cycles, the longest of those two phases
added. That is far inside the budget of 32,888. The longest solve (Nf = 64,
Nb = 448) writes its first coefficient more than 22,000 cycles after its
start and is never held, so it keeps its margin of 1,867 cycles.

Clocks and resets
=================

==========  ==========  ===========
clock       period      source
==========  ==========  ===========
clk_core    8.447 ns    north pad
clk_link    23.228 ns   north pad
tck         100 ns      north pad
==========  ==========  ===========

``rst_n`` is asserted asynchronously and released through a two-flop reset
synchronizer in each of the core and link domains. The link domain is
released only after the core domain has left reset. After its reset ends,
the receiver discards words up to the next start of packet. No port accepts
a word while the logic behind it is in reset, and the transmitter holds
``lnk_tx_valid`` low in reset. While the core is in reset, a TAP capture of
STATUS, PERF or MBIST reads 0, the reset value of each (see Test access).
``trst_n`` resets the TAP alone; ``rst_n`` never touches the TAP or the
boundary register.

========================  ===========================================================
reset                     effect
========================  ===========================================================
``rst_n`` alone           solver, buffers, FIFOs, configuration, status, PERF
                          and MBIST result cleared; pending deadlines
                          cancelled; TAP unaffected, its STATUS, PERF and
                          MBIST captures read 0
link domain alone         (only as part of ``rst_n``) receiver discards to next sop
``trst_n`` alone          TAP to Test-Logic-Reset, instruction BYPASS; a running
                          memory BIST is left as in Modes below; traffic continues
========================  ===========================================================

Modes
=====

==========  ====================================  ==============================
mode        entered by                            left by
==========  ====================================  ==============================
``func``    reset                                 another instruction
``shift``   TAP instruction SCAN and ``scan_en``  another instruction
``bist``    TAP instruction MBIST                 another instruction, trst_n
``jtag``    TAP instruction EXTEST                another instruction
==========  ====================================  ==============================

Memory BIST entry is sequenced in the core domain: the receiver discards
words up to the next start of packet, the solver aborts, the transmitter
holds valid low and cancels pending deadlines, and each macro's
``A_BIST_EN`` changes only with the macro idle for one core cycle before and
after the change. BIST exit runs the same sequence in reverse. Every CIR
buffer is then free, and the next CIR is accepted.

Test access
===========

The TAP follows IEEE 1149.1 with a 4-bit instruction register. The capture
value of the instruction register is 0001. ``tdo`` is driven only in
Shift-IR and Shift-DR, and changes on the falling edge of ``tck``.

================  ======  ==========================================
instruction       code    data register
================  ======  ==========================================
EXTEST            0000    boundary register
SAMPLE/PRELOAD    0001    boundary register
STATUS            0011    status, 16 bits
PERF              0100    hold, solve and build cycle counts, 48 bits
MBIST             0101    BIST result, 13 bits
SCAN              0110    bypass; holds ``test_mode``
BYPASS            1111    bypass; also every unused code
================  ======  ==========================================

The status register is sticky and is cleared by ``rst_n`` only. Bits 15 to 8
read 0. There is no IDCODE register, so Test-Logic-Reset selects BYPASS, and
the bypass cell captures 0. The instruction and data registers update on the
falling edge of ``tck``.

The STATUS, PERF and MBIST values reach the ``tck`` domain through a request
and acknowledge loop that advances only while ``tck`` runs. A Capture-DR gives
a value at most 8 ``tck`` cycles old, so a tester spends at least 8 ``tck``
cycles in Run-Test/Idle after the event of interest before it captures.

The loop is reset by ``trst_n`` alone, and ``rst_n`` reaches the ``tck``
domain through a two-flop synchronizer. While that synchronizer shows the
core in reset, the three registers capture 0 and the loop stands still.
After the reset the loop restarts with a fresh copy, so a capture never
returns a value from before the reset once it has read 0, nor a mixture of
values from before and after it. ``rst_n`` must stay low for at least two
``tck`` periods for this to hold. The counts in ``tck`` cycles, here and in
the interface document (section Test access port, which gives the value
of each capture around a reset), hold while ``clk_core`` runs with a period
of at most 25 ns.

====  ===============  ====================================================
bit   name             set when
====  ===============  ====================================================
0     cfg_reject       a configuration packet has a field out of range
1     format_error     a packet has an unknown type or a wrong length
2     cir_drop         a CIR is dropped (spacing or both buffers busy)
3     late             a deadline passes before its solve has ended
4     pivot_floor      a diagonal is clamped to the floor
5     overflow         a value saturates in a solve, whose packet is not sent
6     bist_done        memory BIST has finished
7     bist_fail        memory BIST found a fault
====  ===============  ====================================================

The PERF register holds ``hold_cycles`` in bits 47 to 32, ``solve_cycles``
in bits 31 to 16 and ``build_cycles`` in bits 15 to 0, all of the last
finished solve. ``solve_cycles`` and ``build_cycles`` are counted in core
cycles from the solve's start (the CIR's last word reaching the core), and
``hold_cycles`` is the number of those cycles in which the drain held the
solve back (see Coefficient drain). ``solve_cycles`` less ``hold_cycles``
is exactly the solve cycle count of the schedule.

The MBIST result register holds ``done`` in bit 12, ``fail`` in bit 11 and
one fail bit per macro in bits 10 to 0 (lane banks 0 to 7, CIR buffers 0
and 1, coefficient buffer). With seven lanes there is no lane bank 7, and
bit 7 reads 0.

In scan mode the SCAN instruction holds ``test_mode``, ``lnk_rx_sop`` gated
by ``test_mode`` is ``scan_en``, ``lnk_rx_data[k]`` is scan input k and ``lnk_tx_data[k]`` is scan
output k, for up to 16 chains. Clock gates take ``test_mode`` or ``scan_en``
on their test-enable pin, and the reset synchronizers are bypassed by
``test_mode``.

The boundary register order is given in the interface document. Input cells
observe the pin and have no update stage, so in EXTEST the core still sees
the pins. Output cells capture the value that the core drives, after the scan
multiplexer, and their update stage loads in both SAMPLE/PRELOAD and EXTEST.
In EXTEST the output pads are driven from the update stage.

Memory BIST runs once for each entry into the MBIST instruction. The
instruction's decode reaches ``clk_core`` through a two-flop synchronizer,
and below the instruction counts as held in a core cycle in which the
synchronizer's output is high and as left in one in which it is low. On entry the solver is
aborted, and once it has been idle for three core cycles every macro's
``A_BIST_EN`` rises. Three cycles later the result is cleared and the March
C- test starts on all 10 macros together. It takes 5,124 core cycles. The
test always runs to its end, whatever the instruction does meanwhile, and
what follows its end depends on the instruction at that point and in the
test's cycles, which run from the second cycle after the clear to the one in
which the result is loaded.

================================================  ===============================================
at the end of a test                              what follows
================================================  ===============================================
MBIST left                                        ``A_BIST_EN`` falls and the abort is released
                                                  three cycles later; the result is kept
MBIST held, and left in some cycle of the test    ``A_BIST_EN`` stays high; three cycles later the
                                                  result is cleared and a further test starts
MBIST held in every cycle of the test             the result is held, with ``A_BIST_EN`` high,
                                                  until MBIST is left
================================================  ===============================================

An exit and re-entry while a test runs therefore get a further test, which
starts after the re-entry. Several exits in one test give one further test,
and a further test follows the same rules. Between two tests the first one's
result shows for four core cycles. An exit and re-entry before a test has
started need no further test, because the coming test starts after them, and
an exit without re-entry before the start still lets that test run. After a
test whose result is held, leaving MBIST ends BIST as in the first row, and a
later entry starts BIST afresh. A ``trst_n`` selects BYPASS, so it counts as
an exit. The result is cleared at each start, kept after the exit and cleared
by ``rst_n``. An ``rst_n`` during BIST restarts it if the MBIST instruction
is still held.

Release 1.0 lacks the second row: a test in which MBIST was left and loaded
again is followed by the third row's hold, so a re-entry during a test reads
that test's result and starts no test of its own.
