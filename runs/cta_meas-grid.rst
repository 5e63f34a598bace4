Partition grid against four taps
================================

Run: synthesis key ``1ed0fee6bf09``, the placed partition with each grid
below, made by ``make place-cta_meas`` with the grid's widths changed.

The chip grid feeds VDD_SW at four taps only, near the centres of the
partition's quadrants, and the specification gives the partition 1.0% of
static drop. The TopMetal1 straps run north to south only, so the current
of a tap spreads sideways on the Metal5 straps alone. The first grid
(Metal5 straps 4 um wide, TopMetal1 straps 10 um wide) was analyzed with
``analyze_power_grid`` fed at the four VDD_SW taps, each snapped to the
nearest VDD_SW strap, at the slow corner with an activity of 0.2 on every
net and no clock tree. The partition then draws 133 mW, 64 mW of it in the
SRAMs.

::

    Supply voltage   : 1.08e+00 V
    Average IR drop  : 8.75e-03 V
    Worstcase IR drop: 9.68e-02 V
    Percentage drop  : 8.96 %

The worst pins sit round ``u_search.u_lane_gate.u_cell``, the clock gate
of the lane array, which carries the whole lane clock load before the tree
is built, so the worst figure is not a measure of the grid. Over all cell
pins the drop was:

==================================  =====  =====  =====  =======
grid (Metal5 / TopMetal1 width)     p50    p90    p99    p99.9
==================================  =====  =====  =====  =======
4 um / 10 um (first)                0.87%  1.16%  1.19%  1.20%
8 um / 10 um                        0.62%  0.77%  0.81%  0.84%
8 um / 20 um                        0.43%  0.54%  0.57%  0.61%
12 um / 20 um                       0.35%  0.44%  0.52%  0.56%
8 um / 16 um (chosen)               0.50%  0.63%  0.66%  0.69%
==================================  =====  =====  =====  =======

Straps of 20 um on TopMetal1 cover 79% of the area, above the kit's 70%
limit on TopMetal1 density (TM1.d), so 16 um (63%) was chosen. Metal5
straps of 8 um at 52.92 um take 30% of that routing layer; wider ones were
left out for routing. Placement was unchanged by the wider straps (60%
utilization, WNS 0.00 ns, overflow 0.0998).

Not checked: the drop with the clock tree and the workload's activity, the
VSS drop with its own taps, and current density. These figures are
estimates before the clock tree, and the sign-off IR check decides.
