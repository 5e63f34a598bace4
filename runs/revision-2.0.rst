Revision 2.0
============

Release 2.0 is a faster speed grade of the block: clk_core at 7.5 ns at the
slow corner, with the function, outline, pins and power domains of release
1.5, as an all-layer revision. It takes release 1.5's bridge reset ECO into
the source. The constraints and design descriptions carry the new period
(commit ``ead6c14``), and runs/speed-133-start.rst times release 1.5's
layouts at 7.5 ns and sorts their failing endpoints by class.

Classes before and after
------------------------

The worst setup slack of each class at the slow corner, in ``func_on``,
from ``make sta-endpoints`` with sign-off's parasitics: release 1.5's
layouts at 7.5 ns, and release 2.0's. The top is timed with the
partition's view.

==================================================  ==============  ==============  =========  =========
class                                               partition, 1.5  partition, 2.0  top, 1.5   top, 2.0
==================================================  ==============  ==============  =========  =========
west ports                                          +0.163          +0.313          +0.127     +0.464
partition pins and the crossing                     +0.774          +0.421          over +1.0  over +1.0
SRAM read registers                                 -0.008 (1)      +0.158          +0.977     +0.852
SRAM address, enable and data with the MBIST muxes  -0.130 (4)      +0.687          over +1.0  over +1.0
clock gate enables                                  +0.760          +0.857          over +1.0  over +1.0
lane multipliers                                    -0.164 (7)      +0.267          over +1.0  over +1.0
lane accumulators                                   -0.095 (8)      +0.265          over +1.0  over +1.0
tracker multiplier and filter                       -0.115 (5)      +0.321          over +1.0  over +1.0
interpolator and peak select                        +0.020          +0.326          over +1.0  over +1.0
other partition logic                               +0.235          +0.254          n/a        n/a
the top                                             n/a             n/a             +0.592     +0.855
==================================================  ==============  ==============  =========  =========

