Sign-off of both levels and the own checks
==========================================

Runs: ``signoff run signoff/cta_meas.toml --record`` and then
``signoff run signoff/cta_top.toml --record`` on the 62% outline, on the
layouts that ``make final`` builds at commit ``e4e26d8`` (folders
``build/signoff/cta_meas`` and ``build/signoff/cta_top``, named
``cta_meas-62`` and ``cta_top-62b`` in the table of runs). The top's
first run on this outline (``cta_top-62``, setup +0.188 ns, hold +0.080 ns)
had no rows in its side channels, which the floorplan review found (F1);
the top was rebuilt with them. The own checks
ran on the same netlists with sign-off's parasitics. runs/release-1.0.rst
records the same checks from a clean checkout.

::

    SIGNOFF PASS cta_meas: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS cta_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Both levels pass every check. The top's DRC ran the kit's extra rules as
well, since it holds fewer than 10,000 cells of its own, and so did the
partition's in these runs. The top's LVS took the partition as clean from
the partition's run.

==============================  ==============  ==============
figure                          cta_meas        cta_top
==============================  ==============  ==============
die                             2,631 x 1,565   2,725 x 1,822 um
die area                        4.12 mm2        4.96 mm2 (goal 4.97)
cells after synthesis           88,794          3,708
instances placed                101,630         5,916
utilization over the core       68.5%           92.3% (partition as a macro)
setup, slow, worst mode         +0.142 ns       +0.204 ns
hold, fast, worst mode          +0.113 ns       +0.124 ns
clock slew, worst pin           104.3 ps        58.8 ps
port register skew, slow        0.355 ns        0.159 ns
power, workload peak phase      96.5 mW         102.3 mW
static drop (limit)             0.38% (1.0%)    0.43% (0.6%)
DRC markers, router markers     0, 0            0, 0
coverage, lines and branches    99.4%, 99.0%    99.4%, 99.1%
mutants, all and control draw   90%, 80%        93%, 70%
==============================  ==============  ==============

The drop is that of the peak phase at its own power. The requirement asks
for 2% at 1.25 times peak power, and static drop scales with current, so
the top's 0.43% (VDD_SW, under the partition) stands for 0.54% at 1.25
times. VDD_AON drops 0.11% and VSS 0.35% at the top.

Own checks
----------

=======================  ============================================
check                    result
=======================  ============================================
flat timing (sta-flat)   func_on setup +0.142 ns slow, hold +0.111 ns
                         fast; every mode and corner positive, no
                         unconstrained endpoint
lane loop (sta-lanes)    31,968 single-cycle paths, worst +0.867 ns
layout (sta-layout)      insertion delay 1.889 to 2.382 ns in the
                         partition at slow, port registers within
                         0.411 ns
clock slew (sta-slew)    no mode limits clock path slew
outline                  starting utilization 62.2%, aspect 1.496
scan shift (gate-scan)   16 and 20 chains pass on the final netlists
resets (gate-resets)     no control output unknown after each reset
                         at its minimum length
off, on, off             146 clamps held, no unknown on any output,
(gate-power)             tracking resumes after each power-up
MBIST (gate-mbist)       all 18 SRAM ports March C- clean; stuck bits
                         found on their own fail bit
GNSS (gate-gnss)         capture at e0 + 3, at most 31.88 ns
                         (3.98 cycles)
strict antennas          0 nets at or over 200 at either level
=======================  ============================================

Each of these checks failed on its bad input. What stays unchecked: the
gate-level runs are zero-delay, so they say nothing of timing, and the flat
timing takes the flow's netlists with sign-off's nominal extraction scaled
by corner, which is sign-off's own method but not a second extraction.
