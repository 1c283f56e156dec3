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

Closure runs
============

The closure changed the RTL three times for the as-built review (R1, R2,
R3), and each change moved the draw where it touched an expression.

The drain's PERF count (R1, commit ``977a4a7``) lets the ``nf2`` run check
the cycles that the drain holds a solve back. The run ends with a short solve
(``short_cir``) whose first feedback dump comes four link clocks before a
packet's deadline, and checks that it is held for no cycle. On a copy of the
RTL with mutant 24's change (bit 2 of the feedback group counter stuck at 1
in the group end) that solve was held for 14 cycles and the run failed, and
the mutant check at ``977a4a7`` caught 24 of 30.

The load's narrowed range and the withheld packet of a saturated solve (R2,
commits ``329f1be`` and ``d664792``) added a test to the coefficient buffer,
and the draw now holds a mutant there that no input can reach:

======  ==================================================================
number  why no test at the pins can see it
======  ==================================================================
5       ``pending != 0`` stuck true in the coefficient buffer's test for a
        withheld packet: an overflow flag is held only for a finished
        packet, so no flag is set while no packet is pending, and the test
        gives the same value without that term
======  ==================================================================

The mutant that the earlier runs called 5 (``new_nf`` never reset) is now 6.
On the merged RTL of commit ``98174c0`` the check gave::

    fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
    pass control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

with survivors 0, 1, 5, 6, 9, 15 and 25 over all modules and 99 and 103 in
control.

Patience and longer proofs
--------------------------

The sign-off command's help gives ``patience`` as the multiplier of every
tool's time-out for a large design, and the configuration now sets it to 4.
The mutant check was run at patience 5 and 30 on the RTL of ``ca038b6``: it
took 230 s and 287 s, and gave 23 of 30 both times. In both runs, and in the
earlier run at the default, the proof of each survivor was started with a
CPU limit of 20 s (``prlimit --cpu=20`` in its ``.log.cmd``) and left an
empty log, so patience did not reach these proofs.

The same proofs were then run by hand from the command's own proof files,
with the CPU limit raised:

=============  ===========  ===============  =======================================
RTL            survivors    CPU limit        result
=============  ===========  ===============  =======================================
``ca038b6``    15           600 s            not equal, an output differs in frame
                                             10, after 116 s
``ca038b6``    0            600 s            undecided, stopped at the limit
``98174c0``    0, 1, 5, 9,  1,200 s each     undecided, each stopped at the limit
               15, 25
=============  ===========  ===============  =======================================

Mutant 15 differs only with ``test_mode`` high, which the SCAN instruction
sets, and there the RTL's scan outputs are tied low, so no bench run that
the specification can predict shows it. None of the survivors was proved
equal or set aside.

The check over all modules stays open in the pending list at 23 of 30. Three
attempts stand behind that figure: tests that catch what an input can show
(24 by the PERF check, and 3, 13, 91, 100 and 104 earlier), the raised
patience, and proofs by hand at sixty times the command's CPU limit. What
limits it is the draw itself: 0, 1, 6, 9 and 25 change registers that are
loaded again before any output reads them or that are constant at seven
lanes, 5 is a redundant term, and 15 shows only in scan mode.
