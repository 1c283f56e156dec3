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

Evaluated on every xn from 2^29 to 2^31 - 1, the relative error of ``r`` is at
most 2^-16.89 (8.23e-6, at xn = 541,044,224, where ry = 184,646).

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
of an output coefficient sets ``overflow``. Sums of lags at or past Nf are
not elements of R and set no flag. Both flags are reported once at the end of
the solve, and a solve that memory BIST aborts reports neither. A solve that
sets ``overflow`` sends no coefficient packet, so that no saturated
coefficient reaches the demodulator. Its deadline
leaves ``lnk_tx_valid`` low, as for a dropped CIR, and the demodulator keeps
its taps. The packet of the next CIR is not affected.

Accuracy
========

The reference model solves each test case in this fixed point and in double
precision from the same taps, and reports the largest difference of the
coefficients in output LSBs (2^-14). The target is 16 LSBs for CIRs with
noise loading. Most of the error comes from storing L with 16 fractional
bits. The figures below are from ``python3 model/dfe_model.py --accuracy``
at commit 3017ad0.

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
weak_a          4    24   0    2     0x0040  0         0.5
weak_b          6    8    4    4     0x000c  0         10.1
weak_c          8    12   0    4     0x000c  0         2.4
edge_a          8    8    6    1     0x0200  0         0.7
edge_b          8    16   4    4     0x0006  0         4.8
==============  ===  ===  ===  ====  ======  ========  ============

The largest error of the noise-loaded cases is 10.1 LSBs (``weak_b``).
``near_singular`` has neither noise nor load, and its error follows from the
condition of R.
``load_reject`` is h[0] = 0.5 alone, solved under load 32 after a packet
with load 255 has been rejected. ``load_max`` is a CIR of energy 0.999 at the
largest noise and load, and the largest element of its R is 1.96.
``two_path`` has two taps of 32767, whose ``R[0][0]`` saturates.
``weak_a`` to ``weak_c`` are CIRs of energy 2^-9, 2^-10.5 and 2^-8 under
light loading (``delta`` of 2^16, 2^14.6 and 2^14.6), so that their least
diagonals are 2^16, 2^18.3 and 2^14.6 and the normalizing shift reaches 14,
12 and 16 bits. ``edge_a`` (energy 0.5) and ``edge_b`` (energy 2^-5.5) have
coefficients that move across a rounding edge when ``R[2][0]`` changes by
2^-25.

The same run solves ``load_max``'s CIR at noise 0xffff for every load from
1 to 32, and the largest error is 4.4 LSBs (load 1), with no saturation. At
lighter loading the error grows as R becomes worse conditioned. With noise
0x1000 the same CIR gives 62.9 LSBs at load 1, 32.5 at load 2 and 13.3 at
load 4, so the target is met only where ``delta`` is large enough for the
CIR.

The test vectors cover the ranges below. Diagonals count for every case and
reciprocals for the diagonals above the floor. Sums count only for packets
that are sent. The distance of a sum to its rounding edge is the least change
of the sum, in steps of 2^-30, that changes its output coefficient (back
substitution sum ``t`` through ``w`` to the coefficient, feedback sum ``b``
to its coefficient). The table was printed by
``python3 model/dfe_model.py --range`` at commit 3017ad0.

==============================  ===============  ===========  ===============  ===========
quantity                        least            case         largest          case
==============================  ===============  ===========  ===============  ===========
diagonal ``s[j]`` (2^-30)       0                zero_cir     2^31 - 1         two_path
above the floor (2^-30)         24,576           weak_c       2^31 - 1         two_path
reciprocal ``ry`` (2^-17)       92,682           two_path     185,363          near_singular
normalizing shift ``2e``        0                full_d63     16               weak_c
``|t|`` (2^-30)                 0                nf2_nb448_b  1,065,517,056    near_singular
``|b|`` (2^-30)                 0                full_d126    684,228,788      short_cir
``t`` to its edge (2^-30)       18               weak_b
``b`` to its edge (2^-30)       1                weak_a
==============================  ===============  ===========  ===============  ===========

The bench also solves ``zero_cir`` at Nf = 1 and 3 to 6, whose sums are all
zero as in ``zero_cir``.

Range cases
-----------

A range case counts when setting one bit inside the arithmetic changes its
coefficient packet. For ``weak_a`` to ``weak_c`` the bit is bit 1 (2^-29) of
the input x of every pivot, set before the reciprocal. It can reach the
packet only through a pivot whose normalizing shift is 8 bits or more, because
the reciprocal reads xn from bit 9 up. For ``edge_a`` and ``edge_b`` it is
bit 5 (2^-25) of ``R[2][0]``, the first-column sum that lane 2 forms, set
before the sum is saturated. The case is solved from its file, whose status
and packet must equal the model's, and again with the bit set, and the two
packets are compared word by word. A case fails if its packet does not
change, if its file cannot be read, or if its name starts with neither
``weak`` nor ``edge``.

``python3 model/dfe_model.py --criterion FILE...`` prints one line a case
and exits non-zero if any case fails. ``make case-criterion`` runs it over
the committed range cases, and ``make case-criterion-bad`` shows it refusing
a weak case with a strong CIR (energy 0.5, normalizing shift at most 2 bits),
which the model writes under ``build/``, and a case file cut short. Both
targets passed at commit 7f92145, and the first printed:

==========  ======================  ===  ===============  ==========
case        quantity                bit  words changed    first word
==========  ======================  ===  ===============  ==========
weak_a      pivot inputs x          1    5 of 28          ``b[7]``
weak_b      pivot inputs x          1    2 of 14          ``w[1]``
weak_c      pivot inputs x          1    2 of 20          ``w[0]``
edge_a      ``R[2][0]``             5    9 of 16          ``w[0]``
edge_b      ``R[2][0]``             5    17 of 24         ``w[0]``
==========  ======================  ===  ===============  ==========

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
the drain has read the solve's last word a = min(Nf + Nb, packet length) - 1.
For a of 36 or more the drain reads it no earlier than link edge P + a - 36,
and the solve then ends ``((Nb - 1) mod LANES) + 1 + T + 26`` cycles later.
This gives the lower bound of ``hold_cycles``. The drain reads the first 36
words of a packet as soon as they are ready, so for a below 36 the bound is
0.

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

Power integrity
===============

The static drop on each core rail must stay within 2% of the supply at 1.25
times the power of the sustained workload's peak phase. Static drop is
linear in current, so the sign-off judges 1.6% at the peak power itself.
The sustained workload is a CIR every 36,608 core cycles at Nf 64 and Nb
448. Its solve passes through the phases below, in core cycles from the
solve's first cycle, and then idles until the next CIR.

==========================  =======  ======  ==============  =============
phase                       from     cycles  release 2.1 mW  release 1.1 mW
==========================  =======  ======  ==============  =============
correlation build           0        10,649  48.3            106.5
Cholesky factorization      10,649   11,470  59.9            111.5
back substitution           22,119   4,356   25.4            95.1
feedback convolution        26,475   4,546   94.2            131.5
idle tail                   31,021   5,587   6.9             45.6
==========================  =======  ======  ==============  =============

