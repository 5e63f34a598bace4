GNSS pulse edge ECO of the top
==============================

Release 1.2 adds CTRL[1] PPS_FALLING, which makes the time base capture
the GNSS pulse on its falling edge, as a metal-only change of release 1.1's
top. flow/eco/pps_edge.tcl wires spare cells of the top's own clusters
into a copy of the rebuilt 1.1 top's final database, and routes only the
nets that it touched. The partition, the RTL in rtl/ and every flow script
of 1.1 are unchanged. The RTL, model and testbench changes are the
patches in eco/pps_edge, which ``make -f flow/eco/eco.mk source`` applies
to a copy.

Logic on the spares
-------------------

The script finds every net by the registers' and ports' names: CTRL's
write select and address decode from the MEAS_ON register's input mux,
the write data behind the input buffer of ``hwdata[1]``, the register
read data of bit 1 from the select gate that drives ``hrdata[1]``, and the
edge detector's gates from the loads of the pulse synchronizer's output
and its older copy. It takes each spare as the nearest unused one of its
role to the logic that it joins, and each clock, reset and ``scan_en``
net as the nearest one with a free load under the fanout limit of 8.

``make -f flow/eco/eco.mk spares`` gives each spare's distance to the
farthest pin of the nets that it joins:

=======  =========  ===============================  =========  ==========================================
cluster  role       purpose                          farthest   net
=======  =========  ===============================  =========  ==========================================
c048     flop       CTRL.PPS_FALLING                 491.1 um   u_regs.pps_falling_q
c048     mux2       CTRL.PPS_FALLING write           461.8 um   u_regs.pps_falling_q
c018     mux2       CTRL.PPS_FALLING scan            238.2 um   eco_pps_falling_next
c016     aoi21      CTRL[1] read                     294.7 um   u_regs.pps_falling_q
c016     inv_0      CTRL[1] read                     104.9 um   eco_ctrl_rdata_1
c014     flop       synchronizer stage 1             282.3 um   u_timebase.u_pps_falling_sync.stage1_q
c047     flop       synchronizer stage 2             251.7 um   clknet_leaf_0_clk_core
c047     mux2       stage 2 scan                     282.3 um   u_timebase.u_pps_falling_sync.stage1_q
c014     mux2       stage 1 scan                     491.1 um   u_regs.pps_falling_q
c014     buffer_1   scan link hold delay             272.3 um   u_timebase.u_pps_falling_sync.stage1_q
c047     buffer_1   scan link hold delay             245.0 um   eco_pps_falling_scan_0
c012     buffer_1   scan link hold delay             166.3 um   eco_pps_falling_scan_1
c014     xor2       pulse level XOR                  248.7 um   u_timebase.u_pps_falling_sync.stage2_q
c047     xor2       older pulse level XOR            248.7 um   u_timebase.u_pps_falling_sync.stage2_q
=======  =========  ===============================  =========  ==========================================

The longest net is the setting itself, from its register beside CTRL at
x = 1,315 um to the synchronizer 330 um west. The new registers' output
nets take the patched RTL's register names. The hclk register joins
``clknet_leaf_27_hclk`` (7 loads, 30 um away) and a buffered ``hresetn``
net of the registers. Every register leaf of clk_core within 175 um of the
time base holds 8 loads, so both synchronizer stages join
``clknet_leaf_0_clk_core``, the leaf of the snapshot clock gate, which had
one load; stage 2 lies 220 um from its buffer. Both take nets of the time
base's synchronized core reset.

The new flip-flops are scan cells behind spare muxes on buffered
``scan_en`` nets: CTRL.PPS_FALLING in hclk chain 18 ahead of CTRL.MEAS_ON
(199 flops), and stage 2 then stage 1 in the clk_core chain 16 ahead of
the pulse synchronizer's first stage (565 flops). The script writes the
chain order to ``scan_chains.txt`` beside the result.

Routing
-------

The script locks every instance, starts an incremental global route,
makes the connections, takes the wires off the 28 touched nets that had
wires (42 touched in all, 14 of them new), and routes them again. The
router ended with no marker, ``check_antennas`` found nothing, and no
instance moved. Sign-off's frozen check counts ``nets_rerouted`` = 44
against the start (39 before the hold buffers below), with no cell added,
removed, resized or moved.

Sign-off's first layout run on the change (``eco-pps-edge-1``) failed hold
on one path: the scan link from stage 1 into the pulse synchronizer's
first stage, -0.069 ns at fast and -0.006 ns at slow, in every mode. The
snapshot gate's leaf is driven 0.35 ns ahead of the register leaves, by
the gate's delay, so the new flip-flops launch early. Three spare
``buffer_1`` cells on that link, the nearest to stage 1 and then the two
nearest to the pulse synchronizer, took it to +0.177 ns at fast
(``eco-pps-edge-2``).

New paths
---------

``make sta-eco-paths`` (scripts/sta) times every path through the used
spares in the three modes at both corners, on sign-off's netlist and
parasitics of the change. Worst of all modes:

==========================================  ===========  ==========  =============
path                                        setup slow   hold fast   before repair
==========================================  ===========  ==========  =============
hwdata[1] to CTRL.PPS_FALLING               +3.729       +0.343      same
chain 18 into CTRL.PPS_FALLING (shift)      n/a          +0.303      same
CTRL.PPS_FALLING to MEAS_ON's scan input    n/a          +0.283      same
CTRL.PPS_FALLING to stage 1 (8 ns bound)    +6.676       false path  same
address to hrdata[1] through the read OR    +2.392       +0.412      same
stage 1 to stage 2                          +6.767       +0.225      same
stage 1 to the pulse synchronizer (scan)    +6.520       +0.177      hold -0.069
stage 2 through the XORs to the detector    +6.117       +0.111      same
==========================================  ===========  ==========  =============

