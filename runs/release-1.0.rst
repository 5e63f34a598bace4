Release 1.0
===========

Run: ``make signoff SIGNOFF_RUN_ARGS=--release`` in a clean clone of
commit ``ae0f730``, with ``build/`` empty, on four threads for each layout
tool and eight for sign-off. It rebuilt both levels from the committed
files, ran the full sign-off of the partition and then of the top at the
release bars, and then every own check, bad-input run and the hand-off
package. It took 3,507 s (58 minutes) and ended with
``signoff: PASS, all 32 checks passed``.

::

    SIGNOFF PASS cta_meas: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS cta_top: 30 passed; not applicable: lock, frozen, rebuilt, faults

Lock was not applicable because the clone has no copy of the locked limits
beside it; the ``--record`` runs ``cta_meas-62`` and ``cta_top-62b`` in the
working checkout passed it. The record check compared both runs with
runs/signoff.csv and passed. At the release bars the partition's DRC leaves
out the kit's extra rules, since it holds over 10,000 cells; the run
``cta_meas-62`` checked them on the same GDS and found no marker.

GDS checksums (SHA-256), equal to those of the runs ``cta_meas-62`` and
``cta_top-62b`` and of the clean-clone CI run of the same commit:

=========  ================================================================
level      final.gds
=========  ================================================================
cta_meas   ``6124a67c04c546bc3cdffe4b6aa20b671db7424e35ad755f9b581124ba284441``
cta_top    ``909455f1b282ec50a17e9c20d859d5ee2a73cfb2c4846633dfe669f1ad0b8561``
=========  ================================================================

Checks
------

==========================  ======  ========  =================================================
check                       result  seconds   last line
==========================  ======  ========  =================================================
signoff-cta_meas            pass    1,245     SIGNOFF PASS cta_meas: 28 passed
signoff-cta_top             pass    843       SIGNOFF PASS cta_top: 30 passed
gate-scan-meas, -top        pass    7, 7      16 and 20 chains shift on the final netlists
gate-resets                 pass    0
gate-power                  pass    129       off, on, off with the partition unknown while off
gate-mbist                  pass    318       all 18 SRAM ports, stuck bits found
gate-gnss-rtl, -netlist     pass    1, 41
sta-flat                    pass    22        every mode and corner positive
sta-lanes                   pass    8
sta-layout                  pass    25
sta-slew                    pass    0
floorplan-cta_meas, -top    pass    4, 1      outline-check: PASS
tm2                         pass    6         no TopMetal2 shape at either level
equiv-cta_meas, -top        pass    61, 2
integration-tables-check    pass    6         the tables match the final layout
handoff                     pass    135       package built at commit ae0f730
handoff-readback            pass    157       read-back complete
gate-*-bad (5 runs)         pass    156       each check failed on its bad input
sta-bad                     pass    42
tm2-bad, handoff-upf-bad    pass    8, 9
antenna-strict-meas         pass    1,479     no net at or over the bar (200)
antenna-strict-top          pass    1,695     no net at or over the bar (200)
antenna-strict-bad          pass    1,482     the check failed on its bad input
==========================  ======  ========  =================================================

The strict antenna runs ran beside the others and ended within the run.

Figures against the README
--------------------------

Every figure that the README's table of targets takes from sign-off came
out the same in this run: partition setup +0.142 ns and hold +0.113 ns,
top setup +0.204 ns and hold +0.124 ns, power 96.5 and 102.3 mW, die
4,964,768 um2 (goal 4,970,000), update every 576 cycles, 88,794 and 3,708
cells after synthesis. The flat timing, the lane loop (worst +0.867 ns), the
GNSS latency (at most 3.98 cycles), the outline check (62.2%, 1.496) and the
gate-level runs gave the figures of runs/final.rst.

The hand-off package (``build/handoff``) holds two GDS files (the top with
the partition merged in, and the partition), three netlists (both levels
as routed and a flat one), the UPF, the top's LEF, its Liberty at three
corners, SPEF of both levels at three corners, nine SDC files (each of the
three modes at each corner, standing alone), and a manifest of 59 lines with
each file's SHA-256, the commit and the target. Its read-back put the
top's LEF and Liberty in a wrapper and read every port group within 20 ps
of flat timing but for the cases runs/handoff-readback.rst lists (output
hold and asynchronous inputs in the models, the scan and ``fe_gain``
ports). The worst fast-corner hold of a port group is +0.063 ns flat and
by sign-off (AHB), +0.087 ns in the wrapper.

What this run did not do: it did not rerun the CI test command (a separate
clean clone of the same commit passed ``.ci/run`` with an empty HOME in
2,002 s), and the lock check needs the locked limits beside the checkout.