The feedback convolution is the peak. The correlation build was planned as
the peak, but the feedback phase keeps the lanes multiplying and uses the
macros more than any other phase (26.3 mW of macro power in release 1.1,
against 5.7 mW in the build), and it draws the most in every release. The powers are estimates at the typical corner
from the workload's activity on the final netlist without cell delays
(``make power-phases``, run record *Release 2.1*).

The workload test prints the peak window as ``FIGURE feedback_start_ns``
and ``FIGURE feedback_end_ns``, for the second solve (d = 0). The window is
fixed by the schedule and counted from the pins. The link edge that samples
the CIR's last word (with ``lnk_rx_eop``) loads the input register, the next
link edge writes the word into the receive FIFO, and five core edges later
(two synchronizer stages, the empty flag, the parser's read and its end
flag) the solve's first cycle begins. The window opens 26,475 core cycles
later and closes 31,021 cycles after that first cycle, at the edge that
writes the last coefficient. The sign-off's power and drop checks use this
window, and ``make power-phases`` fails when it lies more than four core
cycles from the sequencer's feedback states in the netlist run.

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
the receiver discards words up to the next start of packet. The interface
document (section Resets and modes at the pins) gives the first link edge at
which a packet is taken. No port accepts a word while the logic behind it is
in reset, and the transmitter holds ``lnk_tx_valid`` low in reset. While the core is in reset, a TAP capture of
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

Clock gating
============

Every register of the core clock that holds its value in some phase of the
solve is clocked through a clock gate, so that it takes no clock edge while
it holds. Each gate is an instance of the ``clk_gate`` wrapper, the kit's
latch-based gate with a test enable, and no other logic stands in a clock
path. A register that loads under an enable ``E`` moves behind a gate
enabled by ``E`` and loses its hold multiplexer, so its value in every cycle
is that of release 1.1. Where a gate serves a whole unit, the register's own
load conditions stay behind it.

The gate samples its enable while the clock is low and passes the next rising
edge only if the enable was high. The enable of a gate for a load in cycle
*n* (the load takes effect on the rising edge that ends cycle *n*) must
therefore be high during cycle *n*, the same cycle as the load condition that
it replaces. Three rules follow and hold for every gate below.

* A synchronous clear (``abort`` of the solver, the memory BIST entry and
  exit sequence, a configuration that takes effect) is part of the enable of
  every gate whose registers it clears. Asynchronous resets need no clock.
* ``test_mode || scan_en`` drives the test enable of every gate, so that in
  scan shift and capture every flop takes every edge. ``test_mode`` is held
  static by the TAP in scan mode and is low in every other mode.
* Every gate's enable is a register output or a short function of register
  outputs. The gate stands near the root of its own subtree, so its clock
  arrives up to about 0.5 ns ahead of its registers' and the enable has that
  much less than a period. The clock-gating setup and hold of every gate are
  timed in every mode at both corners, like any register's.

In memory BIST every collar and the BIST sequencer are clocked from the
instruction's entry to the end of its exit sequence, since the collars run
the March test at speed. Outside memory BIST they take an edge only on the
loads that the functional path needs.

