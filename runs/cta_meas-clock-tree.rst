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

Release 1.3
-----------

The clock pin and the tree were rebuilt for release 1.3 against the aim in
the specification (Clock trees): a balanced trunk of 2.37 mm and 0.50 ns
from a pin at the middle of the west edge to the quadrant drivers, 6 to 7
cells on a path and about 1.3 ns of insertion delay. The partition's RTL
is that of release 1.2.

Every layout below is a full flow run of both levels, and every slack,
skew, slew and power figure comes from sign-off run with
``--only parasitics,slack,electrical,clocks,power`` in the folder named in
the table, on the layout of the commit named there. The tree figures are
``scripts/sta/clock_tree.tcl`` on the same layouts with sign-off's slow
extraction. The figures before come from the release 1.2 layouts and their
sign-off folders ``build/signoff/cta_meas`` and ``build/signoff/cta_top``.

Pin
~~~

``clk_core`` now enters at (0.4, 782.5) um. The ``fe_`` pins keep their
places, because the partition's stretch keeps free the place where the
clock pin stood, and the top spreads its 32 west pins over the chip's
fixed stretch and stops if the first or last pin moves or an ``fe_`` pin
stands over 10 um from the partition's. All 178 pins of the top's layout
equal release 1.2's in name, layer, position and orientation, and so does
the die. The top's abstract of commit 281c7ef has the pins, shapes and
size of release 1.2's flow abstract, supply pins included, and its 178
signal pins equal those of release 1.2's hand-off LEF. No grid, tap or
UPF file was changed. A copy of the top's pin script with the stretch's end moved by
1 um stopped with ``fe_gain[0] at 220.080 um, where the chip has it at
219.66 um``.

The top's clock still arrives at y = 353.64 um, level with the ``fe_``
group, so the move shifts about 640 um of trunk from the partition into
the top's west channel. The partition's pin is reached 0.25 ns after the
top's pin, against 0.05 ns before. Two pairs of builds that differ only in
the pin's place compared the two:

===========================  ==========  ===========  ==============
tree settings                pin         cta_meas     cta_top clk_core
                                         mean ns      registers mean ns
===========================  ==========  ===========  ==============
buffers and inverters        old place   1.839        2.398
buffers and inverters        mid-west    1.740        2.603
with strong inner cells      old place   1.768        2.501
with strong inner cells      mid-west    1.581        2.236
===========================  ==========  ===========  ==============

These four readings use the views' extraction scaled to slow, which reads
within 10 ps of sign-off's here. At the partition the middle of the edge
wins in both pairs by 0.10 to 0.19 ns. At the top the first pair went the
other way and the second came out 0.27 ns ahead, so the top's figure
carries a build-to-build variation of about 0.2 ns that the pin alone
does not explain.

Reading the trace
~~~~~~~~~~~~~~~~~

With the pin moved and the tree options of release 1.2, the builder
reported::

    [INFO LPN-0154] Where the rows have room, leaves of the tree aim at a slew of 83.6 ps at the registers ...
    [INFO CTS-0934] Sign-off wants the ways from a clock to its registers alike, so the tree keeps to the families of sg13g2_buf_1. -buf_list names other cells.
    [WARNING CTS-0946] These families add 10 % to the latency of the tree.
    [INFO CTS-0901]  Latency 1752.5 - 1853.8 ps, skew 101.4 ps, largest slew at a register 100.1 ps, wire 191016 um

