Top clock tree
==============

The top's clk_core tree drives 567 registers in the always-on strip, the
clock pins of the two results SRAMs and the partition's clock pin, which
stands 640 um up the west channel from the top's pin. Every figure below
comes from sign-off run with ``--only parasitics,slack,clocks,electrical``
(and ``--only power`` for clock power) in the folder
``build/signoff/RUN`` named in each table, and the tree figures from
``scripts/sta/clock_tree.tcl`` on the same layout with that run's slow
extraction. Times are at the slow corner unless a corner is named.

The runs are full flow builds in this checkout. ``top-base`` is the flow
of release 1.3 rebuilt from its commit, whose GDS equals release 1.3's
byte for byte, so it stands for the release layout. ``top-t1`` and
``top-t3`` add the changes below on the RTL of release 1.3. ``top-r14-old``,
``top-r14`` and ``top-r14b`` are the RTL of release 1.4 with its new clock
gates, built with the tree step of release 1.3, with the balance alone and
with the balance and the smaller delay buffers of this record.
``top-r14b`` is the layout of this revision.

The tree of release 1.3
-----------------------

The tree builder balanced the top's registers against the partition's clock
pin plus the latency that the partition's timing view gives it, which is
the arrival of the partition's latest register (an SRAM read register
behind its delay cell, 2.268 ns after the pin). The pin is reached at
0.252 ns from the root, and the builder made up the rest with a chain of
12 single-load buf_8 side by side in the strip, 1.15 ns in all::

    clock_tree: level  4:    1 (buf_8 1), 1.00 loads, 0.144 ns, 1034 um
    clock_tree: level  5:    1 (buf_8 1), 1.00 loads, 0.097 ns, 7 um
    ...
    clock_tree: level 16:    1 (buf_8 1), 1.00 loads, 0.107 ns, 27 um
    clock_tree: level 17:    1 (buf_16 1), 6.00 loads, 0.149 ns, 90 um
    clock_tree: 13.02 tree cells a path stand within 50 um of their driver, 1.273 ns

The partition's ``fe_`` pin registers, which capture the west inputs and
launch ``fe_gain_hold``, arrive 1.896 ns after its pin (the same script on
the partition, release 1.3), so the top's registers stood 0.37 ns after them.
The west ports count from the top's mean arrival, and the worst setup of the
top was the input ``fe_valid`` into the partition::

    slack  max  setup  0.610274  u_meas/fe_valid  fe_valid
    reference  clk_core  u_timebase.count_q[33]$_DFF_PP0_/CLK  2.554937

Balance
-------

Both levels time the west ports from their own mean arrival, so the top's
registers belong beside the partition's port registers. After the tree,
``flow/cta_top/post_cts.tcl`` reads the constraints with the tree built and
takes out the single-load buffers that stand within 50 um of their driver
above most of clk_core's sinks, deepest first. A buffer goes while the
setup slack of the inputs into the partition and of the outputs from it
draws closer at slow and the hold of every path into the partition keeps
at least its value before the step or the flow's hold margin (0.1 ns),
whichever is less, at fast. Before that, every delay buffer whose load
stands within 50 um becomes ``TREE_DELAY_CELL`` (sg13g2_buf_1), since it
drives only its neighbour. On a few microns of wire a buf_1 takes about the
0.095 ns of the builder's buf_8 and draws about a quarter of its power.
Then the shared repair after the tree runs as before. On the release 1.4
RTL the step printed::

    tree balance: registers at a mean of 2.709 ns, inputs 0.310 ns, outputs 1.085 ns, hold into u_meas 0.375 ns
    tree balance: 12 delay buffers on clk_core
    tree balance: 12 delay buffers made sg13g2_buf_1, registers at a mean of 2.813 ns, inputs 0.205 ns, outputs 1.180 ns, hold 0.398 ns
    tree balance: kept clkbuf_10_0_0_clk_core, which would give inputs 0.786 ns, outputs 0.655 ns, hold 0.175 ns
    ...
    tree balance: kept clkbuf_4_0_0_clk_core, which would give inputs 0.791 ns, outputs 0.651 ns, hold 0.174 ns
    tree balance: 5 buffers removed, registers at 2.324 ns, inputs 0.696 ns, outputs 0.736 ns, hold 0.210 ns

A buffer whose removal leaves the two sides no closer stays, and the next
one is tried, because taking out a buffer can leave its driver on a far
load. A buffer that hold keeps ends the step. The partition of release 1.4 has its ``fe_`` registers 1.991 ns after its
pin and its latest register 2.325 ns after it (``build/signoff/cta_meas``),
and the pin is reached at 0.267 ns, so the aim is 2.26 ns. The balance
stopped at 2.219 ns by sign-off's reading, 0.04 ns before the aim, where the
estimated slacks of the inputs and the outputs met (0.696 and 0.736 ns).

