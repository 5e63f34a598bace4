Equivalence of the routed netlists
==================================

Run: ``make equiv`` after ``make final`` at commit ``924d09f`` with the
layout of that commit, and a copy of the partition's job on a mutated
netlist.

The routed netlist of the partition was first proved directly against the
RTL, as the placed one had been. The proof found no answer in its 30 minute
budget: 21 compare points, all bits of the Q product register of lane 15,
rest on a multiplier cone of 1,500 to 2,500 gates that the routed repair
had rebuilt, so that the synthesis stages no longer guided it. The placed
netlist of the same run was proved against the RTL in about a minute, as
before.

The stage now proves in two steps: the placed netlist equal to the RTL,
with the synthesis stages as hints, and the routed netlist equal to the
placed one. Equality is transitive, so the routed netlist equals the RTL
with the scan controls at 0 and the scan outputs left out. The checker's
verdict lines are kept in tools/logs/equivalence-routed.txt.

=================================  ===========  ==============================
proof                              wall time    result
=================================  ===========  ==============================
cta_meas routed against RTL        30 min       no answer (exit 2)
cta_meas placed against RTL        about 60 s   proved equal
cta_meas routed against placed     5 s          proved equal
cta_top, both steps                about 20 s   proved equal
cta_meas routed with one AND2      5 s          found different (exit 1)
made an OR2, against placed
=================================  ===========  ==============================

Both steps together take 1 minute 40 seconds on four threads, which CI
runs. The step against the placed netlist compares registers without
pairing them one to one, so a register that the layout duplicated or
merged would still be proved, not flagged.
