===========
Equivalence
===========

The equivalence check compares the flow's last netlist, placed and with its
scan chains stitched, with the RTL. Until commit ``db7c780`` it ended without
an answer (exit 2) after its whole budget of 1,500 s, on the placed netlist
and on the plain synthesized one alike, so the cause lay in the comparison
with the RTL and not in the layout.

Cause
=====

The reference that synthesis writes from the RTL holds an unknown value in
two kinds of place: reads that can pass the end of an array (``lag`` in
``cir_buf``, ``seed_rom`` in ``pivot``, ``row_l`` in ``lane``, each with a
synthesis warning), and 81 unknown constants in the default arms of case
choices. With the unknown taken as free, the netlist had to match every value
that each unknown could take, which it cannot, and the search found no
relation between the registers. The scan logic was not the cause: with
``trst_n`` held low the TAP's registers are reset in both designs, so
``test_mode`` and the scan enable stay at 0.

Fix
===

The job now takes an unknown of the reference as a value that may be
anything (a don't-care), and its budget is 600 s.

=====================================  ======================  =========
netlist and job                        verdict                 time
=====================================  ======================  =========
placed, unknowns free                  no answer, exit 2       1,324 s
placed, unknowns don't-care            equivalent, exit 0      11 s
current RTL, whole ``make equiv``      equivalent, exit 0      31 s
scan output mux 3 inputs swapped       not equivalent, exit 1  about 60 s
one AND2 of the pivot made an OR2      no answer, exit 2       494 s
=====================================  ======================  =========

::

    Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants: trst_n=0;
    the run starts from a reset ...: rst_n=0; golden_x: dont_care ...

Left open
=========

- The proof says nothing about what the reads past an array's end return,
  and a new unknown added to the RTL would pass unnoticed. Giving those
  arrays 2^n entries or guarded indexes would let the job take unknowns as
  free again; that RTL change is not made.
- A real datapath fault ended as exit 2, not exit 1. It fails the step, but
  the difference is not named.
- Glitches on clocks and resets, and the scan and test modes, are outside
  this comparison.
