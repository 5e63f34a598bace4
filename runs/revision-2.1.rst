Release 2.1: the testbench at any clock period
==============================================

Release 2.0 closed every physical and timing check at 7.5 ns, but four runs
of the testbench failed there and sign-off left bench, gatesim, coverage and
mutants open. Each failing check held to the 8 ns clock, where four hclk
cycles equal five clk_core cycles and the two clocks repeat every 40 ns. At
7.5 ns they repeat every 3 hclk cycles (30 ns), at 7.6 ns every 19 and at
8.2 ns every 41. Release 2.1 derives every such sweep from the periods of
the run, in whole picoseconds. The RTL, constraints, floorplan and flow are
release 2.0's.

Causes and changes
------------------

=========================  =========================================  ==================================================
sweep                      cause in release 2.0                       change
=========================  =========================================  ==================================================
FLAGS clear (results)      aligned modulo 4, phases 0 and 2 taken as  aligned to the repeat, three phases spread over the
                           2.5 clk_core cycles apart; at 7.5 ns no    clk_core period with a reference each, the meet
                           clear met the set of FLAGS[5]              required at all but the phases of one arc
IRQ_STATUS[5] clear        one reference set edge for every           a reference set edge at each phase; the set lies 47
(results)                  power-up; failed at 7.6 and 8.2 ns         or 48 hclk cycles after the CTRL write
MBIST core resets          one reference distance from STATUS[3] to   a reference test for each clk_core phase of the
(mbist, mbist_faults)      T; 3,852 or 3,853 hclk cycles at 7.5 ns    start, taken when a point first meets that phase
context reads (drift)      reads placed on the hclk grid against a    edges in ps from the periods, and a phase sweep that
                           slot of 460.8 hclk cycles; stopped at any  sets each report's phase by releasing its span's
                           period but 8 ns                            last sample at a chosen clk_core edge
results read lengths       9 and 10 hclk cycles, checked at 8 ns      each read against the grant rule, now stated in
(resets)                   only                                       clock edges, at every hclk phase of the repeat
core reset latency         measured at five phases; failed at 7.6     measured at every clk_core phase of the repeat
(resets)                   and 8.2 ns
capture across MBIST       T counted as a rounded number of cycles,   the clk_core edges before T counted exactly
(mbist)                    one short at 7.5 ns
=========================  =========================================  ==================================================

At 7.6 and 8.2 ns the resets run had also failed the bridge read sweep. The
results sweep before it had broken off straight after a core reset, so the
bridge sweep's pattern write met the synchronized reset and was answered
ERROR, as the interface specification gives, which the sweep tolerated. The
sweep now recovers before it stops, and the pattern write is checked.

The FLAGS sweep's old phase 2 had found no meet at 8 ns either: its pushes
started while the acknowledge of the previous FLAGS read was still falling,
so the record moved by one clk_core cycle from push to push. Each push now
waits 8 hclk and 8 clk_core cycles first.

The interface specification's results section gave the read's edge counts
for the 8 ns clock only. It now states the grant in clock edges: the request
crosses at the first hclk edge after the address phase, the grant comes at
the third clk_core edge after that, returns at the third hclk edge after the
grant, and the data phase ends four hclk edges later. At 7.5 and 8 ns that
gives 9 or 10 hclk cycles, as before.

Points at 8 ns
--------------

Each sweep prints a ``SWEEP`` line. The points at 8 ns include those of
release 2.0, which were counted from its progress lines on a run of its own
testbench, and the 8 ns run prints the same progress lines for them.

=======================  ===========================  ===========================
sweep                    release 2.0 at 8 ns          release 2.1 at 8 ns
=======================  ===========================  ===========================
FLAGS clear              16 points, 2 phases, 1 meet  24 points, 3 phases, meets
                                                      at 2 phases (2 needed)
IRQ_STATUS[5] clear      4 points, 1 phase, 1 meet    12 points, 3 phases, 3 meets
MBIST core resets        3 points, 2 repeat           the same
MBIST handover           23 points, 12 repeat         the same, 12 before own T
context reads, train     31 points, 9 meets           31 points, 12 meets
context reads, phases    none                         24 points, 9 meets
core reset latency       5 phases                     5 phases
results read lengths     5 reads, lengths as a set    5 reads, each to the rule
results read core reset  16 points, 5 in flight       the same
bridge read core reset   13 points                    the same
=======================  ===========================  ===========================

The train's 12 meets include the 9 of release 2.0: they are now counted
against the boundary that the bisection ends with rather than against the
boundary known at each read.

Runs at four periods
--------------------

``make bench-periods`` ran every run of design.json on the RTL in the
simulator at 7.5, 8.0, 7.6 and 8.2 ns: all 48 passed, in 28 s on 8 threads.
On release 2.0's testbench the same runs failed results, mbist, mbist_faults
and drift at 7.5, 7.6 and 8.2 ns, and resets at 7.6 and 8.2 ns. The check
failed as it must on release 2.0's testbench (results and drift at 7.5 ns,
exit 1).

