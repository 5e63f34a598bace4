Runs
====

Each row is a run that decided something. Slack is sign-off's at the slow
corner for setup and at the fast corner for hold, in ``func_on``, unless the
row says the flow's. Overflow is the global router's at the end of global
routing: edges over the capacity after the layer adjustments, and in
brackets the edges short of real tracks. DRC counts sign-off's markers.
A slack marked fl is the flow's own, after its routed repair or at global
route.
The sign-off runs' folders are under ``build/signoff/`` with the name in
the first column, and those of release 1.1 in ``build/signoff/cta_meas``
and ``build/signoff/cta_top``, which the later run of each pair reused.

========================  ========  ==========  =========  ========  =========  ===============  =====  ================
run                       level     stage       setup WNS  TNS       hold WNS   overflow         DRC    area
========================  ========  ==========  =========  ========  =========  ===============  =====  ================
placement                 cta_meas  placed      0.00 flow  0.00      n/a        n/a              n/a    2,732 x 1,678 um
placement                 cta_top   placed      n/a        n/a       n/a        n/a              n/a    2,813 x 1,950 um
unit-cells                both      synthesis   n/a        n/a       n/a        n/a              n/a    91,388 cells
meas-full                 cta_meas  sign-off    -0.381     -0.429    +0.094     not kept         0      2,876 x 1,678 um
meas-s1                   cta_meas  routed      -0.021     -0.021    +0.023     not kept         n/a    2,876 x 1,678 um
meas-s3                   cta_meas  routed      +0.086     0         +0.036     not kept         n/a    2,876 x 1,678 um
top-s1                    cta_top   routed      -2.169     -9.668    +0.080     n/a              n/a    2,957 x 1,950 um
top-s2                    cta_top   routed      +0.193     0         +0.114     n/a              n/a    2,997 x 1,969 um
top-s3                    cta_top   routed      +0.092     0         +0.089     n/a              n/a    2,997 x 1,969 um
top-b                     cta_top   routed      +0.333     0         +0.119     n/a              n/a    2,997 x 1,969 um
cta_meas                  cta_meas  sign-off    +0.345     0         +0.126     565 (0)          0      2,876 x 1,678 um
cta_top                   cta_top   sign-off    +0.546     0         +0.127     247 (0)          0      2,997 x 1,969 um
hier-top-views            cta_top   slack only  +0.615     0         +0.127     n/a              n/a    2,997 x 1,969 um
outline-1                 cta_meas  GRT         -0.646 fl  n/a       n/a        6,666 (1,568)    n/a    2,612 x 1,550 um
outline-2                 cta_top   GRT         n/a        n/a       n/a        failed           n/a    2,706 x 1,803 um
outline-3                 cta_top   routed      +0.437 fl  0         +0.135 fl  393 (0)          0      2,725 x 1,822 um
cta_meas-62               cta_meas  sign-off    +0.142     0         +0.113     1,209 (0)        0      2,631 x 1,565 um
cta_top-62                cta_top   sign-off    +0.188     0         +0.080     420 (3)          0      2,725 x 1,822 um
cta_top-62b               cta_top   sign-off    +0.204     0         +0.124     228 (9)          0      2,725 x 1,822 um
release-1.0               both      sign-off    +0.142     0         +0.113     as above         0      2,725 x 1,822 um
cta_meas-111a             cta_meas  sign-off    +0.322     0         +0.032     1,423 (0)        0      2,631 x 1,565 um
cta_top-111a              cta_top   sign-off    +0.392     0         +0.102     n/a              0      2,725 x 1,822 um
cta_meas-111              cta_meas  sign-off    +0.354     0         +0.099     1,423 (0)        0      2,631 x 1,565 um
cta_top-111               cta_top   sign-off    +0.340     0         +0.138     143 (0)          0      2,725 x 1,822 um
release-1.1               both      sign-off    +0.340     0         +0.099     as above         0      2,725 x 1,822 um
eco-pps-edge-1            cta_top   ECO, part   +0.332     0         -0.069     n/a              n/a    2,725 x 1,822 um
eco-pps-edge-2            cta_top   ECO, part   +0.332     0         +0.111     n/a              0      2,725 x 1,822 um
cta_top_pps_edge-12       cta_top   ECO         +0.332     0         +0.111     n/a              0      2,725 x 1,822 um
release-1.2               all       sign-off    +0.332     0         +0.099     as above         0      2,725 x 1,822 um
cta_meas-pin              cta_meas  slack only  +0.309     0         +0.116     n/a              n/a    2,631 x 1,565 um
cta_meas-A                cta_meas  slack only  +0.402     0         +0.127     n/a              n/a    2,631 x 1,565 um
cta_meas-C                cta_meas  slack only  +0.306     0         +0.074     n/a              n/a    2,631 x 1,565 um
cta_meas-D                cta_meas  slack only  +0.327     0         +0.124     n/a              n/a    2,631 x 1,565 um
cta_top-D                 cta_top   slack only  +0.390     0         +0.132     n/a              n/a    2,725 x 1,822 um
cta_meas-13               cta_meas  sign-off    +0.400     0         +0.106     1,712 (26)       0      2,631 x 1,565 um
cta_top-13                cta_top   sign-off    +0.605     0         +0.143     246 (0)          0      2,725 x 1,822 um
meas-fix                  cta_meas  slack only  +0.369     0         +0.049     n/a              n/a    2,631 x 1,565 um
top-fix                   cta_top   slack only  +0.928     0         +0.104     n/a              n/a    2,725 x 1,822 um
release-1.3               both      sign-off    +0.400     0         +0.106     as above         0      2,725 x 1,822 um
meas-g1                   cta_meas  power only  n/a        n/a       n/a        n/a              n/a    2,631 x 1,565 um
meas-g2                   cta_meas  slack only  +0.315     0         +0.102     n/a              n/a    2,631 x 1,565 um
top-r14b                  cta_top   slack only  +0.984     0         +0.110     n/a              n/a    2,725 x 1,822 um
cta_meas-14               cta_meas  sign-off    +0.338     0         +0.098     1,005 (11)       0      2,631 x 1,565 um
cta_top-14                cta_top   sign-off    +0.646     0         +0.104     478 (0)          0      2,725 x 1,822 um
release-1.4               both      sign-off    +0.338     0         +0.098     as above         0      2,725 x 1,822 um
cta_top_bridge_reset      cta_top   ECO         +0.649     0         +0.104     n/a              0      2,725 x 1,822 um
cta_meas-15               cta_meas  sign-off    +0.338     0         +0.098     1,005 (11)       0      2,631 x 1,565 um
cta_top-15                cta_top   sign-off    +0.646     0         +0.104     478 (0)          0      2,725 x 1,822 um
cta_top_bridge_reset-15   cta_top   ECO         +0.649     0         +0.104     n/a              0      2,725 x 1,822 um
release-1.5               all       sign-off    +0.338     0         +0.098     as above         0      2,725 x 1,822 um
start-133                 cta_meas  slack only  -0.164     -1.645    +0.098     n/a              n/a    2,631 x 1,565 um
133-a                     cta_meas  routed      -0.241 fl  n/a       +0.092 fl  927 (26)         n/a    2,636 x 1,572 um
133-b                     cta_meas  routed      -0.146 fl  n/a       +0.097 fl  1,438 (0)        n/a    2,636 x 1,572 um
133-c                     cta_meas  routed      +0.157 fl  0         +0.093 fl  825 (0)          n/a    2,636 x 1,572 um
133-d                     cta_meas  routed      +0.158 fl  0         +0.082 fl  781 (0)          n/a    2,636 x 1,572 um
133-e                     cta_meas  sign-off    +0.158     0         +0.108     781 (0)          0      2,636 x 1,572 um
133-f                     cta_meas  routed      +0.099 fl  0         +0.107 fl  763 (8)          n/a    2,636 x 1,572 um
133-g                     cta_meas  routed      +0.082 fl  0         +0.104 fl  991 (0)          n/a    2,636 x 1,572 um
133-h                     cta_meas  power only  -0.041 fl  n/a       +0.106 fl  795 (9)          n/a    2,636 x 1,572 um
133-i                     cta_meas  routed      +0.019 fl  0         +0.105 fl  833 (8)          n/a    2,636 x 1,572 um
133-j                     cta_meas  power only  +0.176 fl  0         +0.109 fl  731 (0)          n/a    2,636 x 1,572 um
133-k                     cta_meas  routed      -0.196 fl  n/a       +0.111 fl  1,425 (9)        n/a    2,631 x 1,565 um
133-l                     cta_meas  routed      +0.041 fl  0         +0.108 fl  1,115 (0)        n/a    2,631 x 1,565 um
133-m                     cta_meas  routed      +0.160 fl  0         +0.006 fl  1,237 (9)        n/a    2,631 x 1,565 um
cta_meas-20               cta_meas  sign-off    +0.160     0         +0.107     1,237 (9)        0      2,631 x 1,565 um
cta_top-20                cta_top   sign-off    +0.534     0         +0.110     466 (0)          0      2,725 x 1,822 um
release-2.0               both      sign-off    +0.160     0         +0.107     as above         0      2,725 x 1,822 um
cta_meas-21               cta_meas  sign-off    +0.160     0         +0.107     1,237 (9)        0      2,631 x 1,565 um
cta_top-21                cta_top   sign-off    +0.534     0         +0.110     466 (0)          0      2,725 x 1,822 um
release-2.1               both      sign-off    +0.160     0         +0.107     as above         0      2,725 x 1,822 um
grid-22-1                 cta_meas  floorplan   n/a        n/a       n/a        n/a              n/a    2,631 x 1,565 um
grid-22-2                 cta_meas  routed      -0.765 fl  n/a       +0.105 fl  2,012 (0)        n/a    2,631 x 1,565 um
grid-22-3                 cta_meas  routed      +0.130 fl  0         +0.108 fl  20 (0)           3,518  2,631 x 1,565 um
cta_meas-22               cta_meas  sign-off    +0.047     0         +0.107     562 (0)          0      2,631 x 1,565 um
cta_top-22                cta_top   sign-off    +0.532     0         +0.117     364 (0)          0      2,725 x 1,822 um
release-2.2a              both      sign-off    +0.136     0         +0.107     562 (0), 160 (0) 0      2,725 x 1,822 um
cta_meas.rec              cta_meas  record      +0.157     0         +0.108     538 (0)          n/a    2,631 x 1,565 um
cta_top.rec               cta_top   record      +0.362     0         +0.109     185 (0)          n/a    2,725 x 1,822 um
release-2.2               both      sign-off    +0.157     0         +0.108     538 (0), 185 (0) 0      2,725 x 1,822 um
release-2.2b              both      sign-off    +0.157     0         +0.108     as release-2.2   0      2,725 x 1,822 um
release-2.2c              both      sign-off    +0.157     0         +0.108     as release-2.2   0      2,725 x 1,822 um
========================  ========  ==========  =========  ========  =========  ===============  =====  ================

