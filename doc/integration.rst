Integration notes
=================

``cta_top`` is a hard block of the scanner baseband chip with three supplies
(VDD_AON, VDD_SW and VSS), three asynchronous clocks and pins on its west,
north and south edges. Its supply-switched partition ``cta_meas`` sits
inside it as ``u_meas``, so you place one block, connect one set of pins
and land your TopMetal2 grid on its TopMetal1 straps. These notes give what
you need for that. The ports, registers and access rules are in the
interface specification, and the design itself in the specification.

The tables marked as generated come from the final layout by
``make integration-tables`` and change with the outline.

Hand-off package
----------------

``make handoff`` writes the package to ``build/handoff``. It takes both
levels' final GDS and, from the sign-off run of each level on the same
layout, the routed netlists and the parasitics, so every file is what
sign-off judged. ``manifest.txt`` gives each file's source, its SHA-256,
the commit and the make target, and ``SHA256SUMS`` can be checked with
``sha256sum -c``. Every cell of both GDS files holds each shape and each
instance once, which ``make handoff`` checks.

================================  ============================================================
file                              contents
================================  ============================================================
``gds/cta_top.gds``               the routed block with the partition merged in
``gds/cta_meas.gds``              the routed partition alone
``netlist/cta_top.v``,            routed netlists of both levels, without physical-only cells,
``netlist/cta_meas.v``            and both stitched in ``cta_top_flat.v``
``upf/cta_top.upf``               both domains, the clamps and the supply states
``lef/cta_top.lef``               abstract with signal pins and their antenna areas, supply
                                  pins on TopMetal1, and obstructions
``lib/cta_top_{slow,typ,fast}``   timing models in mode ``func_on``, one corner each
``spef/LEVEL_{slow,typ,fast}``    sign-off's extraction of each level at each corner
``sdc/cta_top_MODE_CORNER.sdc``   constraints of ``func_on``, ``func_off`` and ``shift`` with
                                  plain port delays, one file for each corner
================================  ============================================================

The package is built only from a clean checkout, and checks what it holds:
every component of both layouts is in the merged GDS, the partition inside
it equals its own GDS, every clamp that the UPF names is in the netlist with
the stated value, the abstract's pins are the layout's and carry the
antenna figures of the flow's abstract, and each constraint file gives the
same slack at every port as the mode's source constraints. The block is
signed off when both levels give ``SIGNOFF PASS``, as the README's status
table records, and the testbench's open items stand in ``tb/pending``.

Release 2.2
-----------

Release 2.2 is an all-layer revision of release 2.1 with the same outline,
pins, supplies, clocks and modes. Every layer of the GDS is new, so rerun
your chip's DRC, LVS and timing with the 2.2 package, and make every scan
pattern again from its netlists.

For the chip you need to know these things:

* PPS_LO and PPS_HI now give ``S``, the sample time of the strobe that
  ``k`` counts from, and ``time_pps`` is ``64 S + min(16 k, 63)``. Release
  2.1 gave the strobe count, one more, so software that subtracted one from
  PPS_LO, or records computed with a 2.1 part's pulse time, are one sample
  (64 units of frame phase and time error) apart from 2.2's. TIME_LO still
  reads the strobe count.
* IRQ_STATUS[0] after a core reset now always comes with LAST_RECORD
  naming the record written, and MBIST_STAT read over the TAP across
  ``hresetn`` gives the verdict with done or all 0.
* The block's grid draws no straps below Metal5. Its Metal5 straps are
  2.5 um at 22.68 um, and the rails join the TopMetal1 straps through via
  stacks two cuts wide (specification, Floorplan). The supply pins are
  the TopMetal1 straps, as before, and the taps are unchanged.
