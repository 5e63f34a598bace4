Release 1.4
===========

Run: ``make signoff SIGNOFF_RUN_ARGS=--release`` in a clean clone of
commit ``7049466``, with ``build/`` empty but for the Python environment
that .ci/run builds (``build/ci-venv`` from requirements-dev.txt, first on
the path, and ``PYTHON=build/ci-venv/bin/python``), on four threads for
each layout tool and eight for sign-off. It rebuilt both levels from the
committed files, ran the sign-off of the partition and then of the top at
the release bars, every own check and bad-input run, and the hand-off
package, with the five strict antenna runs beside them. It took 3,160 s
(53 minutes) and ended with ``signoff: PASS, all 61 checks passed``.

::

    SIGNOFF PASS cta_meas: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS cta_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

Lock was not applicable because the clone has no copy of the locked limits
beside it; the ``--record`` runs ``cta_meas-14`` and ``cta_top-14`` in the
working checkout passed it. The record check compared each level with
runs/signoff.csv and passed 18 of 18 items. The power goals of the release
(block at most 96.0 mW, partition clock at most 17.0 mW) passed at both
levels: 74.943 mW and 13.268 mW. Both levels gave the figures of the
``--record`` runs: setup +0.338 ns and hold +0.098 ns (cta_meas), setup
+0.646 ns and hold +0.104 ns (cta_top), and flat timing +0.336 ns and
+0.098 ns.

A separate clean clone of the same commit passed .ci/run with an empty HOME
in 1,126 s, run beside the release.

GDS checksums (SHA-256). Both are byte for byte the layouts that the
``--record`` runs signed off, and the package's GDS files are the same:

========  ================================================================
layout    final.gds
========  ================================================================
cta_meas  ``9fc9e5851f2b7f1a70ca12d3308e81d7ccee29538b4db84eafe370edd76864ea``
cta_top   ``496fa399cdf156e8ca8bc6e201fd695297e0563918515cadc2d856b096e6b9b5``
========  ================================================================

Checks
------

===========================  ======  ========
check                        result   seconds
===========================  ======  ========
signoff-cta_meas             pass       1,061
signoff-cta_top              pass         497
gate-scan-meas               pass           5
gate-scan-top                pass           6
gate-resets                  pass           0
gate-power                   pass          73
gate-mbist                   pass          89
gate-mbist-handover          pass          53
gate-gnss-rtl                pass           1
gate-gnss-netlist            pass          40
gate-pps-reset               pass           8
gate-pps-switch              pass          22
sta-flat                     pass          14
sta-lanes                    pass           6
sta-layout                   pass          19
sta-slew                     pass           0
floorplan-cta_meas           pass          13
floorplan-cta_top            pass           3
floorplan-final-cta_meas     pass          18
floorplan-final-cta_top      pass           3
spares-bad-cta_meas          pass          57
spares-bad-cta_top           pass           7
outline-bad                  pass           1
repeats-bad-cta_meas         pass          30
repeats-bad-cta_top          pass          14
tm2                          pass           5
equiv-cta_meas               pass          55
equiv-cta_top                pass           2
integration-tables-check     pass           5
handoff                      pass         212
handoff-readback             pass         123
handoff-gds-bad              pass          33
handoff-lef-bad              pass           1
gate-scan-bad                pass           8
gate-scan-top-bad            pass           8
gate-scan-enable-bad         pass           9
gate-scan-gate-bad           pass           5
gate-resets-bad              pass           1
gate-resets-setting-bad      pass           0
gate-power-bad               pass          68
gate-mbist-bad               pass          20
gate-mbist-handover-bad      pass          55
gate-gnss-bad                pass           0
gate-gnss-unwritten-bad      pass           1
gate-gnss-edge-bad           pass          46
gate-gnss-reset-bad          pass           1
gate-pps-reset-bad           pass           7
gate-pps-switch-bad          pass          24
sta-bad                      pass          35
tm2-bad                      pass           7
handoff-upf-bad              pass           6
handoff-clock-tree-bad       pass           1
handoff-compare              pass           0
handoff-compare-bad          pass           0
eco-floorplan                pass           3
eco-floorplan-bad            pass          21
antenna-strict-meas          pass       1,163
antenna-strict-bad           pass       1,136
antenna-strict-top           pass       1,313
antenna-strict-top-ports     pass       1,396
antenna-strict-top-inputs    pass       1,426
===========================  ======  ========

At the release bars the partition's DRC leaves out the kit's extra rules,
since it holds over 10,000 cells, as in the earlier releases; the run
``cta_meas-14`` checked them on the same layout.

An earlier release run of commit ``e8af07a`` rebuilt the same two layouts
and passed 60 of 61 checks in 3,096 s, both levels at SIGNOFF PASS. It
failed gate-gnss-bad, whose bad input edited a line of the time base that
the clock gate had replaced, so the check could not start on it. Commit
``a7ef10b`` points the bad input at the capture gate's enable, and the
commit after it changes only the README.

Rebuilding release 1.3
----------------------

Release 1.3 is rebuilt from its commit ``afe73e9`` in a clean clone, as
its record describes. At the start of this revision, ``make final`` at
commit ``53ccc5a``, which differs from ``afe73e9`` only in documents, run records and the layout pictures, gave
both GDS files of release 1.3 byte for byte (``9f74c39f...`` and
``62d2c9b7...``) in 4 minutes 43 seconds.
