Outline at 62% starting utilization
===================================

Runs: ``make grt-cta_meas``, ``make grt-cta_top`` and ``make final`` on
branch ``outline`` (commits ``f626801`` and ``84a2461``), judged at global
route by the router's overflow, its congestion report
(``build/*/reports/congestion.rpt``), the picture and the slow corner's
worst endpoints, which ``flow/post_grt.tcl`` now lists.

The earlier outline (die 2,996.64 x 1,969.38 um, 5.90 mm2) started at
52.2% of the top's core. The partition was set by its SRAM rows: four
replica pairs and the context pair in one north row set its width, and
the window stack under the replica rows its height, with every macro 60 um
inside the outline. The top's 60 um channels kept 20 um of rows between
the ring and a 20 um row halo round the partition, and the 230 um strip
held both results SRAMs side by side at the east, with no cells in the
west half of the strip.

Attempt 1 kept the north row of replica pairs but moved the context pair
midway down the east edge, stood the macros on the core's edge, and sized
the partition at 63.5% of its core before scan. Global routing left 1,568
gcell edges short of tracks::

    [INFO GRT-9038] Overflow: 13128 tracks on 6666 gcell edges, 1568 edges short of tracks.
    [INFO GRT-9011] Tightest area (1353.6, 1180.8) (1382.4, 1209.6) um: 142% of what detailed
      routing can fill; 2.8% of the die is above 100%.

The congestion report named three places: the 92 um capture channel
between the window pairs, through which all 256 read bits of the four
windows ran to the lane array; the mouth of the facing context pair's band,
which sent 256 data bits west through one opening; and the mouths of the
20 um replica channels. Slow setup at global route was -0.646 ns.

Attempt 2 put the capture logic and the ``fe_`` pins in a capture area
under the window stack, so that both window bands open east, widened the
replica channels to 60 um (the row's length is free), turned the context
pair to face up in the south-east corner with a band each, cut the pin
halos from 40 to 30 um, and kept 40 um routing columns beside the window
stack and the context pair. Standing on the edge, those macros had left
only the outline margin for upright nets, and the report showed the read
bits of the lower window pair climbing there. The partition then left no
edge short of tracks (911 over the adjusted capacity), and routed clean.
The top failed global routing with the results SRAMs side by side at the
east end of its strip::

    [WARNING GRT-1285] 567 nets must cross the edge of the area from (1216.8, 144.0) to
      (1908.0, 208.8) um, but at these settings the router counts 282 tracks across it
    [ERROR GRT-0116] Global routing finished with congestion.

The partition's time, bridge and status pins stood over the west SRAM, and
their wires had only the 51 um between its pin halo and the partition.

Attempt 3 put one results SRAM at each end of the strip, under the window
stack and under the context pair, whose stretches of the south edge have
no pins, and left the top's logic between them. It also sized the
partition at 62.5% of its core before scan, which put the block at 62.2%
(63.4% before) with the die still under the goal of 4.97 mm2. Both levels
routed with no violation.

================================================  ================  ==================  ================  ================
figure                                            earlier outline   attempt 1           attempt 2         attempt 3
================================================  ================  ==================  ================  ================
die                                               2,997 x 1,969 um  n/a                 2,706 x 1,803 um  2,725 x 1,822 um
die area                                          5.90 mm2          4.88 mm2 (planned)  4.88 mm2          4.96 mm2
aspect                                            1.52              1.50                1.50              1.50
block starting utilization                        52.2%             63.4%               63.4%             62.2%
partition                                         2,876 x 1,678 um  2,612 x 1,550 um    2,612 x 1,550 um  2,631 x 1,565 um
partition GRT edges over (short of tracks)        565 (0)           6,666 (1,568)       911 (0)           1,209 (0)
partition slow setup at GRT                       n/a               -0.646 ns           +0.280 ns         n/a
partition after routed repair (flow, slow setup)  n/a               n/a                 +0.215 ns         +0.130 ns
top GRT edges over (short)                        247 (0)           n/a                 failed            393 (0)
top after routed repair (flow)                    n/a               n/a                 n/a               +0.437 ns
================================================  ================  ==================  ================  ================

The partition's flow figures are its own repair's, with 0.25 ns of margin;
sign-off's figures for attempt 3 are in runs/final.rst. The outline check
(``make floorplan-check``) reads 62.2% and 1.496 on attempt 3, and failed on
the earlier outline (52.2%) and on its widened bad input.

The floorplan review of this outline found that the top's side channels had
no rows: the macro placer had turned the partition's 5 um row halo, set in
the top's macro script, into soft blockages over both channels, and the row
step removed all 832 channel pieces as if they lay in macro halos. The west
port buffers then stood in the strip, up to 292 um from their pins. The
halo is now set in the row step, after macro placement. In the rebuilt top
(run ``cta_top-62b``) no row piece is removed, every first cell of a west
port stands within 70 um of its pin, and the top's global route leaves 228
edges over the adjusted capacity (9 short of tracks), where 420 (3) were
before. Detailed routing is clean in both. Sign-off setup went from +0.188
to +0.204 ns and hold from +0.080 to +0.124 ns.