* The top's mean clock arrivals, from which the constraint files' port
  budgets count, moved with the new clock trees: clk_core reaches the
  top's registers at 2.166 ns at slow (release 2.1: 1.965 ns), hclk at
  0.860 ns (0.839 ns) and tck at 0.779 ns (0.891 ns). The tables below give
  every corner. The outline, the 178 pins with their 544 shapes and the
  UPF equal those of release 1.3 (``make handoff-compare``).

Release 2.1
-----------

Release 2.1 was signed off at 7.5 ns and had the layouts of release 2.0,
byte for byte. Its package holds the same GDS, netlists, constraints, UPF
and abstract. The parasitics differ only in their date line and the top's
timing models only in the commit that their header names. Only the
testbench and its checks changed. The interface
specification now gives the grant of a results read in clock edges, which
describes the design as it was. A chip that has integrated the 2.0 package
needs no new runs.

Release 2.0
-----------

Release 2.0 is a faster speed grade of the block, with clk_core at 7.5 ns
(133.3 MHz) at the slow corner. It is an all-layer revision of release 1.5
with the same function, outline, pins and power domains. A layout closed
at 7.5 ns serves the 125 MHz part too, which runs clk_core at 8 ns, so one
package covers both grades.
Every layer of the GDS is new, so rerun your chip's DRC, LVS and timing
with the 2.0 package.

For the chip you need to know these things:

* The timing models and the constraint files are written at 7.5 ns in
  ``func_on`` and ``func_off``. hclk, tck and the shift mode are
  unchanged. The west ports keep their 5.2 ns, because the front end's
  decimator output and the die crossing do not get faster, so the block's
  own share of a west path shrinks from 2.55 to 2.05 ns.
* The asynchronous inputs and the crossings between clocks are bounded to
  7.5 ns, one clk_core period.
* The bridge's ERROR outcome for a transfer that ``core_rst_n`` meets
  before its acknowledge is taken is now part of the source and of every
  build, not an ECO. What the ports show is what release 1.5 showed.
* The new layout stitches the scan chains again, so their lengths follow
  it. The generated chain table under Scan test gives them. Make every
  scan pattern again from the 2.0 netlists.
* After switching REP_CTRL.ACTIVE, wait one update slot of 576 clk_core
  cycles, which is 4.32 us at 7.5 ns.

Release 1.5
-----------

Release 1.5 keeps every base layer of release 1.4 and changes only the
top's metal and via layers, in a metal-only ECO on the top's spare cells.
Six spares of the top's own clusters are used: two flip-flops, which join
the top's hclk chain 18 behind their spare scan muxes (201 flops, 199 in
release 1.4), an inverter and an OAI21. Only Metal1 to Metal5 and Via1 to
Via4 differ from release 1.4, so rerun your chip's DRC, LVS and timing with
the 1.5 package, and make the top's scan patterns again for chain 18.
The partition is the release 1.4 partition, byte for byte. The outline,
the pins, the taps and the UPF are unchanged (``make handoff-compare``).

The ECO fixes one fault. A bridge read that ``core_rst_n`` met in its last
two hclk cycles answered OKAY with 0x00000000, because the reset clamps the
partition's read data at once while the acknowledge is already on its way
to the hclk side. The read now answers ERROR, so an OKAY always carries the
partition's data.

The interface specification now gives an outcome wherever two requests
meet. Most outcomes are what release 1.4 already did. The chip's software
must follow these rules:

* After switching REP_CTRL.ACTIVE, wait one update slot (576 clk_core
  cycles, 4.61 us) before writing the half that was active.
* Write GAIN0, GAIN1, NORM_SHIFT and DRIFT_SHIFT only while STATUS[7]
  reads 0.
* In an interrupt handler, clear IRQ_STATUS, then FLAGS, then read FLAGS
  again and handle any bit still set. A cause that meets its clear wins,
  and ``irq`` falls at the first hclk edge after the edge that ends the
  clearing write's data phase.
* FLAGS[5] (queue drained) means the queue can take a new batch. Wait for
  STATUS[7] to read 0 before reading the last records of a batch.
