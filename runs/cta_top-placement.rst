Top placement on the partition abstract
=======================================

Run: synthesis key ``c1c7722f5061``, floorplan key ``df3b55ea59cc``,
placement key ``89344961ebb6`` (``build/cta_top/*.key``), made by
``make place-cta_top`` on the partition's abstract from its placed
database (``make abstract-cta_meas``).

The top synthesized to 3,658 cells, 1,003 of them registers. Its die is
the partition with 40 um channels on the west, north and east and the
230 um always-on strip on the south: 2,812.80 x 1,950.48 um, 1.44:1. The
results SRAMs sit at the east end of the strip with their pins up. The 144
clamps were meant to stand beside the partition pins that they clamp, but
the 17 on the north and west pins were legalized into the strip, because
the channels had no rows (see the record of the top's channels). Four chains
(16 on clk_core with 563 flip-flops, 17 and 18 on hclk with 195 each, 19
on tck with 50) were stitched and traced to their ports.

Four faults were found on the way, in the first runs.

* pdngen stops the top's straps short of the partition's outline, so the
  partition's VSS stayed apart from the top's (``Unconnected instance
  u_meas/VSS``). ``flow/cta_top/partition_supply.tcl`` bridges each VSS
  strap to the partition's VSS pin above it in TopMetal1, and repeats the
  partition's VDD_SW straps as the top's VDD_SW pins.
* The grid also carries VDD_SW, so pdngen shared each strap pitch among
  three nets, and the VDD_AON straps landed 8.4 um from the partition's
  VDD_SW straps instead of opposite them. The script now gives every
  spacing.
* Row pieces between the results SRAMs, wholly inside their halos, got
  rails that joined nothing (``Cut off from the main part of net VSS``).
  ``flow/rows.tcl`` removes row pieces that lie inside macro halos.
* The clamp script judged a pin's edge by the pin's centre, which lies
  inside the partition, and put the ``fe_gain_hold`` clamp at the east edge,
  2.7 mm from its pin. It now compares the pin's box with the outline.

=========================================  ================  ================
check                                      first run         after the fixes
=========================================  ================  ================
``check_power_grid`` VDD_AON, VSS, VDD_SW  pass, fail, fail  pass, pass, pass
partition VSS joined to the top's VSS      no                108 bridges
``fe_gain_hold`` clamp to its pin          2,734 um          7 um
setup WNS at placement                     -8.25 ns          -3.00 ns
=========================================  ================  ================

The negative slack that remains comes from the flow constraints, not from
the placement. ``test_mode`` is timed as a clk_core input into the 144
clamp enables, ``pwr_req`` and the reset gates, and its buffer tree alone
takes about 4.5 ns. ``scan_en`` is timed from clk_core into the scan
enables of the hclk and tck flip-flops.

::

    fe_gain_hold (output)                   2.55    5.55   -3.00 (VIOLATED)
    pwr_req (output)                        3.50    5.97   -2.47 (VIOLATED)
    u_tap.tdo_q$_DFFE_NN0P_/SCE             19.42   20.73   -1.31 (VIOLATED)
    u_results.record_valid_q$_DFF_PP0_/RESET_B   7.51   7.83   -0.32 (VIOLATED)

Not checked: hold, routing, the top's IR drop, and timing across the
partition, whose views come from a placed database without a clock tree.
Three partition outputs are left unread by the top and have no clamp:
``stat_busy``, ``stat_flags[4]`` and ``stat_flags[5]``.
