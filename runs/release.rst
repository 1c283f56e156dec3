===========
Release 1.0
===========

Release 1.0 is the closure layout of commit ``6bc99e6``. Its ``make
signoff`` from a clean checkout took 72 minutes and ended SIGNOFF OPEN with
only the mutant check open (run record *Closure*). ``make release`` then ran
on the same checkout and build: ``make signoff`` under the sign-off
command's release bars, and ``make handoff``. It took 1,528 s (25 minutes) on
15 cores, since a release of over 10,000 cells leaves out the kit's extra DRC
rules, which the closure run had passed.

Release run
===========

``signoff run signoff/dfe_chip.toml --release`` passed every check but the
mutant check, which the release bars judge without the pending list::

    PASS  electrical   37 of 37 items passed
    PASS  slack        81 of 81 items passed
    FAIL  mutants      1 of 2 items passed
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
    PASS  drc          3 of 3 items passed, 1132 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          26 of 26 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF FAIL dfe_chip (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

The release verdict is therefore SIGNOFF FAIL, and the chip is not signed
off. The views below are handed off from this layout with that verdict.

The project's checks in the same run passed::

    PASS clock_to_out: worst 7.785 ns at lnk_tx_data[9] from the rising edge at the clk_link pin, extracted wires and the SDC's derates, at most 12 ns
    PASS pad_order: 68 pads, 4 of 4 edges in the order of the interface document, section Pad order
    scan shift: 16 chains listed, 16 ports checked, 16 passed, 0 failed, 0 bench errors

Memory BIST on the final netlist
================================

``make gate-mbist`` ran memory BIST through the TAP on the final netlist with
all ten macros, and the result register read done with no fail::

    50358.7 ns MBIST result 1000 after 17 polls, 47.6 us after entry

Hand-off views
==============

``make handoff`` wrote the views of ``6bc99e6`` and read each back, 27 of 27
checks passing (``build/flow/handoff/summary.txt``). Through each corner's
timing view, placed in a wrapper:

=======  ==============================  ===========
corner   worst link output slack         tdo slack
=======  ==============================  ===========
slow     3.442 ns (``lnk_tx_data[9]``)   19.223 ns
typ      6.477 ns                        23.171 ns
fast     8.029 ns                        25.254 ns
=======  ==============================  ===========

Each corner's parasitics annotate every driver on a routed net of the final
netlist; 1,372 open spare-cell outputs and 46 pad nets carry none by design.

Timing and IR reports
=====================

The gathered reports of the sign-off run give these worst slacks of the
reported paths (ns):

======  ======================  ======================  ======================
mode    slow, setup / hold      typ, setup / hold       fast, setup / hold
======  ======================  ======================  ======================
func    1.0556 / 0.3223         3.9311 / 0.1797         5.4209 / 0.1018
shift   2.9715 / 0.3223         4.9082 / 0.1797         6.0236 / 0.1018
bist    1.0556 / 0.3223         3.9311 / 0.1797         5.4209 / 0.1018
jtag    1.0556 / 0.3223         3.9311 / 0.1797         5.4209 / 0.1018
======  ======================  ======================  ======================

The worst setup path at the slow corner is an SRAM read, from the macro of
lane 4's bank to its capture register::

    Startpoint: u_core.u_solver.g_lane[4].u_lane.u_bank.u_macro
    Endpoint: u_core.u_solver.g_lane[4].u_lane.u_bank.rdata[27]$_DFF_P_
                                            1.0556   slack (MET)

The static drop at 1.25 times the correlation-build power::

    VDD Worstcase IR drop: 1.09e-02 V,Percentage drop : 0.91 %
    VSS Worstcase IR drop: 1.05e-02 V,Percentage drop : 0.87 %

Open
====

The mutant check over all modules (23 of 30, needs 26) fails the release
bars. What else the closure left open is listed in the run record
*Closure*.