The tables below give each gate, the registers behind it, its enable and the
cycle in which the enable is high. The savings are estimates from the flop
power of release 1.1 in the correlation-build window (typical corner, the
sign-off run's activity), not from a run of release 2.0.


Lanes
-----

Each lane keeps its root gate ``u_gate``, which passes the clock while a solve
is in progress, for 31 cycles after it and while ``abort`` is high
(``clock_enable``, formed in the solver as before). Below it 23 gates clock
the lane's wide registers by group. They take ``u_gate``'s output as their
clock, so they are shut whenever the lane is, and the gate cells themselves
take no clock edge in the idle part of the CIR interval. The control flags of
the pipeline, which ``rst_n`` and ``abort`` clear, stay on ``u_gate``, so
that no register behind a lower gate has a synchronous clear or a reset
other than ``sum_out``'s asynchronous one.

The enables are lane registers or registers of the sequencer (``cmd_op``,
``late_pair``) and of the pivot unit (``bc_valid``) through at most four
gates. Two of them are registered one cycle ahead in the lane, since the
condition that they replace has passed by the load cycle:
``sum_loaded`` (``sum_out`` was loaded in the cycle before) and
``wdata_enable`` (the write queue took a word in the cycle before). Both sit
on ``u_gate`` and ignore ``abort``, as the registers that they follow do.
``rst_n`` clears ``sum_loaded``, since ``sum_out`` is reset to zero, and sets
``wdata_enable``, so that a word queued just before a reset is still copied
to ``bank_wdata`` at the lane's next edge. Every
lower gate has ``test_mode || scan_en`` on its test enable, as ``u_gate``
has. Stage names follow the command pipeline: ``c1`` to ``c4`` from the
command to the operand select, ``q`` the operand registers, ``c5`` the
partial products and ``c6`` the accumulator.

========================  ==============================  =====  ============================================  ===============
gate                      registers                       flops  enable                                        high in
========================  ==============================  =====  ============================================  ===============
``u_gate``                pipeline flags, see below       82     ``clock_enable``, a solve in progress, the    load cycle
                                                                 31 cycles after it, or ``abort``
``g_row[r].u_row_gate``   ``row_l[r]``, r = 0 to 8        18     ``c4_caprow && c4_row == r``, the factor      load cycle
                                                                 takes row r of ``L[j][k]`` from the bank
``u_sum_gate``            ``sum_out``                     40     ``sum_load || sum_loaded || abort``, a        load cycle and
                                                                 dump, a pass or a sum to the tree now         the cycle after
                                                                 (``c6_dump || c6_pass || c6_last &&
                                                                 c6_dest == D_OUT``), or one in the cycle
                                                                 before, after which ``sum_out`` returns to
                                                                 zero, or an abort
``u_hold_gate``           ``hold``                        40     ``c6_last && c6_dest == D_HOLD``, the last    load cycle
                                                                 term of a first-column sum
``u_held_x_gate``         ``held_x``                      32     ``c4_capx``, a bank word is taken as x        load cycle
``u_held_ya_gate``        ``held_ya``                     16     ``c4_capy``, a bank word is taken as y        load cycle
``u_queue_gate``          ``wq_addr``, ``wq_data``        41     ``enq``, a broadcast hit, a pair or a         load cycle
                                                                 column element enters the write queue
                                                                 (``bc_hit || c4_pair || self_wr``)
``u_wdata_gate``          ``bank_wdata``                  32     ``wdata_enable``, ``enq`` registered, the     cycle after
                                                                 queue took a word in the cycle before         the enqueue
``u_command_gate``        ``c1_q``, ``c1_jl``, ``c1_j``,  34     ``cmd_op`` is a recurrence, factor, back      load cycle
                          ``c1_i``, ``c1_t``, ``nf``             substitution or feedback command
                                                                 (``OP_COLS``, ``OP_FACT``, ``OP_BACK``,
                                                                 ``OP_FEED``)
``u_select_gate``         ``tap_h0_q``, ``tap_lane_q``,   48     ``c3_mac || c3_caprow || late_pair``, a       load cycle
                          ``c4_asel``, ``c4_bsel``,              product, a row capture or a pair at the
                          ``c4_row``, ``c4_pidx``                select stage
``u_operand_gate``        ``opa_q``, ``opb_q``,           68     ``c4_mac || c4_raw || c4_rawa``, a product    load cycle
                          ``raw_q``                              or a raw word at the operand stage
``u_partial_gate``        ``pp_lo``, ``pp_hi``,           87     ``q_mac || q_raw``, the same one stage on     load cycle
                          ``c5_raw_value``
``u_product_gate``        ``product``                     40     ``c5_mac || c5_raw``, the same one stage on   load cycle
``u_accumulator_gate``    ``acc``                         40     ``c6_first || c6_mac || c6_raw``, the first   load cycle
                                                                 term of a sum, or a term that adds
========================  ==============================  =====  ============================================  ===============

The figures are per lane. A lane has ``ROWS`` = ceil(63 / ``LANES``) rows,
nine at seven lanes, since a row is written and read only for t <= 8 when
Nf <= 64 (an assertion checks every row capture and row product). The seven
lanes have 147 gates over 4,760 flops, and ``u_gate`` keeps 81 flops and the
21 lower gates of its lane.

The pivot broadcast is captured once for all lanes in the solver top, in
the cycle in which each lane captured it before release 3.0: ``bc_valid_q``
on the free clock, cleared by ``abort`` and ``rst_n``, and ``bc_all_q``,
``bc_lane_q``, ``bc_addr_q`` and ``bc_data_q`` (46 flops) behind the
solver's ``u_broadcast_gate``, enabled by ``bc_valid && lane_enable``. An
assertion checks that no broadcast arrives while the lane clocks are
stopped, so the free-running flag equals the lanes' gated ones that it
replaces. No register behind a
lower gate is cleared by ``abort``, memory BIST or a configuration, and
``u_gate`` is open during ``abort``, so only ``u_sum_gate`` takes ``abort``
in its enable, to return ``sum_out`` to zero (see Hazards). In memory BIST
the solver is held in abort, so the other lower gates stay shut. The bank
wrapper keeps the free clock on its ``clk`` port and gates its own collar
and read capture (section Memory BIST). The lane connects the wrapper's
``collar_enable`` to ``abort`` and its ``test_enable`` to the lane's own.

Registers behind ``u_row_gate``, ``u_sum_gate``, ``u_hold_gate``,
``u_held_x_gate``, ``u_held_ya_gate``, ``u_queue_gate``, ``u_wdata_gate`` and
``u_accumulator_gate`` hold the value of release 1.1 in every cycle. Those
behind the solver's ``u_broadcast_gate``, ``u_command_gate``, ``u_select_gate``,
``u_operand_gate``, ``u_partial_gate`` and ``u_product_gate`` load every
cycle in release 1.1. Behind their gates they keep their last value while no
operation reads them, so that the multiplier and adders behind them stand
still. They differ from release 1.1 only in cycles in which nothing reads
them. The lane's outputs (``sum_out``, ``ovf_event``, ``busy``) and the
bank's inputs are the same as in release 1.1 in every cycle, so a comparison
with release 1.1 is made at those, or register by register under the read
conditions of the second group.

=============================================  =====  ===============================================
left on ``u_gate``                             flops  reason
=============================================  =====  ===============================================
``c1_op``, ``c1_dump``, the flags of stages    47     cleared by ``abort`` and ``rst_n``, one flop
``c2`` to ``c6``, ``c4_pair``, ``wq_full``,           a flag, and read in every cycle
``bank_req``, ``bank_we``, ``ovf_event``
``c1_mask``                                    1      read in every first-column cycle
``c2_dest`` to ``c6_dest``, ``q_dest``,        22     small, and loaded with every command that
``c6_sub``, ``c6_self``                               carries them
``bank_addr``                                  9      its only early enable is the read decode
                                                      ``d_rd``, which lies behind the slot decode and
                                                      is too late for a gate, and it changes only on
                                                      reads and enqueues
``sum_loaded``, ``wdata_enable``               2      enable registers
=============================================  =====  ===============================================

Hazards
~~~~~~~

``sum_out`` loads zero in every cycle without a result in release 1.1. Its
gate therefore stays open in the cycle after each load (``sum_loaded``), so
the register returns to zero, and is shut only while it already holds zero.
An abort in the cycle of a load clears the stage flags but not
``sum_loaded``, so the next edge still clears ``sum_out``. The gate is also
open while ``abort`` is high, which keeps ``sum_out`` at zero through an abort
even if ``sum_loaded`` were cleared with the flags.

``bank_wdata`` copies ``wq_data`` one cycle after the queue takes a word,
when the enqueue condition has passed. ``wdata_enable`` is ``enq`` delayed
by one cycle, so the copy is made on exactly the edges on which it changes
in release 1.1. A reset between the enqueue and the copy shuts ``u_gate``
in both releases, and ``wdata_enable``, set by the reset, lets the copy
happen at the lane's first edge after it, as release 1.1 does.

The accumulator restarts on ``c6_first`` also in a lane that has no term in
the sum (a factor row for which the lane owns no column below j), so
``c6_first`` is in its enable. A pass slot (the reciprocal to the pivot in
back substitution) is always a raw slot, so ``c5_raw`` covers the
``product`` that ``sum_out`` takes on ``c6_pass``.

A pair enters the write queue from the tap registers without any product,
so ``late_pair`` is in the select enable. ``c4_row`` chooses the row that
``row_l`` loads, so ``c3_caprow`` is in the select enable as well, and each
row gate is decoded from the current ``c4_row``. A row capture comes only
with a product of the factor, so ``c3_caprow`` adds no cycle to ``c3_mac``
today, and the term keeps the row load safe if the two part. A raw word
(``c4_raw``, ``c4_rawa``) takes no operand select or tap, so the select
enable has no raw term.

``nf`` and the command fields are read only by the recurrence, factor, back
substitution and feedback slots, which load them with their own command. A
new Nf from a configuration therefore reaches the lane with the first
recurrence command of the next solve, before any slot reads it. The lane's
assertion on the diagonal recursion compares the broadcast address with
``c1_q`` and ``c1_j`` in cycles without a command. These hold the last factor
command's column, which is the column that the sequencer keeps until the
reciprocal has arrived.

Registers without reset that now load less often (the command fields, the
operand selects, the tap and broadcast registers) stay unknown after reset
in a gate-level simulation until their first load. Every enable is
qualified by a flag with a reset, so no gate's enable is unknown after
reset.

The enables from the sequencer and the pivot unit travel from those units to
all seven lanes. The nets already feed the lanes' D inputs and now also
meet the lower gates' setup. The lower gates are clocked from ``u_gate``,
so their clock is no earlier than that of the lane's flags. If a path fails
at placement, the enable is made one cycle ahead in its source. There is
no clock-domain crossing in the lane.

Verification
~~~~~~~~~~~~

``tests/lane_gating.sh`` runs the solver with the gated lanes and, beside
each lane, the lane of release 1.1 with its own bank on the same inputs. After
every core clock edge it compares the lane's outputs, the bank's inputs and
outputs and every register of the first group above, and the registers of the
second group in the cycles that read them. It also checks that ``sum_out`` is
zero in every cycle that follows no result. The run covers seven solves
whose packets are checked against the reference model's words, aborts in the
cycle of a first-column dump, of a factor row's sum to the tree and of a
reciprocal's pass (two of them followed by memory BIST of the lane banks),
and a reset just after an enqueue in the factorization. On commit
``6f447f6`` it compared 102,751 cycles and passed. Four copies with a wrong
enable (``sum_loaded``, ``c6_first`` or ``late_pair`` left out, or
``wdata_enable`` cleared in reset) each failed on the register concerned.
Two enable terms cannot be shown by such a copy, because no cycle needs them
today: ``abort`` in the enable of ``u_sum_gate`` and ``c3_caprow`` in that of
``u_select_gate`` (see Hazards).


Pivot unit and reduction tree
-----------------------------

The pivot unit and the reduction tree carry one item at a time per stage,
and each stage has a valid bit that ``rst_n`` and ``abort`` clear. Each
stage's data registers are clocked through a gate enabled by the valid bit
of the stage ahead, which is high exactly in the cycle in which the stage
loads a valid item. A stage that receives no item keeps its last value, so
the adders, multipliers and seed table behind it stand still. The valid bits
themselves stay on the free clock.

The stage numbers are those of the pivot pipeline: stage 1 clamps and
saturates the tree sum, stages 2 to 10 form the reciprocal and the product,
and stage 11 holds the output registers. The side pipeline (``kind``,
``addr``, ``lane``, ``value``, ``flag_floor``, ``flag_ovf``) is split by
stage, with index n - 1 in stage n. In the tree, the input registers sit at
the end of the lane buses, and level *k* holds the adder outputs of that
level with the tag that travels with them.

The pivot unit, the reduction tree and the sequencer each have an input
``test_enable``, which the solver top drives with ``test_mode || scan_en``
and which goes to the test enable of every gate below.

=======================  =============================  =====  ======================================
gate                     registers                      flops  enable
=======================  =============================  =====  ======================================
``u_pivot.g_stage[1]``   ``kind[0]``, ``addr[0]``,      50     ``stage_enable[1] = in_valid``, a
``.u_gate``              ``lane[0]``, ``value[0]``,            tree sum arrives
                         ``flag_floor[0]``,
                         ``flag_ovf[0]``
``u_pivot.g_stage[2]``   side pipeline [1], ``xn2``,    76     ``stage_enable[2] = valid[0]``
``.u_gate``              ``e2``
``u_pivot.g_stage[3]``   side pipeline [2], ``m3``,     76     ``valid[1]``
``.u_gate``              ``e3``
``u_pivot.g_stage[4]``   side pipeline [3], ``ysq4``,   99     ``valid[2]``
``.u_gate``              ``m4``, ``e4``
``u_pivot.g_stage[5]``   side pipeline [4], ``t5``,     159    ``valid[3]``
``.u_gate``              ``e5``
``u_pivot.g_stage[6]``   side pipeline [5], ``u6``,     78     ``valid[4]``
``.u_gate``              ``e6``
``u_pivot.g_stage[7]``   side pipeline [6], ``r7``,     94     ``valid[5]``; ``r_column`` keeps its
``.u_gate``              ``r_column``                          own load (a diagonal or a reciprocal
                                                               reload in stage 6)
``u_pivot.g_stage[8]``   side pipeline [7], ``q8``,     148    ``valid[6]``
``.u_gate``              ``q8s``, ``ry_low8``
``u_pivot.g_stage[9]``   side pipeline [8], ``prod9``,  91     ``valid[7]``
``.u_gate``              ``ry_low9``
``u_pivot.g_stage[10]``  side pipeline [9], ``out10``,  75     ``valid[8]``
``.u_gate``              ``ovf10``, ``ry_low10``
``u_pivot.g_stage[11]``  ``bc_all``, ``bc_lane``,       77     ``valid[9]``, a result leaves the
``.u_gate``              ``bc_addr``, ``bc_data``,             unit
                         ``coef_addr``, ``coef_data``,
                         ``w_idx``
``u_tree.u_gate``        ``lane_q``, ``tags[0]``        296    ``tag_valid``, the lane sums are on
                                                               the buses
``u_tree.g_level[1]``    ``node[1]``, ``tags[1]``       176    ``valid[0]``
``.u_gate``
``u_tree.g_level[2]``    ``node[2]``, ``tags[2]``       96     ``valid[1]``
``.u_gate``
``u_tree.g_level[3]``    ``node[3]``, ``tags[3]``       56     ``valid[2]``
``.u_gate``
=======================  =============================  =====  ======================================

The flop counts are those of the synthesized netlist of release 1.1 less
the registers that release 3.0 removed: stage 2 normalizes
``value[0][30:0]``, which a diagonal item carries as its x, and a diagonal
item, which reads no side value after stage 1, carries its seed y0 in
``value[2..5][29:16]``. Every kind but COL0 carries bits 21 to 6 of ``r7``
(the exponent in the top four) in ``value[7..9][31:16]``, and bits 5 to 0 in
``ry_low8`` to ``ry_low10``; the low 16 bits of
``value`` stay as before, so the unit's outputs equal release 2.1's in every
cycle. The synthesized netlist drops the unread bits (``value[10]`` and the other side registers of index
10, ``valid[10]``, and constant bits of ``xn2``, ``t5``, ``q8``, ``q8s`` and
``prod9``). Every enable is a register output: ``in_valid`` is the tree's
last valid bit and ``tag_valid`` the sequencer's last tag valid bit. Each is
high in the cycle of the load, the cycle that ends with the edge on which
the stage takes its item, as the multiplexer select that it replaces would
be. No gate here needs ``abort``, ``rst_n``, memory BIST or a configuration
in its enable, because no register behind it is reset or cleared. Every
gate is forced on by ``test_enable`` alone.

==============================================  =====  ==========================================
left on the free clock                          flops  reason
==============================================  =====  ==========================================
pivot ``valid``, ``bc_valid``, ``coef_valid``,  15     cleared by ``rst_n`` and ``abort``; they
``w_valid``, ``floor_event``, ``ovf_event``            follow every ``in_valid`` and are the
                                                       enables of the gates above
tree ``valid``                                  4      as above, and too few for a gate
==============================================  =====  ==========================================

Sequencer
---------

The sequencer's slot registers, the command pipeline to the lanes and the
phase counters run in every cycle of a solve. They are gated only in the
idle part of the CIR interval, by a window that is open while a solve runs,
while ``abort`` is high, while a CIR is ready, and for 15 cycles after the
last of these (``command_hold``, a 4-bit counter on the free clock, loaded
with 15 in each cycle of a solve or of ``abort`` and reset to 15). The window outlasts the
11 stages of the tag valid pipeline and the 9 stages from the slot to the
lane fields at the accumulate stage, so every register behind it has taken
the value that the idle inputs give before the window shuts, and it holds
that value, as in release 1.1, until the next solve. The tag pipeline, the
delivered flags of ``w``, the configuration and the cycle counters have
gates of their own, which are shut through most of the correlation build.

=========================  =============================  =====  ======================================
gate                       registers                      flops  enable
=========================  =============================  =====  ======================================
``u_seq.g_tag[0].u_gate``  ``tag_pipe[0]``                16     ``tag_enable[0] = tag_window``: a
                                                                 factor, back substitution, feedback or
                                                                 gap phase, or a dump may start or is
                                                                 running (``state`` is ``S_GAP0``,
                                                                 ``S_FACT``, ``S_BACK``, ``S_FEED`` or
                                                                 ``S_FDUMP``, or ``state == S_COL0 &&
                                                                 count == 0``, or ``dump_run``)
``u_seq.g_tag[n].u_gate``  ``tag_pipe[n]``,               16     ``tag_enable[n] = tag_pipe_valid[n-1]``
n = 1 to 10                each                           each
``u_seq.u_wdone_gate``     ``wdone``                      64     ``wdone_enable = w_valid || abort ||
                                                                 state == S_LOAD``
``u_seq.u_config_gate``    ``nf``, ``nb``, ``d``,         65     ``config_enable = state == S_LOAD``
                           ``solve_len``, ``delta``
``u_seq.u_perf_gate``      ``hold_count``,                80     ``perf_enable = abort || state`` is
                           ``build_count``,                      ``S_LOAD``, ``S_GAP1``, ``S_BWAIT``,
                           ``perf_hold_cycles``,                 ``S_FEED``, ``S_FDUMP`` or ``S_FLUSH``
                           ``perf_build_cycles``,
                           ``perf_solve_cycles``
``u_seq.u_command_gate``   ``state``, phase counters      227    ``command_enable = busy || abort ||
                           (``count``, ``half``, ``q``,          cir_ready || command_hold != 0``
                           ``jl``, ``j``, ``i``, ``t``,
                           ``gap``, ``waited``), release
                           and status pulses,
                           ``dump_*``, ``rd_*``,
                           ``a_*``, ``b_*``, ``cmd_*``,
                           ``tag_pipe_valid``
``u_seq.u_late_gate``      ``l1_*`` to ``l5_*``,          123    ``command_enable``
                           ``late_*``, ``tail_*``
=========================  =============================  =====  ======================================

Each enable is high in the cycle of the load. The inner load conditions stay
behind every gate: ``wdone`` still clears on ``S_LOAD`` and ``abort`` and
sets the bit ``w_idx`` on ``w_valid``, the configuration still loads in
``S_LOAD`` only without ``abort``, and the counters keep their phases.
``test_enable`` forces every gate on. ``abort`` opens ``u_wdone_gate``,
``u_perf_gate``, ``u_command_gate`` and ``u_late_gate``, whose registers it
clears, and it is held high for the whole memory BIST instruction, so these
four gates run through memory BIST. The enables are a register, a decode of
``state`` (4 bits), or an OR of a few of these. ``tag_window`` is the
deepest, a state decode with a 10-bit zero test of ``count``, about four
gate levels.

================================  =====  =============================================
left on the free clock            flops  reason
================================  =====  =============================================
``floor_seen``, ``ovf_seen``      2      they take every ``floor_event`` and
                                         ``ovf_event``, also between solves
``command_hold``                  4      forms the window
solver top ``lane_hold``,         7      form the lanes' window and ``idle``, and must
``lane_enable``, ``idle``                follow ``busy`` in every cycle
================================  =====  =============================================

Of the sequencer's 741 flops, 735 are behind its 16 gates and 6 stay on the
free clock.

The lanes' clock enable ``lane_enable`` crosses the lane array to every
lane's root gate, so it is a flop in the solver top with no logic after it.
It is loaded with ``busy_next || busy || lane_hold > 1 || abort``, where
``busy_next`` is the sequencer's busy of the next cycle (``!abort`` and, in
``S_IDLE``, ``cir_ready``, in any other state not ``S_FLUSH`` with
``solve_done``). The busy and hold terms are thus taken one cycle ahead and
open the lanes in exactly the cycles of release 1.1, which were those of
``busy || abort || lane_hold != 0``. ``abort`` enters one cycle late, so
the lanes miss the first cycle of an ``abort`` that finds them outside a
solve and its 31-cycle tail, and take one more edge after ``abort`` falls.
Lanes in that state have drained to the values that ``abort`` sets, and the
MBIST sequencer holds ``abort`` for at least four cycles, so the clear is not
lost.