Slacks are in ns, and a count in brackets is the number of failing
endpoints. The top in ``func_off`` has the same worst slack in every class
but the west ports (+0.148 ns in release 1.5's layout at 7.5 ns, +0.541 ns
in release 2.0's). scripts/sta/endpoint_classes.py writes one row for each
session and class.

No class needed a change of the RTL. On release 1.5's layouts the lane
multipliers, lane accumulators, tracker filter and the MBIST select into
the replica SRAMs missed because the repair had stopped at the 8 ns target:
single-strength cells on long nets (an xnor2_1 of 1.717 ns in lane 23's
multiplier, a nor2_1 of 1.383 ns on the accumulators' clear) and a ripple
carry in the tracker. Synthesis and repair at 7.5 ns closed all four. The
SRAM read registers were the class that limited the period, and the
floorplan and tree changes below are theirs.

Changes, and the run that decided each
--------------------------------------

Each run is the partition from synthesis to its final report, on four
threads. Setup is the flow's final report at slow and hold at fast, which
equal sign-off's within a few picoseconds. Overflow is the global router's
at the end of global routing, edges over capacity and, in brackets, edges
short of real tracks.

==========  =================================================  =========  ========  ==========  ============
run         change against the run above it                    setup      hold      overflow    clock power
==========  =================================================  =========  ========  ==========  ============
133-a       release 1.5's flow, RTL and constraints at 7.5 ns  -0.241 ns  +0.092    927 (26)    n/a
133-b       SRAM read registers held beside their pins, and    -0.146 ns  +0.097    1,438 (0)   n/a
            the 512x64 read registers clocked 0.3 ns after
            their SRAM
133-c       read registers held, the tree's lead kept at 0.1   +0.157 ns  +0.093    825 (0)     n/a
            ns
133-d       hold margin 0.11 ns                                +0.158 ns  +0.082    781 (0)     n/a
133-e       routed repair in up to three rounds                +0.158 ns  +0.108    781 (0)     15.17 mW
133-f       read registers seeded without any overlap          +0.099 ns  +0.107    763 (8)     n/a
133-g       buf_4 in place of buf_8 as the SRAM read delay     +0.082 ns  +0.104    991 (0)     n/a
            cell
133-h       tree leaf slew aim 0.15 ns                         -0.041 ns  +0.106    795 (9)     11.35 mW
133-i       133-h with the front end's input registers         +0.019 ns  +0.105    833 (8)     n/a
            clocked later by a buf_2
133-j       tree leaf slew aim 0.13 ns                         +0.176 ns  +0.109    731 (0)     14.44 mW
133-k       the outline of release 1.3 held                    -0.196 ns  +0.111    1,425 (9)   n/a
133-l       placement density 0.65                             +0.041 ns  +0.108    1,115 (0)   n/a
133-m       placement density 0.67                             +0.160 ns  +0.006    1,237 (9)   n/a
133-n       a delay cell ahead of each end that the rounds     +0.160 ns  +0.107    1,237 (9)   14.12 mW
            leave under the hold margin
==========  =================================================  =========  ========  ==========  ============

133-c to 133-e add their changes in turn, 133-b is 133-c with the later
clock on the 512x64 read registers, 133-f, 133-g, 133-h and 133-j each
change one setting of 133-e, and 133-i changes 133-h. 133-k to 133-n start
from 133-j, 133-l and 133-m each change one setting of 133-k, and 133-n is
release 2.0's flow. The partition of each run is in the flow's own log; the runs
133-e, 133-h and 133-j were also judged by sign-off's power check.

*SRAM read registers.* In 133-a the lower context SRAM's read registers
stood up to 320 um north of its pins, over the upper context SRAM, because
global placement drew them towards the tracker logic they feed, and the
read data crossed the macro on a rebuffered wire (-0.243 ns at
``u_tracker.u_ctx1.rdata_q[33]``). flow/sram_registers.tcl now seeds each
read register in the first row beyond its macro's pin halo, level with its
pin, and releases it after global placement (133-c). Clocking the 512x64
read registers 0.3 ns after their SRAM instead (133-b) moved the register
that the port budgets count from, and the capture registers behind the
front end's inputs missed by up to 0.146 ns (``u_capture.even_q[14]``). Seeding the registers without any overlap (133-f) spread them
over more rows and cost the window read registers 0.06 ns.

*Hold.* With 0.1 ns in hand the routed repair left the SRAM data inputs at
0.093 ns (133-c), and with 0.11 ns one round still left 0.082 ns, because
the rerouted nets move hold by some picoseconds (133-d). flow/eco.tcl now
repairs in up to three rounds while hold or a limit is missed (133-e).

*Clock power.* 133-e drew 15.17 mW in the partition's clock network, over
the goal of 14.9 mW: the read registers beside their macros took 329 buf_8
SRAM read delay cells, against 237 in release 1.5. A buf_4 delay cell
(133-g) and a late clock on the front end's input registers (133-i, which
hold repair took back with two delay gates on each input) cost setup. The
tree's leaf slew aim of 0.13 ns (133-j) gave 14.44 mW and 285 delay cells,
and more setup. At 0.15 ns (133-h) the clock drew 11.35 mW, but the tree
moved the port budgets' reference so far that the front end's inputs
missed by 0.041 ns.

*Outline.* Up to 133-j the partition's outline followed its synthesized
cell area, as in every release, and synthesis at 7.5 ns gave 0.7% more
area: the rule added a pair of rows and a group of sites, and the top's die
came out at 4.994 mm2 against the 4.97 mm2 allowed, with the pins of
release 1.3 moved. flow/cta_meas/floorplan.tcl now holds the released core
of 2,611.20 x 1,549.80 um (133-k), which the cells fill to 62.6% at the
start. On it global routing overflowed 1,425 edges against 731, detours
took the routed setup to -0.691 ns, and the repair left the lane
multipliers at -0.196 ns (35 cells from ``line_q`` to ``product_i_q`` in
lane 17). The raw merged GDS also held one Metal1 box twice, which the
final step's repeat check stopped on. A placement density of 0.67 instead
of 0.70 spread the cells to 1,237 overflowing edges and +0.160 ns (133-m);
0.65 left the front end's inputs at +0.041 ns (133-l). In 133-m one SRAM
data input (``u_tracker.u_ctx1.u_sram/A_DIN[51]``) stayed at +0.006 ns of
hold through all three rounds of the routed repair, so later rounds put a
delay cell ahead of each end that the earlier rounds left under the margin
(133-n).

*AHB slave.* The review of the revision (doc/design_review.rst, S2) found
that the bridge's error, which follows ``core_rst_n`` through the hclk
reset synchronizer's asynchronous clear, entered both bits of the AHB
slave's state. The slave now takes it in one flip-flop (commit
``1739993``). Its outputs equal release 1.5's in every cycle from reset
(``make proof-ahb``, k-induction, with a bad input that fails), so the
ports are unchanged in cycles.

