Release 1.1
===========

Run: ``make signoff SIGNOFF_RUN_ARGS=--release`` in a clean clone of
commit ``398740e``, with ``build/`` empty but for the Python environment
that .ci/run builds (``build/ci-venv`` from requirements-dev.txt, first on
the path, and ``PYTHON=build/ci-venv/bin/python``), on four threads for
each layout tool and eight for sign-off. It rebuilt both levels from the
committed files, ran the full sign-off of the partition and then of the
top at the release bars, then every own check, bad-input run and the
hand-off package, with the five strict antenna runs beside them. It took
2,804 s (47 minutes) and ended with ``signoff: PASS, all 38 checks
passed``.

::

    SIGNOFF PASS cta_meas: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS cta_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

Lock was not applicable because the clone has no copy of the locked limits
beside it; the ``--record`` runs ``cta_meas-111`` and ``cta_top-111`` in
the working checkout passed it. The record check compared both runs with
runs/signoff.csv and passed. At the release bars the partition's DRC leaves
out the kit's extra rules, since it holds over 10,000 cells; the run
``cta_meas-111`` checked them on the same GDS and found no marker. Release
1.0's clean-clone run in this environment had failed eight checks for the
missing KLayout Python module. With the module pinned, every check that
reads GDS ran.

GDS checksums (SHA-256), equal to those of the runs ``cta_meas-111`` and
``cta_top-111``:

=========  ================================================================
level      final.gds
=========  ================================================================
cta_meas   ``7ce7023c7df74a654502659c80e2c295d35c664aac1360bff5cd65baf6708f69``
cta_top    ``ca327590ca16a731bea93548c68523dc1ae832b7f5b9a5dd82c64e05637665b1``
=========  ================================================================

Checks
------

==========================  ======  ========  =================================================
check                       result  seconds   last line
==========================  ======  ========  =================================================
signoff-cta_meas            pass    1,035     SIGNOFF PASS cta_meas: 28 passed
signoff-cta_top             pass    508       SIGNOFF PASS cta_top: 30 passed
gate-scan-meas, -top        pass    6, 6      16 and 20 chains shift, 164 spare flops left out
gate-resets                 pass    0
gate-power                  pass    150       off, on, off with the partition unknown while off
gate-mbist                  pass    221       all 18 SRAM ports, stuck bits found
gate-gnss-rtl, -netlist     pass    1, 26
sta-flat                    pass    13        every mode and corner positive
sta-lanes                   pass    6
sta-layout                  pass    20
sta-slew                    pass    0
floorplan-cta_meas, -top    pass    6, 1      spares, pin registers, outline-check: PASS
spares-bad-cta_meas, -top   pass    10, 0     the check failed without spares and with the
                                              pin registers moved
outline-bad                 pass    1         the check failed on the widened outline
tm2                         pass    4         no TopMetal2 shape at either level
equiv-cta_meas, -top        pass    56, 1
integration-tables-check    pass    5         the tables and the spare map match the layout
handoff                     pass    121       package built at commit 398740e, no repeat
handoff-readback            pass    120       read-back complete
handoff-gds-bad             pass    32        the repeat check failed on each bad input
gate-*-bad (5 runs)         pass    126       each check failed on its bad input
sta-bad                     pass    32
tm2-bad, handoff-upf-bad    pass    7, 6
antenna-strict-meas         pass    1,158     no net at or over the bar (200)
antenna-strict-top          pass    1,378     no net at or over the bar (200)
antenna-strict-bad          pass    1,192     the check failed on its bad input
antenna-strict-top-ports    pass    1,447     2 mm on every input pin, worst haddr[3] 137.3
antenna-strict-top-inputs   pass    1,432     every input port as laid out, worst 137.3
==========================  ======  ========  =================================================

Figures against the README
--------------------------

Every figure that the README's table of targets takes from sign-off came
out the same in this run: partition setup +0.354 ns and hold +0.099 ns,
top setup +0.340 ns and hold +0.138 ns, power 96.7 and 102.6 mW, die
4,964,768 um2 (goal 4,970,000), update every 576 cycles, 88,794 and 3,708
cells after synthesis. The own checks gave the README's other figures:
flat setup +0.337 ns and hold +0.099 ns, 31,968 lane paths in one cycle,
GNSS latency at most 3.98 cycles, starting utilization 63.0% with the
spares and aspect 1.496, spare clusters over every row point (farthest
188.7 um at the top), the ``fe_`` registers within 34.0 um of their pins,
and the worst input port at 137.3 with and without the planted wire.

The hand-off package holds the files of release 1.0, with GDS in which
every cell holds each shape and instance once (436 cells of the top, 290
of the partition), and a manifest of 59 lines. Its read-back gave the
west ports, in ns:

=========================  =======  =======  ========  ===========================
group                      flat     wrapper  sign-off  1.0 flat, sign-off
=========================  =======  =======  ========  ===========================
west setup, slow           +0.256   +0.293   +0.311    +0.358, +0.414
west hold, fast            +0.161   +0.225   +0.149    +0.143, +0.145
AHB setup, slow            +2.804   +2.755   +2.804    +2.244, +2.244
AHB hold, fast             +0.122   +0.147   +0.122    +0.063, +0.063
=========================  =======  =======  ========  ===========================

The worst west port is now fe_i[8] (fe_gain[3] in 1.0). With the pin
registers beside the partition's clock pin, all 30 are clocked within 6 ps
of each other at 1.93 ns, where in 1.0 the far ones were clocked up to
90 ps later, which their input paths had as extra setup.

Continuous integration: a separate clean clone of commit ``1405a95``,
which adds only the clock tree record to the release commit, passed
``.ci/run`` with an empty HOME in 1,848 s, alongside this run.
