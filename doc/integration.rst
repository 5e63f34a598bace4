Integration notes
=================

These notes are for the chip team that places ``cta_top`` in the scanner
baseband chip. The ports, registers and reset rules are in the interface
specification, and the design itself in the specification.

Views
-----

``make`` builds every view from the repository, partition first. The files
below are written under ``build/`` and are not kept in the repository.

==============================  ==================================================
view                            file
==============================  ==================================================
layout                          ``build/cta_top/final.gds``
abstract                        ``build/cta_top/views/cta_top.lef``
timing models                   ``build/cta_top/views/cta_top_{slow,typ,fast}.lib``
netlist                         ``build/cta_top/final.v``
parasitics                      ``build/cta_top/views/cta_top.spef`` (nominal extraction)
constraints                     ``constraints/cta_top/{func_on,func_off,shift}.sdc``
power intent                    ``flow/upf/cta_top.upf``
partition layout and views      ``build/cta_meas/final.gds``, ``build/cta_meas/views/``
==============================  ==================================================

The block is not signed off until the README's status table says so. Until
then the views come from the best routed database, and the open items are
listed in ``signoff/pending``.

Supplies and taps
-----------------

The block has three supply nets: VDD_AON (always on), VDD_SW (switched on
the board) and VSS. Signals route on Metal1 to Metal5. The block's grid
uses Metal5 and TopMetal1, and its supply pins are its vertical TopMetal1
straps. TopMetal2 is left to the chip, which must land its fixed taps on
those straps:

* VDD_SW: four taps, near the centres of the partition's quadrants;
* VSS: six taps, one beside each VDD_SW tap and two in the always-on strip
  near a quarter and three quarters of the die's width;
* VDD_AON: six taps along the strip's centre line, near
  ``x = (2k + 1) / 12`` of the die's width.

Each tap is snapped to the nearest strap of its own net. The static drop
analysis of each level is fed at these taps only, and the limits are 1.0%
for the partition and 0.6% for the top at peak power. The coordinates below
are in um from the die's lower left corner, on TopMetal1, for the die of
2,996.64 x 1,969.38 um with the partition at 60.48, 230.58 um. The partition
alone has the same taps at its own origin.

=======  ========================================================================
net      taps (x, y)
=======  ========================================================================
VDD_SW   (763.56, 650.16), (2225.16, 650.16), (763.56, 1489.32), (2225.16, 1489.32)
VSS      (788.76, 650.16), (2199.96, 650.16), (788.76, 1489.32), (2199.96, 1489.32),
         (738.36, 124.74), (2250.36, 124.74)
VDD_AON  (259.56, 124.74), (763.56, 124.74), (1267.56, 124.74), (1771.56, 124.74),
         (2225.16, 124.74), (2729.16, 124.74)
=======  ========================================================================

Where TopMetal2 lines of the chip are wider than 5 um and run side by side
for more than 50 um, they must stand 5 um apart (the kit's rule TM2.bR).

Power switching
---------------

The board's load switch is commanded by ``pwr_req`` and confirms by
``pwr_ack``. ``pwr_ack`` must not rise before VDD_SW is within its
operating range, and must fall only once the supply is below the retention
level. A reset of hclk alone drops ``pwr_req`` at once and turns isolation
on within about 8 hclk cycles, so the switch must take longer than 1 us to
remove VDD_SW after ``pwr_req`` falls. Every output of the partition is
clamped in the always-on domain by an AND or OR cell on ``iso_n``, so the
switched supply may fall at any time once isolation is on.

Clocks and resets
-----------------

==========  =======  ======================================================
clock       period   note
==========  =======  ======================================================
clk_core    8 ns     from the front end's clock; west edge
hclk        10 ns    the fabric clock, asynchronous to clk_core; south edge
tck         40 ns    the test clock; north edge
==========  =======  ======================================================

The three clocks are asynchronous to each other, and every crossing inside
the block is synchronized. ``core_rst_n`` must be held for 16 clk_core
cycles, ``hresetn`` for 4 hclk cycles and ``trst_n`` for 2 tck cycles, with
their clocks running. ``hresetn`` is released synchronously to hclk, as
AHB-Lite requires.

Test
----

In scan test, drive ``test_mode`` to 1 for the whole test and ``scan_en`` to
1 while the chains shift. ``test_mode`` keeps the supply request high and
holds the internal resets and the isolation enable inactive, so the
switched domain must be powered for scan. The 20 chains shift on their own
clock ports at 25 MHz: chains 0 to 15 and 16 on clk_core, 17 and 18 on
hclk, 19 on tck.

Memory test runs from the TAP: shift MBIST_START into the instruction
register and pass through Run-Test/Idle, then read MBIST_STAT until its done
bit is set. The test powers the switched domain up if it is off.