Hazards
~~~~~~~

The data registers of the pivot stages, the tree levels and the tag pipeline
load every cycle in release 1.1. Behind their gates they keep their last
valid item while the stage holds none, so their contents differ from
release 1.1 only in cycles in which the stage's valid bit is low. Every
reader qualifies them by that bit: the lanes take a broadcast under
``bc_valid``, the coefficient buffer writes under ``coef_valid``, the
sequencer sets ``wdone[w_idx]`` under ``w_valid``, and each stage reads the
one ahead only when the latter is valid. The registers that copy these
outputs in every cycle in release 1.1 (the lanes' broadcast registers, the
coefficient buffer's write data) therefore also hold between items. A
comparison with release 1.1 is made at the unit outputs under their valid
bits, and register by register under the stage valid bits.

``r_column`` is the only pivot register that keeps a value across items, the
reciprocal of the column in use. Its load condition (``valid[5]`` and a
diagonal or a reload) lies inside the enable of its stage, so it loads on
the same edges as in release 1.1.

``abort`` clears the valid bits of the pivot unit and the tree, which stay
on the free clock, and none of the data registers, so the data gates need
no ``abort``. In the sequencer ``abort`` clears ``wdone``, ``hold_count``,
the state, the pulses, the command flags and ``tag_pipe_valid`` (behind
``u_command_gate``), and ``abort`` is in the enable of each of their
gates. It also reloads ``command_hold``, so the window stays open for 15
cycles after it falls. This covers an ``abort`` that arrives between
solves, when the dump lane counter returns to zero and the slot registers
must follow it for three cycles.

Four loads happen while the sequencer is otherwise idle. The state leaves
``S_IDLE`` on ``cir_take``, which needs ``cir_ready``, so ``cir_ready`` is
in ``command_enable``. The configuration, ``delta`` and the clears of
``wdone`` and ``hold_count`` happen in ``S_LOAD``, which is in each of their
enables. The release and status pulses clear in the cycle after ``S_FLUSH``,
when ``command_hold`` is still counting. After ``rst_n`` every register with
a reset is set asynchronously and every valid bit is low. ``command_hold``
resets to 15, so the command and lane-field registers, which have no reset,
take the idle values of release 1.1 in the first 15 cycles, and the other
gates stay shut until their first load.

``nf`` resets to 1 behind ``u_config_gate``, which is shut in reset, and
nothing reads it before the first ``S_LOAD``.

Registers without reset that now load less often stay unknown in a
gate-level simulation until their first valid item. Each is read only
under a valid bit with a reset, and every enable is a register with a reset
or a decode of them, so no gate's enable is unknown after reset.

All three units run on ``clk_core`` alone, so there is no crossing. None of
them holds a memory collar. Where a placed enable misses the gate's setup
(``tag_window`` most likely), it is computed one cycle ahead from the
next-state terms and registered.

Check against release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

``tests/gating_tb.sh`` runs the solver unit testbench with ungated copies of
the pivot unit, the reduction tree and the sequencer of release 1.1 (commit
``9b51a7f``) beside the gated ones, on the same inputs. In every cycle it
compares each register of the three units, a stage's data under that
stage's valid bit and every other register unconditionally, and the lanes'
enable with that of release 1.1 outside the cycles in which ``abort``
changes. The runs cover case ``full_d0``, three cases back to back with a
floor and an overflow, the held drain of the unit testbench, ``abort`` in the
build, the factorization and the back substitution, a one-cycle ``abort``
before a CIR (after which the solve must still pass), and a reset in the
factorization. All eight runs passed with no difference on
the RTL as built. The script also builds five copies of the RTL, each with
one wrong enable (the pivot stage enables shifted by one stage, a window of
2 cycles, no first-column term in ``tag_window``, no ``S_GAP1`` in
``perf_enable``, no ``abort`` in ``wdone_enable``), and each is caught by at
least one run.


Buffers and link
----------------

The CIR buffers, the coefficient buffer and the two link FIFOs take 67 clock
gates over 2,393 flops. Every gate is a ``clk_gate`` whose test
enable is ``test_mode || scan_en``, so scan shift and capture clock every flop.
Each of the five units has a ``test_enable`` input, and ``dfe_solver`` and
``dfe_core`` drive it with ``test_mode || scan_en`` at the instances
``u_cir_buf``, ``u_coef_buf``, ``u_lnk_rx`` and ``u_lnk_tx``. The gated
registers keep their names.

A register of the form ``if (E) q <= d`` moves under a gate enabled by E and
loses its multiplexer. Its enable is high in the cycle that ends with the edge
that loads it, the cycle in which release 1.1 selected the new value. Inner
conditions that a gate covers only as a whole, such as the configuration
field chosen by ``cfg_index``, stay in the register's logic. No gated register
has a synchronous clear, so an abort needs no enable of its own, and the
asynchronous resets need no clock. The macros' read captures and BIST collars are
gated in the memory wrappers (section Memory BIST and test control).

.. list-table::
   :header-rows: 1
   :widths: 22 22 34 12 10

   * - gate
     - registers (flops)
     - enable
     - high in
     - forced on
   * - ``u_lnk_tx.u_fifo.g_row[r].u_gate``, r = 0 to 31
     - ``storage[r]`` (19 each, 608 in all), on ``clk_core``
     - a push into row r: ``row_enable[r] = wr_push && wr_bin[4:0] == r``
     - the push
     - test
   * - ``u_lnk_rx.u_fifo.g_row[r].u_gate``, r = 0 to 15
     - ``storage[r]`` (19 each, 304 in all), on ``clk_link``
     - a push into row r: ``row_enable[r] = wr_push && wr_bin[3:0] == r``
     - the push
     - test
   * - ``u_cir_buf.g_config[b].u_gate``, b = 0, 1
     - ``ntaps``, ``nf``, ``nb``, ``delay``, ``load`` and ``noise`` of buffer b
       (57 each)
     - the end of a packet that fills buffer b:
       ``config_enable[b] = cir_end && filling && fill_buf == b``
     - ``cir_end``
     - test
   * - ``u_cir_buf.g_mem[b].u_gate``, b = 0, 1
     - ``mem_addr[b]``, ``mem_wdata[b]`` (25 each)
     - a tap for buffer b or a read of it:
       ``port_enable[b] = (tap_valid && filling && fill_buf == b) || (rd_valid && solve_buf == b)``
     - the cycle in which ``mem_req[b]`` is loaded
     - test
   * - ``u_cir_buf.g_lag[k].u_gate``, k = 0 to 3
     - ``lag[16 k]`` to ``lag[16 k + 15]`` (256 each, 1,024 in all)
     - a word of a read stream entering the line: ``lag_enable = rd_v[2]``
     - the shift
     - test
   * - ``u_cir_buf.u_tap_gate``
     - ``tap_h0``, ``tap_lane`` (128)
     - the cycle after a shift: ``tap_enable = lag_valid``, a new flop that
       takes ``rd_v[2]``
     - the cycle after the shift
     - test; ``rst_n`` clears ``lag_valid``
   * - ``u_coef_buf.g_entry[r].u_gate``, r = 0 to 3
     - ``entries[r]`` (11 each, 44 in all)
     - a packet entry into row r:
       ``entry_enable[r] = entry_push && entry_count != 4 && entry_tail == r``
     - the push
     - test
   * - ``u_coef_buf.g_out[r].u_gate``, r = 0 to 3
     - ``out_word[r]`` (19 each, 76 in all)
     - a word into row r of the output queue:
       ``out_enable[r] = out_push && out_tail == r``
     - the push
     - test
   * - ``u_coef_buf.u_port_gate``
     - ``mem_addr``, ``mem_wdata`` (25)
     - a coefficient write or a drain read:
       ``port_enable = coef_valid || rd_issue``
     - the cycle in which ``mem_req`` is loaded
     - test
   * - ``u_coef_buf.u_count_gate``
     - ``written``, ``length`` (20)
     - a solve start or a coefficient write of the solve:
       ``count_enable = !abort && (solve_start || (coef_valid && solving))``
     - the start or write
     - test; ``rst_n`` clears them without a clock

Every enable is taken from register outputs. Most pass two or three gates. The
deepest are ``out_enable`` and the coefficient buffer's ``port_enable``, which
pass the read of the head entry and the skip and issue decode, about six
gates. In release 1.1 the same signals already drive the row multiplexers and
the D input of ``mem_req``, so the gate costs only the offset of its clock in
the tree and the latch's setup. The receive FIFO's ``row_enable`` comes from
the input registers at the pads through the tag decode, within a link period.

Groups left on the ungated clock:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - registers (flops)
     - reason
   * - ``u_lnk_rx``: ``in_data``, ``in_valid``, ``in_sop``, ``in_eop`` (19);
       ``u_lnk_tx``: ``tx_data``, ``tx_valid``, ``tx_sop``, ``tx_eop`` (19)
     - the registers at the link pads load on every ``clk_link`` edge, and an
       enable for them would have to come from the pins. They stay on the
       ungated ``clk_link`` branch with the clock arrival of release 1.0, which
       the link budgets are counted from: inputs 2.0 ns held and 10.0 ns late
       against the clock pin, outputs 11.2 ns of external delay with a
       clock-to-out of 7.785 ns in run record *Closure*. The boundary register
       samples the transmitter's four by name.
   * - both FIFOs: binary and Gray pointers, ``wr_full``, ``rd_empty`` and the
       pointer synchronizers (42 receive, 50 transmit)
     - they change with every push or pop, and a synchronizer must take every
       edge of its clock
   * - ``u_cir_buf``: buffer state, ``open``, ``fill_buf``, ``fill_count``,
       ``older``, ``solve_buf``, ``mem_req``, ``mem_we``, the entry and drop
       pulses (25); ``entry_len`` (10); read pipeline ``rd_v``, ``rd_z``,
       ``rd_c``, ``rd_p``, ``sel_d`` (24); ``lag_pair``, ``lag_sel``,
       ``lag_fill`` (12)
     - control that changes in most cycles of a fill or a read stream, or
       registers that load every cycle without a load condition.
       ``lag_fill`` must count every cycle, because it masks the taps that do
       not yet hold a word of the current pass.
   * - ``u_coef_buf``: queue pointers and counts, ``solving``, ``solve_done``,
       ``pending``, ``pending_ovf``, ``rd_ptr``, ``rd_pipe``, ``sop_pipe``,
       ``eop_pipe``, ``free_below``, ``drain_hold``, ``mem_req``, ``mem_we``
       (52)
     - control that changes in most cycles of a drain or a solve
   * - ``u_lnk_rx``: ``aligned``, ``kind``, ``word_index``, ``since_cir``,
       ``arm``, the abort synchronizer (30); the parser's flags and
       ``cfg_index`` (15)
     - ``since_cir`` counts every link clock for 12,032 clocks after each
       accepted CIR, and the rest change with every packet word
   * - ``u_lnk_tx``: ``deadline_active``, ``deadline_count``, ``due`` (31);
       ``sending``, ``owed``, the late toggle and its synchronizer,
       ``late_seen``, ``st_late`` (16)
     - a deadline counter counts every link clock for 13,309 clocks after each
       arm, which covers most of the CIR interval
   * - read captures of the three macros and the CIR and coefficient
       collars' ``din_value``, ``bist_addr`` and counters
     - they belong to the memory wrapper and the BIST collar, which are gated
       with the other collars outside memory BIST

Hazards
~~~~~~~

The lag line shifted in every cycle in release 1.1 and was never cleared.
Gated, it shifts only while ``rd_v[2]`` shows a word of a read stream and
holds between streams, where release 1.1 shifted in zeros. The lanes take a
tap only in three cases, and each reads words of the current stream alone. A
correlation pass reads 512 words without a gap and starts ``lag_fill`` at its
first word, and taps at or beyond ``lag_fill`` read as zero. The pair phase
reads ``lag[0]`` and ``lag[1]`` with its products only in its second half,
behind a stream without a gap. A feedback group reads ``lag[0]`` to
``lag[LANES - 1]`` from its own words, because its first product follows
``LANES - 1`` reads, and a drain hold stops a group only before its first
read. The tap registers likewise hold outside streams, and the lanes' operand
selects take ``tap_h0`` and ``tap_lane`` only for ``OP_COL0``, ``OP_FEED``
and the pair writes.

The memory port registers of both buffers loaded every cycle in release 1.1.
Gated, they hold while their macro is idle. A macro samples them only with
its ``mem_req`` high, and ``mem_req`` is loaded high only at an edge at which
its port gate is open, so every access sees the address and data of release
1.1. The held inputs also keep the macro pins still.

A FIFO row takes an edge only at its own push, the same write-clock edge that
advances ``wr_bin`` and ``wr_gray``. Row and pointer are both in the write
domain, and the gate's enable depends only on write-domain registers and on
``wr_full``, so the gates add no crossing. The word is written before the
pointer that shows it enters ``u_wr_gray_sync``, and it is read only after two
read-clock stages and ``rd_empty``, so it has been stable for more than a read
period. The clock tree balances the gated row clocks with the pointer's, well
inside that margin. A full FIFO opens no row, so the row being read is never
written. The crossings keep their schemes: synchronizer for ``wr_gray`` and
``rd_gray`` and qualified for ``storage``, with the same register names and
the same timing bounds on them.

The receiver's parser registers are gated on the parser's loads, each group
on the entry at the head of the receive FIFO, with ``taken = head_valid &&
!abort && !end_pending && !check_pending``:

- ``u_lnk_rx.u_word_gate``: ``tap_data``, ``cir_noise``, ``cir_taps``, on
  ``word_enable = taken && !head_tag[2]``, a CIR start or word;
- ``u_lnk_rx.u_field_gate``: ``new_nf``, ``new_nb``, ``new_delay``,
  ``new_load``, on ``field_enable = taken && (head_tag == TAG_CFG_WORD ||
  head_tag == TAG_CFG_LAST)``, a configuration word;
- ``u_lnk_rx.u_config_gate``: the configuration in force ``cir_nf``,
  ``cir_nb``, ``cir_delay``, ``cir_load``, on ``config_enable =
  check_pending && !abort && !end_pending``, the cycle of its range check.

Each enable is high in the cycle in which release 1.1 loaded the group, and
test forces each gate on.

Gates and reset. No gate opens for a reset. The asynchronous reset sets or
clears every register that has one whatever its clock does, so the registers
whose reset value is not zero take it behind a shut gate too. These are the
registers behind the lanes' ``u_gate`` (``wdata_enable`` resets to 1), the
sequencer's ``u_command_gate`` and ``u_late_gate`` (``dump_kind`` resets to
``K_COL0``) and ``u_config_gate`` (``nf`` resets to 1), and the receiver's
``u_config_gate`` (the configuration in force resets to nf 64, nb 448, delay
63, load 32).

