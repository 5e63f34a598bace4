Revision 1.4
============

Release 1.4 rebuilds both levels from RTL with clock gates on the register
groups that load in few cycles of the workload's peak phase, with the
partition's tree built round free spares, a flow whose last timing report
equals sign-off's, and the top's clk_core registers balanced against the
partition's port registers. The chip-facing abstract of the top is that of
release 1.3. The runs ``cta_meas-14`` and ``cta_top-14`` signed off the
layouts with ``--record`` (both SIGNOFF PASS, the power goals among their
checks), and the own checks of ``make signoff`` ran on the same layouts in
the release run (runs/release-1.4.rst). Release 1.3's figures come from
its runs ``cta_meas-13`` and ``cta_top-13``, whose layouts the release 1.3
record rebuilt byte for byte.

The order of the work was the breakdown first and the measures after it.
The first gates (the dump chain, the configuration registers and the
tracker) were chosen from a first reading of release 1.3's per-instance
power and activity, by register group, and were committed 12 minutes
before the breakdown record itself (runs/power-1.3.rst). The specification's
power aim and its list of measures were written from that record.

Slack and power
---------------

Setup is at the slow corner and hold at the fast corner, the worst over
the modes. Power is sign-off's at the typical corner over the peak phase of
the workload run (176,900 to 550,380 ns).

===============================  =================  =================
figure                           release 1.3        release 1.4
===============================  =================  =================
setup, cta_meas                  +0.400 ns          +0.338 ns
hold, cta_meas                   +0.106 ns          +0.098 ns
setup, cta_top                   +0.605 ns          +0.646 ns
hold, cta_top                    +0.143 ns          +0.104 ns
setup, flat                      +0.400 ns          +0.336 ns
hold, flat                       +0.138 ns          +0.098 ns
power of the block               103.6 mW           74.9 mW
power of cta_meas                97.6 mW            71.4 mW
power of the top's own cells     6.0 mW             3.6 mW
idle, partition (estimate)       32.3 mW            14.2 mW
idle, top (estimate)             6.0 mW             3.5 mW
static drop, top                 0.43%              0.32%
static drop, partition           0.40%              0.35%
cells after synthesis            88,794 and 3,724   88,884 and 3,076
cells placed (sign-off)          102,247 and 7,109  102,560 and 6,364
hold buffers                     945 and 342        449 and 275
===============================  =================  =================

The margins of release 1.1 (setup +0.30 ns, hold +0.09 ns) hold at both
levels and flat (``make sta-flat`` on the two runs' netlists and
extractions, every mode at slow and fast). The idle phase (domain on, no
search) is estimated from the simulator's run of the RTL, as the power
records describe. Hold buffers are the cells that the repair names
``holdN`` in each final layout, partition first.

Power by group and by unit
--------------------------

=============  ==============  ==============  ==============  ==============
group          cta_meas 1.3    cta_meas 1.4    cta_top 1.3     cta_top 1.4
=============  ==============  ==============  ==============  ==============
clock          20.83 mW        13.27 mW        2.40 mW         1.63 mW
sequential     52.33 mW        33.54 mW        3.54 mW         1.88 mW
combinational  21.44 mW        21.55 mW        0.08 mW         0.06 mW
macro          3.01 mW         3.01 mW         97.60 mW        71.37 mW
total          97.60 mW        71.37 mW        103.62 mW       74.94 mW
=============  ==============  ==============  ==============  ==============

The top's macro group is the partition's figure from its own run and the
two results SRAMs (0.001 mW). By unit, from the tables of the two power
records:

=============================================  ==========  ==========
unit                                           1.3         1.4
=============================================  ==========  ==========
u_search (lanes, dump chain, sequencer)        54.53 mW    47.25 mW
partition tree from clk_core, ungated          12.63 mW    6.71 mW
partition tree under the lane clock gate       8.20 mW     6.21 mW
u_tracker                                      5.14 mW     1.15 mW
u_window                                       4.18 mW     4.16 mW
u_regs                                         3.57 mW     0.33 mW
u_peak                                         2.58 mW     1.06 mW
u_replica                                      2.53 mW     2.29 mW
u_capture                                      1.95 mW     1.22 mW
u_sched                                        1.25 mW     0.07 mW
top: u_timebase                                1.41 mW     0.56 mW
top: tree from clk_core                        1.43 mW     0.99 mW
top: tree from hclk                            0.92 mW     0.57 mW
top: u_results                                 0.83 mW     0.83 mW
top: u_mbist                                   0.60 mW     0.10 mW
top: u_ahb and u_bridge                        0.40 mW     0.07 mW
=============================================  ==========  ==========

The lanes' logic (20.4 mW) is what remains of the partition's
combinational group. The lanes correlate in every open cycle of the lane
clock (80% of the window), so isolating operands saves nothing there, and
the tracker's, interpolator's and peak search's logic together draw under
1 mW. No operand isolation was built.

Registers behind gates and SRAM accesses
----------------------------------------