===============================  ==========  ==========  ===========  ==========  ==========
figure                           top-base    top-t3      top-r14-old  top-r14     top-r14b
===============================  ==========  ==========  ===========  ==========  ==========
RTL                              1.3         1.3         1.4          1.4         1.4
delay buffers on clk_core        12 buf_8    7 buf_8     12 buf_8     8 buf_8     7 buf_1
clk_core arrival, slow           2.555       2.091       2.586        2.195       2.219
clk_core arrival, typical        1.642       1.351       1.647        1.400       1.411
clk_core arrival, fast           1.139       0.938       1.134        0.962       0.952
cells on a path                  20 to 22    15 to 17    21 to 23     17 to 19    16 to 18
cells on the clk_core tree       137         132         161          157         156
clock power, peak phase (mW)     2.404       not run     1.929        1.884       1.810
setup, slow                      +0.605      +0.713      +0.615       +0.903      +0.984
hold, fast                       +0.143      +0.141      +0.137       +0.124      +0.110
hold into the partition, fast    +0.379      +0.186      +0.372       +0.206      +0.199
port register skew, slow         0.204       0.216       0.219        0.223       0.223
===============================  ==========  ==========  ===========  ==========  ==========

The arrivals are sign-off's ``clock_arrival_clk_core_func_on_*`` figures,
the mean over the top's registers. The cells on the tree are every cell that
the study traced on clk_core, clock gates and SRAM read delay cells
included. Clock power is sign-off's ``clock_power_mw`` of the top
(``top-base-power``, ``top-r14-old-power``, ``top-r14-power``,
``top-r14b-power``). Most of the drop from release 1.3 comes from the RTL's
new clock gates. The balance took off a further 0.045 mW and the small
delay buffers 0.074 mW, 0.119 mW (6.2%) together. Each buf_8 of the chain
costs about 0.011 mW. The worst hold of ``top-r14b`` is a results SRAM
address input (``u_results.u_res1.u_macro/A_ADDR[7]``), inside the top.

Setup variation
---------------

In release 1.3 the top's setup read +0.247 ns in a trial layout of the
revision (``top13-a``) and +0.605 ns in the release layout (``top13-b``),
both in the revision's own build. The worst path was the same kind in both,
a west input into the partition, and the part that moved was the top's
reference register, which stands at the top's mean arrival::

    top13-a: 8.2075 v input external delay  (u_results.buffer_addr_q[3]/CLK at 3.0075)
             0.5970 library setup time at u_meas, clock pin at 8.2298
             0.2472 slack (MET)
    top13-b: 7.8827 v input external delay  (u_timebase.count_q[33]/CLK at 2.6827)
             0.6665 library setup time at u_meas, clock pin at 8.2396
             0.6103 slack (MET)

The top's mean arrival was 2.864 ns in the trial and 2.555 ns in the
release, 0.31 ns apart, and the partition's side of the check (its pin at
0.230 and 0.240 ns, its view's setup at the pin) moved by 0.08 ns. The data
path from the port is one buffer and moved by 0.04 ns. The cause is the
balance target. The builder put the top's mean at the partition's pin plus
its latest register, and the latest register is an SRAM read register behind
its delay cell, which moves from one partition build to the next with the
delay cells. The builds that the Partition clock tree record compares show
it:

==============================  ===========  ==============  ===========
figure                          release 1.2  study, 281c7ef  release 1.3
==============================  ===========  ==============  ===========
partition's latest register     2.401        1.854           2.268
top's clk_core mean             2.612        2.153           2.555
top's mean less that register   0.211        0.299           0.287
==============================  ===========  ==============  ===========

The west inputs are captured by the partition's pin registers, which do not
move with the latest register, so the top's setup followed the gap between
the two.

Three placements of the top on one partition, with the placer's random
seed changed, show that the top alone does not cause it. With the tree step
of release 1.3 its mean stayed within 0.03 ns (2.539 to 2.567 ns) and its
setup within 0.07 ns (``top-base``, ``top-base-s2``, ``top-base-s3``). With
the balance, the top's registers no longer follow the partition's latest
register. On the RTL of release 1.4 the three placements gave, first with
the balance alone (``top-r14``) and then with the small delay buffers as
well (``top-r14b``):

