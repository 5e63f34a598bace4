Revision 1.3
============

Release 1.3 rebuilds both levels from RTL that holds CTRL.PPS_FALLING as
ordinary source and keeps the MBIST fail bits through a core reset, with
the partition's clock pin moved, fresh spares, one grid join a strap and
corrected timing models. The chip-facing abstract of the top is that of
release 1.2. The runs ``cta_meas-13`` and ``cta_top-13`` signed off the
layouts with ``--record`` (both SIGNOFF PASS), and the own checks of
``make signoff`` ran on the same layouts in the working checkout. Release
1.2's figures come from its release tree (runs/release-1.2.rst).

Slack and power
---------------

Setup is at the slow corner and hold at the fast corner. Power is
sign-off's at the typical corner over the workload's peak phase, the top's
including the partition's.

==========================  =================  =================
figure                      release 1.2        release 1.3
==========================  =================  =================
cta_meas setup, hold        +0.354, +0.099 ns  +0.400, +0.106 ns
cta_top setup, hold         +0.332, +0.111 ns  +0.605, +0.143 ns
flat setup, hold            +0.331, +0.099 ns  +0.400, +0.138 ns
power at the peak phase     102.6 mW           103.6 mW
clock power, partition      19.77 mW           20.83 mW
clock power, top            2.32 mW            2.40 mW
static drop, top            0.43%              0.43%
static drop, partition      0.40%              0.40%
==========================  =================  =================

The margins of release 1.1 hold at both levels and flat (setup +0.30 ns
and hold +0.09 ns at least).

Clock trees
-----------

==================================  ==============  ==============
figure (slow corner)                release 1.2     release 1.3
==================================  ==============  ==============
partition clock pin                 (0.4, 142.4)    (0.4, 782.5)
partition trunk to first branch     2,085 um,       1,468 um,
                                    0.425 ns        0.297 ns
partition cells on a path           9 to 14         13 to 16
partition mean insertion delay      1.955 ns        1.881 ns
partition latest register           2.401 ns        2.268 ns
partition spread                    0.552 ns        0.463 ns
partition clock tree cells          1,914           1,843
top clk_core mean insertion delay   2.612 ns        2.555 ns
top clk_core cells on a path        16 to 17        20 to 22
top hclk mean insertion delay       0.779 ns        0.728 ns
==================================  ==============  ==============

The clock study (runs/cta_meas-clock-tree.rst) had reached 1.569 ns mean
and 10 to 13 cells with the 1.2 spares. The release layout lost most of
that to the new spare stacks, which are fixed from detailed placement on:
the tree builder takes fixed cells for blockages, and on the same
placement it built 13 to 14 levels (1.71 to 1.83 ns) with the spares fixed
and 10 to 12 (1.54 to 1.65 ns) with them free. This was found after the
record runs. A trial build outside the repository that freed the spares
for the tree step read the partition at 1.652 ns mean, but its hold at
fast fell to +0.049 ns at a scan input, because the routed repair read
that path 71 ps better than sign-off (meas-fix, top-fix). It was not
taken, and the tree stays open.

Spares
------

Reach per role is the farthest row point from an unused spare of the role
in its level's domain, from the floorplan check of each final layout.

========================  =================  =================
figure                    release 1.2        release 1.3
========================  =================  =================
clusters, partition, top  113, 51            119, 56
spares used               14 (top)           0
worst role, partition     187.1 um (flop)    190.5 um (flop)
worst role, top           408.2 um           182.7 um
                          (buffer_1)         (buffer_4)
row points beyond 200 um  2,508 (buffer_1)   none
farthest from its centre  41.1 um            27.0 um, 34.5 um
                          (partition)        (partition, top)
========================  =================  =================

The 1.2 spares moved in the tree and global route stages, since they were
only placed. Release 1.3 fixes them after detailed placement and stacks
each cluster in three rows (runs/spares-1.3.rst).

Grid
----

========================================  ===========  ===========
figure                                    release 1.2  release 1.3
========================================  ===========  ===========
VSS joins of partition straps to the top  104          52
repeated shapes in the raw top cell       52           0
shapes removed by the GDS cleaning        18,138       18,086
========================================  ===========  ===========

The cleaning now removes only the repeats of the kit's cells (271 of 436
cells), which the GDS merge reads once from each file that holds them, so
it stays in the flow.

Hand-off package
----------------

``make handoff-compare`` compared the 1.3 package with the committed
digest of the 1.2 package::

    compare: 178 pins with 544 shapes and the outline, the UPF, and 2988 port delays in 9 constraint files
    PASS the abstract's outline and pins and the UPF equal the reference; 156 groups of port delays moved

Every port delay moved with its budget kept, because each is the budget
plus the latency of the reference register. At the slow corner clk_core's
moved by 0.05 ns late and 0.08 ns early, hclk's by 0.04 and 0.06 ns and
tck's by 0.29 and 0.32 ns. The GDS, netlists, SPEF and timing models are
new. The models' clk_core min value at slow went from 0.0015 ns to
1.953 ns, and every clock tree value of both levels lies within 0.05 ns of
sign-off's arrivals on the rising edge.

What failed on the way
----------------------

* The first full ``make signoff`` of these layouts failed 18 of 60 checks
  with both levels at SIGNOFF PASS. All 14 gate-level bad-input targets
  failed because make's error exit ended the recipe before it read the
  check's exit code, and the clock tree check failed 5 of 60 values, which
  stopped the package and so the read-back and the comparison. The check
  compared the partition's view, which counts from the pin, with sign-off's
  arrivals, which count the port's driving cell in (66 to 77 ps at slow),
  and added no arrival at the moved partition pin (0.22 ns) to the top's
  partition registers. Both were mended, and the package then passed.
* A clean-clone release run of the earlier commit was stopped for the same
  reasons.
* The integrated build with the new spares read the top's setup at +0.143
  ns in an earlier trial and +0.605 ns in the release layout. The top's
  figure varies by about 0.2 to 0.4 ns between builds.
* The partition tree regressed as described under Clock trees.

Not checked here
----------------

The fast corner of the clock trees was not split. The trial that freed the
spares was judged by sign-off's timing, clock and power groups only, not by
a whole run.