Release 2.0 ORed ``!rst_n`` into these five enables. A two-state simulation
that starts every variable at zero has the synchronized resets low from its
first instant, so they never fall, and a register behind a shut gate kept
zero in place of its reset value. That term served the simulator alone and
is removed in release 2.1, with the crossing from ``rst_n`` into the gate
enables that it made. The testbenches instead hold ``rst_n`` high with the
clocks running until both reset synchronizers have left reset, and then drop
it, so that every asynchronous reset sees a falling edge. A two-state
simulation needs that edge. The chip does not, since the level of ``rst_n``
sets or clears every register that has a reset, also when the board holds
``rst_n`` low from power-up.

The age counter of a buffer runs for 65,535 cycles after each packet end. At
the CIR interval both counters are below that limit in every cycle of the
correlation build, so a gate would save nothing there, and they stay on the
free clock.

The gates of the receive FIFO are the first gates on ``clk_link``. Their test
enable comes from the TAP and the ``lnk_rx_sop`` pad as for the core's gates,
and is constant in the functional mode.


Memory BIST and test control
----------------------------

The memory BIST collars, the read captures of the SRAM wrappers, the BIST
sequencer and the core side of the TAP views are gated. Each SRAM wrapper
(``sram_512x32`` in every lane, ``sram_512x16`` in both CIR buffers and the
coefficient buffer) holds two gates of its own, one for its collar and one
for its read capture, and takes the free core clock on ``clk``, which also
drives the macro's ``A_CLK`` and ``A_BIST_CLK``. The wrapper has two more
inputs, ``collar_enable`` and ``test_enable``, which every instance connects
to ``abort`` and to ``test_mode || scan_en``.

