Release 1.1 layout revision
===========================

Runs: ``make abstract-cta_top`` (both levels from the unchanged synthesis
netlists), ``make floorplan-check``, ``make equiv``, and sign-off of both
levels with ``--record`` (``cta_meas-111`` and ``cta_top-111`` in the table
of runs/README.rst). The RTL is unchanged. Every figure named 1.0 comes
from the release 1.0 build of commit ``ae0f730``.

Front-end pin registers (review F2)
-----------------------------------

In 1.0 global placement drew the registers of the ``fe_`` inputs towards
the logic they feed, up to 1,021 um from their pins, and the west routing
column's blockage began 90 um above the core, inside the capture area. The
flow now holds each of the 30 registers (29 inputs and the register that
drives fe_gain_hold) level with its pin, 4 um inside the core, through
global placement (flow/cta_meas/pin_registers.tcl), releases them after
it, and starts the column at the top of the capture area. The floorplan
check measures each register's origin against its pin centre::

    1.0:  floorplan-check: FAIL fe_gain_hold register u_capture.hold_q$_DFFE_PP0P_ 1021.3 um from its pin, at most 100 allowed
    1.0:  floorplan-check: FAIL fe_i[0] register u_capture.pin_i_q\[0\]$_DFF_P_ 969.5 um from its pin, at most 100 allowed
    1.1:  floorplan-check: farthest front-end register fe_gain_hold register u_capture.hold_q$_DFFE_PP0P_, 34.0 um from its pin, of 30 fe_ ports

In 1.0, 14 of the 30 stood more than 100 um from their pins. The worst is
now 34.0 um. The west ports' slack is compared in the release record of
1.1, from the hand-off read-back, flat and by sign-off.

Spare cells
-----------

flow/spares.tcl runs after global placement in both levels. It samples
every row every 20 um, plans clusters on a diamond lattice of 180 um
reach, moves each lattice point to the nearest free row site, and adds a
cluster wherever a row point is still out of reach::

    cta_meas: spares: 70 clusters on the lattice, 43 added for coverage
    cta_meas: spares: 113 clusters, 1921 cells
    cta_top:  spares: 43 clusters on the lattice, 8 added for coverage
    cta_top:  spares: 51 clusters, 867 cells

The first top build failed the floorplan check's 40 um spread rule at two
corner clusters (c032 and c043): legal placement had moved their
flip-flop up to 86 um away, because the only rows there are 6.7 um pieces,
narrower than the flip-flop. Row pieces under 20 um now take no cluster,
and the check passes::

    floorplan-check: cta_meas spares 113 clusters, 1921 cells, 1.92% of 100014 standard cells (fill, tap and decap not counted)
    floorplan-check: ok   spares placed, every one within 39.2 um of its cluster centre, at most 40 allowed
    floorplan-check: ok   supply pins of 1921 spares on VDD_SW and VSS
    floorplan-check: cta_top spares 51 clusters, 867 cells, 14.83% of 5847 standard cells (fill, tap and decap not counted)
    floorplan-check: ok   supply pins of 867 spares on VDD_AON and VSS
    outline-check: spares 0.0236 mm2 in 1921 partition cells, 0.0106 mm2 in 867 top cells, 0.71% of the core
    outline-check: ok   starting utilization 63.0% within 60.5 to 63.5%

The farthest row point lies 184.1 um from a cluster in the partition and
174.6 um at the top. On the 1.0 layouts the check fails with no cluster
on VDD_SW or VDD_AON and none of 124,321 and 21,720 row points covered,
and ``spares-bad`` plants the same faults on copies of each level's placed
layout.

The routed equivalence proof first gave no answer: its reference, the
placed netlist, now holds flip-flops whose clock pins are tied, and the
checker counts each tied clock as a clock of its own. The proof of the
routed netlist now takes crossings as best effort where the reference
holds spare flip-flops (tools/equiv.sh), with the guard against pulses
kept on. Both levels then prove equal, placed against RTL and routed
against placed, in about a minute.

Reference register
------------------

