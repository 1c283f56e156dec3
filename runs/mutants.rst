=======
Mutants
=======

The sign-off command's mutant check was run on the RTL with the twelve bench
runs, first at commit ``79a517e`` and again after the bench gained four
checks (``3161da0``, ``ce7d955``, ``00a5b2b``, ``6ce700e``). Each run took
about five minutes. The draw is the command's default.

=====================  ==============  ==============
draw                   first run       after the new checks
=====================  ==============  ==============
all modules (of 30)    21 caught       23 caught (needs 26)
control (of 20)        15 caught       17 caught (needs 14)
=====================  ==============  ==============

::

    fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
    pass control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

The check over all modules stays open in the pending list.

Caught by the new checks
========================

======  ==========================================  ============================================
number  mutant                                      check that catches it
======  ==========================================  ============================================
3       ``lnk_tx.due`` never reset                  ``reset``: a short ``rst_n`` pulse in scan
                                                    mode in the link cycle before a deadline;
                                                    STATUS must read 0 and the next packet
                                                    must leave on time
13      late synchronizer's second stage never      ``errors``: ``rst_n`` after a missed
        reset                                       deadline; STATUS must then read 0
100     skip marker condition stuck at 0            ``errors``: a third CIR finds both buffers
                                                    busy at a 20 ns core clock; the next
                                                    packet must still arrive
91      BIST result cleared on entry                ``mbist``: with ``clk_core`` stopped, the
                                                    result of the last run must still read
                                                    1000
======  ==========================================  ============================================

Survivors
=========

No pin-level behaviour differs for these, as read from the RTL. The command's
proof of equivalence did not decide them on this design.

======  ==================================================================
number  why no test at the pins can see it
======  ==================================================================
0       an extra multiply-accumulate during abort lands in an accumulator
        whose value the next solve's first term replaces
1       ``cmd_jl`` counts lanes 0 to 6 at seven lanes, so bit 3 is
        always 0
5       every configuration packet writes ``new_nf`` before its range
        check reads it
9       ``fill_buf`` is read only while a CIR is open, and every CIR start
        loads it
25      a stale capture flag causes one extra capture of a register that
        is captured again before each use
99      ``older`` is read only when both CIR buffers are ready, which
        cannot happen because an idle solver takes a ready buffer at once
103     the same as 5, for the configuration word decode
======  ==================================================================

Three survivors are misses of the bench and stay listed:

- 104, ``!link_abort`` stuck at 1 in the transmitter's start of packet:
  visible only when the MBIST abort reaches the transmitter on the edge that
  launches a packet. The bench does not sweep the entry time finely enough.
- 24, the feedback group counter: it changes only how long a solve waits for
  the previous drain, which the specification leaves open.
- 15, ``test_mode`` stuck at 0 on a clock gate's test enable: it shows only
  in scan mode, where the RTL has no chains. The sign-off configuration holds
  the clock gates' test pins low for functional comparison, but the mutant is
  still drawn and counted.