===========  ==========  =======  ========  ========  ==============  ========  =======
run          clk_core    setup    fe_valid  other     fe_gain_hold    inside    hold,
             arrival                        ``fe_``                   the top   fast
===========  ==========  =======  ========  ========  ==============  ========  =======
top-r14-old  2.586       +0.615   +0.717    +0.674    +0.615          +1.127    +0.137
top-r14      2.195       +0.903   +0.905    +1.087    +0.943          +1.119    +0.124
top-r14-s2   2.278       +0.861   +0.861    +1.048    +0.993          +1.275    +0.128
top-r14-s3   2.290       +0.814   +0.815    +0.993    +1.036          +1.057    +0.083
top-r14b     2.219       +0.984   +1.025    +1.059    +0.984          +1.268    +0.110
top-r14b-s2  2.256       +0.843   +0.843    +1.072    +0.956          +1.123    +0.132
top-r14b-s3  2.210       +0.700   +0.700    +1.079    +0.902          +1.004    +0.116
===========  ==========  =======  ========  ========  ==============  ========  =======

With the small delay buffers the top's mean stays within 0.05 ns over the
three placements, the ``fe_`` inputs other than ``fe_valid`` within
0.02 ns and the gain-hold output within 0.08 ns. What still moves is
``fe_valid``, by 0.33 ns. Its input buffer also drives the time base's own
input flop, about 150 to 200 fF, and the repair leaves it at whatever size
meets the setup margin: a buf_16 in ``top-r14b`` (0.146 ns) and a buf_2 in
``top-r14b-s3`` (0.428 ns, with a 0.49 ns edge that adds to the partition's
setup at its pin). The top's worst setup is therefore bounded by that one
path, +0.70 to +1.03 ns over these placements, 0.40 ns above the release bar
at its worst. On the RTL of release 1.3 the three seeds of the balance
gave +0.713, +0.619 and +0.844 ns (``top-t3``, ``top-fix-s2``,
``top-fix-s3``). The +0.619 ns there is the path from the isolation
enable register ``u_iso.iso_n_q`` to ``fe_gain_hold`` through its clamp,
which lies inside the top and which the balance does not move. A partition
whose port registers move still moves the top's aim, by as much as they
move.

Flow against sign-off
---------------------

The flow's figures are the last lines of its routed repair (``timing:
repaired``), which loads both corners with the flow's constraints. Sign-off's
are those of ``func_on``, whose constraints equal the flow's apart from the
held shift enable.

=======  ===========  ================  ================  ================
corner   run          flow setup, hold  sign-off          difference
=======  ===========  ================  ================  ================
slow     top-base     +0.645, +0.413    +0.610, +0.425    +0.035, -0.012
fast     top-base     +1.740, +0.136    +1.720, +0.143    +0.020, -0.007
slow     top-t1       +0.747, +0.412    +0.717, +0.427    +0.030, -0.015
fast     top-t1       +1.830, +0.135    +1.816, +0.141    +0.014, -0.006
slow     top-t3       +0.704, +0.432    +0.717, +0.427    -0.013, +0.005
fast     top-t3       +1.815, +0.141    +1.816, +0.141    -0.001, +0.000
slow     top-r14      +0.749, +0.398    +0.905, +0.403    -0.156, -0.005
fast     top-r14      +1.871, +0.123    +1.883, +0.124    -0.012, -0.001
slow     top-r14b     +0.787, +0.347    +0.984, +0.363    -0.197, -0.016
fast     top-r14b     +1.882, +0.113    +1.957, +0.110    -0.075, +0.003
=======  ===========  ================  ================  ================

The top's own cause in release 1.3 was the port reference. The constraints
name the register nearest the mean arrival, and the routed repair kept the
register that the tree step had chosen on estimated wires
(``u_timebase.snap_data_q[29]``, behind the snapshot clock gate). On the
routed layout it lay about 40 ps off the mean, so the flow read the west
inputs that much better than sign-off. The same layout timed in a session
of its own with the register chosen on the routed wires read +0.604 ns at
slow against sign-off's +0.610 ns. With ``ROUTED_PORT_REFERENCE`` set in
the top's configuration, the routed repair now reads the constraints again
after each extraction, and ``top-t3`` agrees with sign-off within 13 ps.

