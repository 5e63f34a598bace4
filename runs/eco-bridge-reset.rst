Bridge reset ECO of the top
===========================

The fault
---------

A bridge read of the partition's registers (0x1000) or replica memory
(0x4000) that ``core_rst_n`` meets in its last two hclk cycles answers
OKAY with 0x00000000 on the 1.4 design. ``core_rst_n`` clears cta_iso's
isolation register at once, so the AND clamps take ``br_rdata`` and
``br_ack`` to 0 at once. An acknowledge that has already passed into the
bridge's two-flop synchronizer still reaches the hclk side one or two
edges later, and the AHB slave loads the clamped 0 as read data with
OKAY. The interface specification (Accesses that meet, bridge transfer
met by core_rst_n) requires ERROR whenever ``core_rst_n`` is asserted
before the hclk edge at which the hclk side takes the acknowledge, so
that an OKAY always carries valid data.

The testbench shows it in the resets run of the patched copy. The sweep
reads WIN_START_LO, written as 0xC3A55A3C, with ``core_rst_n`` asserted
in each clk_core cycle of the read. Without a reset the read ends 80 ns
after its address phase, and the slave takes the acknowledge at 70 ns.
On the 1.4 RTL the assertions at 57.7 and 65.7 ns answer OKAY with
0x00000000::

   BENCH FAIL bridge read met by core_rst_n 8 cycles in, asserted 57.7 ns after the address phase and
   before the acknowledge is taken at 70.0 ns, answered OKAY with 0x00000000
   BENCH FAIL bridge read met by core_rst_n 9 cycles in, asserted 65.7 ns after the address phase and
   before the acknowledge is taken at 70.0 ns, answered OKAY with 0x00000000

The fix
-------

The patch in eco/bridge_reset adds a second cta_reset_sync on hclk in
cta_top (``u_core_reset_hclk``), asserted by ``core_rst_n`` at once and
released on the second hclk edge, with ``test_mode`` holding it inactive
as the clk_core one is. The bridge's error term becomes
``refuse | abort | br_err | ~core_hclk_rst_n``. The AHB slave reads the
error only with a unit's done, so a transfer that ends while the copy
shows the reset answers ERROR. The clamps and the new register both act
at the assertion, so an acknowledge taken after it gets ERROR, and one
taken before it keeps the partition's answer. On the patched RTL the sweep
gives ERROR up to an assertion at 65.7 ns and OKAY with the word from
73.7 ns (10 and 4 points). The synchronized copy is released about two
hclk cycles after ``core_rst_n``, before ``core_reset_active`` falls, so it
never turns a transfer that the bridge has accepted after the reset into
ERROR.

Spares
------

flow/eco/bridge_reset.tcl finds the clamp of ``br_err``
(``u_iso.u_clamp_br_err.u_cell``, a kept cell of the isolation wrapper)
and its one load, the bridge's error gate ``_2444_``. It takes the nets of
``core_rst_n``, ``test_mode`` and ``scan_en`` from each port's tree of
buffers and inverters with their polarity, and the hclk nets whose loads
are all flip-flops. Every register leaf of hclk near the bridge holds 8
loads, so both stages join ``sram_read_clock_182073``, the delayed clock of
two port B read registers of ``u_res1``, which had 2. Stage 1 loads the 1
of a design tie cell, ``net647``, because a spare inverter left on its tie
net would make the ECO check refuse it. The inverted ``br_err`` and stage
2 meet in a spare OAI21, whose output replaces ``br_err`` at ``_2444_``.

``make -f flow/eco/eco.mk spares`` gives each spare's distance to the
farthest pin of the nets that it joins:

=======  ======  ===================================  =========  ================================
cluster  role    purpose                              farthest   net
=======  ======  ===================================  =========  ================================
c018     flop    core reset on hclk, stage 2          280.9 um   u_core_reset_hclk.stage2_q
c054     flop    core reset on hclk, stage 1          255.1 um   sram_read_clock_182073
c018     mux2    stage 2 scan                         234.0 um   u_core_reset_hclk.stage1_q
c054     mux2    stage 1 scan                         280.9 um   u_core_reset_hclk.stage2_q
c049     inv_0   br_err inverted                      182.9 um   _0429_
c049     oai21   bridge error under the core reset    559.9 um   net896
=======  ======  ===================================  =========  ================================

