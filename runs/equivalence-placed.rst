Equivalence of the placed netlists
==================================

Run: partition synthesis key ``8035ddbe335b``, placement key
``813af65290ab``; top synthesis key ``9776228abe08``, placement key
``1fe0036e7942``; made by ``make equiv`` after ``make place``.

The netlist that each level's placement leaves (scan flip-flops, stitched
chains, the buffers and sizes of repair) was proved equal to the level's
RTL, with ``scan_en`` and the test mode held at 0 and the scan outputs
taken off both sides. The synthesis stages guide the proof. The SRAMs, and
at the top the partition, are compared at their pins.

The checker's verdict lines are kept in tools/logs/equivalence-placed.txt.

=============  ========  ==========  =============================
level          boxes     wall time   verdict
=============  ========  ==========  =============================
cta_meas       14        57 s        proved equal
cta_top        3         10 s        proved equal
cta_meas with  14        about 90 s  found different (exit 1)
one AND2 made
an OR2
=============  ========  ==========  =============================

The last row is the check seen to fail: in a copy of the partition's job,
one ``sg13g2_and2_1`` of the placed netlist was changed to
``sg13g2_or2_1``, and the checker found the difference.

What this leaves out: at the top the three clocks turn the control rule
off, so glitches and crossings are left to the crossing checks. The scan
path itself is not proved here; the chains are traced on the placed
database, and their shift is for the scan simulation.
