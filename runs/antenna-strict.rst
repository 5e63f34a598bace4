Strict antenna check of both levels
===================================

Runs: ``make antenna-strict antenna-strict-bad antenna-kit-top`` at commit
``806f57d``, ``make antenna-strict-bad antenna-kit-bad
antenna-strict-top-nodiodes`` at ``f7b352f`` and ``make
antenna-strict-top-margin`` at ``7ac67d2``, whose marker database was read
again with ``--reread`` at ``0ce625d``. Every run read copies of the final
GDS and DEF of both levels that the sign-off runs ``cta_meas`` and
``cta_top`` judged (the same SHA-256: ``565ac5b9`` for the partition's GDS,
``e472c9cf`` for the top's). Each ran one KLayout thread, four side by
side. The outputs are in ``build/antenna/TARGET/``.

Result
------

Neither level has a gate at or over the kit's limits, 200 for the
cumulative metal ratio and 20 for the cumulative via ratio, also on the
nets that cross the partition's edge. The check fails on its bad input.
From ``build/antenna/TARGET.txt``::

    antenna-strict-top
    antenna: markers: 0 on 0 gates of 0 nets
    antenna: PASS no net at or over the bar (200)
    antenna-strict-meas
    antenna: markers: 0 on 0 gates of 0 nets
    antenna: PASS no net at or over the bar (200)
    antenna-strict-bad
    antenna: markers: 12 on 2 gates of 1 nets
    antenna: the gate under the bad wire is reported, metal ratio 497
    antenna: FAIL 1 nets at or over the bar (200), worst inside no instance (cta_meas) at 497
    antenna-strict-bad: PASS the check failed on its bad input, as it must
    antenna-kit-bad
    antenna: markers: 0 on 0 gates of 0 nets
    antenna: the gate under the bad wire is not reported

The bad input is a copy of the partition's GDS with two ``sg13g2_inv_1``
placed 20 um above the die. The first one's input carries 400 um of
0.3 um Metal2, which reaches the second one's output only through Metal3.
The strict deck marks that gate at a ratio of 497 from Metal2 on. The kit's
deck passes the same copy, because the driver's drain joins the net in the
end and the gate is then judged against 20,000 (rule Ant.e). An earlier bad
input with no driver at all failed in the same way (``806f57d``, 497).

===============================  ==========  ======  =======  ===========  =====  =========
target                           layout      deck    markers  nets at 200  worst  deck time
===============================  ==========  ======  =======  ===========  =====  =========
``antenna-kit-top``              top         kit     0        0            n/a    2,400 s
``antenna-strict-top``           top         strict  0        0            n/a    2,100 s
``antenna-strict-meas``          partition   strict  0        0            n/a    1,765 s
``antenna-strict-top-margin``    top         strict  1,746    0            199.7  2,140 s
``antenna-strict-top-nodiodes``  top, no     strict  0        0            n/a    2,155 s
                                 partition
                                 diodes
``antenna-kit-bad``              bad copy    kit     0        0            n/a    2,160 s
``antenna-strict-bad``           bad copy    strict  12       1            496.9  1,945 s
===============================  ==========  ======  =======  ===========  =====  =========

The margin run marks every ratio from 150, and its worst is the highest
ratio of the top. The other runs mark from 200.

The margin
----------

Marked from 75% of the limits, the top and its partition have 404 gates on
183 nets between 150 and 200, 42 nets of the top and 141 of the partition.
The worst is 199.7, on the top's port ``trst_n`` at ``load_slew2345/A``,
and the top's abstract gives that port an ``ANTENNAMAXAREACAR`` of 199.65
at Metal5, so the deck and the router's antenna model agree. 20 nets of
the top and 44 of the partition lie at 180 or more. Three nets inside the
kit's SRAMs reach 157 to 185.5.

Three nets that cross the partition's edge appear, each on the partition's
side, behind an input pin:

==============  ===========  ==============  ============================  ================================
partition pin   metal ratio  over 150 from   top's net and its diode       gate in the partition, diode
==============  ===========  ==============  ============================  ================================
time_pps[26]    185.6        Metal4          net1358, partition_diode_302  input9446/A, ANTENNA_119
fe_q[1]         155.1        Metal4          net744, partition_diode_117   input9357/A
scan_in[12]     152.4        Metal4          net816, partition_diode_205   load_slew24253/A, ANTENNA_112
==============  ===========  ==============  ============================  ================================

No gate of the top that a partition output drives is marked from 150.

Cause and fix
-------------

The top's nets into the partition are not exposed in this layout, and the
diodes that ``flow/cta_top/diodes.tcl`` places are not what protects them.
With all 332 of them removed from a copy of the top's GDS, the strict deck
still marks nothing at 200. The partition's abstract carries the antenna
values of its pins, for example on ``fe_i[0]`` a gate area of 0.1092 um2,
11.44 um2 of Metal3 on the partition's side and a cumulative ratio of 100.9
at Metal4. The router's antenna check and repair at the top read these
from the LEF, so they see the gates behind the pins.

No change of ``diodes.tcl`` is needed. Its first comment, that the abstract
has no antenna areas, no longer holds for the partition's views. The
diodes cost 332 cells beside the partition's pins and keep a margin if a
later abstract loses these values, so they stay.

The bar
-------

The check fails at the kit's limits, without the allowance up to 220 that
the sign-off command's help mentions for this deck. The edited deck
evaluates the ratio that rule Ant.b defines, and the drawn gate areas equal
the cells' LEF (checked on the inputs of ``sg13g2_inv_1``, ``nand2_1`` and
``dfrbpq_1``), so there is no known error of the deck that a margin must
absorb. The margin run shows that no net lies between 200 and 220, so the
choice changes nothing on these layouts.

Not checked
-----------

* The runs take 30 to 40 minutes each, so CI does not run them. ``make
  signoff`` runs ``antenna-strict`` and ``antenna-strict-bad``.
* Layouts built after the sign-off runs ``cta_meas`` and ``cta_top`` have
  not been checked.
* The block's input ports reach 199.7 inside the block. A chip's wire on the
  pin's layer or below adds to it unless the chip's driver or a diode joins
  first. The top's abstract carries each port's ratio for the chip's own
  antenna check.
* The first reading of the margin run placed the partition's markers in the
  partition's own coordinates, and named 170 gates from the nearest pin.
  The KLayout run was not repeated, only its marker database read again
  with the fix.
* The deck's rules Ant.a, Ant.c, Ant.g, Ant.h and Ant.i are the kit's as
  they are, and marked nothing.
