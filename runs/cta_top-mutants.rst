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
