Release 2.2: the pulse time, a report under the core reset, and the grid
========================================================================

Release 2.2 mends two RTL defects of release 2.1, and the same cause of one
of them in two more crossings, and builds both levels' grids from the
Metal1 rails, Metal5 and TopMetal1 as the requirements give. Every change
alters the layout, so both levels were laid out again from synthesis.

The pulse time
--------------

The time base counts strobes in ``count_q``, which the edge that starts
``k`` at 0 has already advanced for strobe ``j``, and the pulse capture took
that count. PPS_LO and ``time_pps`` therefore named sample ``j + 1`` while
``time_count`` carried ``j``, and every record computed with the pulse had
its frame phase and time error 64 units (one sample) off. The sample-time
register that feeds ``time_count`` is now 64 bits wide and the capture
takes it, so ``S`` is the sample time of the strobe that ``k`` counts from,
and 0 before the first strobe. The reference model, the pulse-capture table,
the stream helpers and the own gate-level pulse check had taken the same
count and now take the strobe's sample time.

The gnss run checks the specification's example (the strobe of sample time
20 and ``k`` 4) and 45 points of ``k`` and strobe spacing, then records
computed with pulses placed by the interface timing alone. On release 2.1's
time base (bad input ``pps-sample-late``) the example reads PPS_LO 21, all
45 points miss and every record's frame phase is 64 units short.

Data held through the sender's reset
------------------------------------

A record's report crosses to hclk as a level whose synchronizer only
``hresetn`` resets. The core reset cleared the record number beside it, so
a reset between the synchronizer's first edge and the load of LAST_RECORD
gave IRQ_STATUS[0] with LAST_RECORD 0. The number now sits in a register
without a reset, loaded when the report is launched. Each handshake was
then read for the same cause:

==========================  ================  ==========================================================
crossing                    sender's reset    outcome in release 2.1, and change
==========================  ================  ==========================================================
record report               core_rst_n        LAST_RECORD 0 for another cell's record; number kept
results read                hresetn           record number cleared while clk_core held the grant and
                                              compared it with a record write, a race with the write;
                                              number kept
MBIST verdict to the TAP    hresetn           passed and fail bits cleared while the TAP's done
                                              synchronizer still showed done, so MBIST_STAT read a failed
                                              test with no failing macro for up to two tck cycles; the
                                              TAP reads a copy of the verdict that has no reset
bridge command              hresetn           the partition may still take a read of word 0, which has no
                                              effect, and is isolated and reset after every hresetn;
                                              unchanged
bridge response             core_rst_n        answered ERROR through the hclk copy of the core reset;
                                              unchanged
time snapshot select        hresetn           the snapshot is dropped and reloaded by the next read;
                                              unchanged
==========================  ================  ==========================================================

The resets run sweeps the core reset in 1 ns steps across a record's
report (49 points: 27 reported with LAST_RECORD naming the record, 10
written without a report, 12 lost, at 7.5 ns), and the mbist run sweeps
``hresetn`` in 5 ns steps across an MBIST_STAT capture (25 points). On
release 2.1's RTL (bad inputs ``report-number-reset`` and
``mbist-verdict-reset``) 20 report points read LAST_RECORD 0 and 16 capture
points read passed 0, done 1 and no fail bit. The results read's race is
asynchronous, and no simulation without delays shows it (tb/pending).

The grids
---------

Release 2.1 joined the rails to the Metal5 straps through 1.0 um Metal4
straps at 50.4 um under the TopMetal1 straps, at both levels. With them
removed, the partition took four layout runs (grid-22-1 to grid-22-3, then
cta_meas-22):

=====  =============================  ============================  ======================================
run    Metal5 straps in the core      stacks from the rails to      result
                                      TopMetal1
=====  =============================  ============================  ======================================
1      8 um at 52.92 um, in the core  as wide as the strap          the grid builder stopped in its channel
       grid                                                         repair with 115 channels left
2      6 um at 52.92 um on a rail of  as wide as the strap          slow setup -0.765 ns, 328 endpoints
       their own net, a grid of                                     failing, 735 hold buffers at global
       their own                                                    route
3      as run 2                       two columns of cuts           slow setup +0.130 ns, fast hold
                                                                    +0.108 ns; sign-off DRC failed TV1.a
                                                                    3,518 times