The worst new setup is +2.392 ns, on ``hrdata[1]`` at slow, and the worst
new hold +0.111 ns, from stage 2 through the level XOR to ``pps_edge_q``,
at fast. The change's sign-off reads setup +0.332 ns and hold +0.111 ns
over the whole top, against +0.340 ns and +0.138 ns for 1.1.

Front end
---------

``make -f flow/eco/eco.mk xor`` takes the XOR of the change's GDS against
the rebuilt 1.1 top's, layer by layer, in 318 s. The 25 layers other than
Metal1 to Metal5 and Via1 to Via4 are equal, Activ, GatPoly, Cont, NWell,
pSD, TopVia1 and TopMetal1 among them. ``xor-bad`` plants one Activ shape
in a copy, and the XOR fails on it. The routing layers differ as follows:

=======  ===========  ===========  ==============
layer    1.1 shapes   1.2 shapes   XOR shapes, area
=======  ===========  ===========  ==============
Metal1   10,873,365   10,873,379   0
Via1     3,688,154    3,688,168    75, 1.3 um2
Metal2   4,952,175    4,952,254    813, 122.6 um2
Via2     1,942,871    1,942,902    374, 6.7 um2
Metal3   2,206,592    2,206,707    473, 341.1 um2
Via3     1,530,547    1,530,589    58, 2.1 um2
Metal4   399,143      399,271      212, 418.9 um2
Via4     506,988      507,017      31, 1.1 um2
Metal5   75,367       75,413       48, 122.9 um2
=======  ===========  ===========  ==============

The 14 new Metal1 shapes lie inside shapes that were there, so Metal1's
XOR is empty.

Proofs
------

Sign-off's ``equiv`` compares the change's netlist with a synthesis of the
patched RTL, and ``rtl`` with the patched RTL, both with ``scan_en`` and
``test_mode`` at 0. ``make -f flow/eco/eco.mk equiv`` proves the final
netlist against the patched RTL directly, with the partition as a black
box: EQUIVALENT in about a minute. The top has several clocks, so that
proof runs with the control rule off, which leaves glitches on clocks and
resets to the crossing checks, as every proof of the top does. Nothing of
it is best effort.

Sign-off
--------

signoff/cta_top_pps_edge.toml includes the top's locked limits and reads
the patched copy's design description, so the bench, coverage and
mutants run on the patched RTL and testbench (12 runs, ``test=pps_edge``
among them). Its ``[frozen]`` table keeps placement, base layers, pins, pin
order, outline, ports and the clock tree of the rebuilt 1.1 top's final
DEF, with the spare flip-flops as the tree's new sinks, and holds the
wires and vias of TopVia1 to TopMetal2 as they were.

========================  ===========  ===========  ==========  ===================================
run                       checks       setup slow   hold fast   result
========================  ===========  ===========  ==========  ===================================
eco-pps-edge-1            21 of 34     +0.332       -0.069      FAIL slack; drc and lvs read a GDS
                                                                that a rebuild was writing
eco-pps-edge-2            21 of 34     +0.332       +0.111      PARTIAL, all 21 pass
cta_top_pps_edge-12       34           +0.332       +0.111      SIGNOFF PASS, 31 passed, rebuilt,
                                                                faults and record not applicable
========================  ===========  ===========  ==========  ===================================

In ``cta_top_pps_edge-12`` (``--record``, 694 s for mutants, 564 s for
DRC):

* bench 17 of 17 items, coverage 99.38% of lines and 99.06% of branches;
* mutants 29 of 30 (97%) over all modules and 14 of 20 (70%, the bar) in
  control logic, with the survivors of release 1.1 (91, 94, 96, 103, 106
  and 112, runs/cta_top-mutants.rst) and 30; no mutant of the draw falls
  in the new logic;
* gatesim 24 of 24, equiv and rtl pass, crossings 25 of 25 with the new
  synchronizer listed, frozen 12 of 12;
* DRC and LVS clean, antenna clean, drop 0.43% (VDD_SW), 0.34% (VSS) and
  0.10% (VDD_AON), power 102.6 mW;
* goals: ``cells_added``, ``cells_removed``, ``cells_resized`` and
  ``cells_moved`` 0, ``nets_rerouted`` 44.

No mutant of sign-off's draw falls in the new logic, so seven were made
by hand in copies of the patched RTL, each run with ``test=pps_edge``,
``test=gnss`` and ``test=resets`` in the simulator. ``test=pps_edge``
fails on every one:

==========================================================  ==================================
mutant                                                      failed checks
==========================================================  ==================================
older copy without the XOR                                  40 (pps_edge)
level without the XOR                                       40 (pps_edge)
CTRL[1] written from wdata[0]                               40 (pps_edge)
CTRL[1] read back as 0                                      5 (pps_edge)
CTRL[1] reset to 1                                          16 (pps_edge), 24 (gnss)
synchronizer fed with 0                                     40 (pps_edge)
setting XORed in without the synchronizer                   40 (pps_edge)
==========================================================  ==================================

This was a one-off probe, not a check of the project, and it covers no
mutant of the reset nets or of the scan muxes, which the gate-level scan
check shifts through.

Not done here: ``make signoff``'s own checks on the change, and the
release run, are in runs/release-1.2.rst.