Records
-------

* synthesis-cells.rst: cell count by unit and the lane count
* release-1.0.rst: make signoff at the release bars from a clean clone
  of release 1.0
* release-1.1.rst: make signoff at the release bars from a clean clone
  of release 1.1, in the Python environment of .ci/run
* release-1.2.rst: make signoff at the release bars from a clean clone
  of release 1.2, three configurations, and the hand-off package compared
  with one built from the rebuilt 1.1 top
* release-1.3.rst: make signoff at the release bars from a clean clone
  of release 1.3, in the Python environment of .ci/run
* release-1.4.rst: make signoff at the release bars from a clean clone
  of release 1.4, in the Python environment of .ci/run
* release-1.5.rst: make signoff at the release bars from a clean clone
  of release 1.5, three configurations with the ECO'd top, in the Python
  environment of .ci/run
* release-2.0.rst: make signoff at the release bars from a clean clone
  of release 2.0, in the Python environment of .ci/run
* release-2.1.rst: make signoff at the release bars from a clean clone
  of release 2.1 beside the locked limits, in the Python environment of
  .ci/run
* revision-2.1.rst: the testbench's sweeps derived from the clock periods,
  each cause and change, the points at 8 ns before and after, the runs at
  four periods, the bad inputs and the mutant draws at 7.5 ns against
  release 2.0's at 8 ns (cta_meas-21 and cta_top-21)