* Arm the next capture only after FLAGS[0] of the current one. An ARM
  while a capture fills replaces that capture at the new start time.
* After MBIST (IRQ_STATUS[6]), reload the replicas, arm again unless
  FLAGS[0] came for the last ARM, and push the commands again: a capture
  filling when the test starts is abandoned, queued commands wait until
  the next ARM drops them, and an armed capture whose start time passes
  during the test starts late, after the test's clk_core part. A return
  from STOP to ON after MBIST sets no IRQ_STATUS[5].
* MEAS_ON written 1 while a power-down waits in STOP cancels it, and the
  partition keeps its state. Wait for OFF before powering up if you need
  a fresh partition.
* From the TAP, request MBIST only while no test runs, then poll
  MBIST_STAT at intervals under 50 us until done reads 0 and then 1. The
  previous result stays until the new test starts.
* TIME_HI, PPS_HI and PPS_PHASE read 0 after ``hresetn`` until a snapshot,
  and LAST_RECORD reads 0 until a record is written.
* A zero-wait read returns the register's value in its data phase, so a
  read right behind a write of the same register returns the written value.

Two rules fall on the chip and the board. ``core_rst_n`` leaves no lasting
trace in the block, so your reset controller must tell software of a core
reset, after which software repeats its set-up. The load switch must keep
VDD_SW up while ``pwr_req`` is 1, because ``pwr_ack`` is read only in OFF,
POWER_UP and POWER_DOWN.

Release 1.4
-----------

Release 1.4 is an all-layer revision of release 1.3 with the same function
at the ports and registers. Both levels now run their rarely loaded
register groups on clock gates (``sg13g2_slgcp_1``), 26 in the partition
and 14 in the top, seven of them on clk_core and seven on hclk. Each gated
register holds the value that it would hold on the free clock, and
``scan_en`` opens every gate. The top's clk_core tree is now balanced
against the partition's port registers instead of its latest register.
Every layer of the GDS is new, so rerun your chip's DRC, LVS and timing
with the 1.4 package.

The outline, all 178 pins with their 544 shapes, their layers, places and
order, and the UPF equal those of release 1.3 (``make handoff-compare``
against the committed digest of the 1.3 package), so a chip floorplan made
for 1.3 stands. The taps are unchanged.

For the chip you need to know these things:

* The clock latencies moved. The timing models' clock tree values are in
  the table below, and the constraint files' port delays moved with them
  (Port delays against release 1.3).
* The power at the peak phase fell from 97.6 to 71.4 mW on VDD_SW and
  from 6.0 to 3.6 mW on VDD_AON (Power).
* The scan chains of the top hold 567, 199, 199 and 50 flops (chains 16 to
  19), and the gates open in shift. Make every scan pattern again from the
  1.4 netlists.
* The spares are placed afresh and none is used. The spare map under
  Outline and pins gives them, fixed where they stand.

The rising-edge clock tree values of the timing models, min and max, in ns:

========  =======  ==================  ==================  ==================
clock     release  slow                typ                 fast
========  =======  ==================  ==================  ==================
clk_core  1.3      1.953, 2.797        1.252, 1.809        0.851, 1.265
clk_core  1.4      1.898, 2.614        1.231, 1.652        0.843, 1.106
hclk      1.3      0.661, 0.961        0.409, 0.613        0.266, 0.416
hclk      1.4      0.736, 0.953        0.456, 0.609        0.297, 0.410
tck       1.3      0.899, 0.993        0.591, 0.660        0.414, 0.472
tck       1.4      0.902, 0.922        0.594, 0.603        0.415, 0.421
========  =======  ==================  ==================  ==================