==========================================  ==============  ==============
figure                                      release 1.3     release 1.4
==========================================  ==============  ==============
partition registers behind a clock gate     6,121 of 9,919  8,617 of 9,919
partition clock gates                       1               26
top registers behind a clock gate           212 of 1,015    590 of 1,015
top clock gates                             3               14
==========================================  ==============  ==============

The lane clock gate holds 4,393 registers in release 1.4 and is open in
80% of the window's cycles, the dump chain's gate 1,728 and 6.7%, and the
other gates are open in at most 25% of the cycles. The SRAMs' reads and
writes a cycle are those of release 1.3 to the fourth decimal, since the
function is unchanged, and the SRAM read registers stay ungated (both
power records, SRAM accesses).

Clock trees
-----------

=======================================  ==============  ==============
figure (slow corner)                     release 1.3     release 1.4
=======================================  ==============  ==============
partition mean insertion delay           1.881 ns        1.764 ns
partition latest register                2.268 ns        2.031 ns
partition spread, all registers          0.463 ns        0.342 ns
partition cells on a path                13 to 16        10 to 13
partition trunk to first branch          1,468 um        1,764 um
partition tree cells                     1,843           1,973
partition clock power                    20.83 mW        13.27 mW
top clk_core mean insertion delay        2.555 ns        2.340 ns
top clk_core cells on a path             20 to 22        15 to 17
top delay buffers on clk_core            12 buf_8        7 buf_1
top clock power                          2.40 mW         1.63 mW
top hclk mean insertion delay            0.728 ns        0.804 ns
=======================================  ==============  ==============

The partition's tree has 25 more gates among its cells and 9 fewer SRAM
read delay cells (237 against 246). The partition's record (runs/cta_meas-clock-tree.rst,
Release 1.4) gives the causes and the restated aim, and the top's (Top
clock tree, Release layout) the balance. hclk arrives later because seven
of the top's new gates stand on it.

The flow against sign-off
-------------------------

The flow's last report is now an OpenROAD session a corner on the final
layout at both levels. On release 1.3 the routed repair's own reading was
the last, and it differed from sign-off by up to 77 ps (setup at slow) at
the partition. Its three causes are in the partition's record: a stale port
reference register, the place-and-route tool's own extraction, and its
timer's early arrival of an output's reference register.

=========  =====================  =====================  =====================
corner     1.3 flow, cta_meas     1.4 flow, cta_meas     1.4 flow, cta_top
           against sign-off       against sign-off       against sign-off
=========  =====================  =====================  =====================
slow       -77 ps setup,          0 setup, 0 hold        0 setup, 0 hold
           +70 ps hold
fast       -33 ps setup,          0 setup, 0 hold        0 setup, 0 hold
           +35 ps hold
typical    not reported           0 setup, 0 hold        0 setup, 0 hold
=========  =====================  =====================  =====================

The differences are the flow's slack minus sign-off's ``func_on`` slack,
to the picosecond. On the release 1.4 top the routed repair's own reading,
which decides what it repairs, still differs: setup at slow 18 ps under
sign-off's and hold at fast 46 ps under it, on the safe side. Over the
3,000 worst hold ends of the partition the repair reads hold at most 8.9 ps
better than sign-off, so the flow's hold margin stays at 0.1 ns.

What failed on the way
----------------------

* The first bench of the gated partition failed on NORM_SHIFT and the
  records, because the simulator applies no asynchronous reset that is low
  from time 0 to flops whose gate is closed. The partition's gates of
  groups with such a reset now take ``!rst_n`` into their enables.
* On the gated partition the routed hold repair added 1,754 to 1,918 hold
  buffers, padding ends that already met the margin, and gave back 38 ps of
  setup. The first gated layout missed setup by 0.058 ns in lane 23's
  multiplier.
* The package's clock tree check failed 6 of 60 values on an early build
  of the 1.4 RTL: the partition view's min value was an SRAM clock pin's
  arrival, and the top's tck min value the early end of its registers'
  arrivals. The package now rewrites the partition view's values from its
  registers and takes each register midway between early and late.
* The top's tree record first described the layout ``top-r14b``, whose
  balance took 5 of 12 buffers. The landed flow built another top (review
  row W13), and the record and the specification were brought to it.
* The disk filled during the integration builds. One sign-off parasitics
  run and one detailed route stopped with it and were repeated.
* A release run was stopped at its start to add the top's last timing
  report to the commit. The next, of commit ``e8af07a``, passed 60 of 61
  checks in 3,096 s, both levels at SIGNOFF PASS at the release bars, and
  failed gate-gnss-bad: its bad input edits the line of the time base's
  capture condition, which the clock gate had replaced, so the run could
  not start. The bad input now widens the capture gate's enable, and the
  check fails on it with captures at e0 + 2 and e0 + 3, as before.

Not checked here
----------------

Measure 2 of the power plan (gating the SRAM read registers ahead of their
delay cells) was not built, and operand isolation was judged from the
breakdown and not built, since the goals were met without them. The idle
phase is an estimate from the RTL. The fast corner of the clock trees was
not split.
