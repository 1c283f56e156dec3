====
Runs
====

One row for each recorded run of the layout flow. Slacks are at the slow
corner with ideal clocks, derate and uncertainty, worst over the ``func`` and
``bist`` modes. Overflow is that of the global route. Area is the placed
standard-cell area (fill and decap included) and the die.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - Oversized die (estimate)
     - global route
     - -3.37
     - -3.37
     - -0.59
     - 41 gcell edges
     - not run
     - cells 1.39 mm2, die 2,880 um (typed, not derived)
   * - Placed trial
     - global route
     - +0.96
     - 0.00
     - -0.57
     - none
     - not run
     - cells 1.29 mm2, die 2,720 um (derived), 53.1% with macros
   * - Route trial
     - detailed route
     - +0.42
     - 0.00
     - +0.10
     - none
     - 0 router, 0 antenna
     - cells 1.37 mm2, die 2,720 um, 57.5% with macros
   * - First full pass, sign-off run 1
     - GDS and sign-off
     - +0.81 (a third of nets without wires)
     - 0.00
     - -0.061 (shift, slow)
     - none
     - fill off grid, 837,000 narrow squares
     - cells 1.38 mm2, die 2,720 um, 55.1% with macros
   * - First full pass, make signoff
     - GDS and sign-off
     - +0.61
     - 0.00
     - +0.100
     - none
     - GFil.j (fill, mended)
     - cells 1.37 mm2, die 2,720 um, 51.9% with macros
   * - Pad ring and antennas
     - GDS, seven sign-off groups
     - +0.98
     - 0.00
     - +0.114
     - none
     - not run
     - cells 1.38 mm2, die 2,720 um, 51.95% with macros
   * - Closure, first make signoff
     - GDS and sign-off
     - +1.066
     - 0.00
     - +0.098
     - none
     - not reached (stopped in DRC); electrical failed on test-enable slew
     - cells 1.41 mm2, die 2,720 um, 52.25% with macros
   * - Closure, make signoff
     - GDS and sign-off
     - +1.056
     - 0.00
     - +0.102
     - none
     - 0 (extra rules included), LVS clean
     - cells 1.42 mm2, die 2,720 um, 52.40% with macros
   * - Release 1.0, make release
     - sign-off under the release bars, hand-off views
     - +1.056
     - 0.00
     - +0.102
     - none
     - 0 (extra rules left out at a release), LVS clean
     - the closure layout
   * - Release 1.1 ECO, make signoff of both levels
     - metal-only ECO on the closure layout, sign-off of ``dfe_chip`` and ``dfe_chip_eco1``
     - +1.057
     - 0.00
     - +0.102
     - none (21 nets rerouted, 0 router violations)
     - 0 with the extra rules, LVS clean, on both levels
     - the closure layout with eleven spares rewired, 0 cells added or moved
   * - Reset trees
     - detailed route, sign-off's slack, electrical and clocks checks
     - +1.010
     - 0.00
     - +0.074
     - none
     - 0 router violations, DRC deck not run
     - die 2,720 um, 52.4% with macros by the router's report
   * - Release 2.0, first layout (run record *Power recovery*)
     - GDS and partial sign-off
     - +0.902
     - 0.00
     - +0.024
     - none
     - not run
     - cells 1.39 mm2, die 2,720 um, 53.1% with macros (layout check failed)
   * - Release 2.0, layout of ``9bee505``
     - GDS, sign-off stopped after electrical
     - +0.862 (route stage)
     - 0.00
     - +0.077 (route stage)
     - none
     - 0 router, 0 antenna
     - cells 1.40 mm2, die 2,720 um, 52.94% with macros
   * - Release 2.0, ``make signoff`` of ``0247af1``, level ``dfe_chip``
     - GDS and whole sign-off of the level
     - +0.990
     - 0.00
     - +0.090
     - none
     - M3Fil.h in 2 windows (fill mended after); LVS clean
     - cells 1.38 mm2, die 2,720 um, 52.06% with macros
   * - Release 2.0, ``make signoff`` of ``1620496``
     - GDS and whole sign-off of both levels
     - +0.990
     - 0.00
     - +0.090
     - none
     - DRC clean with the extra rules; LVS clean
     - cells 1.38 mm2, die 2,720 um, 52.06% with macros
   * - Release 2.1 layout, ``make gds`` of ``96e55d4``
     - GDS; ``--only`` sign-off of size, placement, routing, slack, clocks, electrical, power and ir
     - +0.889
     - 0.00
     - +0.084
     - none
     - 0 router violations; DRC not run in this row
     - cells 1.39 mm2, die 2,720 um, 52.15% with macros
   * - Release 2.1, ``make signoff`` of ``e5e4d1d``
     - GDS; ``dfe_chip`` killed for memory in DRC, then run whole again alone; ``dfe_chip_eco1`` not run whole
     - +0.889
     - 0.00
     - +0.084
     - none
     - DRC clean with the extra rules; LVS clean; SIGNOFF PASS at ``dfe_chip``
     - cells 1.39 mm2, die 2,720 um, 52.15% with macros
   * - Release 2.1, ``make signoff`` of ``d6e5aed``
     - GDS and whole sign-off of both levels with every own check, nothing beside it
     - +0.889
     - 0.00
     - +0.084
     - none
     - DRC clean with the extra rules; LVS clean; SIGNOFF PASS at ``dfe_chip``, OPEN on mutants alone at ``dfe_chip_eco1``
     - cells 1.39 mm2, die 2,720 um, 52.15% with macros
   * - Release 2.2 layout, ``make gds`` of ``ec1d1d6`` in the working tree
     - GDS; ``--only`` sign-off of slack and electrical, then of bench, size, placement, routing, power, slack, exceptions and constrained with ``--record``
     - +0.985
     - 0.00
     - +0.087
     - none
     - 0 router violations; DRC not run in this row
     - cells 1.33 mm2, die 2,720 um, 52.35% with macros
   * - Release 2.2, ``make signoff`` of ``44daf98``
     - GDS and whole sign-off of ``dfe_chip`` with every own check, nothing beside it
     - +0.985
     - 0.00
     - +0.087
     - none
     - DRC clean with the extra rules; LVS clean; SIGNOFF PASS at ``dfe_chip``
     - cells 1.33 mm2, die 2,720 um, 52.35% with macros