The longest net is ``net896``, a copy of ``test_mode`` at (1,688, 168) um,
the nearest net of its polarity to the OAI21. It is held by case analysis
in every mode. Stage 2 takes ``core_rst_n`` from ``net2001``, 12 um away,
and stage 1 from ``net2318``.

Both flip-flops are scan cells behind spare muxes on buffered ``scan_en``
nets, in hclk chain 18 between ``u_res1.b_dout_q[18]``, a register of the
same clock net, and ``u_bridge.req_q``: stage 2 then stage 1, so that no
chain ends on a first stage (201 flops, 199 before). The floorplan check
of the final layout (``make eco-check ECO_LAYOUT=build/cta_top_bridge_reset``)
traces the four chains flop by flop against the script's chain list and
passes. Its reach after the change:

==========  ==========================  ==================================
role        farthest unused spare       row points beyond 200 um
==========  ==========================  ==================================
mux2        268.2 um (spare_c016_mux2)  268 of 21,720
flop        253.9 um (spare_c049_flop)  178 of 21,720
other 8     at most 174.8 um            none
==========  ==========================  ==================================

The check does not judge the reach of a used role after a change. All 56
clusters still hold unused spares.

Routing
-------

The script locks every instance, makes the connections, takes the wires
off the 15 touched nets that had them (21 touched in all, 6 of them new)
and routes them again incrementally. The router ended with no marker,
``check_antennas`` found nothing, and the DEF holds the same components
as 1.4's. The script, the final report and the GDS merge took 58 s.

``make -f flow/eco/eco.mk xor`` compares the GDS with 1.4's in 276 s. The
25 layers other than Metal1 to Metal5 and Via1 to Via4 are equal
(``xor: PASS every non-routing layer is equal``), and ``xor-bad`` fails on
a planted Activ shape. The routing layers:

=======  ===========  ===========  ================
layer    1.4 shapes   ECO shapes   XOR shapes, area
=======  ===========  ===========  ================
Metal1   10,856,117   10,856,123   0
Via1     3,684,332    3,684,338    18, 0.7 um2
Metal2   4,939,362    4,939,406    287, 42.6 um2
Via2     1,940,302    1,940,323    73, 2.6 um2
Metal3   2,210,657    2,210,733    248, 174.0 um2
Via3     1,533,417    1,533,441    38, 1.4 um2
Metal4   409,174      409,234      110, 267.5 um2
Via4     509,515      509,527      24, 0.9 um2
Metal5   80,894       80,912       47, 209.7 um2
=======  ===========  ===========  ================

Timing
------

==============================  ===========  ===========
figure                          cta_top-14   ECO
==============================  ===========  ===========
setup, worst mode, slow         +0.646 ns    +0.649 ns
hold, worst mode, fast          +0.104 ns    +0.104 ns
power at the peak phase         74.9 mW      75.0 mW
static drop, VDD_SW             0.32%        0.32%
==============================  ===========  ===========

``make sta-eco-paths`` times every path through the used spares in the
three modes at both corners, on sign-off's netlist and parasitics. The
worst new setup is +3.127 ns at slow, from ``br_err`` through the
inverter and OAI21 to ``u_ahb.state_q[0]``, and the worst new hold
+0.239 ns at fast, on the scan link from stage 2 to stage 1. Both stages
share one clock net with the register ahead of them in the chain, so no
hold repair was needed.

The race of the two routes from ``core_rst_n`` into the AHB slave
(``make sta-race``, scripts/sta/race.tcl) is timed through the clear arcs
of the flip-flops, on sign-off's netlist and parasitics of the change, in
``func_on``. The clamped read data reaches ``u_ahb.rdata_q`` through
``u_core_reset``, ``u_iso.iso_n_q`` and the clamps, and the ERROR reaches
``u_ahb.state_q`` through stage 2 and the OAI21:

======  ==================  ==================  =========================
corner  clamps to rdata_q   ERROR to state_q    lead of the ERROR
======  ==================  ==================  =========================
slow    3.812 to 4.568 ns   2.398 to 2.751 ns   1.061 ns
typ     2.328 to 2.794 ns   1.452 to 1.661 ns   0.668 ns
fast    1.506 to 1.813 ns   0.923 to 1.052 ns   0.454 ns
======  ==================  ==================  =========================

The lead is the earliest clamp arrival less the latest ERROR arrival, so
at every corner the response register sees the ERROR before the read data
register sees a clamped bit. The check fails with 1 pF more on the stage
2 output (``make sta-bad-race``).

Proofs and checks
-----------------

``make -f flow/eco/eco.mk equiv`` proves the final netlist against the
patched RTL with the partition as a black box: EQUIVALENT. Against the
frozen 1.4 RTL the same proof ends without an answer (exit 2), which the
project counts as a failure. Every gate-level check of scripts/gate passes
on the ECO netlist with the patched design (``make gate`` with
``GATE_TOP_NETLIST``, ``GATE_TOP_CHAINS`` and ``GATE_DESIGN``), the scan
check with both new flip-flops traced behind their muxes, and all 17 bad
inputs fail (``make gate-bad`` with the same settings).

Sign-off
--------

signoff/cta_top_bridge_reset.toml includes the top's locked limits and
reads the patched copy, with a ``[frozen]`` table against the 1.4 top's
final DEF and the spare flip-flops as new hclk sinks. The crossings check
found the new synchronizer under the existing reset entry of
``core_rst_n`` (4 crossings), whose reason now names both synchronizers,
and needed no entry of its own.

================================  ===========  ==========  ===================================
run                               setup slow   hold fast   result
================================  ===========  ==========  ===================================
first full run, 885 s             +0.649       +0.104      FAIL, only ``record``:
                                                           runs/signoff.csv had no row for the
                                                           configuration
cta_top_bridge_reset, 836 s       +0.649       +0.104      SIGNOFF PASS, 31 passed; rebuilt,
                                                           faults and record not applicable
================================  ===========  ==========  ===================================

The second run (``--record``, folder ``build/signoff/cta_top_bridge_reset``)
wrote the configuration's row of runs/signoff.csv. In both runs: bench 17
of 17 items, its simulation 17.6 s, coverage 99.39% of lines and 96.29%
of branches, mutants 29 of 30 (97%) and 17 of 20 in control logic (85%),
gatesim 24 of 24, equiv and rtl pass, crossings 25 of 25, frozen 12 of 12
with ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` 0 and ``nets_rerouted`` 21, DRC and LVS clean, drop
0.32% on VDD_SW, power 74.96 mW.

Hand-off
--------

``make -f flow/eco/eco.mk views`` wrote the changed top's abstract and
timing views, one session a corner. ``make handoff`` then built the
package from the partition's and the ECO'd top's sign-off runs (PASS,
with the repeat, UPF, LEF antenna and clock tree value checks), ``make
handoff-compare`` found the abstract's outline and pins and the UPF equal
to release 1.3's, and the integration tables were generated again, with
the six used spares marked. The read-back and the package's bad inputs
were not run on it.

What failed on the way
----------------------

* The first version of the sweep took its reference read right after the
  write of WIN_START_LO, whose handshake had not ended, so the two
  reference reads ended 90 and 80 ns after the address phase and every
  later point was compared with the wrong edge. The sweep now waits eight
  hclk cycles after the write.
* The first sign-off run failed only ``record``, because a new
  configuration needs its row in runs/signoff.csv, which the second run
  wrote.
* The ECO check's bad inputs expected the planted change to be the only
  use of spares, and stopped on the changed layout with 9 used spares.
  They now count the layout's own used spares first.

Not checked
-----------

No gate-level run aims ``core_rst_n`` at a bridge read on the netlist with
delays; sign-off's gatesim runs the sweep on the netlist without them. The
strict antenna runs and the TopMetal2 check were not repeated on the
changed top, whose TopMetal layers the XOR shows equal. No mutant of the
draw falls in the new logic; the frozen RTL, which lacks the term, fails
the sweep.