4      2.5 um at 22.68 um midway      two columns of cuts           slow setup +0.047 ns, fast hold
       between rails, a grid of                                     +0.107 ns
       their own
=====  =============================  ============================  ======================================

The figures are the flow's final timing, and tools/logs/grid-2.2.txt
holds the grid builder's messages. In run 1 the grid builder's
channel repair took the Metal5 straps for the layer above the rails. Metal5
runs parallel to the rails, so no repair strap could join them. In run 2
each stack was as wide as the TopMetal1 strap, which put 16 um pads on
Metal2, Metal3 and Metal4 at every rail and closed the upright tracks under
63% of the area. The lanes' multipliers missed by up to 0.53 ns, and the
west input registers by 0.77 ns behind three hold delay cells that global
route's repair added while it traded setup against hold. Held to two
columns of cuts, the pads are 0.6 to 0.7 um long and the partition routed
as in release 2.1. In run 3 a rail under a strap of its own net sent its
stack through the strap, and the stack's two TopVia1 cuts overlapped the
strap's own via array::

    fail rule/TV1.a: 3518 of '5.21. TV1.a : Min. and max. TopVia1 width: 0.42 µm'
      at (1357.86, 790.02) in cta_meas, (1358.70, 790.02) in cta_meas, ...

Midway between rails no strap covers a rail, and on the grid builder's
output no TopVia1 cut overlaps or comes within 0.42 um of another at either
level. The narrower straps at the shorter pitch keep the conductance per
net within 3% of run 3's, but each strap closes a few Metal5 tracks, so
global route ended with 562 gcell edges over the adjusted capacity against
run 3's 20, all with free tracks. Setup came out 0.08 ns lower, on a west
input port's path. The top took run 4's grid at once.

The router wrote one patch rectangle of one net twice in run 3, and the raw
GDS repeat check failed on it. The final DEF now loses a net's repeated
patches before the merge (flow/def_patches.py).

The partition's setup and the top's VSS pins
--------------------------------------------

On run 4's layout the partition's worst setup, +0.047 ns at sign-off, was
the west input ``fe_q[9]`` to its register, and the 25 worst setup ends
were all west inputs' registers. Each path ran through three cells that the
hold repairs before routing had left: the input buffer, resized to a delay
cell, a 0.65 ns delay cell and a buffer. The same paths' hold at fast
was +0.37 ns at sign-off, so the routed layout needed much less delay than
those repairs, which worked on estimated wires and tree, had added. The
routed repair, which resizes only within a cell's footprint, removed none
of them.

The routed repair now takes a hold cell (one named by the hold repair) off
a path whose setup is under its margin, when the worst hold through the
cell's output at fast, less the cell's delay and a tenth more, stays at the
hold margin of 0.11 ns or over (``trim_hold_cells`` in flow/eco.tcl). The
first try removed nothing, because the script compared slacks in ns with
limits in seconds. On the second, each west input kept its delay cell,
whose 0.24 ns at fast would have left 0.105 ns, and lost its buffer: 28
cells in all. The flow's final report moved from +0.047 to +0.136 ns of
slow setup, with fast hold unchanged at +0.107 ns, and the partition's
worst setup became a window SRAM's read path. The layout's earlier steps
were not rerun.

The top's 52 VSS straps north of the partition began 1.67 um from its
north edge in release 1.3's hand-off, where a Metal5 strap of the old grid
met them, and 3.28 um from it on run 4's grid, as every other strap end at
the partition does. The top now draws these straps and their pin shapes
from 1.67 um again (flow/cta_top/partition_supply.tcl), which leaves
TopMetal1's 1.64 um of spacing to the partition's own VSS strap below,
and keeps the pin's shapes in their order. The top was laid out again from
its floorplan on the new partition.

The first release run, ``release-2.2a`` (``make signoff
SIGNOFF_RUN_ARGS=--release`` in a clean clone of commit ``90d0d4f``), gave
``SIGNOFF PASS`` at both levels, with +0.136 and +0.580 ns of setup and
+0.107 and +0.111 ns of hold, and failed 7 of its 82 own checks:

* ``floorplan-cta_top``, ``floorplan-final-cta_top``,
  ``spares-bad-cta_top``, ``eco-floorplan`` and ``eco-floorplan-bad``
  stopped on one fault of the new top placement::

      floorplan-check: FAIL spare spare_c052_tie_0 lies 40.9 um from its cluster centre, at most 40 allowed

  Cluster 52 covers the top's south-east corner. Its site was the east end
  of a row above the results SRAM, and its stack was centred there, so
  half of it lay off the row and legal placement spread the cluster down
  the 6.7 um piece between the SRAM's blockage and the core's edge, over
  49 um. A cluster whose site ends a row piece is now drawn inward until
  its stack lies on the piece (flow/spares.tcl). That moved clusters of
  both levels, so both were placed again: the partition's flow read
  +0.157 ns of setup and +0.108 ns of hold, the top's +0.363 and
  +0.109 ns, and every floorplan check passed.
* ``handoff-compare`` found 104 VSS shapes more than release 1.3's. The
  hand-off's abstract adds every TopMetal1 special wire of a supply that
  is not already a pin shape, and the extension had been drawn as a box of
  its own beside the unchanged strap piece, so both were added. Each
  strap piece is now drawn again as one box from its new end, and the
  final DEF's VSS wires add exactly release 1.3's 104 shapes.
* ``integration-tables-check`` failed, as it must on new layouts, because
  the committed tables were those of the first layout of release 2.2.
  They were written again from the later release run's sign-off runs.

Sign-off
--------

The release run, ``release-2.2``, is ``make signoff
SIGNOFF_RUN_ARGS=--release`` in a clean clone of commit ``c3e4469`` with
an empty ``build/``. It built both levels from synthesis with the routed
repair's trim (3 hold cells off the partition's paths on this placement)
and the inward spare clusters, and gave:

::

    SIGNOFF PASS cta_meas: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cta_top: 31 passed; not applicable: frozen, rebuilt, faults

=================================  ==================  ==================
figure                             cta_meas            cta_top
=================================  ==================  ==================
setup, slow                        +0.157 ns           +0.362 ns
hold, fast                         +0.108 ns           +0.109 ns
static drop, VDD_SW                0.32%               0.34%
static drop, VSS                   0.32%               0.27%
power at the peak phase            75.7 mW             79.3 mW (block)
clock power of the partition       14.21 mW            n/a
lines and branches covered         99.4%, 94.4%        99.4%, 96.3%
mutants caught                     27 of 30, 17 of 20  29 of 30, 17 of 20
=================================  ==================  ==================

The record check compared every figure with runs/signoff.csv, which the
partial record runs ``cta_meas.rec`` and ``cta_top.rec`` had renewed on
the same layouts in the working checkout. Those runs left power out, and
the partition's run its wire length too: a partial run of the top counts
the partition from Liberty alone (3.7 mW for the block). The release run
read 75.69 and 79.30 mW against the recorded 75.06 and 78.78 mW of the
first layout.

The first layout of release 2.2 (``cta_meas-22``, ``cta_top-22``) read
+0.047 and +0.532 ns of setup and +0.107 and +0.117 ns of hold, and
release 2.1 +0.160 and +0.534 ns and +0.107 and +0.110 ns. The
partition's clock network draws 14.21 mW against 13.38 mW on the first
layout, under the goal of 14.9 mW.

Flat timing (``sta-flat``) gives +0.157 ns of setup and +0.107 ns of
hold. Of the run's 82 checks, 77 passed, and five failed:

* ``integration-tables-check``, because the committed tables were those of
  release-2.2a's layouts. They were written again from this run's sign-off
  runs with ``make integration-tables`` into a file outside the clone,
  committed, and the check was run again in the same clone at that
  commit.
* ``handoff``, on one of the 60 clock tree values of the top's timing
  models against sign-off's arrivals::

      FAIL cta_top slow tck max_clock_tree_path negative_unate rise   0.7670 ns, sign-off   0.8291 ns, difference  -0.0621 (at most 0.05)

  The value stands for ``u_tap.tdo_q``, the one tck register on the
  falling edge, which sign-off's run gives at 0.773 ns. The check held it
  to the latest arrival of every tck register, 0.829 ns, while the new
  top's tck tree spreads its 50 registers from 0.768 to 0.830 ns
  (``sta-layout``); in release-2.2a the spread was narrow enough for the
  check to pass. See The hand-off check below.