The oversized die was a trial of the first seven-lane RTL in a die widened by
hand, before the die was derived from the core. Its only setup miss was the
boundary cell that observes ``clk_core``. Hold is before hold repair in those two. The route trial's slacks are on
wires estimated after global route (its extraction annotated nothing; see
*First full pass*), its hold at the fast corner after repair. The sign-off
runs give the command's own figures over every mode and corner; run 1's setup
slack lacked the wires of a third of the nets. *Pad ring and antennas* ran the
command's slack, electrical, antenna, size, placement, routing and parasitics
checks only. The closure's second ``make signoff`` row stands for the two
clean runs of ``26032b9`` and ``6bc99e6``, whose layouts are the same (run
record *Closure*). The release 1.1 row gives the ECO level's figures from
the ``make signoff`` of ``9b51a7f``, which also rebuilt and signed off 1.0
with the same figures as the closure (run record *Release 1.1 ECO*). The
reset trees row gives sign-off's figures of the routed layout, from its
slack, electrical and clocks checks alone (run record *Reset trees*). The
release 2.0 row of ``0247af1`` gives the figures of the ``dfe_chip`` level of
a ``make signoff`` on a clean checkout; the session ended before the run
reached the level of release 1.1. The row of ``1620496`` is the release 2.0
layout, that of 0247af1 with a denser Metal3 fill, signed off whole at both
levels in one ``make signoff`` on a clean checkout; the figures are those of
the ``dfe_chip`` level (run record *Power recovery*, section Sign-off of
release 2.0).

The release 2.1 rows are the layout of this release built once in the
working tree (its figures from the ``--only`` runs of run record *Release
2.1*), the same layout rebuilt from a clean checkout of ``e5e4d1d``, whose
make was killed for memory and whose ``dfe_chip`` level was run whole again
alone, and the make of ``d6e5aed`` that ran both levels whole; the figures
are those of the ``dfe_chip`` level.

The release 2.2 rows are the layout of this release built once in the
working tree from the RTL of ``ec1d1d6``, which the later commits up to
``44daf98`` leave unchanged, and the make of ``44daf98`` on a clean checkout,
whose final DEF equals that of the first build byte for byte (run record
*Release 2.2*).
