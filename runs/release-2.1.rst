Release 2.1
===========

Run: ``make signoff SIGNOFF_RUN_ARGS=--release`` in a clean clone of
commit ``dbebf50``, placed beside the locked limits as the working checkout
is, with ``build/`` empty but for the Python environment that .ci/run builds
(``build/ci-venv`` from requirements-dev.txt, first on the path, and
``PYTHON=build/ci-venv/bin/python``), on four threads for each layout tool
and eight for sign-off. It rebuilt both levels from the committed files, ran
the sign-off of the partition and the top at the release bars, the runs of
the 125 MHz grade's copies at 8 ns, every own check and bad-input run, and
the hand-off package, with the five strict antenna runs beside them. It
took 4,742 s (79 minutes) and ended with ``signoff: PASS, all 79 checks
passed``. The commits after it change only documents and run records.

Both levels are signed off at 7.5 ns:

::

    SIGNOFF PASS cta_meas: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS cta_top: 31 passed; not applicable: frozen, rebuilt, faults

Lock was applicable and passed at both levels (3 of 3 items), and record
passed at both (18 of 18 items), against the figures of the record runs
``cta_meas-21`` and ``cta_top-21``. Bench, gatesim, coverage and mutants,
which release 2.0 left open, pass at 7.5 ns, and the ``grade125`` checks
pass the testbench, coverage, mutants and gate-level runs of both levels at
8 ns for the 125 MHz part. The figures: setup +0.160 ns (cta_meas) and
+0.534 ns (cta_top) at slow, hold +0.107 and +0.110 ns at fast, flat timing
+0.158 ns of setup and +0.108 ns of hold (``sta-flat``); power 80.5 mW for
the block (goal at most 84.0 mW), 76.7 mW in the partition and 14.12 mW in
the partition's clock network (goal at most 14.9 mW); coverage 99.4% of
lines and 94.4% of branches in the partition's bench, 99.4% and 96.3% in
the top's; mutants 27 of 30 and 17 of 20 in the partition, 29 of 30 and 17
of 20 in the top.

A separate clean clone of the same commit passed .ci/run with an empty HOME
in 1,626 s, beside this run.

GDS checksums (SHA-256), each byte for byte release 2.0's:

====================  ================================================================
layout                final.gds
====================  ================================================================
cta_meas              ``0f2e38f87cbde1ae3702f8ba8223239bde899cdb86d6f4f2bd52c7ed54cd7aa9``
cta_top               ``ec84fef3078268be95ce69a79e1c6331be4b1f265b7176adbb6bd85c02bd6961``
====================  ================================================================

The final netlists and DEF files of both levels and the partition's views
equal those of release 2.0's release run as well. The hand-off package
holds the same GDS, netlists, constraints, UPF and abstract. Its parasitics
differ from release 2.0's only in their date line and its timing models of
the top only in the commit that their header names.

Checks
------

The table is results.tsv of the run's ``build/checks``.

=============================  ======  ========
check                          result   seconds
=============================  ======  ========
signoff-cta_meas               pass       1,306
signoff-cta_top                pass         600
grade125-cta_meas              pass         507
grade125-cta_top               pass         309
gate-scan-meas                 pass           6
gate-scan-top                  pass           5
gate-resets                    pass           1
gate-power                     pass          74
gate-mbist                     pass         136
gate-mbist-handover            pass          68
gate-gnss-rtl                  pass           1
gate-gnss-netlist              pass          49
gate-pps-reset                 pass           8
gate-pps-switch                pass          26
gate-time-high-rtl             pass           1
gate-time-high-netlist         pass           4
gate-mbist-order-rtl           pass           3
gate-mbist-order-netlist       pass           9
sta-flat                       pass          25
sta-lanes                      pass           7
sta-layout                     pass          27
sta-slew                       pass           0
floorplan-cta_meas             pass          16
floorplan-cta_top              pass           4
floorplan-final-cta_meas       pass          20
floorplan-final-cta_top        pass           3
spares-bad-cta_meas            pass          77
spares-bad-cta_top             pass          10
outline-bad                    pass           1
repeats-bad-cta_meas           pass          42
repeats-bad-cta_top            pass          17
tm2                            pass           6
equiv-cta_meas                 pass          63
equiv-cta_top                  pass           1
integration-tables-check       pass           7
handoff                        pass         237
handoff-readback               pass         149
handoff-gds-bad                pass          34
handoff-lef-bad                pass           1
gate-scan-bad                  pass          10
gate-scan-top-bad              pass           9
gate-scan-enable-bad           pass          11
gate-scan-gate-bad             pass           6
gate-resets-bad                pass           1
gate-resets-setting-bad        pass           0
gate-power-bad                 pass          73
gate-mbist-bad                 pass          24
gate-mbist-handover-bad        pass          71
gate-gnss-bad                  pass           1
gate-gnss-unwritten-bad        pass           1
gate-gnss-edge-bad             pass          43
gate-gnss-reset-bad            pass           1
gate-pps-reset-bad             pass           9
gate-pps-switch-bad            pass          25
gate-time-high-bad             pass           0
gate-time-high-unloaded-bad    pass           0
gate-mbist-order-bad           pass           3
sta-bad                        pass          36
tm2-bad                        pass           7
handoff-upf-bad                pass           7
handoff-clock-tree-bad         pass           1
handoff-compare                pass           0
handoff-compare-bad            pass           0
sta-race                       pass           1
sta-bad-race                   pass           1
proof-ahb                      pass           1
proof-ahb-bad                  pass           0
eco-floorplan                  pass           3
eco-floorplan-bad              pass          23
bench-bad-flags-clear-meet     pass           2
bench-bad-irq-clear-meet       pass           2
bench-bad-context-read-meet    pass           2
bench-bad-mbist-handover       pass           5
bench-bad-results-read-length  pass           3
antenna-strict-meas            pass       1,528
antenna-strict-bad             pass       1,422
antenna-strict-top             pass       1,633
antenna-strict-top-ports       pass       1,709
antenna-strict-top-inputs      pass       1,672
=============================  ======  ========