* ``handoff-readback``, ``handoff-compare`` and ``handoff-compare-bad``,
  which read the package that ``handoff`` did not write.

The pins were not compared with release 1.3's by ``handoff-compare`` in
this run. The top's flow abstract and final DEF give the 107 VSS pin
shapes and the 104 further VSS wires of release 1.3's digest, read outside
the own checks.

The hand-off check
------------------

The run ``release-2.2b`` is ``make signoff SIGNOFF_RUN_ARGS=--release``
in a clean clone of commit ``c161c24``, release-2.2's layouts and
documents, with an empty ``build/``. It gave ``SIGNOFF PASS`` at both
levels with release-2.2's figures (setup +0.157 and +0.362 ns, hold
+0.108 and +0.109 ns, power 75.7 and 79.3 mW, drop 0.32% and 0.34%), and
78 of its 82 checks passed. ``handoff`` failed on the same value as in
release-2.2, and ``handoff-readback``, ``handoff-compare`` and
``handoff-compare-bad`` without a package.

``check_clock_tree.py`` compares each clock tree value of the models with
sign-off's arrivals. A negative-unate value stands for the registers whose
clock pin rises on the falling edge of the clock's port. On the top that
is ``u_tap.tdo_q`` alone, behind an inverter on tck. The check now takes
each register's sense from the package session's arrivals and holds each
value to the registers of its sense. A value whose sense no register of
sign-off's run has fails. On release-2.2b's layouts all 60 values pass,
the rising edge within 0.011 ns and the falling edge within 0.062 ns; the
negative-unate tck values stand 0.006 ns under ``u_tap.tdo_q`` at slow.
``handoff-clock-tree-bad`` has a second bad input: a copy of sign-off's
top run in which the falling-edge registers arrive 0.5 ns later. On it the
check failed on the 12 negative-unate tck values (min and max, rising and
falling, at three corners) and passed the 48 others.

On that package ``handoff-readback`` and ``handoff-compare-bad`` passed,
and ``handoff-compare`` found the abstract's 178 pins with 544 shapes, the
outline and the UPF equal to release 1.3's, with 156 groups of port delays
moved.

The bad-input checks printed their bad inputs' failures as they stand, such
as ``floorplan-check: FAIL spare spare_c000_nand2_0 is half used`` from
``eco-floorplan-bad``, and ``spares-bad`` and ``outline-bad`` copied their
bad inputs' whole output. Each now prints such a line after a prefix that
names the bad input (``eco-check-bad: the bad input half-used gave:``).
``handoff-compare`` and ``handoff-compare-bad`` stop with ``FAIL no package
in DIR`` where no package was written.

Release run release-2.2c
------------------------

The run ``release-2.2c`` is ``make signoff SIGNOFF_RUN_ARGS=--release``
in a clean clone of commit ``26c0059``, with an empty ``build/``. Its
final GDS and DEF of both levels and the partition's timing views are
byte for byte those of release-2.2b, and it gave:

::

    SIGNOFF PASS cta_meas: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cta_top: 31 passed; not applicable: frozen, rebuilt, faults
    signoff: PASS, all 82 checks passed

Its sign-off figures are release-2.2's. In ``handoff`` the 60 clock tree
values passed, the rising edge within 0.011 ns and the falling edge within
0.062 ns, and the negative-unate tck values at slow read 0.767 ns against
0.773 ns for ``u_tap.tdo_q``. ``handoff-clock-tree-bad`` failed on 18 of
60 values with the timer's own models and on the 12 negative-unate tck
values with the moved arrivals. ``handoff-compare`` found the 178 pins with
544 shapes, the outline and the UPF equal to release 1.3's, with 156
groups of port delays moved, and ``handoff-readback`` and
``handoff-compare-bad`` passed. The run took 2 h 10 min.

The later commit ``d0173c9`` changes only the messages of
``handoff-compare`` and ``handoff-compare-bad`` where no package was
written. Each was seen to fail so on an empty folder, and
``handoff-compare`` to pass on release-2.2b's package.