The 1.4 values come from ``make handoff`` on the final layouts, with the
full sign-off runs ``cta_meas-14`` and ``cta_top-14`` of those layouts. The
clk_core min value is set by the partition's registers and the max value by
the results SRAMs' read registers in the top. The clk_core max value fell
by 0.15 ns at slow with the top's balance and by 0.03 ns more with a change
of method that is part of every move: each register's arrival is now taken
midway between its early and late arrival, as sign-off takes it, where the
1.3 values took the earliest early and the latest late arrival. On the 1.4
layouts the old method gave 0.853 and 0.965 ns for tck at slow, so tck's
range narrowed mostly by the method, and hclk's and clk_core's by up to
0.03 ns.

Port delays against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every port delay of the constraint files is a budget plus the clock
latency of the reference register in the file's header. Against release
1.3 the port delays moved in 156 groups of 2,988, and in every group the
budget is kept, so each move is the reference latency alone. Inputs move
with the latency and outputs against it. The table gives the latency of
``func_on`` (early for ``-min``, late for ``-max``), in ns:

========  ======  ===============  ===============  ===============  ========================================
clock     corner  1.3 early, late  1.4 early, late  move             cause
========  ======  ===============  ===============  ===============  ========================================
clk_core  slow    2.381, 2.723     2.164, 2.516     -0.218, -0.207   the top's registers balanced against the
clk_core  typ     1.526, 1.757     1.369, 1.594     -0.157, -0.163   partition's port registers, not its
clk_core  fast    1.047, 1.237     0.924, 1.059     -0.123, -0.177   latest register
hclk      slow    0.663, 0.783     0.731, 0.880     +0.067, +0.097   the tree now drives seven clock gates
hclk      typ     0.419, 0.500     0.454, 0.553     +0.035, +0.053   and the registers behind them
hclk      fast    0.278, 0.334     0.298, 0.367     +0.020, +0.033
tck       slow    0.858, 1.034     0.816, 1.005     -0.042, -0.029   the TAP's tree, which has no gate,
tck       typ     0.565, 0.689     0.533, 0.665     -0.032, -0.024   placed afresh
tck       fast    0.396, 0.491     0.369, 0.471     -0.028, -0.020
========  ======  ===============  ===============  ===============  ========================================

``func_off`` and ``shift`` moved by the same figures, apart from clk_core
in ``func_off``, whose reference register differs (-0.221 and -0.209 ns at
slow, -0.160 and -0.163 ns at typ, -0.124 and -0.178 ns at fast). The
reference registers themselves changed too, since each is the register
nearest the clock's mean arrival.

Power
~~~~~

The figures are sign-off's power of each level on the workload's peak
phase at the typical corner, and the idle phase's estimate from the
simulator's run of the RTL (``scripts/power/idle.py``). The top's run
counts its own cells only, and every cell of the top is on VDD_AON.

=======  ========  =========  =========  ==========  ====================================
rail     level     peak, 1.3  peak, 1.4  idle, 1.4   run
=======  ========  =========  =========  ==========  ====================================
VDD_SW   cta_meas  97.6 mW    71.4 mW    14.2 mW     ``cta_meas-14``
VDD_AON  cta_top   6.0 mW     3.6 mW     3.5 mW      ``cta_top-14``
=======  ========  =========  =========  ==========  ====================================

The 1.4 figures come from the full sign-off runs of the release layouts
(71.372 and 3.572 mW, 74.943 mW for the block). Of the peak figures, the clock trees draw 13.3 mW in the
partition and 1.6 mW in the top. The idle phase is the domain on with no
search, while software loads a replica half. It was estimated from the
probe run of the 1.4 RTL in the simulator (``make -f scripts/power/power.mk
probe``, which passed), scaled part by part from sign-off's peak figure.
In release 1.3 it was 32.3 and 6.0 mW. The lane and dump gates are closed
then, so the partition draws its ungated tree (6.7 mW) and the clock pins
of its ungated flip-flops (6.5 mW in all) and little else. The estimate
is not a measurement of the netlist and cannot see glitches or the logic
that synthesis added.

Outline and pins
----------------