Cells carry 87% of the delay, and the builder had kept to buffers only.
An inverter stage costs about half a buffer stage, so the list of tree
cells now holds the inverters too. With them the latest path still had
these stages (slow corner, sign-off's extraction)::

    6     clkbuf_4_7_0_clk_core      buf_2   (2273, 518)   1166    0.032    0.176    1.019
    8     clkbuf_6_19_0_clk_core     buf_2   (2468, 265)   2354    0.205    0.266    1.697
    11    sram_read_clock_11624192   buf_2   (2510, 238)    258    0.002    0.184    2.247

The builder had put weak cells on inner nets of 1 to 2 mm, and the slow
edges there cost the next cell up to 0.27 ns, so only buf_8, buf_16,
inv_8 and inv_16 may now drive inner nets (``-tree_buf``). The last line
is the SRAM read delay cell, a buf_2 that came up to 0.24 ns after its
leaf and held the latest register, the widest port register skew and the
slowest clock-pin edge (138 ps at typical in release 1.2). A buf_8 now
serves in the partition as it already did in the top.

Each idea was judged first with ``scripts/sta/tree_trial.tcl``, which
builds the tree alone on the placed partition of the pin move, read with
``STA_ESTIMATE=placement``. Every trial has ``-sink_clustering_size 8
-max_skew 0.15``. The list is the inverters and buffers of sizes 1 to 16
(``-buf_list``), and the strong cells are buf_8, buf_16, inv_8 and inv_16.
Cells count the tree's cells with the lane clock gate, before the SRAM read
delay cells:

=======================================  ==========  =======  ======  =====  ===========================
option                                   on top of   mean ns  spread  cells  verdict
=======================================  ==========  =======  ======  =====  ===========================
none                                     n/a         1.812    0.089   1,556  release 1.2's options
-clone_clock_gates                       none        1.812    0.089   1,556  no clone was made
-max_slew 0.15                           none        1.614    0.102   1,579  148 ps edges at slow, the
                                                                             gain from the inverters
                                                                             it then took
-max_slew 0.15 -no_inverters             none        1.822    0.094   1,542  no gain
-max_slew 0.12                           none        1.892    0.063   1,908  worse
-buf_list, inverters only                none        1.666    0.126   1,717  12 to 17 cells deep
-buf_list, the list                      none        1.637    0.090   1,831  taken
-distance_between_buffers 2500           the list    1.637    0.090   1,831  no change
-sink_buffer_max_cap_derate 1.0          the list    1.637    0.090   1,831  no change
-max_skew 0.25                           the list    1.568    0.112   1,813  builder's skew 249 ps with
                                                                             the SRAM pins, hold risk
lane clock gate moved to the centre of   the list    1.679    0.072   1,843  worse
its registers
-tree_buf, the strong cells              the list    1.502    0.072   1,592  taken
-tree_buf buf_16 and inv_16              the list    1.771    0.125   1,590  deeper
-tree_buf, sizes 4 to 16                 the list    1.604    0.095   1,851  weak cells back on long
                                                                             nets
-tree_buf inv_8 and inv_16               the list    1.608    0.080   1,585  1.745 ns at the final
                                                                             layout, no gain
=======================================  ==========  =======  ======  =====  ===========================

The layout
of release 1.3 has no trunk of the project's own. The lane clock gate
feeds 6,121 registers spread over the whole partition (x 179 to
2,615 um, y 13 to 1,548 um), so quadrant taps would leave the gated tree to
span the partition again behind the one gate, and the builder does not
balance trees built on separate nets. The builder's own tree already
splits from a first branch near the centre, (1,247, 866) um, reached at
0.31 ns. A trunk with the gate copied into each quadrant was tried later
and not taken (Own trunk to the quadrants below).

Partition
~~~~~~~~~

=================================  =================  ==================  ==================  ==================  ==================
figure                             release 1.2        pin moved           inverters           inner cells         SRAM delay buf_8
=================================  =================  ==================  ==================  ==================  ==================
sign-off folder                    cta_meas           cta_meas-pin        cta_meas-A          cta_meas-C          cta_meas-D
commit of the layout               65a7b14            445362c             c6d5762             4b286fa             281c7ef
trunk to the first branch          2,085 um, 0.425    n/a                 1,403 um, 0.295     1,499 um, 0.311     1,517 um, 0.310
cells on a path                    9 to 14            9 to 11, builder    10 to 12            10 to 13            10 to 13
mean insertion delay, slow         1.955              1.898               1.732               1.573               1.569
latest register, slow              2.401              n/a                 2.250               1.922               1.854
spread of all registers            0.552              0.496               0.548               0.406               0.352
spread without SRAM read regs      0.275              n/a                 0.195               0.224               0.235
port register skew, slow           0.281              0.406               0.307               0.261               0.214
clock-pin slew, typical            138.3 ps           126.8 ps            127.7 ps            125.2 ps            61.9 ps
clock tree cells                   1,914              n/a                 2,105               1,828               1,828
of them SRAM read delay cells      328                n/a                 274                 236                 236
clock power, peak phase            19.77 mW           19.01 mW            18.36 mW            20.17 mW            22.01 mW
total power, peak phase            96.68 mW           95.82 mW            95.54 mW            97.24 mW            99.27 mW
setup, slow                        +0.354             +0.309              +0.402              +0.306              +0.327
hold, fast                         +0.099             +0.116              +0.127              +0.074              +0.124
=================================  =================  ==================  ==================  ==================  ==================

Times are in ns. The insertion delay and skews are sign-off's figures
(``clock_latency_ns``, ``clock_skew_ns``, ``port_skew_ns``), the latest
register, cells on a path and trunk the study's, which read the views'
extraction scaled to slow for the columns inverters and inner cells and sign-off's for
the others. The clock tree cells
count every cell on the clock net, the lane clock gate and the SRAM read
delay cells included. Power is sign-off's at the typical corner over the
workload's peak phase (176.9 to 550.4 us of the run), and the clock group
is exactly the sum of those cells.

The last column is the clock study's final layout, before the spare cells
of release 1.3 were fixed in place (see Release layout below). The mean insertion delay
fell by 0.386 ns (20%) and the latest register by 0.547 ns, 0.27 ns above
the aim of the specification, because the builder still spends 10 to 13
cells where 6 to 7 would do. Levels 6 and 7 drive 1.25 and 1.30 loads a
cell on nets of 235 to 720 um: they carry the clock out to the regions
rather than fan it out. The strong inner cells and the buf_8 delay cells
cost power: the clock group rose by 2.2 mW (11%) and the block by 2.6 mW
(2.7%), well inside the IR drop budget (0.40% of 1.0% at release 1.2).

In ``cta_meas-C`` hold at fast fell to +0.074 ns at an SRAM data input
(``u_capture.wr_data_q[32]`` to ``u_window.u_win2.u_sram/A_DIN[36]``). The
routed repair had reached +0.123 ns by its own estimate and read +0.081 ns
after routing its 570 hold buffers. With the buf_8 delay cells the same
input closed at +0.124 ns.

Top
~~~

================================  =================  ==================
figure                            release 1.2        release 1.3
================================  =================  ==================
sign-off folder                   cta_top            cta_top-D
clk_core registers, slow          2.542 to 2.774,    2.102 to 2.289,
                                  mean 2.609         mean 2.151
sign-off's clk_core latency       2.612              2.153
cells on a path                   16 to 17           16 to 18
cells within 50 um of their       8.54, 1.201 ns     9.99, 1.045 ns
driver, per path
partition pin reached at          0.051              0.254
hclk registers, slow              0.728 to 0.995,    0.689 to 0.950,
                                  mean 0.779         mean 0.732
clk_core and hclk tree cells      132 and 96         141 and 92
clock power, peak phase           2.32 mW            2.22 mW
setup, slow                       +0.340             +0.390
hold, fast                        +0.138             +0.132
port register skew, slow          0.216              0.218
clock-pin slew, typical           66.2 ps            62.3 ps
================================  =================  ==================

The top's builder balances its registers against the partition's pin
arrival plus the largest ``max_clock_tree_path`` of the partition's view,
which is the latest partition register (an SRAM read register), not the
mean. So the chain east of the top's pin stays: nine single-load buf_8 at
levels 4 to 12. It now costs 0.86 ns against 1.2 ns, and the top's
registers came 0.46 ns earlier, which follows the partition's latest
register (0.55 ns earlier) less the 0.2 ns that the top now spends in its
west channel. hclk is 4 to 6 cells deep for 397 registers and its spread
comes from the results SRAMs' port B read registers behind their delay
cells, so it was left as the builder made it. The worst hold of the top is
an AHB input (``hwdata[28]``), and the flat check below reads the
boundary's paths.

Flat
~~~~

``make sta-flat`` on the layouts of commit 281c7ef passed, with setup
+0.251 ns at slow and hold +0.132 ns at fast (func_on). The worst setup
path, ``u_tracker.z_q[1]`` to ``u_tracker.position_q[34]``, lies inside the
partition, and the partition alone with the same extraction reads it at
+0.25 ns too, so the hierarchy does not cost it. Sign-off's extraction
reads it at +0.328 ns. The flat check takes the flow's final extraction,
and this path has a 0.85 ns edge at its data pin, where the two
extractions part by 77 ps. Flat setup is therefore under the 1.1 margin of
+0.30 ns by this check's extraction.

Own trunk to the quadrants
~~~~~~~~~~~~~~~~~~~~~~~~~~

The specification's structure (Clock trees) was built at the tree stage
and judged there. A buf_16 beside the pin drives the centre of the core,
where four quadrant drivers (buf_16) stand, so every trunk path has the
same length. Each quadrant driver feeds two branches, each of two cells at
the centre of its sinks. The lane branch is the lane clock gate with a
buf_16 behind it. The free branch, which takes the quadrant's other
registers and SRAM clock pins, is a buf_4 in place of the gate's delay and
a buf_16. The gate keeps its own cell in the south-east and is copied into
the other quadrants as ``u_search.u_lane_gate.u_cell_sw``, ``_nw`` and
``_ne``, each on the gate's enable and test enable. The builder then built
the eight subtrees alone (``-clk_nets``) with the tree options of release
1.3. The quadrants split the sinks unevenly:

========  ==============  ==========
quadrant  lane registers  free sinks
========  ==============  ==========
sw        1,516           849
se        674             2,509
nw        840             329
ne        3,091           139
========  ==============  ==========

The trunk was placed by a trial script that wrote the placed partition
with the trunk for ``tree_trial.tcl``. The flow never sourced it, and it
is not kept in the repository, since the trunk was not taken. Every figure below is
``scripts/sta/tree_trial.tcl`` followed by ``scripts/sta/clock_tree.tcl``
with ``STA_ESTIMATE=placement`` on the placed partition of commit 0f972b7.
That placement is taken to equal the one of the trials under Reading the
trace, since the tree options of release 1.3 read the same 1.502 ns mean,
0.072 ns spread and 1,592 cells on it. The first row is that reading, the sixth is the structure
described above, and the others change one part of it. Latencies are in
ns at the slow corner, the port spread is that of the 263 registers on
paths of every port, and the cells are every cell that the study traced,
the trunk and the gates included:

===============================================  =====  ======  ======  =====  =====  ======  ========  =====
arrangement                                      mean   latest  spread  lane   free   port    cells on  cells
                                                                        mean   mean   spread  a path
===============================================  =====  ======  ======  =====  =====  ======  ========  =====
tree of release 1.3                              1.502  1.539   0.072   1.498  1.508  0.062   10 to 12  1,592
gate copied into each quadrant, no trunk         1.618  1.660   0.079   1.619  1.617  0.058   12 to 14  1,749
trunk, one cell a branch (gate or buf_4)         1.644  1.806   0.302   1.708  1.541  0.243   7 to 11   1,727
trunk, one cell a branch (gate or buf_16)        1.602  1.817   0.459   1.720  1.412  0.250   6 to 11   1,699
trunk, gate and buf_16, free buf_16 alone        1.562  1.750   0.455   1.672  1.384  0.322   6 to 8    1,678
trunk, two cells a branch                        1.604  1.732   0.301   1.658  1.518  0.164   7 to 9    1,694
gate and buf_4 on the trunk net at the centre    1.552  1.680   0.273   1.583  1.504  0.245   7 to 13   1,722
as above, with a buf_16 root at each branch      1.671  1.844   0.382   1.728  1.581  0.305   7 to 9    1,686
trunk of inv_16, one cell a branch (gate/buf_8)  2.456  2.630   0.462   2.557  2.294  0.280   6 to 11   1,728
===============================================  =====  ======  ======  =====  =====  ======  ========  =====

The trunk brings the depth near the aim, 7 to 9 cells and 8.27 on average
against 11.59, but the insertion delay rises. The latest register of the
two-cell arrangement shows why::

    level cell                             master   location um    net um  wire ns  cell ns  out ns
    1     clk_core_root                    buf_16   (50, 919)         199    0.072    0.159   0.231
    2     clk_core_ne_driver               buf_16   (1318, 790)      1430    0.150    0.232   0.613
    3     u_search.u_lane_gate.u_cell_ne   slgcp_1  (2052, 1051)     1314    0.073    0.258   0.944
    4     clk_core_ne_lane_driver          buf_16   (2055, 1058)       13    0.001    0.179   1.124
    5     clkbuf_1_2_0_clk_core_ne_lane    buf_16   (2381, 1138)      964    0.020    0.165   1.309
    6     clkbuf_4_8_0_clk_core_ne_lane    buf_16   (2265, 1058)      697    0.016    0.171   1.496
    7     clkbuf_6_47__f_clk_core_ne_lane  inv_8    (2287, 1096)      292    0.009    0.125   1.630
    8     clkbuf_leaf_290_clk_core_ne_lane inv_4    (2281, 1119)      144    0.009    0.094   1.731

Three things cost more than the aim allows:

* The trunk. A buf_16 on a net of 1.1 to 1.4 mm costs 0.23 ns with its
  wire, so the gates are reached at 0.69 ns, against the aim's 0.50 ns at
  the quadrant drivers. The builder's own upper levels are inverters at
  0.05 to 0.09 ns a stage and reach the centre at 0.30 ns. A trunk of
  inverters cannot stand ahead of the builder, because the tree step's
  ``repair_clock_inverters`` copies every clock inverter out to its loads.
  In the last row the root inverter was copied to the centre, 1.35 mm from
  the pin, with 0.87 ns of wire ahead of it. Legal placement also moved
  the root buffer to (50, 919) um, north of ``u_window.u_win2.u_sram``,
  which fills the edge beside the pin, so 199 um of wire lie ahead of it.
* The gate. sg13g2_slgcp_1 is the library's only clock gate with a test
  enable, and it costs 0.24 to 0.26 ns into a buf_16, against the 0.19 ns of
  the aim. Left to drive the subtree itself, it got a buf_2 from the
  builder (0.21 ns).
* The balance. The builder built the eight subtrees with 0.33 to 0.64 ns
  of their own (its ``CTS-0901`` lines), and the north-east lane tree, which
  holds half of the lane registers, sets the latest register. Delaying the
  other subtrees to it would bring the mean near 1.7 ns, by estimate.

The trunk was not taken, and no trial layout was routed or put to
sign-off. No arrangement reached the mean of the tree of release 1.3 at
the tree stage, and every one with a trunk had 3.8 to 6.4 times its spread
and 2.6 to 5.2 times its port spread, which the hold margin at the SRAM
inputs and sign-off's port register skew would have to absorb. The flow,
the tree options and the layout of release 1.3 are unchanged by the trial.
The aim of 6 to 7 cells and about 1.3 ns in the specification assumes
0.15 ns a stage and 0.19 ns for the gate, which the hand-built trunk did
not give.

Release layout
~~~~~~~~~~~~~~

The release layout adds the spare cells of release 1.3 (runs/spares-1.3.rst):
stacks of three rows, fixed from detailed placement on. On it the builder
went back to deeper trees. The runs ``cta_meas-13`` and ``cta_top-13``
signed it off, and ``scripts/sta/clock_tree.tcl`` read it with their slow
extraction:

================================  ==============  ==============  ==============
figure                            release 1.2     study, 281c7ef  release 1.3
================================  ==============  ==============  ==============
partition cells on a path         9 to 14         10 to 13        13 to 16
partition mean insertion, slow    1.955           1.569           1.881
partition latest register         2.401           1.854           2.268
partition spread                  0.552           0.352           0.463
partition trunk to first branch   2,085 um,       1,517 um,       1,468 um,
                                  0.425           0.310           0.297
partition port register skew      0.281           0.214           0.384
partition clock-pin slew, typ     138.3 ps        61.9 ps         73.1 ps
partition clock power, peak       19.77 mW        22.01 mW        20.83 mW
top clk_core mean insertion       2.612           2.153           2.555
top clk_core cells on a path      16 to 17        16 to 18        20 to 22
top hclk mean insertion           0.779           0.732           0.728
top clock power, peak             2.32 mW         2.22 mW         2.40 mW
================================  ==============  ==============  ==============

Times are in ns at the slow corner. The tree builder's own lines give the
cause. On the placed partition of the release layout it reported
``Path depth 13 - 14`` and ``Latency 1713.7 - 1826.4 ps``. The same
placement with the spares set free (placed, not fixed) gave ``Path depth
10 - 12`` and ``Latency 1536.3 - 1651.3 ps``, and with the spares deleted
``Latency 1535.0 - 1647.9 ps``, both in ``scripts/sta/tree_trial.tcl`` with
the tree options of release 1.3. The builder takes fixed cells for
blockages and went round the 119 spare stacks, which cost 0.18 ns on every
register. The top's tree balances against the partition's latest register
and so stayed near release 1.2's.

The fix was found after the release build had started. A trial build,
outside the repository, freed the spares for the tree step only (a
``PRE_CTS_TCL`` that sets them placed, and ``POST_CTS_TCL`` fixing them
again before the repair). Its spares stayed within 27.0 um of their
cluster centres in the partition, and sign-off (``--only
parasitics,slack,electrical,clocks,power``) read the partition at 1.652 ns
mean, 0.353 ns spread and 10 to 13 cells, and the top's clk_core at
2.350 ns. Setup held at +0.369 ns (partition) and +0.928 ns (top), but
hold at fast fell to +0.049 ns in the partition, below the 1.1 margin, on
``scan_in[1]`` into the SRAM read register ``u_replica.u_rep0.rdata_q[31]``,
which its delay cells clock 0.15 ns after the port's reference register.
The routed repair had read that layout's hold at +0.120 ns before its 247
hold buffers were routed, so the gap between the repair's estimate and
sign-off, seen before on ``cta_meas-C``, grew to 71 ps. The next revision
should take the freed spares together with a hold margin for the routed
repair that covers that gap, and sign both off.

Not checked
~~~~~~~~~~~

Only the clock tree groups of sign-off were run (parasitics, slack,
electrical, clocks, power), never a whole run, so routing, antennas, DRC,
LVS, IR drop and equivalence of these layouts are unjudged here. The
study reads the slow corner only. The pin-only layout was read at its
placement estimate, not traced after routing. The comparisons of pin
places rest on one pair of builds each, and the top's arrival moved by
0.2 ns between builds of equal settings. The builder's depth above the
aim was not mended. The own trunk was read at the placement estimate of
the tree stage only, at the slow corner, without the SRAM read delay cells
or the timing repair of the flow's tree step. Its copies of the lane clock
gate were never put to equivalence, structure or crossings checks, and
hold was not read.
