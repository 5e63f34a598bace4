Release 1.2
===========

Run: ``make signoff SIGNOFF_RUN_ARGS=--release`` in a clean clone of
commit ``49eb874``, with ``build/`` empty but for the Python environment
that .ci/run builds (``build/ci-venv`` from requirements-dev.txt, first on
the path, and ``PYTHON=build/ci-venv/bin/python``), on four threads for
each layout tool and eight for sign-off. It rebuilt both levels of release
1.1 from the committed files, applied the patch in eco/pps_edge to a copy
of the sources, ran the metal-only ECO on the rebuilt 1.1 top and rebuilt
the ECO'd top's views, then ran the sign-off of the partition, of the
rebuilt 1.1 top and of the ECO'd top at the release bars, every own check
and bad-input run, and the hand-off package, with the five strict antenna
runs beside them. It took 5,481 s (91 minutes) and ended with
``signoff: PASS, all 52 checks passed``.

::

    SIGNOFF PASS cta_meas: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS cta_top: 30 passed; not applicable: lock, frozen, rebuilt, faults
    SIGNOFF PASS cta_top_pps_edge: 31 passed; not applicable: lock, rebuilt, faults

Lock was not applicable because the clone has no copy of the locked limits
beside it; the ``--record`` runs ``cta_meas-111``, ``cta_top-111`` and
``cta_top_pps_edge-12`` in the working checkout passed it. The record
check compared each run with runs/signoff.csv and passed (18 of 18 items
for the ECO'd top). At the release bars the partition's DRC leaves out the
kit's extra rules, since it holds over 10,000 cells; the run
``cta_meas-111`` checked them on the same GDS and found no marker.

The ECO'd top's sign-off gave the same figures as ``cta_top_pps_edge-12``:
setup +0.332 ns (func_off, slow), hold +0.111 ns (fast), goals
``cells_added``, ``cells_removed``, ``cells_resized`` and ``cells_moved``
0 and ``nets_rerouted`` 44, mutants 29 of 30 (97%) and 14 of 20 (70%) in
control logic, coverage 99.38% of lines and 99.06% of branches, drop
0.43% (VDD_SW), power 102.6 mW, DRC and LVS clean.

GDS checksums (SHA-256). Both 1.1 levels rebuilt byte for byte equal to
release 1.1 (runs/release-1.1.rst), and the package's GDS of the top is
the ECO'd top's:

=================  ================================================================
layout             final.gds
=================  ================================================================
cta_meas           ``7ce7023c7df74a654502659c80e2c295d35c664aac1360bff5cd65baf6708f69``
cta_top (1.1)      ``ca327590ca16a731bea93548c68523dc1ae832b7f5b9a5dd82c64e05637665b1``
cta_top (1.2 ECO)  ``625d0db2c371499f61b98fc42bc20dca6502047331b390969db9631267db5b81``
=================  ================================================================

The GDS of the ``--record`` run ``cta_top_pps_edge-12`` was not kept, so
the ECO'd top's checksum is first recorded here; its XOR against the 1.1
top below gives the same figures, shape for shape, as that run's in
runs/eco-pps-edge.rst.

Checks
------

=============================  ======  ========  ==================================================
check                          result  seconds   last line
=============================  ======  ========  ==================================================
signoff-cta_meas               pass    1,323     SIGNOFF PASS cta_meas: 28 passed
signoff-cta_top                pass    678       SIGNOFF PASS cta_top: 30 passed
signoff-cta_top_pps_edge       pass    645       SIGNOFF PASS cta_top_pps_edge: 31 passed
gate-scan-meas, -top           pass    6, 7      the 1.1 chains shift
gate-resets, -power, -mbist    pass    0, 155,   1.1's gate-level checks on the 1.1 top
                                       324
gate-gnss-rtl, -netlist        pass    1, 38
sta-flat, -lanes, -layout      pass    17, 8,    every mode and corner positive
                                       27
sta-slew                       pass    0
floorplan-cta_meas, -top       pass    5, 2
spares-bad-cta_meas, -top      pass    13, 1     the check failed without spares (and with the
                                                 pin registers moved), as it must
outline-bad                    pass    1
tm2                            pass    8         no pair breaks TM2.bR
equiv-cta_meas, -top           pass    63, 2
integration-tables-check       pass    7         the tables match the final layout
handoff                        pass    157       package built at commit 49eb874
handoff-readback               pass    143       read-back complete
handoff-gds-bad, -lef-bad      pass    33, 1     each check failed on its bad input
gate-*-bad (5 runs)            pass    148       each check failed on its bad input
sta-bad, tm2-bad               pass    42, 10
handoff-upf-bad                pass    11
eco-xor                        pass    262       every non-routing layer is equal
eco-xor-bad                    pass    283       the XOR failed on the planted Activ shape
eco-equiv                      pass    2         the ECO's netlist proved against the patched RTL
eco-gate                       pass    465       scan, resets, power, MBIST, GNSS on the ECO'd top
eco-gate-bad                   pass    123       each check failed on its bad input
eco-sta-flat                   pass    19        setup +0.331 ns, hold +0.099 ns flat
eco-sta-slew, -eco-paths       pass    1, 1      17 pins of the used spares timed
eco-sta-bad-eco-paths          pass    2
eco-tm2                        pass    6
eco-floorplan, -bad            pass    4, 21     spares judged on the unused ones, used reported
antenna-strict-meas            pass    1,578     no net at or over the bar (200)
antenna-strict-bad             pass    1,542     the check failed on its bad input
antenna-strict-eco-top         pass    1,809     no net at or over the bar (200)
antenna-strict-eco-top-ports   pass    1,794     no net at or over the bar (200)
antenna-strict-eco-top-inputs  pass    1,910     no net at or over the bar (200)
=============================  ======  ========  ==================================================

The gate-level checks of the ECO'd top shifted chain 16 (clk_core, 565
flops) and chain 18 (hclk, 199 flops) through the new flip-flops, and
found both settings of PPS_FALLING capturing at ``e0 + 3``, 3.02 to 3.98
clk_core cycles from the pulse's edge (limit 5), also after ``hresetn``
alone; MBIST found the planted stuck bit in each of the three SRAM types.

