Release 2.0
===========

Run: ``make signoff SIGNOFF_RUN_ARGS=--release`` in a clean clone of
commit ``48be7c7``, with ``build/`` empty but for the Python environment
that .ci/run builds (``build/ci-venv`` from requirements-dev.txt, first on
the path, and ``PYTHON=build/ci-venv/bin/python``), on four threads for
each layout tool and eight for sign-off. It rebuilt both levels from the
committed files, ran the sign-off of the partition and the top at the
release bars, the runs of the 125 MHz grade's copies at 8 ns, every own
check and bad-input run, and the hand-off package, with the five strict
antenna runs beside them. It took 4,094 s (68 minutes) and ended with
``signoff: FAIL, 3 of 74 checks failed``. The commits after it change only
documents, run records and the generated integration tables.

Release 2.0 is not signed off:

::

    SIGNOFF FAIL cta_meas (not signed off): 24 passed; failed: bench, coverage, mutants, gatesim, record; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF FAIL cta_top (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim, levels; not applicable: lock, frozen, rebuilt, faults

The two sign-off runs are ``cta_meas-20`` and ``cta_top-20``. Every
physical and timing check passes at both levels: DRC, LVS, antenna,
routing, placement, the grid and static drop, power and its goals, setup,
hold and the limits at every corner and mode, the constraints, crossings,
equivalence and the RTL check. The release bars count an open item as a
failure, and these are the ones that fail:

* bench, gatesim, coverage and mutants. Four runs of the locked testbench
  (``results``, ``mbist``, ``mbist_faults``, ``drift``) hold to the 8 ns
  clock and fail at 7.5 ns on the RTL and on both netlists, and sign-off
  measures coverage and draws mutants only when every run passes. In each
  run the design gives the interface specification's outcome (tb/pending).
  The 125 MHz grade's runs at 8 ns (``grade125-cta_meas`` and
  ``grade125-cta_top``) pass all twelve runs on the RTL and both netlists,
  coverage and both mutant draws.
* levels, at the top, because the partition's run is not a pass.
* record, at the partition: ``excepted_endpoints`` 340 against the 284
  recorded. The record run of the working checkout renewed only the
  checks that give the main figures, so this figure had stayed at that of
  the layout before the outline was held. runs/signoff.csv now takes this
  run's figures.

The third failure is ``integration-tables-check``: the committed tables
came from the same partial record run of the top, which counts no power of
the partition and so gave the top's VDD_SW drop as 0.00%. The tables are
now written from this run's complete sign-off (0.34%).

Lock was not applicable because the clone has no copy of the locked limits
beside it; the bench runs of the working checkout passed it (3 of 3). The
figures of the two runs: setup +0.160 ns (cta_meas) and +0.534 ns
(cta_top) at slow, hold +0.107 and +0.110 ns at fast; flat timing +0.158 and
+0.108 ns; power 80.5 mW for the block (goal at most 84.0 mW), 76.7 mW in
the partition, and 14.12 mW in the partition's clock network (goal at most
14.9 mW).

A separate clean clone of commit ``17e5d35`` passed .ci/run with an empty
HOME in 1,396 s, beside the first start of this run. The commits from
``17e5d35`` to ``48be7c7`` change only the parasitics copy of the own timing
checks, which CI does not run.

GDS checksums (SHA-256), each byte for byte the layout of the working
checkout's runs:

====================  ================================================================
layout                final.gds
====================  ================================================================
cta_meas              ``0f2e38f87cbde1ae3702f8ba8223239bde899cdb86d6f4f2bd52c7ed54cd7aa9``
cta_top               ``ec84fef3078268be95ce69a79e1c6331be4b1f265b7176adbb6bd85c02bd6961``
====================  ================================================================

Checks
------

===========================  ======  ========
check                        result   seconds
===========================  ======  ========
signoff-cta_meas             FAIL       1,053
signoff-cta_top              FAIL         446
grade125-cta_meas            pass         455
grade125-cta_top             pass         292
gate-scan-meas               pass           5
gate-scan-top                pass           6
gate-resets                  pass           0
gate-power                   pass          85
gate-mbist                   pass         127
gate-mbist-handover          pass          59
gate-gnss-rtl                pass           0
gate-gnss-netlist            pass          46
gate-pps-reset               pass           8
gate-pps-switch              pass          25
gate-time-high-rtl           pass           0
gate-time-high-netlist       pass           5
gate-mbist-order-rtl         pass           2
gate-mbist-order-netlist     pass           8
sta-flat                     pass          24
sta-lanes                    pass           6
sta-layout                   pass          21
sta-slew                     pass           0
floorplan-cta_meas           pass          15
floorplan-cta_top            pass           3
floorplan-final-cta_meas     pass          18
floorplan-final-cta_top      pass           4
spares-bad-cta_meas          pass          62
spares-bad-cta_top           pass           7
outline-bad                  pass           1
repeats-bad-cta_meas         pass          35
repeats-bad-cta_top          pass          16
tm2                          pass           6
equiv-cta_meas               pass          60
equiv-cta_top                pass           2
integration-tables-check     FAIL           6
handoff                      pass         221
handoff-readback             pass         131
handoff-gds-bad              pass          32
handoff-lef-bad              pass           1
gate-scan-bad                pass           9
gate-scan-top-bad            pass          10
gate-scan-enable-bad         pass          10
gate-scan-gate-bad           pass           6
gate-resets-bad              pass           1
gate-resets-setting-bad      pass           0
gate-power-bad               pass          74
gate-mbist-bad               pass          23
gate-mbist-handover-bad      pass          62
gate-gnss-bad                pass           1
gate-gnss-unwritten-bad      pass           0
gate-gnss-edge-bad           pass          44
gate-gnss-reset-bad          pass           1
gate-pps-reset-bad           pass           8
gate-pps-switch-bad          pass          23
gate-time-high-bad           pass           0
gate-time-high-unloaded-bad  pass           1
gate-mbist-order-bad         pass           2
sta-bad                      pass          31
tm2-bad                      pass           7
handoff-upf-bad              pass           7
handoff-clock-tree-bad       pass           1
handoff-compare              pass           0
handoff-compare-bad          pass           0
sta-race                     pass           1
sta-bad-race                 pass           1
proof-ahb                    pass           1
proof-ahb-bad                pass           0
eco-floorplan                pass           3
eco-floorplan-bad            pass          21
antenna-strict-meas          pass       1,323
antenna-strict-bad           pass       1,392
antenna-strict-top           pass       1,533
antenna-strict-top-ports     pass       1,634
antenna-strict-top-inputs    pass       1,663
===========================  ======  ========