The top needed no change of its own: its setup is +0.674 ns and its hold
+0.111 ns by the flow's final report.

Release 2.0 against release 1.5
-------------------------------

===================================  ==================  ==================
figure                               release 1.5 (8 ns)  release 2.0 (7.5 ns)
===================================  ==================  ==================
setup, cta_meas (slow)               +0.338 ns           +0.160 ns
hold, cta_meas (fast)                +0.098 ns           +0.107 ns
setup, cta_top                       +0.649 ns           +0.534 ns
hold, cta_top                        +0.104 ns           +0.110 ns
setup, flat                          +0.336 ns           +0.158 ns
hold, flat                           +0.098 ns           +0.108 ns
power of the block                   75.0 mW             80.5 mW
power of cta_meas                    71.4 mW             76.7 mW
clock network of cta_meas            13.27 mW            14.12 mW
static drop, worst rail, cta_meas    0.35%               0.34% (VDD_SW)
static drop, worst rail, cta_top     0.32%               0.12% (VSS)
cells after synthesis                88,884 and 3,076    90,271 and 3,100
cell area, cta_meas                  1.488 mm2           1.505 mm2
starting utilization, cta_meas core  62.4%               62.6%
hold buffers                         449 and 275         926 and 231
clock tree cells, cta_meas           1,710               1,861
SRAM read delay cells, cta_meas      237                 265
partition mean insertion delay       1.764 ns            1.750 ns
partition latest register            2.031 ns            2.316 ns
top clk_core mean insertion delay    2.340 ns            1.965 ns
===================================  ==================  ==================

Slacks and power are sign-off's (runs ``cta_meas-20`` and ``cta_top-20``
with ``--record`` on the checks that give them; release 1.5's runs
``cta_meas-15`` and ``cta_top_bridge_reset-15``). Flat timing is ``make
sta-flat`` on sign-off's netlists and extractions, every mode at slow and
fast. Hold buffers are the cells that the repair names ``holdN``, with the
two delay cells of the routed repair's third round in the partition
besides; the tree figures are ``make sta-layout``'s at slow. The partition
holds more hold buffers at 7.5 ns because its margin rose from 0.1 to
0.11 ns and the repair runs up to three rounds; its latest register is a
512x64 read register behind a delay cell. The partition's outline, pins
and taps, and the top's die of 2,724.96 x 1,821.96 um (4.965 mm2), are
those of release 1.3.

Testbench at 7.5 ns
-------------------

The locked testbench passes eight of its twelve runs at 7.5 ns at both
levels, on the RTL and on both netlists. The other four (``results``,
``mbist``, ``mbist_faults`` and ``drift``) fail on assumptions of their
own that hold only at the 8 ns clock, and in each the design gives the
interface specification's outcome; tb/pending gives the evidence for each
(flags-clear-phases, mbist-handover-reference, mbist-handover-faults,
context-reads-ratio). Sign-off measures coverage and mutants only when
every run passes, so both levels' sign-off stays open on these items, and
the 125 MHz grade's copies run the testbench, coverage, mutants and
gate-level runs at 8 ns, where all twelve runs pass.

At 8 ns (the grade125 checks of make signoff) the partition's draws catch
27 of 30 and 17 of 20, and the top's 29 of 30 and 17 of 20, as in release
1.5. The partition's RTL is unchanged, and its 58 mutants and their
verdicts equal release 1.5's one by one. The top's draw keeps 54 of
release 1.5's 57 mutants (of the ECO's patched copy), each with the same
verdict. The AHB slave's change moves one caught mutant by five lines and
draws one new control mutant (``u_results.held_valid_q`` stuck at 1,
caught) in place of two (one caught, one equivalent). The survivors are
those of release 1.5: meas 2, 9 and 27 and control 93, 102 and 104 in the
partition, and top 29 with control 91, 98 and 109 (release 1.5's 97 and
108) in the top, each argued in tb/README.rst. Coverage is 99.4% of lines
at both levels, and 94.4% (partition) and 96.3% (top) of branches.
