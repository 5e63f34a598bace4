Top channels, clamps and the results SRAMs' pins
================================================

Runs: ``make final-cta_top`` on the partition's views, judged by
``signoff run signoff/cta_top.toml --only slack`` and
``--only slack,electrical`` (``build/signoff/top-s1`` to ``top-s3``).

The first routed top missed setup in ``func_on`` by 2.17 ns on eight
scan outputs and by 0.14 ns on six front-end inputs::

    fail output_setup/func_on/slow_1p08V_125C: -2.1691 ns (at least 0),
      u_meas/scan_out[7] to scan_out[7]; 8 of 58 endpoints miss
    fail setup/func_on/slow_1p08V_125C: -0.13961 ns (at least 0),
      fe_i[11] to u_meas/fe_i[11]; 6 of 2482 endpoints miss

The partition's scan output drove 428 fF, and its clamp (an ``and2_1``)
drove 628 fF to the port. Both clamps stood 1.7 mm away in the strip. The
channels were 40 um wide, 20 um of which is the ring's, and the rows stop
20 um short of every macro, so the channels had no rows. The clamps,
placed beside their pins, were legalized to the nearest rows in the strip,
and the input buffers of the west ports went there too. The clamps also
carried dont-touch, so repair could neither size them nor buffer the
ports behind them (RSZ-0084).

The channels are now 60 um, which leaves five rows beside the partition's
pins, and the clamps are kept in place but left to repair. The die grew
from 2,956.8 x 1,950.5 um to 2,996.6 x 1,969.4 um (2.4%).

The next run passed slack but broke the results SRAMs' limits: an output
(``A_DOUT[15]``) drove 95.9 fF against its 64 fF, and two data inputs had
slews of 0.81 ns against 0.595 ns. The 40 um pin halo above the SRAMs was
a hard blockage, and the rows left between it and the partition's halo
were full, so their buffers stood 300 um away, beside the macros. The
first 20 um of the halo stays hard and the rest is a soft blockage, which
keeps global placement out but lets repair buffers in.

=========================  ===========  ===========  ===========  ===========
sign-off, cta_top          first        clamps free  60 um        pin band,
                           (top-s1)     (top-s2)     (top-s3)     buf_8 (top-b)
=========================  ===========  ===========  ===========  ===========
setup, slow, func_on       -2.169 ns    +0.193 ns    +0.092 ns    +0.333 ns
hold, fast                 +0.080 ns    +0.114 ns    +0.089 ns    +0.119 ns
slew and load pins over    not run      2            7            0
=========================  ===========  ===========  ===========  ===========

In top-s2 the clamps were free but the partition still stood at the old
40 um channel, because the macro script kept its own copy of the width.
Both scripts now read it from the level's configuration.

With the pin band, sign-off's clock check failed on eight clock pins of
the results SRAMs' read registers (185 ps of slew at the typical corner
against 150 ps), behind the buf_2 that clocks them later than their SRAM.
A buf_8 there passes the clock, slack and electrical checks (top-b).

The top's timing uses the partition's Liberty views. Flat timing across
both netlists is a separate check (``scripts/sta``).