The collar enable is the sequencer's ``abort``, the only source of ``abort``
in the chip. It rises in the cycle after the synchronized MBIST request is
first seen, three or more cycles before ``A_BIST_EN`` rises, and falls three
cycles after ``A_BIST_EN`` falls, at the end of the exit sequence. The
collars are therefore clocked at speed through the whole of memory BIST,
entry and exit sequence included, and ``bist_men``, ``bist_wen`` and
``bist_ren`` are held low by running registers in the idle cycles on both
sides of each ``A_BIST_EN`` change.

.. list-table:: Gates of memory BIST and test control
   :header-rows: 1
   :widths: 18 22 26 14 20

   * - gate
     - registers (flops)
     - enable
     - high in
     - forced on by
   * - ``u_bank.u_collar_gate`` in each of the 7 lanes
     - ``u_bank.u_bist``: ``state``, ``element``, ``second``, ``count``,
       ``drain_count``, ``bist_men``, ``bist_wen``, ``bist_ren``,
       ``bist_addr``, ``din_value`` (one flop that drives every
       ``A_BIST_DIN`` bit), ``expect_*``, ``bist_done``, ``bist_fail`` (36
       per lane, 252)
     - memory BIST in progress, from entry to the end of the exit sequence:
       ``collar_enable = abort``
     - every cycle of memory BIST, first load (start of the March test)
       at least 6 cycles after it rises
     - ``test_mode || scan_en``; BIST is the enable itself; ``rst_n`` clears
       the collar asynchronously
   * - ``u_mem.u_collar_gate`` in each CIR buffer and in the coefficient
       buffer (3)
     - ``u_mem.u_bist``, as above at 16 bits (36 each, 108)
     - ``collar_enable = abort``
     - as above
     - as above
   * - ``u_capture_gate`` in each of the 10 wrappers
     - ``rdata`` (32 in a lane bank, 16 in a buffer, 272 in all)
     - the macro was read at the last edge, functionally or by the collar:
       ``capture_enable``, a free register loaded with
       ``(req && !we) || bist_ren`` and set by ``rst_n``
     - the cycle after the read's edge, which is the cycle of the load
     - ``test_mode || scan_en``; ``rst_n``, which holds the gate open
       through the reset
   * - ``u_mbist.u_sequencer_gate``
     - ``state``, ``wait_count``, ``rerun``, ``abort``, ``mode`` (one
       flop that drives every ``bist_mode`` bit), ``bist_start``,
       ``result``, ``st_bist_done``, ``st_bist_fail`` (24)
     - MBIST requested, or the sequencer not at rest:
       ``sequencer_enable = request || state != OFF || wait_count != 0``
     - the cycle in which the request is first seen, and every cycle
       until the sequencer is back in ``OFF`` with ``wait_count`` cleared
     - ``test_mode || scan_en``; ``rst_n`` resets the sequencer
       asynchronously to ``OFF``
   * - ``u_test_ctrl.u_view_gate``
     - ``view_hold`` (77)
     - a view request not yet acknowledged:
       ``view_enable = view_request_sync != view_ack``
     - the cycle of the load, exactly the former load condition
     - ``test_mode || scan_en``; runs through ``rst_n``, since the view loop
       is reset by ``trst_n`` alone
   * - ``u_test_ctrl.u_status_gate``
     - ``status`` (8)
     - any status event: ``status_enable`` is the OR of ``st_cfg_reject``,
       ``st_format_error``, ``st_cir_drop_rx``, ``st_cir_drop_solver``,
       ``st_late``, ``st_pivot_floor``, ``st_overflow``, ``st_bist_done``
       and ``st_bist_fail``
     - the cycle of the event pulse, which is the cycle of the load
     - ``test_mode || scan_en``; ``rst_n`` clears ``status``
       asynchronously

