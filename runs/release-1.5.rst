Release 1.5
===========

Run: ``make signoff SIGNOFF_RUN_ARGS=--release`` in a clean clone of
commit ``81a4055``, with ``build/`` empty but for the Python environment
that .ci/run builds (``build/ci-venv`` from requirements-dev.txt, first on
the path, and ``PYTHON=build/ci-venv/bin/python``), on four threads for
each layout tool and eight for sign-off. It rebuilt both 1.4 levels from
the committed files, applied the bridge reset ECO to the top's final
database, ran the sign-off of the partition, of the 1.4 top and of the
ECO'd top at the release bars, every own check and bad-input run, and the
hand-off package from the ECO'd top, with the six strict antenna runs
beside them. It took 5,018 s (84 minutes) and ended with ``signoff: PASS,
all 83 checks passed``.

::

    SIGNOFF PASS cta_meas: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS cta_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
    SIGNOFF PASS cta_top_bridge_reset: 31 passed; not applicable: lock, rebuilt, faults

Lock was not applicable because the clone has no copy of the locked limits
beside it; the ``--record`` runs ``cta_meas-15``, ``cta_top-15`` and
``cta_top_bridge_reset-15`` in the working checkout passed it. The record
check compared each configuration with runs/signoff.csv and passed 18 of 18
items. The power goals held: 74.96 mW for the ECO'd block (at most 96.0)
and 13.27 mW for the partition's clock (at most 17.0). Setup and hold were
those of the ``--record`` runs: +0.338 and +0.098 ns (cta_meas), +0.646 and
+0.104 ns (cta_top), +0.649 and +0.104 ns (cta_top_bridge_reset), and flat
timing of the partition with the ECO'd top +0.336 and +0.098 ns.

A separate clean clone of the same commit passed .ci/run with an empty HOME
in 1,311 s, run beside the release.

GDS checksums (SHA-256). Each is byte for byte the layout that the
``--record`` runs signed off. The partition and the 1.4 top are also byte
for byte release 1.4's (runs/release-1.4.rst), and the ECO'd top differs
from the 1.4 top only in Metal1 to Metal5 and Via1 to Via4 (eco-xor).

====================  ================================================================
layout                final.gds
====================  ================================================================
cta_meas              ``9fc9e5851f2b7f1a70ca12d3308e81d7ccee29538b4db84eafe370edd76864ea``
cta_top (1.4)         ``496fa399cdf156e8ca8bc6e201fd695297e0563918515cadc2d856b096e6b9b5``
cta_top_bridge_reset  ``00786a5e57bb9b7b0eb63738370546416c64b8d0a76eda9d303e8ad7546908f1``
====================  ================================================================

The block as released is the partition inside the ECO'd top, and the
hand-off package is built from them.

Checks
------

============================  ======  ========
check                         result   seconds
============================  ======  ========
signoff-cta_meas              pass       1,093
signoff-cta_top               pass         541
signoff-cta_top_bridge_reset  pass         542
gate-scan-meas                pass           5
gate-scan-top                 pass           6
gate-resets                   pass           0
gate-power                    pass          71
gate-mbist                    pass         106
gate-mbist-handover           pass          59
gate-gnss-rtl                 pass           1
gate-gnss-netlist             pass          42
gate-pps-reset                pass           9
gate-pps-switch               pass          23
gate-time-high-rtl            pass           0
gate-time-high-netlist        pass           5
gate-mbist-order-rtl          pass           2
gate-mbist-order-netlist      pass           8
sta-flat                      pass          16
sta-lanes                     pass           6
sta-layout                    pass          20
sta-slew                      pass           0
floorplan-cta_meas            pass          15
floorplan-cta_top             pass           3
floorplan-final-cta_meas      pass          18
floorplan-final-cta_top       pass           3
spares-bad-cta_meas           pass          64
spares-bad-cta_top            pass          11
outline-bad                   pass           1
repeats-bad-cta_meas          pass          35
repeats-bad-cta_top           pass          16
tm2                           pass           5
equiv-cta_meas                pass          59
equiv-cta_top                 pass           2
integration-tables-check      pass           6
handoff                       pass         203
handoff-readback              pass         128
handoff-gds-bad               pass          32
handoff-lef-bad               pass           1
gate-scan-bad                 pass           9
gate-scan-top-bad             pass           9
gate-scan-enable-bad          pass           9
gate-scan-gate-bad            pass           5
gate-resets-bad               pass           0
gate-resets-setting-bad       pass           1
gate-power-bad                pass          52
gate-mbist-bad                pass          19
gate-mbist-handover-bad       pass          57
gate-gnss-bad                 pass           1
gate-gnss-unwritten-bad       pass           1
gate-gnss-edge-bad            pass          51
gate-gnss-reset-bad           pass           1
gate-pps-reset-bad            pass           9
gate-pps-switch-bad           pass          25
gate-time-high-bad            pass           0
gate-time-high-unloaded-bad   pass           0
gate-mbist-order-bad          pass           2
sta-bad                       pass          32
tm2-bad                       pass           6
handoff-upf-bad               pass           6
handoff-clock-tree-bad        pass           1
handoff-compare               pass           0
handoff-compare-bad           pass           0
eco-floorplan                 pass           3
eco-floorplan-bad             pass          21
eco-sta-flat                  pass          15
eco-xor                       pass         245
eco-xor-bad                   pass         238
eco-frozen-bad                pass           3
eco-equiv                     pass           1
eco-gate                      pass         365
eco-gate-bad                  pass         227
eco-sta-race                  pass           1
eco-sta-bad-race              pass           1
eco-sta-eco-paths             pass           1
eco-sta-bad-eco-paths         pass           1
eco-floorplan-final           pass           3
eco-floorplan-final-bad       pass          21
antenna-strict-meas           pass       1,213
antenna-strict-bad            pass       1,161
antenna-strict-top            pass       1,288
antenna-strict-top-ports      pass       1,437
antenna-strict-top-inputs     pass       1,402
antenna-strict-eco-top        pass       1,343
============================  ======  ========
