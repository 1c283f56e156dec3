=============
Design review
=============

The plan was reviewed twice before design work, each time by reviewers who
had only the requirements and the plan. Each finding below was worked
through with a concrete failing case. The table gives the fix that the
specification now holds and the test or run that covers it. Bench runs are
named by their ``+test`` argument.

First review
============

====  ========  ==========================================  ==============================================  ==============================
id    severity  failing case                                fix                                             covered by
====  ========  ==========================================  ==============================================  ==============================
O1    high      8 lanes at d = 130 need about 37,500        d bounded to 0 .. Nf+62 and rejected            bench ``delays`` (d = 0, 63,
                cycles against the 36,608-cycle interval   outside; the build no longer depends on d, so   126), ``workload`` with FIGURE
                                                            the solve time is fixed for a given Nf, Nb      solve_cycles; the model's
                                                                                                            cycle table over all Nf, Nb
O2    high      a product needs h[m] and h[m-g], but one    64-tap lag line at the CIR read port with one   bench ``workload`` (build
                tap a cycle was broadcast                   tap for each lane (see second review, case 2)   window from FIGURE
                                                                                                            build_start_ns/build_end_ns);
                                                                                                            synthesized area of cir_buf
O3    medium    a configuration change or a fast solve at   each solve hands its own Nf and Nb to the       bench ``cfg_change``, ``nf2``
                Nf = 2 overwrites the packet being drained  transmitter; write-after-drain interlock in
                                                            coef_buf
L1    high      clk_core starting 20 us after rst_n lets    link reset released after the core's; the       bench ``late_core``
                the link side fill the FIFO into a reader   receiver discards to the next start of packet
                in reset
L2    high      CIRs 13,056 link clocks apart leave two     two deadline counters; minimum spacing 12,032   bench ``spacing``
                deadlines pending                           link clocks; closer CIRs dropped with
                                                            ``cir_drop``
L3    medium    MBIST decode loaded on tck at any phase     decode and start synchronized into the core;    bench ``mbist``, ``trst``;
                of clk_core breaks the A_BIST_EN idle rule  sequenced entry and exit; ``trst_n`` held low   assertion in the SRAM wrappers
                                                            by the board when idle
L4    medium    zero CIR and zero noise give a zero         diagonal clamped to 2^-16, ``pivot_floor``      bench ``singular``
                diagonal; rounding can make it negative
L5    medium    boundary register left out the clock pads   observe-only cells on clk_core and clk_link     bench ``boundary``
B1    high      21 pads a side do not fit a 2,065 um die    2,320 um die, pad-limited                       floorplan stage; pad order check
B2    medium    no north-south route over the bank strips   central channel of at least 120 um, local       global route congestion map
                                                            BIST collars
B3    medium    core sized from pre-scan area lands near    core sized from the area after scan swap and    utilization check on the placed
                55%                                         hold cells                                      layout
B4    medium    output pads' Liberty load limit is below    sg13g2_IOPadOut30mA, outside pins listed as     sign-off electrical and slack
                the 10 pF board load                        macro pins with the board load as reason        on the routed layout
====  ========  ==========================================  ==============================================  ==============================

Second review
=============

====  ========  ==========================================  ==============================================  ==============================
case  severity  failing case                                fix                                             covered by
====  ========  ==========================================  ==============================================  ==============================
1     high      Nb = 64 leaves 384 more columns in the      build by the shift recurrence from the first    model cycle table over every Nf
                correlation, 111,000 build cycles           column; build cost no longer depends on Nb      and Nb; bench ``cfg_change``
                                                                                                            (Nb = 64)
2     high      one shared pair and a serial lag line       one lag-line tap for each lane; other elements  model cycle table; bench
                need about 31,200 build cycles              by recurrence                                   ``workload`` build window
3     high      three CIRs 34,000 cycles apart: the third   minimum spacing 12,032 link clocks (33,088      bench ``spacing`` (three in a
                misses its deadline                         core cycles), above the longest solve           row at the minimum)
4     medium    a configuration after a CIR applies or not  configuration bound to each CIR at its last     bench ``cfg_change``
                depending on whether the lanes are busy     word, in stream order
5     medium    tdo always driven breaks IEEE 1149.1 on a   sg13g2_IOPadTriOut30mA, enabled in Shift-IR     bench ``boundary``
                shared TDO line                             and Shift-DR only, enable on the falling edge
====  ========  ==========================================  ==============================================  ==============================