Synthesis of the gated RTL (``make synth``, with the wrapper ports
connected in the lanes and buffers) gives 30 clock gates, the seven lane
gates and these 23, with exactly the flop counts of the table behind them,
and 11 more flops than release 1.1 (``rerun`` and the ten
``capture_enable``).

The following registers stay on the free core clock or on ``tck``:

==============================================  ==========================================
registers                                       reason
==============================================  ==========================================
``u_request_sync`` of the sequencer and of      synchronizers, which must sample every
test control (2 flops each)                     edge
``capture_enable`` (1 per wrapper)              the enable of its own gate
``view_ack`` (1)                                a single flop, below the size of a gate
``bist_mode_seen``, ``access_seen`` in the      drive the ``A_BIST_EN`` assertion only,
wrappers                                        and synthesis removes them
TAP, boundary register, ``view_tck`` and the    on ``tck``, which the tester drives only
loop control of test control on ``tck``         for test access at 10 MHz; the gating
                                                rules apply to ``clk_core``
``dfe_core``, ``dfe_chip``                      no registers of their own
==============================================  ==========================================

The sequencer holds the register ``rerun`` of the memory BIST re-entry
(section Test access). It is set in the test's cycles on an exit, cleared at
the end of the test, and sends the sequencer back to its entry when the
request is held at the end with ``rerun`` set. It is an ordinary flop with an
asynchronous reset, behind the sequencer's gate, and the layout's scan stage
swaps it and stitches it into a chain like every other flop of ``clk_core``.

