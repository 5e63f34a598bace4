Partition clock tree at release 1.0
===================================

Run: ``scripts/sta/clock_tree.tcl`` on the partition's final layout of
release 1.0, the clean-clone build of commit ``ae0f730`` that the Release
1.0 record describes (its ``final.odb``), with sign-off's slow extraction of
that layout (``slow_1p08V_125C.spef``, capacitance already scaled by 1.12),
the platform's slow cell Liberty and the kit's slow SRAM Liberty, in
``func_on`` with the derates removed. The log, the records and four stage
tables are in ``build/sta/clock_tree/cta_meas.func_on.*``. The session took
3 s. It reads the insertion delay that the layout check reports, 1.889 to
2.382 ns over 9,919 registers with a mean of 1.977 ns, a quarter of the
8 ns period. Nothing in the flow was changed.

::

    clock_tree: traced 1908 cells and 9947 sinks
    clock_tree: trunk: 2 cells, 2111 um of wire, first branch clkbuf_leaf_0_clk_core (sg13g2_buf_16) at (1235, 764) um, reached at 0.443 ns
    clock_tree: cells 1.720 ns (87.0%), wires 0.256 ns (13.0%), 10.57 cells a path
    clock_tree: registers of ports fe_*: 30, 1.929 to 2.018 ns, mean 1.999 ns, spread 0.088 ns

Structure
---------

The clock enters at (0.4, 142.4) um, on the west edge among the ``fe_``
pins and 640 um below the middle of the 2,631 x 1,565 um partition. A
buf_16 beside the pin drives 1,178 um of wire to a second buf_16, which
drives 865 um to the first branch near the centre. The tree holds 1,908
cells: 1,609 buffers from the tree builder, the lane clock gate and 298
delay cells on SRAM read registers. Levels count from the pin, loads
include the sinks, and the last column is the routed length of the net
that a level's cells sit on.

=====  =====  ======================================  =====  =======  ========
level  cells  masters                                 loads  cell ns  input um
=====  =====  ======================================  =====  =======  ========
1      1      buf_16                                  1.00   0.132    67
2      1      buf_16                                  1.00   0.176    1,178
3      1      buf_16                                  5.00   0.172    865
4      5      buf_8 3, buf_16 1, slgcp_1 1            1.00   0.172    1,025
5      5      buf_8 3, buf_16 2                       2.00   0.153    457
6      10     buf_1 1, buf_8 6, buf_16 3              1.60   0.146    704
7      16     buf_1 3, buf_8 6, buf_16 7              2.19   0.146    631
8      35     buf_1 2, buf_2 1, buf_8 9, buf_16 23    4.11   0.153    789
9      144    buf_1 6, buf_2 2, buf_4 2, buf_8 121,   5.97   0.147    527
              buf_16 13
10     860    buf_1 3, buf_2 8, buf_4 754, buf_8 88,  7.58   0.172    251
              buf_16 7
11     399    buf_1 3, buf_2 2, buf_4 356, buf_8 32,  7.34   0.168    190
              buf_16 6
12     173    buf_1 6, buf_2 74, buf_4 73, buf_8 16,  3.77   0.142    207
              buf_16 4
13     175    buf_1 1, buf_2 152, buf_4 19, buf_8 2,  2.65   0.127    62
              buf_16 1
14     76     buf_2 76                                2.49   0.120    29
15     7      buf_2 7                                 3.14   0.119    4
=====  =====  ======================================  =====  =======  ========

Every register has 10 to 15 cells ahead of it.

=============  =========  ==============
cells on path  registers  latency ns
=============  =========  ==============
10             6,121      1.910 to 2.075
11             2,744      1.889 to 2.271
12             470        1.925 to 2.382
13             380        1.928 to 2.332
14             182        2.065 to 2.273
15             22         2.119 to 2.188
=============  =========  ==============

The only clock gate is ``u_search.u_lane_gate.u_cell`` (sg13g2_slgcp_1) at
level 4, with 0.191 ns of its own. All 6,121 registers behind it are lane
registers with 10 cells on their path, at a mean of 1.946 ns. The 3,798
registers behind no gate come later, at a mean of 2.026 ns, so the gate does
not set the insertion delay. The 298 delay cells (buf_2, 0.096 to 0.225 ns
each) stand ahead of 576 SRAM read registers, which arrive at 2.020 to
2.382 ns.

Delay
-----

The split averages every register's path from the pin. The trunk runs from
the pin to the input of the first branch, and every register shares it.

======================  =======  =====
part                    mean ns  share
======================  =======  =====
trunk cells (2 buf_16)  0.308    15.6%
trunk wires (2,111 um)  0.134    6.8%
clock gate              0.118    6.0%
SRAM read delay cells   0.011    0.5%
other tree cells        1.284    64.9%
other tree wires        0.122    6.2%
all cells               1.720    87.0%
all wires               0.256    13.0%
======================  =======  =====