* revision-2.2.rst: the pulse time, the crossings' held data and their
  tests, the grids without Metal4 in four layout runs (grid-22-1 to
  grid-22-3, cta_meas-22 and cta_top-22), the partition's west input hold
  cells, the top's VSS pins and spare clusters (cta_meas.rec,
  cta_top.rec), the release runs (release-2.2a, release-2.2), and the
  hand-off check's release runs (release-2.2b, release-2.2c)
* top-global-route-2.0.rst: the gcell edges short of tracks in the top's
  global route of release 2.0, their net and cause, and what would remove
  them in a later layout (cta_top-20)
* speed-133-start.rst: release 1.5's layouts timed at 7.5 ns, the failing
  endpoints by class and the plan for each (start-133)
* revision-2.0.rst: the 7.5 ns speed grade, each class before and after,
  the layout runs that decided each change (133-a to 133-n), the AHB
  slave's change, and the figures against release 1.5 (cta_meas-20 and
  cta_top-20)
* revision-1.5.rst: release 1.5's verification closure, each gap of
  release 1.4 with its run and mutant, the interface specification's new
  outcomes, the mutant runs compared, and the ECO (cta_meas-15, cta_top-15
  and cta_top_bridge_reset-15)
* eco-bridge-reset.rst: the metal-only ECO of the top for a bridge read met
  by the core reset (cta_top_bridge_reset)