=======================  ============  ============  ============  ============
sweep                    7.5 ns        8.0 ns        7.6 ns        8.2 ns
=======================  ============  ============  ============  ============
clock repeat, hclk       3             4             19            41
FLAGS clear, meets       3 of 3        2 of 3        3 of 3        3 of 3
IRQ_STATUS[5], meets     3             3             3             3
MBIST handover points    23            23            24            23
MBIST start phases met   3 of 3        1 of 4        18 of 19      31 of 41
context reads, phases    20, 5 meets   24, 9 meets   24, 9 meets   24, 8 meets
context reads, train     31, 0 meets   31, 12 meets  31, 17 meets  31, 17 meets
core reset latency       4 phases      5 phases      25 phases     50 phases
results read lengths     4 reads       5 reads       20 reads      42 reads
=======================  ============  ============  ============  ============

Bad inputs
----------

Each case of scripts/bench_bad copies the RTL with one fault and runs the
testbench at 7.5 ns, where the changed sweep must fail with its own message.
All five are caught, and release 2.0's testbench also catches each of them
at 8 ns through its older checks.

=========================  =======  ===================================  ============================
case                       run      failures at 7.5 ns                   release 2.0's bench at 8 ns
=========================  =======  ===================================  ============================
flags-clear-meet           results  1, the meet at 1 of 3 phases         1 (no clear met the set)
irq-clear-meet             results  9, the set lost at each phase        3
context-read-meet          drift    9, in the phase sweep                24
mbist-handover             mbist    2, the reset after T repeated        2
results-read-length        resets   6, the length against the rule       2
=========================  =======  ===================================  ============================

A copy whose results read request leaves one hclk cycle late passes release
2.0's resets run at 7.5 ns and fails the new length check alone.

The runner itself was seen to fail: a case whose edit is not in the file
exits 2, and a case whose run passes exits 1.

Run times
---------

Verilator CPU seconds of the changed runs at 7.5 ns in sign-off, on the RTL
(bench) and on the final top netlist (gatesim, seed 1), in release 2.0's
release run and in ``cta_top-21``. The limit of a run is 40 s.

=============  ==============  ==============  ================  ================
run            bench, 2.0      bench, 2.1      gatesim, 2.0      gatesim, 2.1
=============  ==============  ==============  ================  ================
results        1.2 (failed)    1.1             1.9 (failed)      2.8
mbist          2.4 (failed)    2.2             6.0 (failed)      6.7
mbist_faults   4.6 (failed)    4.3             10.5 (failed)     14.3
drift          0.3 (stopped)   0.9             0.8 (stopped)     3.7
resets         1.0             1.0             2.3               2.6
=============  ==============  ==============  ================  ================

Mutant draws and coverage
-------------------------

Sign-off now draws the mutants at 7.5 ns. The draws equal release 2.0's
8 ns draws on the 125 MHz grade's copies mutant by mutant: the partition's
58 and the top's 56 are the same changes with the same verdicts, 27 of 30
and 17 of 20 in the partition, 29 of 30 and 17 of 20 in the top, with the
survivors of release 2.0 (tb/README.rst, Surviving mutants). The run that
sign-off names as the first to catch a mutant changed from drift to
workload for 29 of the partition's mutants and 19 of the top's, and from
replica to workload for 2 and 1. The comparison was made on
``cta_meas.mg75`` and ``cta_top.mg75`` (``--only design,mutants,gatesim``)
and holds for the record runs, whose draws give the same counts.

Coverage at 7.5 ns: 99.4% of lines (1,033 of 1,039) and 94.4% of branches
(405 of 429) in the partition's bench, 99.4% (1,638 of 1,648) and 96.3%
(727 of 755) in the top's, the figures of release 2.0 at 8 ns.

Sign-off
--------

``signoff run signoff/LEVEL.toml -j 12 --record`` in the working checkout:

::

    SIGNOFF PASS cta_meas: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cta_top: 30 passed; not applicable: frozen, rebuilt, faults, record

The partition's run took 2,360 s, 2,350 s of it in DRC, and the top's
498 s. Every figure that they wrote to runs/signoff.csv equals release
2.0's, excepted_endpoints (340) among them, so the layout's figures stand:
setup +0.160 ns (cta_meas) and +0.534 ns (cta_top), hold +0.107 and
+0.110 ns, 76.7 mW in the partition and 80.5 mW for the block.
runs/signoff.csv no longer holds release 1.2's rows of its ECO'd top,
whose configuration left with release 1.5. The integration tables written
from these complete runs equal the committed ones, which came from release
2.0's release run.
