Sign-off of both levels and the own checks
==========================================

Runs: ``signoff run signoff/cta_meas.toml --record`` on the layout that
``make final`` builds at commit ``924d09f`` (``build/signoff/cta_meas``),
then ``signoff run signoff/cta_top.toml --record`` on the layout of commit
``f7856b2`` (``build/signoff/cta_top``), whose partition is the same.
The own checks ran on the same netlists with sign-off's parasitics.

::

    SIGNOFF PASS cta_meas: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF OPEN cta_top (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record
    open mutants: 65 % (at least 70), 13 of 20 caught (3 others proved equivalent)

The partition passes every check. The top passes every check but the
control draw of mutants, which stands in tb/pending with its survivors.
The top's DRC ran the kit's extra rules as well, since it holds fewer than
10,000 cells of its own, and its LVS took the partition as clean from the
partition's run.

==============================  ==============  ==============
figure                          cta_meas        cta_top
==============================  ==============  ==============
die                             2,876 x 1,678   2,997 x 1,969 um
cells after synthesis           88,794          3,708
instances placed                100,934         6,423
utilization over the core       58.1%           89.9% (partition as a macro)
setup, slow, worst mode         +0.345 ns       +0.546 ns
hold, fast, worst mode          +0.126 ns       +0.127 ns
clock slew, worst pin           105.8 ps        59.5 ps
port register skew              0.198 ns        0.153 ns
power, workload peak phase      95.0 mW         101.0 mW
static drop (limit)             0.40% (1.0%)    0.45% (0.6%)
DRC markers, router markers     0, 0            0, 0
coverage, lines and branches    99.4%, 98.8%    98.9%, 98.5%
mutants, all and control draw   90%, 75%        93%, 65%
==============================  ==============  ==============

The drop is that of the peak phase at its own power. The requirement asks
for 2% at 1.25 times peak power, and static drop scales with current, so
the top's 0.45% stands for 0.56% at 1.25 times.

Own checks
----------

=======================  ============================================  ========
check                    result                                        run time
=======================  ============================================  ========
flat timing (sta-flat)   func_on setup +0.183 ns slow, hold +0.046 ns   about 1 min
                         fast; every mode and corner positive, no
                         unconstrained endpoint
lane loop (sta-lanes)    31,968 single-cycle paths, worst +0.649 ns    12 s
layout (sta-layout)      table in build/sta/layout/table.rst           35 s
clock slew (sta-slew)    no mode limits clock path slew                1 s
scan shift (gate-scan)   16 and 20 chains pass on the final netlists   16 s
resets (gate-resets)     no control output unknown after each reset    1 s
                         at its minimum length
off, on, off             146 clamps held, no unknown on any output,    121 s
(gate-power)             tracking resumes after each power-up
MBIST (gate-mbist)       all 18 SRAM ports March C- clean; stuck bits  307 s
                         found on their own fail bit
GNSS (gate-gnss)         capture at e0 + 3 for 160 pulses, at most     31 s
                         31.9 ns (3.98 cycles)
equivalence              routed = placed = RTL at both levels          100 s
=======================  ============================================  ========

Each of these checks failed on its bad input (``make gate-bad``,
``make sta-bad``, and the equivalence record).

What stays unchecked: the gate-level runs are zero-delay, so they say
nothing of timing, and the flat timing takes the flow's netlists with
sign-off's nominal extraction scaled by corner, which is sign-off's own
method but not a second extraction.

Repeatability
-------------

``.ci/run`` on a clean clone of commit ``1d052c4`` rebuilt both levels from
the committed files, and its GDS files had the same SHA-256 as the signed
layouts (``565ac5b9...`` for cta_meas, ``e472c9cf...`` for cta_top).