An average path has 10.57 cells at 0.163 ns each. Of these, 1.85 stand
within 50 um of the cell that drives them and cost 0.294 ns. They split
fanout or balance a branch rather than cover distance.

The tree's wire is 207,944 um, spread evenly over Metal2 (25.3%), Metal3
(24.7%), Metal4 (24.1%) and Metal5 (25.9%). The long nets of the upper
levels run on Metal4 and Metal5. 24 nets with 12,622 um carry the builder's
non-default rule, which keeps the minimum width and doubles the spacing, so
it lowers coupling but not resistance. The longest nets:

===========================  ======  =====  =====  ========================  =========
net                          driver  loads  um     by layer (um)             rule
===========================  ======  =====  =====  ========================  =========
``clknet_5_6_0_clk_core``    buf_16  5      1,769  Metal5 1,032, Metal4 728  none
``clknet_8_79__f_clk_core``  buf_16  3      1,608  Metal5 901, Metal4 702    none
``clknet_7_20_0_clk_core``   buf_16  2      1,392  Metal5 833, Metal4 556    none
``clknet_6_4_0_clk_core``    buf_16  2      1,328  Metal5 886, Metal4 434    none
``clknet_4_2_0_clk_core``    buf_16  2      1,225  Metal5 922, Metal4 294    CTS_NDR_0
``clknet_0_clk_core``        buf_16  1      1,178  Metal5 890, Metal4 287    CTS_NDR_0
===========================  ======  =====  =====  ========================  =========

The DEF of the same layout gives the same layers for ``clknet_0_clk_core``
(Metal5 889.9 um, Metal4 287.3 um).

Arrival spread
--------------

=====================================  =====  ==============  =========
registers                              count  latency ns      spread ns
=====================================  =====  ==============  =========
all                                    9,919  1.889 to 2.382  0.493
not behind SRAM read delay cells       9,343  1.889 to 2.271  0.382
behind the lane clock gate             6,121  1.910 to 2.075  0.166
behind no clock gate                   3,798  1.889 to 2.382  0.493
on paths of the ``fe_`` ports          30     1.929 to 2.018  0.088
on paths of every port                 263    1.920 to 2.331  0.411
on paths of every port, no delay cell  255    1.920 to 2.160  0.240
SRAM clock pins (not registers)        28     1.850 to 2.064  0.214
=====================================  =====  ==============  =========

The 30 ``fe_`` port registers lie within 0.088 ns. The wider port spread
comes from 8 SRAM read registers behind delay cells (the latest is
``u_replica.u_rep1.rdata_q[28]``). Sign-off reports 0.355 ns of port
register skew by its own method.

Cause
-----

The insertion delay is depth. Cells carry 87% of it, at about 0.16 ns a
stage, and wire delay only 13%, since the long nets already run on Metal4
and Metal5. Four things set the depth:

* The trunk. The pin stands in the south-west and the tree branches from
  near the centre, so every register first waits 0.443 ns (22% of the
  mean) for two buf_16 stages and 2.1 mm of wire. For the ``fe_``
  registers beside the pin the trip is pure loss. On the earliest ``fe_``
  path the clock comes back to within 11 um of the root buffer at
  1.285 ns and reaches its register at 1.929 ns.
* Distance from the centre. Levels 4 to 7 drive 1.0 to 2.2 loads a cell
  on nets of 460 to 1,030 um on average, so they carry the clock out to
  the corners of a 2.6 x 1.6 mm block rather than fan it out.
* Fanout. Only levels 8 to 11 use the fanout of 4 to 8 that the cells
  allow. With the limit of 8, about 4.4 levels are needed for 9,919
  registers in any case, close to 0.7 ns.
* Balance. Branches near the pin or the centre get as many levels as the
  far ones. The latest ``fe_`` path, for one, passes four cells within
  40 um of each other at levels 7 to 10, which cost 0.467 ns.

The clock gate adds 0.191 ns only to the lane registers, which arrive
earliest on average, and the SRAM read delay cells add 0.011 ns to the
mean.
Both shape the spread, not the insertion delay.

The top repeats the cost. On the top's 1.0 layout the same script
(``build/sta/clock_tree/cta_top.func_on.log``) finds nine single-load
buffers in a row just east of the top's clk_core pin (1.31 ns), which hold
the top's 563 registers back to 2.539 to 2.814 ns, later than the
partition's. A shorter partition tree should let the top's builder drop
most of that chain.

What a rebuild could try
------------------------

