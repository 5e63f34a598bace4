Release 1.3
===========

Run: ``make signoff SIGNOFF_RUN_ARGS=--release`` in a clean clone of
commit ``afe73e9``, with ``build/`` empty but for the Python environment
that .ci/run builds (``build/ci-venv`` from requirements-dev.txt, first on
the path, and ``PYTHON=build/ci-venv/bin/python``), on four threads for
each layout tool and eight for sign-off. It rebuilt both levels from the
committed files, ran the sign-off of the partition and then of the top at
the release bars, every own check and bad-input run, and the hand-off
package, with the five strict antenna runs beside them. It took 3,880 s
(65 minutes) and ended with ``signoff: PASS, all 60 checks passed``.

::

    SIGNOFF PASS cta_meas: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS cta_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

Lock was not applicable because the clone has no copy of the locked limits
beside it; the ``--record`` runs ``cta_meas-13`` and ``cta_top-13`` in the
working checkout passed it. The record check compared each level with
runs/signoff.csv and passed 18 of 18 items. Both levels gave the figures of
those runs: setup +0.400 ns and hold +0.106 ns (cta_meas), setup +0.605 ns
and hold +0.143 ns (cta_top), and flat timing +0.400 ns and +0.138 ns.

GDS checksums (SHA-256). Both are byte for byte the layouts that the
``--record`` runs signed off, and the package's GDS files are the same:

========  ================================================================
layout    final.gds
========  ================================================================
cta_meas  ``9f74c39f1f9ac89864c1a9a2e496db6641f8b9648f919fb5ebc31e4b1b63ac21``
cta_top   ``62d2c9b7c6b379dac08ff17f0cedc2379c46458b9bd1128f608016c12b7bf9fb``
========  ================================================================

Checks
------

===============================  ======  ==========  ==================================================
check                            result  seconds     last line
===============================  ======  ==========  ==================================================
signoff-cta_meas                 pass    1,309       SIGNOFF PASS cta_meas: 28 passed
signoff-cta_top                  pass    593         SIGNOFF PASS cta_top: 30 passed
gate-scan-meas, -top             pass    6, 6        20 chains shift through every flop
gate-resets, -power, -mbist      pass    0, 115,
                                         280
gate-mbist-handover              pass    157         fail bits kept at three reset points
gate-gnss-rtl, -netlist          pass    1, 58       both edges at ``e0 + 3``
gate-pps-reset, -pps-switch      pass    13, 31
sta-flat, -lanes, -layout        pass    15, 6, 19   every mode and corner positive
sta-slew                         pass    0
floorplan-cta_meas, -top         pass    14, 3       placed layouts
floorplan-final-cta_meas, -top   pass    18, 3       final layouts, every spare role within 200 um
spares-bad-cta_meas, -top        pass    61, 8       each bad input failed, as it must
outline-bad                      pass    1
repeats-bad-cta_meas, -top       pass    31, 14      each planted repeat failed, as it must
tm2                              pass    5
equiv-cta_meas, -top             pass    57, 1
integration-tables-check         pass    6           the tables match the final layouts
handoff                          pass    118         package built at commit afe73e9, 60 clock
                                                     tree values within tolerance
handoff-readback                 pass    119         read-back complete
handoff-gds-bad, -lef-bad        pass    30, 0
gate-\*-bad (14 runs)            pass    374         each check failed on its bad input
sta-bad, tm2-bad                 pass    33, 6
handoff-upf-bad                  pass    6
handoff-clock-tree-bad           pass    1           the check failed on the timer's own values
handoff-compare                  pass    0           outline, pins and UPF equal release 1.2's
handoff-compare-bad              pass    0
eco-floorplan, -bad              pass    3, 22       no spare used; the planted change failed five
                                                     ways
antenna-strict-meas              pass    1,492       no net at or over the bar (200)
antenna-strict-bad               pass    1,513       the check failed on its bad input
antenna-strict-top               pass    1,648       no net at or over the bar (200)
antenna-strict-top-ports         pass    1,735       no net at or over the bar (200)
antenna-strict-top-inputs        pass    1,759       no net at or over the bar (200)
===============================  ======  ==========  ==================================================

At the release bars the partition's DRC leaves out the kit's extra rules,
since it holds over 10,000 cells; the run ``cta_meas-13`` checked them on
the same GDS and found no marker.

The package's comparison with release 1.2's digest printed::

    compare: 178 pins with 544 shapes and the outline, the UPF, and 2988 port delays in 9 constraint files
    PASS the abstract's outline and pins and the UPF equal the reference; 156 groups of port delays moved

Continuous integration: a separate clean clone of the same commit passed
``.ci/run`` with an empty HOME in 1,447 s, alongside this run.

An earlier clean-clone release run, of commit ``59b0988``, was stopped
after the partition's sign-off had passed, because the full run of the
working checkout had found the gate-level bad-input targets and the clock
tree check failing (runs/revision-1.3.rst). Commit ``afe73e9`` mends both.
