====
Runs
====

One row for each recorded run of the layout flow. Slacks are at the slow
corner with ideal clocks, derate and uncertainty, worst over the ``func`` and
``bist`` modes. Overflow is that of the global route. Area is the placed
standard-cell area (fill and decap included) and the die.

==================  ==============  =========  =========  =========  ============  =========  =================================
run                 stage reached   WNS (ns)   TNS (ns)   hold (ns)  overflow      DRC        area
==================  ==============  =========  =========  =========  ============  =========  =================================
Oversized die       global route    -3.37      -3.37      -0.59      41 gcell      not run    cells 1.39 mm2, die 2,880 um
(estimate)                                                           edges                    (typed, not derived)
Placed trial        global route    +0.96      0.00       -0.57      none          not run    cells 1.29 mm2, die 2,720 um
                                                                                              (derived), 53.1% with macros
Route trial         detailed route  +0.42      0.00       +0.10      none          0 router,  cells 1.37 mm2, die 2,720 um,
(extracted)                                                                        0 antenna  57.5% with macros
==================  ==============  =========  =========  =========  ============  =========  =================================

The oversized die was a trial of the first seven-lane RTL in a die widened by
hand, before the die was derived from the core. Its only setup miss was the
boundary cell that observes ``clk_core``. Hold is before hold repair in those two. The route trial's slacks are on
extracted wires, its hold at the fast corner after repair.