* revision-1.4.rst: the all-layer revision of release 1.4, its power,
  gates, clock trees and flow against sign-off before and after, and its
  sign-off (cta_meas-14 and cta_top-14)
* power-1.3.rst and power-1.4.rst: the peak-phase power of each release
  by sign-off group, unit, register, SRAM access and clock tree, and the
  idle phase, with the measures of release 1.4 and their estimates (the
  partition's first gates, meas-g1 at 78.8 mW and meas-g2 at 72.2 mW with
  all gates on the flow of release 1.3, are named in the records of their
  commits)
* cta_top-clock-tree.rst: the top's clk_core tree balanced against the
  partition's port registers, the cause of the top's setup variation and
  the flow against sign-off (top-base to top-r14b, and the release layout)
* revision-1.3.rst: the all-layer revision of release 1.3, its changes with
  their figures before and after, and its sign-off (cta_meas-13 and
  cta_top-13)
* revision-1.1.rst: the release 1.1 layout revision, spare clusters, the
  front end's pin registers, the reference register, the clean GDS, the
  routed repair's extraction and its sign-off (cta_meas-111a and
  cta_top-111a, then cta_meas-111 and cta_top-111)
* antenna-ports.rst: the strict antenna check of the top's input ports
  with a chip's wire planted on every pin, on the 1.0 and 1.1 layouts
* cta_meas-clock-tree.rst: depth, buffers and delay split of the
  partition's clock tree on the 1.0 layout, and for release 1.3 the clock
  pin at the middle of the west edge, the tree's cell lists and SRAM read
  delay cell, with the trials, the before-and-after tables of both levels
  (cta_meas-pin to cta_meas-D, cta_top-D), the flat check's setup, the
  own trunk that was not taken, and the release layout with the trial that
  freed the spares for the tree step (meas-fix, top-fix, in a build outside
  the repository)
* eco-bridge-reset.rst: the metal-only change of the 1.4 top that answers
  a bridge transfer met by core_rst_n with ERROR, its spares, routing,
  XOR, race and sign-off (cta_top_bridge_reset)
* eco-pps-edge.rst: the metal-only change of release 1.2 on the top's
  spares, its hold repair with spare buffers, the XOR against 1.1 and its
  sign-off (eco-pps-edge-1 and -2 in ``build/signoff/eco.layout``, the
  second over the first, then cta_top_pps_edge-12 in
  ``build/signoff/cta_top_pps_edge``)
* spares-1.3.rst: the spares of release 1.3, where the 1.2 spares moved
  after placement, the reach of every role before and after, and the ECO
  check's tie rule
* outline-62.rst: the 62% outline, its three attempts judged at global
  route (outline-1 to outline-3) and its sign-off (cta_meas-62, cta_top-62,
  and cta_top-62b with rows in the side channels)
* cta_meas-grid.rst: the partition's grid against its four taps
* cta_meas-placement.rst: the partition's floorplan and placement
* cta_top-placement.rst: the top's placement on the partition's abstract
* equivalence-placed.rst: equivalence of the placed netlists
* cta_meas-routed-timing.rst: the partition's routed timing against
  sign-off (meas-full, meas-s1, meas-s3)
* cta_top-channels.rst: the top's channels, clamps and the results SRAMs'
  pins (top-s1 to top-b)
* scan-outputs.rst: unknown scan outputs in functional operation
* final.rst: the sign-off of both levels and the own checks
* handoff-readback.rst: the hand-off package's checks and its read-back
  against flat timing
* cta_top-mutants.rst: the top's control mutants, the planted SRAM faults
  and the drift and MBIST abort runs (tbh-bench, tbh-mut, tbh-meas)
* hier-flat-timing.rst: flat timing against timing by views, the own
  checks' Liberty and the views' extraction (hier-top-views)
* antenna-strict.rst: the strict antenna check of both levels' GDS, its
  bad input and the partition's edge

``signoff.csv`` holds the figures of the last full sign-off of each level,
written by ``signoff run ... --record``, which the check ``record`` holds
later runs to.
