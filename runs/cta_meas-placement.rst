Partition placement at full size
================================

Run: synthesis key ``1ed0fee6bf09``, floorplan key ``376d16a53516``,
placement key ``185f6502ab13`` (``build/cta_meas/*.key``), made by
``make place-cta_meas``.

This was the first run of the measurement partition from its RTL to a
placed database. Synthesis gave 88,591 cells, 9,919 of them registers, and
the floorplan step removed the 3,657 buffers of synthesis before placement.
Every flip-flop was swapped for its scan twin and stitched into 16 chains of
619 or 620 flip-flops.

The outline is set by the SRAMs, not by the 62% starting utilization. At
62% the cells and macros need a core of about 4.06 mm2, but the north row
(four replica SRAMs and a context SRAM, 60 um inside the outline and 40 um
apart) needs 2,711 um of core width, and the west stack (two replica rows
with their read band, four window SRAMs with their port bands and the
capture channel) needs 1,628 um of core height. The script takes the
larger of each, so the starting utilization is 55.8% and the top's die
is 1.44:1 rather than 1.5:1.

::

    floorplan: the north SRAM row sets the width, 2711 um
    floorplan: the west SRAM stack sets the height, 1628 um
    floorplan: cells 1222525 um2, macros 1296522 um2, core 2712 x 1663 um, die 2732.16 x 1678.32 um
    floorplan: starting utilization 55.8%, top die aspect 1.44
    macros: capture channel 115.4 um between the window pairs
    scan: 9919 flip-flops swapped for scan flip-flops
    scan: 82 groups of flops kept in data order

===========================  ======================  ======================
figure                       at 62% utilization      as placed
===========================  ======================  ======================
core                         about 2,640 x 1,540 um  2,712 x 1,663 um
starting utilization         62%                     55.8%
top die aspect               1.5                     1.44
utilization after placement                          60% (97,539 instances)
setup WNS / TNS                                      0.00 / 0.00 ns
global placement overflow                            0.0998
layout steps                                         27 s on 4 threads
===========================  ======================  ======================

Every chain was traced from its ``scan_in`` port to its ``scan_out`` port
on the placed database, through the buffers and inverter pairs that repair
added. Both synchronizers of the partition (``u_rst_sync``,
``u_regs.u_req_sync``) have their first stage followed by their own second
stage, and no chain ends on a first stage. ``check_power_grid`` passes on
VDD_SW and VSS. ``signoff run signoff/cta_meas.toml --early
build/cta_meas/placed.def`` gave SIGNOFF PARTIAL with lock, constrained,
exceptions and sdc passed.

Not checked here: hold (repaired after the clock tree), routing, and the
SRAM pins, which lie off the 0.48 um track grid (6 of 184 aligned); the
router has to reach them by off-grid access.
