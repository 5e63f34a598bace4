Control mutants of the top and two coverage gaps
================================================

Runs: ``signoff run signoff/cta_top.toml -j 4 --only bench,coverage``
(``build/signoff/tbh-bench``), ``--only mutants`` (``build/signoff/tbh-mut``)
and ``signoff run signoff/cta_meas.toml -j 4 --only bench,coverage,mutants``
(``build/signoff/tbh-meas``), on the testbench of commit ``ac8eb18``. The
figures before are those of the full sign-off runs ``cta_top`` and
``cta_meas`` of runs/final.rst.

The control draw of the top had 13 of 20 mutants caught against a bar of
14. Seven survived. Mutant 105 holds the partition engine's memory enable
at 0, so MBIST never touches the six 512x64 macros, compares nothing on them
and still passes. No run could show it, because every macro model was
fault-free and the testbench may not reach inside the design.

The testbench now has its own model of the 512x64 macro
(tb/cta_tb_sram_512x64.sv), which both sign-off configurations name as the
macro's model. With ``+sram_fault=u_win1,u_ctx0`` it plants a stuck cell in
those two macros, and the new run ``mbist_faults`` expects exactly
BIST_RESULT bits 1 and 12 in STATUS, BIST_RESULT and the TAP's MBIST_STAT.
Mutant 105 reports a pass there and is caught. The same run applies hresetn
around the start of a test and in its middle and end, which reaches the
engines' abort branches for the first time, and the new run ``drift`` takes
the drift estimate to its lower limit with a filter computed by the
testbench.

The row ``cta_top:mutants:control`` is gone from tb/pending. The first
mutants run still had it and failed on it alone, because nothing failed
under it any more; the repeat without it gives the same draw and passes.

::

    PASS  mutants      2 of 2 items passed, 564 s
    control pass 70 % (at least 70), 14 of 20 caught (3 others proved equivalent)
    105,control,caught,"test=mbist_faults,sram_fault=u_win1,u_ctx0","rtl/meas/meas_mbist.sv:182: 'state_q == S_RUN' stuck at 0, ..."
    lines 99.379 % (at least 90), 1601 of 1611 covered
    branches 99.055 % (at least 90), 734 of 741 covered

==============================  ====================  ====================
figure                          before                after
==============================  ====================  ====================
bench runs                      9                     11
bench time in Verilator         10.9 s                13.4 s
top, control draw               13 of 20 (65%)        14 of 20 (70%)
top, whole draw                 28 of 30 (93%)        28 of 30 (93%)
top, lines                      98.9% (1,593/1,611)   99.4% (1,601/1,611)
top, branches                   98.5% (730/741)       99.1% (734/741)
partition, lines                99.4% (1,013/1,019)   99.4% (1,013/1,019)
partition, branches             98.8% (409/414)       99.0% (410/414)
partition, both draws           90%, 75%              90%, 80%
runs                            cta_top, cta_meas     tbh-bench, tbh-mut,
                                                      tbh-meas
==============================  ====================  ====================

Surviving mutants
-----------------

The other six survivors change no port in any sequence that the ports can
produce. Four of the arguments rest on timing, and the testbench checks the
corner that each rests on.

* 91 (``meas_peak`` reloads ``edge_q`` from the best lag in every state), 94
  (the tracker's pending magnitude is loaded in every cycle) and 103 (the
  pending over-range bit is loaded in every cycle but that of
  ``pk_valid``). The peak unit's best lag, best magnitude and over-range
  bit change only while a job's dumps arrive, and the next job's first dump
  comes at least 273 cycles after the last one, while the peak unit reports
  14 cycles after its last lag. The tracker takes the report in the cycle
  after ``pk_valid``, since its previous update (77 cycles) has ended and
  MBIST starts only when no record is in flight. The workload run fails if
  two records are less than 570 cycles apart, and the MBIST run requests a
  test while the last search of a window runs and fails unless that search
  writes the last record before the engines start. The cycle counts come
  from a probe bound into a scratch build of the workload, MBIST, power and
  drift runs, outside the repository, which also found no cycle in which a
  report waited for the tracker.
* 96 (``window_d2_q`` of the search sequencer loses its reset). Every
  partition reset is held by the two-flop reset synchronizer across at
  least two clk_core edges, and the register takes the reset value of the
  stage before it at the first. In between, the lane clock gate is already
  closed. The resets run applies core_rst_n at its minimum length in
  mid-search and checks the acquisitions after it.
* 106 (``snap_select_pps_q`` of the time base loses its reset). The select
  is read only by a snapshot that a launch has just loaded it for. hresetn
  lasts at least 4 hclk cycles, longer than the clk_core side takes to see
  a dropped request fall and lower its acknowledge, so the next request
  always loads a new snapshot. The gnss run applies hresetn at that length
  in each cycle of a PPS_LO snapshot and reads TIME on the first cycle
  after it.
* 112 (the window read address is loaded in every cycle). Every use of the
  address, at the macro, in the read select and in the span check, falls
  in the cycle after a read is issued, and reads are issued every other
  cycle, also across passes and jobs, so the extra loads are never used.
  This rests on the sequencer alone. The planted case of the peaks run has
  even offsets whose spans cross each macro boundary of the window
  (commands 10 to 13, 23 to 26 and 36 to 39), where an extra load would
  name the next macro, and every peak there is checked.

Each new check was seen to fail once: the drift run against a stuck bit in
a context macro (``+sram_fault=u_ctx1 +sram_fault_address=40
+sram_fault_bit=31``, three records and a context wrong), the MBIST fault
run against mutant 105, and the record spacing, last record, snapshot and
record count checks against deliberately wrong expectations in a scratch
copy of the testbench.