The partition fills the block apart from an always-on channel on its west,
north and east sides and the always-on strip along the south, which holds
the top's logic and the two results SRAMs. Coordinates are in um from the
block's lower left corner, with the block placed R0.

.. include:: integration_layout.rst
   :start-after: .. outline-start
   :end-before: .. outline-end

Every signal pin is a 0.20 by 0.72 um rectangle at the die edge, on Metal3
on the west edge and on Metal4 on the north and south edges. The east edge
has no pins. The position is the pin's centre along its edge, y on the west
edge and x on the others (generated).

.. include:: integration_layout.rst
   :start-after: .. pins-start
   :end-before: .. pins-end

Spare cells for metal-only fixes stand in clusters over both levels, each
on its level's supply, so that each row point lies within 200 um of an
unused spare of every role. The spares are fixed in place, so the map
below gives their final locations (generated).

.. include:: integration_layout.rst
   :start-after: .. spares-start
   :end-before: .. spares-end

Supplies and taps
-----------------

Signals route on Metal1 to Metal5 inside the block. The block's grid uses
Metal5 and TopMetal1, and its supply pins are its upright TopMetal1 straps,
which the abstract lists with every other TopMetal1 shape of their nets
(generated).

.. include:: integration_layout.rst
   :start-after: .. supplies-start
   :end-before: .. supplies-end