Hand-off against release 1.1
----------------------------

To compare, the same clone built the package once more from the rebuilt
1.1 top (``make handoff HANDOFF_TOP_CONFIG=cta_top
HANDOFF_TOP_BUILD=build/cta_top HANDOFF_DIR=build/handoff-1.1``, 158 s)
and compared it file by file with release 1.2's:

* equal byte for byte: the top's LEF, the UPF, and the partition's GDS,
  netlist and SPEF at every corner;
* different: the top's GDS, netlists and SPEF (the changed routing), its
  Liberty at every corner (the arcs through the new logic and the changed
  nets, within a picosecond on the ports' clock arcs), and its SDC of every
  mode and corner, whose port delays stand on the top's clock arrivals:
  clk_core arrives 6.5 ps later (early 2.4578 against 2.4513 ns at slow),
  since the synchronizer's flip-flops joined the snapshot clock gate's
  leaf, and hclk 1.8 ps later.

In the Liberty, the arcs that moved by more than 0.1 ns are those of
``hwdata[1]`` and ``hrdata[1]`` (up to 0.58 ns at slow), which now reach
the new register and its read-back gates. One other value changed that the
ECO does not explain: the clk_core pin's ``min_clock_tree_path`` fall
value, 0.0015 ns in both packages at slow, is 1.107 ns at typ and 0.749 ns
at fast in 1.2's, where 1.1's has 0.0015 ns, above the same corner's
``max_clock_tree_path`` fall value in the fast view (0.0015 ns). Every
``min_clock_tree_path`` rise value is 0.0015 ns in both, the path to the
partition's clock pin without the partition's own tree. The registers of
the top and the partition are rising-edge ones, and the timing checks of
the read-back and of the flat runs do not read these values; they are
left as the timer wrote them. The mean latencies to use are those of the
integration notes (Clocks and timing), taken from sign-off's clock
arrivals on the ECO'd top.

Release 1.1's own package had no antenna statements in its LEF; both
packages built here have them (1,255 statements on 175 signal pins), and
``handoff-lef-bad`` fails on a LEF without them.

Continuous integration: a separate clean clone of the same commit passed
``.ci/run`` with an empty HOME in 1,443 s, alongside this run.
