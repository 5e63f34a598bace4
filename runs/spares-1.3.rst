Spare cells of release 1.3
==========================

Release 1.3 gets fresh spares by the 1.1 roles and domains, and the
floorplan check now judges the reach of every role on the placed and the
final layout of both levels. The figures below come from ``make
floorplan-check`` on the layouts built at commit 8c27f96, and from the
same check run on the final layouts of the release 1.2 tree (the 1.1
partition, the rebuilt 1.1 top and the ECO'd top).

Spread on the partition's final layout
--------------------------------------

Release 1.2's partition passed the 40 um spread rule on its placed layout
(39.2 um) and failed it on its final one::

   floorplan-check: FAIL spare spare_c023_nand2_0 lies 41.1 um from its cluster centre, at most 40 allowed

The spares were PLACED, not fixed. Comparing the spare locations of each
stage's DEF shows where they moved:

=================  ==================  ================
stage              cta_meas moved      cta_top moved
=================  ==================  ================
clock tree         298, up to 9.06 um  30, up to 12.48 um
global route       47, up to 2.40 um   75, up to 14.82 um
route, ECO, fill   0                   0
=================  ==================  ================

In the clock tree stage the legalization after the SRAM clock buffers
(1,745.7 um of displacement in all) and the timing repair, which moved 48
cells off sagging rails and legalizes its own buffers, pushed
spare_c023_inv_0 one row down and spare_c023_tie_1 1.9 um west. The
logs do not tell which of the two moved them. The cluster's box grew by
3.78 um and its centre moved away from spare_c023_nand2_0. In the
global route stage the repair moved spares again, and in the top the
antenna diodes' legalization did too.

The spares are now fixed right after detailed placement, and each
cluster is stacked in three rows of about 18 um instead of one row of
55 um, on wide row pieces. No spare moves after placement in either level
(0 of 2,023 and 0 of 952), and the widest cluster spreads 29.2 um in the
partition and 30.4 um in the top, so the rule stays at 40 um.

Reach per role
--------------

Each entry is the farthest row point from an unused spare of the role, in
um, with the count of row points beyond 200 um where there are any.

==========  ===========  ===========  ===========  ===========  ============  ===========  ===========
role        1.1 meas     1.1 meas     1.1 top      1.1 top      1.2 ECO'd     1.3 meas     1.3 top
            placed       final        placed       final        top, final    both         both
==========  ===========  ===========  ===========  ===========  ============  ===========  ===========
nand2       185.3        187.0        190.3        190.3        190.3         183.4        167.8
nor2        183.6        183.6        193.2        193.2        193.2         181.9        169.9
inv         184.0        184.0        211.9 (9)    211.9 (9)    211.9 (9)     182.1        172.4
mux2        185.5        185.3        208.6 (6)    208.6 (6)    277.4 (1099)  186.0        180.5
aoi21       184.3        184.3        184.9        184.9        235.5 (372)   184.3        183.8
oai21       186.2        186.2        177.4        177.2        177.2         187.9        186.2
xor2        186.4        186.4        181.0        181.0        274.7 (618)   184.1        190.3
buffer_1    186.5        186.5        183.9        183.2        408.2 (2508)  187.7        179.3
buffer_4    186.1        186.1        186.1        186.1        186.1         187.6        185.0
flop        187.1        187.1        184.1        184.1        275.6 (637)   191.7        191.7
==========  ===========  ===========  ===========  ===========  ============  ===========  ===========

The 1.1 top failed two roles with no spare used. Its farthest point, the
die's south-east corner (2704.80, 20.79), lies on row pieces 6.24 um wide
beside the second results SRAM, where no cluster can stand, and the one
cluster that reached it was 188.7 um away with its inverters and mux2 on
the far side. A cluster is now added where a row point has no second
cluster within 220 um and lies over 160 um from its one. That gives the
partition 119 clusters (113 before) and the top 56 (51 before), and the
corner is 173.6 um from cluster c052.

=========  ========  ===============  ===============  =================
level      layout    clusters, cells  widest cluster   farthest role
                                      placed / final
=========  ========  ===============  ===============  =================
cta_meas   1.1       113, 1,921       39.2 / 41.1 um   187.1 um (flop)
cta_meas   1.3       119, 2,023       29.2 / 29.2 um   191.7 um (flop)
cta_top    1.1       51, 867          35.5 / 37.4 um   211.9 um (inv)
cta_top    1.3       56, 952          30.4 / 30.4 um   191.7 um (flop)
=========  ========  ===============  ===============  =================

The spares take 0.0365 mm2, 0.76% of the core, and the starting
utilization stays at 63.0%.

The ECO check
-------------

The check now refuses a used spare with an input still on its cluster's
tie. Release 1.3 has no metal-only change, so ``make eco-check`` runs on
the top's final layout and the flow's chain list and reports no spare
used. ``make eco-check-bad`` first plants a change on a copy of that
layout (spare_c043_flop in chain 16 behind spare_c043_mux2 on scan_en,
with spare_c043_nand2_0 on the mux's other input), which the check
accepts, and then breaks it five ways:

===============================================  ========================================================
bad input                                        the check's failure
===============================================  ========================================================
spare_c000_nand2_0/A on scan_en, output open     spare spare_c000_nand2_0 is half used
spare_c043_nand2_0/B back on spare_c043_low_0    used spare spare_c043_nand2_0 still has B on its
                                                 cluster's tie net
unused spares of c000, c001, c006, c043 and      767 of 21720 row points lie beyond 200 um of a cluster
c044 removed                                     with unused spares
spare_c043_mux2/S on its tie                     the flip-flop on no chain, chain 16 broken, S on the tie
first two flops of chain 16 swapped in the list  chain 16 differs from the chain list at position 0
===============================================  ========================================================

Release 1.2's check passed the tied NAND2 with ``B held low``.

``spares-bad`` now also fails each level without the buffer_1 of every
even cluster (25,126 of 124,327 partition row points and 7,869 of 21,720
top row points beyond 200 um of an unused buffer_1, while cluster reach
still passes), with spare_c001_xor2 moved 150 um (spread up to 88.9 um in the partition and 76.9 um in the top)
and with spare_c001_inv_0 no longer fixed.

What failed on the way
----------------------

* The first final-layout check of the new partition read chain 12 as
  broken, because the routed repair had renamed the scan output gate
  ``scan_out_and_12`` to ``remap25213``. The check now finds that gate
  through the port's buffers.
* With one-row clusters and the added corner clusters, the partition's
  spare_c023_nand2_0 read 41.1 um already on the placed layout, and the
  top's mux2 was still 206.7 um from the corner. The three-row stacks
  mended both.
* The removal of one cluster's unused spares no longer breaks cluster
  reach in the 1.3 top, whose corners now hold more clusters, so the
  coverage bad input empties every cluster within 300 um of the change's.

Not checked here
----------------

The reach of each role after a metal-only change is reported and not
judged. Sign-off and the own checks other than the floorplan and ECO
checks were not run on these layouts, apart from sign-off's parasitics
and slack (``--only parasitics,slack``) on the build of commit a26fe7c,
whose spares the later build placed the same:

=================================  =========  =========  =========  =========
spares                             meas       meas       top        top
                                   setup      hold       setup      hold
=================================  =========  =========  =========  =========
1.2 tree: one row, movable         +0.354 ns  +0.099 ns  +0.340 ns  +0.138 ns
1.1 rules, one row, fixed          +0.274 ns  +0.116 ns  +0.489 ns  +0.068 ns
1.3: corner clusters, stacks,      +0.278 ns  +0.129 ns  +0.143 ns  +0.100 ns
fixed
=================================  =========  =========  =========  =========

The second row is a trial build of this tree with release 1.2's spare
placement and the spares fixed after detailed placement, which was not
kept. The RTL and the flow are release 1.2's apart from the spares, so
the differences come from the placement, the tree and the repairs that
the spares' places and status changed. The partition lost about 0.08 ns
of setup with either placement once the spares were fixed, and the top
swung by 0.35 ns between the two fixed placements. Only the 1.2 tree's
layouts meet the 1.1 margins (setup +0.30 ns, hold +0.09 ns) at both
levels. The 1.2 figures are those of that tree's sign-off runs cta_meas
and cta_top.

In the 1.3 layouts the partition's worst path is a lane multiplier path
in lane 0 with a
sg13g2_nor2_1 driving 265 um of wire (1.05 ns), and the top's runs from
``u_iso.iso_n_q`` to ``fe_gain_hold`` through a 0.62 ns hold delay cell
that the hold repair put at the port, where release 1.2 had a buf_1.
Spares stand beside both paths, 6.2 um from a cell of the partition's and
19.2 um from a repeater of the top's, so the spares may have taken these
margins. Neither path was examined further.