Your grid must feed the block at these fixed taps, and at no others,
because each level's drop analysis was fed there. VDD_SW is tapped near the
centres of the partition's quadrants, VSS beside each VDD_SW tap and twice
in the strip, and VDD_AON along the strip's centre line, each on a strap of
its own net (generated from the sign-off configuration of the top, and
checked against the layout's straps).

.. include:: integration_layout.rst
   :start-after: .. taps-start
   :end-before: .. taps-end

The specification allows each rail 2% of static drop at 1.25 times peak
power, and the drops of the two levels add. The partition takes 1.0% and the
top 0.6% at peak, which is 1.6% at peak or 2% at 1.25 times peak. The table
gives what sign-off measured at peak from the taps, and the margin that is
left of the 2% for the drop of your grid up to the taps (generated).

The table comes from the full sign-off runs ``cta_meas-22`` and
``cta_top-22``, in which the top counts the partition's power on its
VDD_SW and VSS straps.

.. include:: integration_layout.rst
   :start-after: .. drop-start
   :end-before: .. drop-end

TopMetal2 belongs to the chip. The block draws none, so your TopMetal2 may
use the whole area over it. Where your TopMetal2 lines are wider than 5 um
and run side by side for more than 50 um, keep them 5 um apart (the kit's
rule TM2.bR), in power straps and rings too. ``make tm2`` checks the block's
own GDS against that rule (generated).

.. include:: integration_layout.rst
   :start-after: .. topmetal2-start
   :end-before: .. topmetal2-end

Power-up and power-down
-----------------------

The board switches VDD_SW with a load switch, which the block commands with
``pwr_req`` and which answers with ``pwr_ack``. Both are levels. ``pwr_ack``
is synchronized to hclk, so it may change at any time.

Your load switch must:

* raise ``pwr_ack`` only once VDD_SW is within its operating range after
  ``pwr_req`` rises;
* keep VDD_SW for at least 1 us after ``pwr_req`` falls, because a reset of
  hclk alone drops ``pwr_req`` at once and turns isolation on within about
  8 hclk cycles;
* lower ``pwr_ack`` only once VDD_SW has been removed;
* keep VDD_SW up for as long as ``pwr_req`` is 1, because ``pwr_ack`` is
  read only while the sequencer powers up, powers down or is off, and a
  supply lost in another state leaves isolation off.

To power up, software writes CTRL.MEAS_ON to 1. The sequencer waits until
isolation is on and ``pwr_ack`` is 0, raises ``pwr_req``, waits for
``pwr_ack``, holds the partition's reset for 16 hclk cycles, waits 8 hclk
cycles for the partition's reset synchronizer and then releases isolation.
clk_core must run throughout. To power down, software writes MEAS_ON to 0.
The partition finishes its current cell update and bridge transfer, then
isolation goes on, the partition's reset is asserted, ``pwr_req`` falls and
the sequencer waits for ``pwr_ack`` to fall. STATUS[2:0] gives the state.

While VDD_SW is off or switching, every output of the partition is clamped
in the always-on domain by an AND cell (clamp 0) or an OR cell (clamp 1) on
the isolation enable. The clamp values are those of the UPF.

=================  =====  =====  ==================================================
partition output   width  clamp  seen at the block's ports while the domain is off
=================  =====  =====  ==================================================
fe_gain_hold       1      0      ``fe_gain_hold`` is 0
br_ack, br_err     1, 1   0      AHB accesses to 0x1000 and 0x4000 get ERROR
br_rdata           32     0
stat_idle,         1, 5,  0      the synchronized flags and busy bit read 0
stat_flags,        1
stat_busy
res_we, res_addr,  1, 8,  0      no result record is written
res_data           64
bist_done          1      0
bist_fail          14     1      an unpowered partition never reports a passing test
scan_out           16     0      ``scan_out[15:0]`` are 0
=================  =====  =====  ==================================================

While ``test_mode`` is 1, ``pwr_req`` is held at 1 and isolation off, so the
load switch must keep VDD_SW on for the whole scan test.

Resets
------

Every reset is active low and must be held for its minimum length with its
clock running. Each can be asserted alone, and the release order is free.
After power-on, assert all three together.

============  ============  =========  ==================================================
reset         minimum       assertion  release
============  ============  =========  ==================================================
core_rst_n    16 clk_core   any time   any time, synchronized to clk_core inside
hresetn       4 hclk        any time   synchronously to hclk, as AHB-Lite requires; the
                                       first transfer after it is served
trst_n        2 tck         any time   with ``tms`` held at 1, so that the TAP stays in
                                       Test-Logic-Reset
============  ============  =========  ==================================================

A reset of the core alone restarts the sample time and turns isolation on.
A reset of hclk alone powers the switched domain down. What each does alone
and which accesses are refused meanwhile are in the interface
specification.

The block keeps no lasting record of a core reset: STATUS[6] shows it only
while it lasts and for about 13 hclk cycles after. Your reset controller
must therefore let software know of every ``core_rst_n`` it asserts, for
example in a reset cause register, since software must then set the
partition up again.

Clocks and timing
-----------------

The three clocks are asynchronous to each other, and every crossing inside
the block is synchronized. In ``shift`` every clock runs at 40 ns.

==========  ==============  ======  ========================================
clock       port            period  registers
==========  ==============  ======  ========================================
clk_core    west, Metal3    7.5 ns  partition, time base, results port A
hclk        south, Metal4   10 ns   AHB slave, registers, power sequencer
tck         north, Metal4   40 ns   TAP controller
==========  ==============  ======  ========================================

The port budgets below are the specification's. Each delay is external
to the block and counts from the clock's mean arrival at the block's
registers, and every minimum delay is 0 ns.

=============  =============================================  ========  ==============
interface      ports                                          clock     in and out
=============  =============================================  ========  ==============
west           fe_i, fe_q, fe_gain, fe_valid, fe_gain_hold    clk_core  5.2 ns
south          hresetn, hsel, haddr, htrans, hwrite, hsize,   hclk      4.5 ns
               hwdata, hready, hrdata, hreadyout, hresp,
               irq, pwr_req
north, TAP     tms, tdi, tdo                                  tck       10 ns
north, scan    scan_in, scan_out                              chain     10 ns in shift,
                                                                        2 ns otherwise
asynchronous   gnss_pps, pwr_ack, core_rst_n, trst_n          none      7.5 ns from the
                                                                        pin (8 ns in
                                                                        shift), no hold
=============  =============================================  ========  ==============

``tdo`` is launched on the falling edge of tck and taken outside on the
rising edge. Every mode sets a setup uncertainty of 0.25 ns and a hold
uncertainty of 0.05 ns and derates cell and net delays by 5% early and late.
Inputs are driven by ``sg13g2_buf_4``, ``fe_gain_hold`` is loaded with
50 fF and every other output with 20 fF.

The package's constraint files hold plain port delays, so that they source
nothing. Each value is the budget plus the clock latency of the register
that the budgets refer to, late for ``-max`` and early for ``-min``, and the
header of each file names that register and its latency. The mean latency
at the block's registers is (generated):

.. include:: integration_layout.rst
   :start-after: .. latency-start
   :end-before: .. latency-end

Balance your clock tree against the min and max clock tree path values of
the timing models. Each is the earliest or the latest clock arrival at the
block's registers, those of the partition included, counted from the
clock's edge at the input of ``sg13g2_buf_4`` driving the clock port, as
sign-off counts them. Each register's arrival is the midway between its
early and late arrival, which differ by up to 0.12 ns at slow even without
derates, because the timer takes each cell input's capacitance range low
on early paths and high on late ones. The driver's own delay is part of
each value, so take it off if your tree drives the pin directly. On the
release 1.2 layouts it was 50, 32 and 21 ps at slow, typ and fast, read at
the partition's clock pin, which sat on the port's net. SRAM clock pins
are left out. The results SRAMs' A clock pins arrive within clk_core's
range at every corner, but the B clock pin of ``u_results.u_res0`` arrives
before the hclk min value, by 0.043, 0.017 and 0.007 ns at slow, typ and
fast (0.693 ns at slow). The values hold no derate, and the
rising edge is the one that the registers capture on.

The models of release 1.2 carry wrong values. Their clk_core min value is
0.0015 ns at every corner, the wire to the partition's clock pin, and at
the fast corner the max fall value is 0.0015 ns. If you still use that
package, take these rising-edge values instead, measured on its layouts
(``make handoff`` at the commit that corrected the models):

========  ==================  ==================  ==================
clock     slow, min and max   typ, min and max    fast, min and max
========  ==================  ==================  ==================
clk_core  1.892, 2.796 ns     1.225, 1.777 ns     0.837, 1.211 ns
hclk      0.718, 1.006 ns     0.455, 0.643 ns     0.307, 0.439 ns
tck       1.225, 1.275 ns     0.771, 0.814 ns     0.516, 0.553 ns
========  ==================  ==================  ==================

Scan test
---------

The block has 20 scan chains, each of flops of one clock and one power
domain. Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``, and shifts
on its own clock port (generated).

.. include:: integration_layout.rst
   :start-after: .. chains-start
   :end-before: .. chains-end

To test, drive ``test_mode`` to 1 for the whole test, with VDD_SW on. Drive
``scan_en`` to 1 while the chains shift and to 0 for the capture cycles.
Shift at 25 MHz (40 ns) on clk_core, hclk and tck, as many cycles as the
longest chain. ``test_mode`` holds every internal reset and the isolation
enable inactive, so shifting neither resets nor clamps anything, and the
clock gates' test enable is ``scan_en``. The partition's chains leave
through the clamps, which ``test_mode`` keeps open. After a scan test, apply
``core_rst_n`` and ``hresetn`` before functional use, because the flops
hold shifted values: the GNSS edge detector's level and setting copies,
for one, could otherwise take a false edge in the first cycle.

Memory test from the TAP
------------------------

One MBIST request tests all 16 SRAMs through their BIST ports: the 14 SRAMs
of the partition and port A of the two results SRAMs at clk_core, then
port B of the results SRAMs at hclk. clk_core, hclk and tck must run.

===========  ======  ========  ====================================================
instruction  code    data reg  use
===========  ======  ========  ====================================================
IDCODE       0001    32 bits   captures 0x1C7A1001; selected after Test-Logic-Reset
MBIST_START  1000    1 bit     entering Run-Test/Idle with it requests MBIST
MBIST_STAT   1001    18 bits   captures {passed, done, fail[15:0]}
BYPASS       1111    1 bit     every other code also selects bypass
===========  ======  ========  ====================================================

Shift MBIST_START into the instruction register and go through Update-IR to
Run-Test/Idle. The block powers the switched domain up if it is off, stops
it, runs the test and powers it down again if CTRL.MEAS_ON is 0. Then load
MBIST_STAT and capture and shift its 18 bits, least significant bit first,
at intervals under 50 us. The previous test's result stays until the new
test starts, so after a test has run, wait for ``done`` to read 0 and then
1; before the first test after ``hresetn``, wait for ``done`` to read 1.
Request a test only while none runs. ``fail`` has one bit a macro: win[0:3], rep[0:7],
ctx[0:1] and res[0:1] in bits 0 to 15, and ``passed`` is 1 only if all are
0. In the gate-level run ``gate-mbist`` on the final netlists, the done bit
was read 69 us after Run-Test/Idle was entered, including the power-up and
power-down. The result is also in BIST_RESULT and STATUS over AHB. During
the test, AHB accesses to the results and replica memory get ERROR, and
afterwards the contents of every SRAM are unknown.

Antennas at the inputs
----------------------

Every input port has an antenna diode (``sg13g2_antennanp``) inside the
block, placed within 25 um of its pin and tied to the port's net. With it,
your wire to an input pin on the pin's own metal (Metal3 on the west edge,
Metal4 on the south and north edges) adds nothing to the antenna ratio at
the block's gates, whatever its length, so the block's pins need no diode
or layer jump of your own.