Two causes stay open, both on the safe side. Where an output's budget
counts from a register, the flow's timer takes that register's early clock
arrival and gives back only the clock path that it shares with the path's
start. Sign-off takes the register's late arrival. For ``fe_gain_hold``,
which starts in the partition and shares only the root with the top's
registers, the difference is most of the 10% spread of the derates over the
top's insertion delay. The balance makes it the flow's worst path, in
``top-r14b`` at +0.787 ns against sign-off's +0.984 ns at slow, and it sets
the flow's fast setup too. The second is the flow's own extraction, which
reads the carry paths of the time base's sample counter up to 87 ps worse
than sign-off (``count_q[63]`` at +1.032 against +1.119 ns in ``top-r14``).
The same session with sign-off's extraction reads +1.119 ns. Endpoint by
endpoint, the setup slacks under 2 ns at slow and the hold slacks under
0.4 ns at fast of ``top-r14b`` compare as follows:

===========  ==========================  =====  ===================
check        endpoints                   count  flow less sign-off
===========  ==========================  =====  ===================
setup, slow  inputs into the partition   29     -11 to -6 ps
setup, slow  registers and SRAM pins     78     -84 to +13 ps
setup, slow  outputs                     4      -197 to -86 ps
hold, fast   inputs into the partition   82     +4 to +13 ps
hold, fast   registers and SRAM pins     1807   -17 to +15 ps
hold, fast   outputs                     36     -30 to -20 ps
===========  ==========================  =====  ===================

The flow's extraction is shared with the partition and belongs to its
scripts. The partition's causes and the shared margins are not part of
this record.

What failed on the way
----------------------

* ``top-t2`` read the constraints again in the routed repair without
  ``clock_tree_built`` set, so every port counted from the ideal clock.
  The repair then saw -1.110 ns on ``fe_gain_hold`` and -1.515 ns of hold,
  added 553 cells, and sign-off read setup at -2.082 ns. The flag is now
  set before the constraints are read.
* The first balance on another placement (``top-fix-s2`` of the 1.3 RTL)
  tried the deepest single-load buffer, a leaf buffer of one register. Its
  removal moved nothing, so the balance stopped with none taken and
  sign-off read +0.534 ns, as ``top-base-s2`` did without the step. The
  step now counts the sinks below each buffer and takes only those above
  most of them, and the run again in the same folder read +0.619 ns.
* With the small delay buffers, the first build of the second seed
  (``top-r14b-s2a``) had a buf_8 as its deepest delay buffer, kept for its
  load 143 um away. Taking it out left a buf_1 on that load and made the
  registers later, and the balance stopped with none taken, so sign-off
  read setup at +0.550 ns. Its hold read +0.046 ns at a results SRAM data
  input (``u_results.u_res1.u_macro/A_DIN[29]``) inside the top, the gap of
  the routed repair described below. A buffer that leaves the two sides
  no closer now stays and the next one is tried, and only a buffer that
  hold keeps ends the balance. The release layout came out the same.
* A trial that gave ``fe_valid``'s port buffer a buf_16 before the balance,
  to hold that input still (``top-r14e``), made the balance stop after 3
  buffers at an estimated 2.530 ns, because the strong buffer lifted the
  estimated inputs while the outputs stayed as pessimistic as the flow's
  timer reads them. Sign-off then read the top's mean at 2.438 ns and setup
  at +0.701 ns on ``fe_gain_hold``, against +0.984 ns without the trial, so
  it was not taken. The balance stops where the flow's estimates of the two
  sides meet, and those estimates carry the output error described above.
* Two seed variants, built only to read the variation, failed checks that
  the release layout passes. ``top-fix-s3`` (1.3 RTL) left the tie net of a
  spare unrouted, and both it and ``top-r14-s3`` ended with hold under the
  margin at a results SRAM input (+0.073 ns at ``A_BIST_ADDR[6]``, +0.083 ns
  at ``u_results.u_res0.u_macro/A_DIN[3]``). In ``top-r14-s3`` the routed
  repair had reached +0.130 ns by its own estimate before it routed its 129
  hold buffers, and the final extraction read +0.081 ns, which it did not
  repair again.

Hand-off
--------

``make handoff`` on the layouts of ``top-r14b`` and the partition of
release 1.4 failed its clock tree check on 6 of 60 values, all of them min
values on the rising edge::

    FAIL cta_meas slow clk_core min_clock_tree_path positive_unate rise   1.8019 ns, sign-off   1.8940 ns, difference  -0.0921 (at most 0.05)
    FAIL cta_top slow clk_core min_clock_tree_path positive_unate rise   2.0487 ns, sign-off   2.1398 ns, difference  -0.0911 (at most 0.05)
    FAIL cta_top slow tck min_clock_tree_path positive_unate rise   0.7308 ns, sign-off   0.7998 ns, difference  -0.0691 (at most 0.05)
    FAIL clock tree values: 6 of 60 values differ from sign-off's arrivals

