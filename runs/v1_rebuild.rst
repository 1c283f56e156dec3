====================================
Release 1.0 rebuilt from its commit
====================================

Release 2.0 changes ``rtl/`` in place, so the 1.0 layout under the ECO of
release 1.1 is now built from commit ``6bc99e6`` itself. ``make v1.0``
extracted that commit into ``build/v1.0/src`` and ran its own Makefile there
(``make finish gds``), with 4 threads, on commit ``c5bf5fe``. ``make eco``
then ran the ECO script on that layout with the patched copy made from the
same commit.

Build
=====

=======================================================================  ==========  ======
step                                                                     command     time
=======================================================================  ==========  ======
extraction, synthesis, layout and GDS of 1.0                             make v1.0   332 s
ECO, its sign-off database and GDS, the patched copy and its synthesis   make eco    256 s
=======================================================================  ==========  ======

The GDS fill takes 157 s of the first step and 155 s of the second. The ECO
log is the same as that of the earlier build below, but for the thread count
and the path of the 1.0 database::

    spare group 18, 173.8 um from the state registers
    nets rerouted: 21
    nets whose wires changed: 21
    antenna violations 0, wiring faults 0

Comparison with an earlier build
================================

Each file was compared byte for byte with the same file of an earlier build
of the same layout, run with 8 threads.

==============================================  ===================================
file                                            result
==============================================  ===================================
1.0 ``finish/dfe_chip.def``                     equal
1.0 ``finish/dfe_chip.odb``, ``dfe_chip.v``     equal
1.0 ``finish/dfe_chip_signoff.odb``             equal
1.0 ``stitch/chains.txt``                       equal
1.0 ``synth/dfe_chip.v``                        equal
1.0 ``gds/dfe_chip.gds``                        269 date records differ, nothing else
1.1 ``eco/finish/dfe_chip.def``                 equal
1.1 ``eco/finish/dfe_chip.odb``, netlists       equal
1.1 ``eco/finish/dfe_chip_signoff.odb``         equal
1.1 ``eco/synth/dfe_chip.v``                    equal
1.1 ``eco/gds/dfe_chip.gds``                    269 date records differ, nothing else
==============================================  ===================================

The GDS files were compared record by record. Only the dates of the library
and cell records (BGNLIB and BGNSTR) differ, which KLayout writes at each
run, and the files have the same size.

Checks on the rebuilt layouts
=============================

``signoff run signoff/dfe_chip_eco1.toml --only lock,design,bench,frozen,goals``
took 248 s. The frozen check ran against the rebuilt 1.0 database::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  frozen       10 of 10 items passed, 80 s
    PASS  bench        17 of 17 items passed, 246 s
    ERROR goals        8 of 9 items passed, 0 s
            error die_area_um2: this run measured no figure die_area_um2

The die area is measured by the placement check, which that selection leaves
out. ``--only placement,goals`` measured it (7,398,400 um2) and passed that
goal, and failed the others for want of their figures, so every goal passed
in one of the two runs but in neither alone. The ECO figures were
``cells_added`` 11, ``cells_removed`` 11, ``cells_moved`` 0,
``cells_resized`` 0 and ``nets_rerouted`` 21, with FIGURE ``solve_cycles``
31021 and ``coef_latency`` 13312.

``make xor-base`` of the rebuilt 1.0 and 1.1 GDS files passed in 192 s::

    17 pairs, 0 failing, 4 threads, 190 s
    XOR PASS

The steps of CI for the ECO level ran on the same commit. ``make eco-src``
found the patched testbench equal to ``tb/``, and ``make eco-tb-check-bad``
saw the comparison fail on a copy with one byte added.
``ci-signoff-eco1`` (506 s) passed lock, design, bench (17 of 17) and
coverage, with the mutant check open at 23 of 30 on its pending row, and
``signoff-early-eco1`` (41 s) ended SIGNOFF PARTIAL with its exceptions
item open on its early pending row, as before.

The 1.1 level's own checks on the rebuilt layouts passed, and the XOR
failed on its broken copy as it must:

==========================  ======  ==========================================
target                      time    result
==========================  ======  ==========================================
``make eco-check-layout``   61 s    every layout check passed
``make eco-gate-sims``      154 s   16 of 16 chains, 6 reset runs, memory BIST
                                    result 1000 and the bench's ``mbist`` run
``make eco-bench-1v0``      5 s     both re-entry runs failed on 1.0
``make xor-base-bad``       105 s   the XOR failed on the 4 layers that the
                                    move changes
==========================  ======  ==========================================

The scan run took its chain list from the 1.0 build, the re-entry runs the
RTL and netlist of the extracted 1.0, and the broken copy of the XOR the
rebuilt 1.0 GDS::

    scan shift: 16 chains listed, 16 ports checked, 16 passed, 0 failed, 0 bench errors
    mbist: result 1000, status 0040, 1579 tdo checks, 0 errors
    mbist_reentry failed on the 1.0 RTL, as it must
    the gate-level re-entry run failed on the 1.0 netlist, as it must
    -> the XOR failed on the 4 compared layers that the move changes, as it must (exit 1)

In a shallow clone of the same commit, ``make eco-src`` stopped with the
message that the commit is missing, a dry run of ``make ci`` (``make -n``)
took the branch that runs the 1.1 lock check alone, and that check passed
(3 of 3 items). ``make ci`` itself was not run there.

Not run
=======

- No whole sign-off of either level, and no ``make ci`` from start to end.
- ``make eco-picture`` and ``make eco-handoff`` on the rebuilt layouts.
- The synthesis of the patched RTL, the ECO's export and GDS, and the
  layout checks and XOR still use the scripts of the checkout
  (``tools/synth.tcl``, ``flow/export.tcl``, ``flow/gds.py``,
  ``flow/fill.py``, ``scripts/``), not those of ``6bc99e6``. A change to them
  for 2.0 changes release 1.1's files too.