What is left at each port is the block's own wiring. The worst input port,
``haddr[3]``, reaches a cumulative metal ratio of 137.3 against the kit's
limit of 200 (rule Ant.b), in the run ``antenna-strict-top-inputs`` on the
final layout. In the run ``antenna-strict-top-ports`` on the same layout,
2 mm of the pin's metal on every input pin changed the ratio of no port.

The abstract ``lef/cta_top.lef`` gives every signal pin the antenna
figures of the block's side of its net, as the flow's abstract of the
final layout gives them. Each pin has its diffusion area
(``ANTENNADIFFAREA``), which is the port diode at an input and the driving
cell at an output, and each input the gate area that it reaches
(``ANTENNAGATEAREA``, model ``OXIDE1``). The partial metal, side and cut
areas of the block's wiring from the pin and the largest cumulative ratios
inside the block are listed too, each with its layer. ``htrans[0]`` reaches
only its diode and has no gate area. The supply pins carry no antenna
figures.

What the views leave out
------------------------

* The timing models hold ``func_on`` only. Time ``func_off`` and ``shift``
  with the netlists, the parasitics and the package's constraints of those
  modes.
* Each clock-to-output arc of a model carries one delay, the late one, so
  hold at the block's outputs reads optimistic. An asynchronous input has a
  setup arc to its clock in place of its path delay. Time hold at the
  outputs and the asynchronous inputs with the netlists and parasitics. The
  run record "Hand-off read-back" gives the differences.
* The models' arcs hold no derate, so apply your own on-chip variation.
* Pins whose arcs pass through the partition (the ``fe_`` pins and
  ``scan_in[15:0]``, ``scan_out[15:0]``) rest on the partition's own timing
  view, and their figures are estimates. The models mark them.
* The models have no power or noise data.
* The abstract blocks Metal1 to Metal5 over the whole block and TopMetal1
  everywhere but at the supply shapes.
* The UPF check covers the domains, the supply states and every clamp. It
  does not judge level shifting, which the block does not need, or leakage
  with the domain off.