The gains below are estimates from the figures above, and none was built.
Every change reopens placement, the tree, routing and both sign-offs. The
partition holds +0.142 ns of setup at slow and +0.113 ns of hold at fast,
and sign-off also bounds the port registers' distance from the mean
arrival and the clock-pin slew (150 ps at the typical corner).

=====================  ========================  ===========================================================
change                 likely gain               risk
=====================  ========================  ===========================================================
pin at mid-west edge   0.15 to 0.2 ns on every   Placing ``clk_core`` level with the first branch takes it
                       register (0.9 mm less     out of the ``fe_`` group beside the capture logic to the
                       trunk at 0.21 ns a mm)    side of the window SRAMs. The top places its west pins
                                                 level with the partition's, so both levels move.
buffers and inverters  up to 0.3 ns, the         With ``-buf_list`` naming inverters, paths of mixed cells
                       builder's own estimate    track less alike over the corners, so skew at the fast
                       of 15%                    corner can eat the 0.113 ns of hold.
looser slew aim        0.15 to 0.3 ns if the     Slower clock edges raise clock-to-output and setup of every
                       upper levels lose one     register at slow. The worst clock-pin slew is 104.3 ps
                       or two stages             today. The builder's options are in tools/tools.mk.
wider trunk wires      0.05 to 0.07 ns (half     A rule of double width on Metal4 and Metal5 for the trunk
                       of the 0.134 ns of        and upper levels takes tracks in a block whose global
                       trunk wire)               route overflowed on 1,209 edges (``cta_meas-62``).
earlier SRAM clocks    none on the mean, latest  Clocking the SRAMs earlier in place of the 298 delay cells
                       register 2.271 ns, port   takes the same time from setup at the SRAM inputs, and
                       spread 0.240 ns           the read registers must still lead their SRAM by the
                                                 flow's SRAM clock check.
=====================  ========================  ===========================================================

Moving the pin and building from buffers and inverters together could
bring the mean to about 1.5 ns. The top's delay chain should shrink by as
much, which saves buffers and clock power at both levels.

Some levers promise nothing here:

* A wider root buffer. The root and both trunk cells are already
  sg13g2_buf_16, the strongest buffer of the library.
* ``CTS_BUF_DISTANCE``. The upper levels already span nets of 0.5 to
  1.8 mm between cells, so a shorter distance adds stages and a longer one
  is unlikely to remove any.
* ``CTS_CLUSTER_DIAMETER``. The leaf levels already drive 7.3 to 7.6 loads
  a cell, so a larger diameter cannot cut the number of leaves. A smaller
  one shortens leaf nets, which trims skew but not latency.
* ``CTS_CLUSTER_SIZE`` above 8. The cells' fanout limit of 8, which
  sign-off checks on clocks too, forbids it.
* The trunk on TopMetal1. The partition's routing stops at Metal5 by its
  sign-off limits, and TopMetal1 carries the grid.
* Moving or cloning the clock gate. Its registers arrive earliest on
  average.

Not checked
-----------

Only the slow corner in ``func_on`` was measured. The fast corner (0.845
to 1.126 ns by the layout check) was not split. The trace follows the
rising edge from the pin, which is every register's active edge here,
since the partition's tree holds no inverter. The gains above rest on the
measured stage and trunk delays, and none was tried in a rebuild. The
script stopped, as it must, on a layout whose parasitics did not match
(release 1.0's ``cts.odb`` with the final extraction: 1,760 drivers partly
without parasitics), on a clock that the mode does not define (``hclk``)
and on a port pattern that reaches no register.

On the 1.1 layout
-----------------

The same script on the partition of release 1.1 (``build/cta_meas/final.odb``
with the slow extraction of run ``cta_meas-111``) reads nearly the same
tree. The spares and the pin registers beside the west pins changed
neither the trunk nor the depth::

    clock_tree: traced 1914 cells and 9947 sinks
    clock_tree: trunk: 2 cells, 2085 um of wire, first branch clkbuf_leaf_0_clk_core (sg13g2_buf_16) at (1428, 767) um, reached at 0.425 ns
    clock_tree: cells 1.709 ns (87.4%), wires 0.246 ns (12.6%), 10.45 cells a path
    clock_tree: all registers: 9919, 1.849 to 2.401 ns, mean 1.955 ns, spread 0.552 ns
    clock_tree: registers behind delay cells: 640, 1.991 to 2.401 ns, mean 2.156 ns, spread 0.409 ns

The tree was left as it is in this rebuild. Each of the changes above moves
the partition's clock arrival against the top's tree, which balances to
the views' latency, or spends the hold margin at the SRAM data inputs,
which the routed repair had only just brought back to 0.1 ns. The first to
try in a later rebuild is the clock pin at the middle of the west edge,
which shortens the trunk by about 0.6 mm at both levels.
