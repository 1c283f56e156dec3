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

Two survivors are misses of the bench and stay listed:

- 24, the feedback group counter: it changes only how long a solve waits for
  the previous drain. The specification fixes that a write waits for the
  drain, not how far ahead of the pins the drain reads, and only that
  distance separates the mutant from the design: a short solve 12,085 link
  clocks behind a full packet gives PERF 3,502 on the design and 3,519 on the
  mutant. A test of it would rest on a detail that the specification leaves
  free, so none was added.
- 15, ``test_mode`` stuck at 0 on a clock gate's test enable: it shows only
  in scan capture, where the RTL has no chains. The sign-off configuration
  holds the clock gates' test pins low for functional comparison, but the
  mutant is still drawn and counted.

Third run
=========

The ``mbist`` run now aims one BIST entry so that the abort reaches the
transmitter on the edge that would launch a packet's first word, and checks
that the pins stay idle there (commit ``61263a5``). It catches mutant 104,
``!link_abort`` stuck at 1 in the transmitter's start of packet, which no
earlier run reached. The check was seen to fail on a copy of the RTL with
that mutation. The ``workload`` and ``delays`` runs now check PERF against
the solve schedule. The command's run in a CI check of commit ``07bbc21`` gave::

    fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
    pass control: 90 % (at least 70), 18 of 20 caught

Mutant 104 is drawn only in the control set, so the count over all modules
stays at 23 of 30 and open in the pending list.

Fourth run
==========

The specification now fixes how far ahead of the pins the drain reads (36
words before the deadline), and the PERF register counts the cycles in
which the drain holds a solve back. The ``nf2`` run ends with a short solve
(``short_cir``) whose first feedback dump comes four link clocks before a
packet's deadline, and checks that it is held for no cycle. On a copy of the
RTL with mutant 24's change (bit 2 of the feedback group counter stuck at 1
in the group end) that solve was held for 14 cycles and the run failed.
``signoff run signoff/dfe_chip.toml --only mutants`` on commit ``977a4a7``
gave::

    fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

with 24 caught by ``test=nf2``, and 18 of 20 in control. The survivors are
0, 1, 5, 9, 15 and 25 as above, and the check over all modules stays open
in the pending list.

The load's narrowed range and the withheld packet of a saturated solve
(commits ``329f1be`` and ``d664792``) added logic to the coefficient buffer,
and the draw now holds one mutant there in place of one that was caught.
``signoff run signoff/dfe_chip.toml --only mutants`` at ``95a29b4`` gave::

    fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent)
    pass control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The survivors are those of the earlier runs, renumbered, and one new one.
The mutant that the earlier runs called 5 (``new_nf`` never reset) is now 6.

======  ==================================================================
number  why no test at the pins can see it
======  ==================================================================
5       ``pending != 0`` stuck true in the coefficient buffer's test for a
        withheld packet: an overflow flag is held only for a finished
        packet, so flag 0 is never set while no packet is pending, and
        the test gives the same value without that term
======  ==================================================================

The count over all modules stays open in the pending list, at 22 of 30.