The same check on ``top-r14-old``, which has the tree step of release 1.3,
failed the same 6 values (the top's slow clk_core min by -0.0909 ns), and
on ``top-r14`` a seventh, the typical tck min by -0.0522 ns, so the cause
lies in the release 1.4 layouts and not in the balance. The partition's own
view gives a min value 0.092 ns under the earliest arrival that sign-off
reads in the partition, and the top's clk_core min value is the partition's
pin plus that figure, since the top's own registers arrive later. On tck
the top's model takes the least early arrival and sign-off the midway
between early and late, which lie 0.12 ns apart at the TAP's registers
(``u_tap.dr_q[0]`` at 0.789 and 0.910 ns in the model's session of
``top-r14``), so the min value falls 0.06 to 0.07 ns under sign-off's.
Release 1.3 passed the same tck value with 0.045 ns. The partition's view
was not traced further, and the check and the view were left as they are.
The top's sign-off runs of the check are in
``build/signoff/handoff-cta_top`` (``top-r14b``) and
``build/signoff/handoff-old-cta_top`` (``top-r14-old``).

Because the package stops at that check, ``make handoff-compare`` cannot
run on it and fails. A copy of the package built only for that comparison,
with the check's tolerance raised to 0.1 ns in ``build/handoff-diag``,
compared equal to release 1.3's package::

    compare: 178 pins with 544 shapes and the outline, the UPF, and 2988 port delays in 9 constraint files
    PASS the abstract's outline and pins and the UPF equal the reference; 156 groups of port delays moved

Not checked
-----------

Only the sign-off groups named above were run on these layouts, never a
whole sign-off, so routing, antennas, DRC, LVS, IR drop, power of the whole
block and equivalence are unjudged here. Clock power was not run on
``top-t3``. The fast corner of the tree was not split by the study. The seed
variants change the placer's random seed (``GLOBAL_PLACEMENT_ARGS`` set
to ``-random_seed 2`` or ``3``), not a spare setting or the router's seed,
and three placements a flow are few. The balance reads estimated
wires after the tree step and before the repair, which put the outputs
about 0.1 to 0.2 ns worse than sign-off reads them after routing.

Release layout
--------------

The layout of release 1.4 is not ``top-r14b``. Once the partition's tree
work had joined the main line, the port reference register is chosen again
after every routed extraction at both levels, the top's own switch for it
(``ROUTED_PORT_REFERENCE``) was dropped, and the top was built over the
final partition, whose ``fe_`` registers arrive at 1.78 ns and its latest
register at 2.03 ns after its pin. On that placement the tree builder left
9 delay buffers on clk_core, and the balance took out 2 (the flow's log of
the tree step)::

    tree balance: registers at a mean of 2.442 ns, inputs 0.748 ns, outputs 0.867 ns, hold into u_meas 0.257 ns
    tree balance: 9 delay buffers made sg13g2_buf_1, registers at a mean of 2.562 ns, inputs 0.626 ns, outputs 0.976 ns, hold 0.290 ns
    tree balance: 2 buffers removed, registers at 2.357 ns, inputs 0.832 ns, outputs 0.790 ns, hold 0.211 ns

The figures of the release layout are those of run ``cta_top-14`` (the
``--record`` run, SIGNOFF PASS) and of ``scripts/sta/clock_tree.tcl`` on it
(``build/sta/clock_tree/cta_top.release14.txt``):

===============================  ==========  ===========
figure                           top-base    cta_top-14
===============================  ==========  ===========
RTL                              1.3         1.4
delay buffers on clk_core        12 buf_8    7 buf_1
clk_core arrival, slow           2.555       2.340
clk_core arrival, typical        1.642       1.480
clk_core arrival, fast           1.139       0.990
cells on a path                  20 to 22    15 to 17
cells on the clk_core tree       137         147
clock power, peak phase (mW)     2.404       1.633
setup, slow                      +0.605      +0.646
hold, fast                       +0.143      +0.104
port register skew, slow         0.204       0.179
===============================  ==========  ===========

The top's registers arrive 0.29 ns after the partition's ``fe_`` registers
(2.05 ns at the partition's pin plus their latency), because the balance
stops where the estimated input and output slacks meet, not where the
arrivals are equal. Setup is +0.646 ns at ``fe_i[11]``, below the 0.70 to
1.03 ns of the seed study above, and the flow's last report of the top
read it within 16 ps of sign-off (review row W13). The hand-off's clock
tree values of this layout pass the package's check, after the package's
change of method that the hand-off README describes.