Hazards
~~~~~~~

Outside memory BIST every collar register stands still, so the collar gate
needs no other term. After ``rst_n`` the reset values are a fixed point of
the collar (element 0, count 0, address 0, data 0). After a test the collar
is back in its idle state with its pipeline drained when ``bist_done``
rises, and ``abort`` falls at least five cycles later (one to the sequencer's
hold state, one or more in it, three in the exit sequence). A further test
after an exit and re-entry (``rerun``) goes from the hold state straight to
the entry wait with ``abort`` high, so its start and the clear of
``bist_done`` and ``bist_fail`` are clocked. An ``rst_n`` during a test
resets collar and sequencer asynchronously. A ``trst_n`` during a test
counts as an exit, and the test still runs to its end with ``abort`` high.

The sequencer clears ``wait_count`` in its first cycle back in ``OFF``, after
``abort`` has fallen. ``wait_count != 0`` in the enable clocks that cycle,
so that every register keeps its release 1.1 value in every cycle. An
unused encoding of ``state``, which only a scan load can leave, keeps the
gate open through ``state != OFF`` until the sequencer has returned to
``OFF``.

The macro's output changes only on the edge of a read, since a write never
has ``A_REN`` high, so the read capture loses no value by taking only the
edge after a read. Its enable includes the collar's reads, which arrive on
the BIST pins while ``A_BIST_EN`` is high. An ``rst_n`` that falls in the
cycle after a read must not take that read's capture away, so ``rst_n``
sets ``capture_enable`` and the capture takes every edge while the core is in
reset, as the free capture did. After a scan shift the capture
keeps the shifted pattern until the next read, where a free capture would
have reloaded the macro output at the first edge. The lanes and buffers use
the capture only in the cycles after their own reads, and the chip is reset
after a scan test, so this shows nowhere in the function.

A ``trst_n`` resets ``view_request_sync`` and ``view_ack`` asynchronously, so
``view_enable`` can move at any point of a ``clk_core`` cycle and the gate
can pass a short pulse to ``view_hold`` in that cycle. The free register with
its load multiplexer had the same exposure through its data input.
``view_hold`` has no reset, and the ``tck`` side loads it only after the
loop's restart has taken a fresh copy (section Test access), so a corrupted
copy is never read. ``status_enable`` depends on event pulses from the
receiver, the transmitter, the solve sequencer, the CIR buffer and the BIST
sequencer, all of which are register outputs today. A pulse that a gate
elsewhere froze high would keep the status gate open, which costs power but
leaves the sticky bits correct.

Every enable above is a register output or a function of at most nine
register outputs in three levels of gates. ``abort`` already runs to every
lane and buffer, and adds ten gate enables to its net.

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
buffer is then free, and the next CIR is accepted. Packets that arrive during
memory BIST are ignored, and the configuration in force is kept.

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
is exactly the solve cycle count of the schedule. The three fields change
together in the cycle in which a solve ends. A solve that memory BIST aborts
changes none of them, and ``rst_n`` clears them.

The MBIST result register holds ``done`` in bit 12, ``fail`` in bit 11 and
one fail bit per macro in bits 10 to 0 (lane banks 0 to 7, CIR buffers 0
and 1, coefficient buffer). With seven lanes there is no lane bank 7, and
bit 7 reads 0. At nine lanes bit 7 is set by bank 7 or bank 8.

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
C- test starts on all LANES + 3 macros together (10 at seven lanes). It
takes 5,124 core cycles. The test always runs to its end, whatever the
instruction does meanwhile, and what follows its end depends on the instruction at that point and in the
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