The port-budget helper's copy in the place-and-route tool counted the
top's two results SRAM clock pins among the registers (565 sinks of
clk_core against sign-off's 563). flow/port_reference.tcl wraps the helper
as the constraints source it, so that macros are left out, and the clock
tree stage prints the flow's pick against sign-off's rule (the register
nearest one corner's mean) at each corner::

    reference: clk_core slow  flow u_timebase.snap_data_q[6]$_DFF_P_/CLK, sign-off's rule u_results.report_pending_addr_q[1]$_DFFE_PP0P_/CLK, arrivals +0.9 ps apart, 563 registers
    reference: clk_core fast  flow u_timebase.snap_data_q[6]$_DFF_P_/CLK, sign-off's rule u_results.u_res1.a_dout_q[1]$_DFF_P_/CLK, arrivals -0.9 ps apart, 563 registers
    reference: hclk     slow  flow u_regs.flags_q[0]$_DFF_PN0_/CLK, sign-off's rule u_results.u_res0.b_dout_q[16]$_DFF_P_/CLK, arrivals -4.2 ps apart, 397 registers
    reference: clk_core slow  flow u_search.g_lane[1].u_lane.acc_i_q[5]$_DFF_P_/CLK, sign-off's rule u_search.g_lane[15].u_lane.dump_q_q[17]$_DFF_P_/CLK, arrivals -0.1 ps apart, 9919 registers

The flow holds both corners in one session, so it takes one register for
both, and sign-off takes one a corner. The two picks lie within 4.6 ps of
each other at every clock and corner.

Merged GDS
----------

The GDS merge reads a cell once from each file that holds it, so SRAM
cells shared by the three SRAM files, the partition's GDS at the top, and
cells that the kit's own files hold twice came out with repeated shapes.
flow/gds_clean.py removes each cell's repeated shapes and instances after
the merge, and an XOR of every layer of the 1.0 GDS files against their
cleaned copies is empty. On this layout it removed 5,605 shapes from 105
cells of the partition and 18,132 shapes and 4 instances from 270 cells
of the top. The hand-off package's repeat check fails on the 1.0 package
(23,475 shapes and 4 instances in 268 cells of the top, 5,605 shapes in
105 cells of the partition) and passes now.

Input-port diodes
-----------------

flow/cta_top/diodes.tcl puts an sg13g2_antennanp inside the top beside
each of the 117 input ports. On the first build the 16 south pins over the
west results SRAM had their diodes pushed 178 um away above the SRAM, and
the router joined haddr[11]'s diode to its net only on Metal5. With 2 mm of
Metal4 planted on that pin, the strict antenna check read 2,251 at the
port buffer's gate, since the diode does not count before the layer that
joins it is made. The south pins now start 40 um east of that SRAM, over
the strip's rows, and every port diode stands within 25 um of its pin.
The antenna record below gives the runs on the final GDS.

Routed repair against sign-off
------------------------------

The first sign-offs of this layout passed with hold at +0.032 ns in the
partition and, with the south pins moved, +0.056 ns at the top, both at an SRAM data input at the
fast corner, where 1.0 had +0.113 and +0.124 ns. The flow's routed repair
had read the partition's path at +0.11 ns: it extracted with the
platform's via resistances, a tenth of the kit's, and read the clock tree
early, as the views had before the same fix in 1.0. The repair now takes
the kit's via resistances (flow/cut_resistance.tcl, shared with the views'
extraction), then reads the partition's worst fast hold at -0.002 ns and
the top's at +0.054 ns before repair, close to sign-off, and repairs
wherever hold is under the 0.1 ns margin::

    cta_meas: timing: routed       fast setup WNS   1.628 TNS     0.000 ns, hold WNS  -0.002 TNS    -0.002 ns
    cta_meas: timing: repaired     fast setup WNS   1.628 TNS     0.000 ns, hold WNS   0.101 TNS     0.000 ns
    cta_top:  timing: routed       fast setup WNS   1.690 TNS     0.000 ns, hold WNS   0.054 TNS     0.000 ns
    cta_top:  timing: repaired     fast setup WNS   1.690 TNS     0.000 ns, hold WNS   0.127 TNS     0.000 ns

Sign-off
--------

Both levels were signed off twice with ``--record``. The first pair
(``cta_meas-111a``, ``cta_top-111a``) passed, the partition with the thin
hold above. The top's south pins were then moved, and a run of the top
alone on that layout passed with +0.056 ns of hold. The second pair, on
the layout of this release, after the repair's extraction was fixed,
passed with every check::

    SIGNOFF PASS cta_meas: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS cta_top: 30 passed; not applicable: frozen, rebuilt, faults, record

==============================  =================  =================  =================
figure                          1.0                cta_meas-111       cta_top-111
==============================  =================  =================  =================
setup, slow                     +0.142 / +0.204    +0.354             +0.340
hold, fast                      +0.113 / +0.124    +0.099             +0.138
worst hold path                 SRAM data input    u_win2 A_DIN[36]   record_data_q to
                                                                      buffer_data_q
drop, worst rail                0.38% / 0.43%      0.40% (VDD_SW)     0.43% (VDD_SW)
power                           96.5 / 102.3 mW    96.7 mW            102.6 mW
mutants, all and control        90%, 80% / 93%,    90%, 80%           93%, 70%
                                70%
coverage, lines and branches    99.4%, 99.0% /     99.4%, 99.0%       99.4%, 99.1%
                                99.4%, 99.1%
global route, edges over        1,209 (0) /        1,423 (0)          143 (0)
(short of tracks)               228 (9)
==============================  =================  =================  =================

The 1.0 column gives the partition's figure, then the top's. The DRC of
the partition ran with the kit's extra rules, which a release run leaves
out above 10,000 cells.

On the final layout the flow's reference register of clk_core in the
partition, ``u_search.g_lane[1].u_lane.acc_i_q[5]``, is clocked 27.9 ps
before sign-off's slow pick (``u_tracker.ctx_valid_q[252]``) and 5.8 ps
before its fast pick (``u_search.g_lane[17].u_lane.product_q_q[19]``),
read in an own timing session on sign-off's extraction without derates. The flow takes
its pick after the clock tree, before routing, and keeps it.

Not done
--------

The partition's clock tree was measured on the 1.0 layout
(runs/cta_meas-clock-tree.rst) and left as it was.