Not covered
-----------

Faults are planted in the 512x64 macros only. The 256x32 replica macros and
both ports of the results macros keep the PDK's models, so a faulty port B
(design-review finding R7) is still shown only by the gate-level MBIST run.
No run applies core_rst_n while MBIST runs. The whole draw keeps its two
survivors, 27 and 30, which its bar allows. Gate-level simulation of the
new runs was not run here.

Release 1.4: mutants and coverage with the clock gates
======================================================

Runs: ``top.mutants`` and ``meas.mutants`` (``signoff run
signoff/cta_top.toml -j 4 --only mutants``, and the same for cta_meas),
``top.coverage`` and ``meas.coverage`` (``--only
lock,design,bench,coverage``), ``top.gates`` and ``meas.gates`` (``--only
mutants`` on the review configurations tb/mutants_gates_top.toml and
tb/mutants_gates_meas.toml), all on the RTL of commit ``68ba75d`` with the
gates of both levels and the locked testbench. ``rel13.top.coverage``,
``rel13.meas.coverage`` and ``rel13.meas.mutants`` repeat the same checks
on release 1.3's RTL (commit ``f304124``) for the figures before.

Both sign-off draws pass their bars. The partition's whole draw is at the
bar, 26 of 30, one below release 1.3, because the draw now lands on the
dump chain's enable (survivor 2, equivalent). Branch coverage falls at both
levels, because every gated block whose enable is its own load condition
keeps a hold arm that only ``scan_en`` reaches. These are 20 branches of
the partition and, at the top, the same 20 and the idle arm of the March
engines. Without them both levels cover 99.0% of their branches, as
before.

::

    PASS  mutants      2 of 2 items passed, 498 s                      (meas.mutants)
    all pass 86.667 % (at least 85), 26 of 30 caught (4 others proved equivalent, 1 set aside)
    control pass 80 % (at least 70), 16 of 20 caught (3 others proved equivalent)
    PASS  mutants      2 of 2 items passed, 400 s                      (top.mutants)
    all pass 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 2 set aside)
    control pass 85 % (at least 70), 17 of 20 caught (3 others proved equivalent, 1 set aside)
    branches 94.406 % (at least 90), 405 of 429 covered                (meas.coverage)
    branches 96.286 % (at least 90), 726 of 754 covered                (top.coverage)

==============================  ====================  ====================
figure                          release 1.3           release 1.4
==============================  ====================  ====================
partition, whole draw           27 of 30 (90%)        26 of 30 (86.7%)
partition, control draw         16 of 20 (80%)        16 of 20 (80%)
top, whole draw                 28 of 30 (93%)        29 of 30 (96.7%)
top, control draw               14 of 20 (70%)        17 of 20 (85%)
partition, lines                99.4% (1,013/1,019)   99.4% (1,033/1,039)
partition, branches             99.0% (410/414)       94.4% (405/429)
top, lines                      99.4% (1,605/1,615)   99.4% (1,631/1,641)
top, branches                   99.1% (736/743)       96.3% (726/754)
bench time in Verilator, top    10.0 s                14.5 s
runs                            rel13.*, tb-mutants   top.*, meas.*
==============================  ====================  ====================

The gate reviews fail their borrowed bars (22 of 30 and 24 of 30), which
is expected of draws that keep out the well-tested datapath. Of the 11
mutants that they put on a gate, two are caught, both at the top: the
address gate of the AHB slave opened in every cycle, whose block has no
condition of its own, and a changed term of BIST_RESULT's enable. Every partition enable mutant widens its enable
or changes its reset term and is masked by the block's own condition. No
draw narrows an enable of the partition, so 24 hand-made mutants on copies
of the RTL were run in the simulator on six gates. Every enable stuck at 0
or narrowed by a term fails at least one run. The four that no run catches
(the dump enable stuck at 1 and three inner conditions removed) are
equivalent. tb/README.rst gives the tables and the argument for every
survivor.

Seven gaps of the testbench are now listed in tb/pending, each under its
own key. Three come from survivors of the partition's sign-off draw that
already survived in release 1.3 and were never argued (K0 bit 4, the
context read during a report, a capture armed through MBIST). Four come
from the top's gate review (the upper time word, the pulse fraction across
a core reset, the March element order and the bridge's abort during a core
reset).

The first run of the top's gate review (``top.gates.first``) failed three
of its keep entries, ``the design has 0 instances of this module``, because
the clamps and the two-port SRAM wrapper exist only inside ``cta_iso`` and
``cta_results``, which it already keeps. The entries were removed, and the
repeat gave the same draw.

Not covered
-----------

The hand-made mutants ran in the simulator only, from seed 1, and not in
Verilator or on a netlist. The proofs behind "equivalent" are limited to
about a minute, and on the loaded machine the same change was proved in one
run and left a survivor in another. The dump enable change (2 in both
partition draws) was proved in ``meas.gates`` only, and the reset terms of
two gates and the record's condition (25, 91 and 101 of ``meas.mutants``,
18, 91 and 101 of ``meas.gates``) in ``meas.mutants`` only, so the
counts of caught mutants can move by one or two between runs. The hold arms are not excluded from
coverage, since the exclusions would go into the sign-off configurations.
The review of release 1.3's new logic (tb/mutants_new_logic.toml), repeated
as ``top.new13``, now catches 24 of 30 and 16 of 20 (28 and 17 before),
because its draw now lands on the upper time word and the pulse capture.
