Antenna margin of the input ports
=================================

Runs, each on copies of the layouts, one KLayout thread, up to three side
by side:

* release 1.0 (top GDS SHA-256 ``909455f1``): ``make
  antenna-strict-top-ports antenna-strict-top-inputs`` with
  ``ANTENNA_PORT_PINS="fe_i[2] clk_core haddr[11] tck trst_n gnss_pps"``,
* first layout with the port diodes (top ``6353f01e``, partition
  ``26040f28``): ``make antenna-strict-top-ports antenna-strict-top-inputs
  antenna-strict-top``, the ports run with the six pins and with
  ``ANTENNA_PORT_PINS=all``,
* layout with the south pins moved (top ``0d843066``, partition
  ``26040f28``): ``make antenna-strict-top-ports antenna-strict-top-inputs``
  with every input pin,
* the layout of release 1.1 (top ``ca327590``), after the routed repair took
  the kit's via resistances: the same two runs with every input pin.

Result
------

On the layout of release 1.1, 2 mm of the pin's own metal on every input
pin changes the ratio of no port, and the worst input port as laid out is
``haddr[3]`` at 137.3::

    antenna-strict-top-ports
    antenna: pins with a planted wire: worst haddr[3] at 137.3 (via 0.60), under the bar (200)
    antenna: PASS no net at or over the bar (200)
    antenna-strict-top-inputs
    antenna: tagged ports without a diode on the top's net: 0 of 117
    antenna: input ports as laid out: worst haddr[3] at 137.3 (via 0.60), under the bar (200)
    antenna: PASS no net at or over the bar (200)

Release 1.0 fails the same check on two of six pins::

    antenna:   fe_i[2]        Metal3    2000    2259.5   0.40   2254.2    2  -
    antenna:   trst_n         Metal4    2000     565.9   0.15    557.3    6  -
    antenna: FAIL 2 nets at or over the bar (200), worst fe_i[2] (cta_top) at 2259

=============  ======  ==============  =============  ==============  ==============
pin            metal   1.0, as laid    1.0, with      1.1, as laid    1.1, with
                       out             wire           out             wire
=============  ======  ==============  =============  ==============  ==============
``fe_i[2]``    Metal3  45.9            2259.5         6.3             6.3
``trst_n``     Metal4  14.5            565.9          0.7             0.7
``haddr[11]``  Metal4  195.4           195.4          1.4             1.4
``clk_core``   Metal3  38.6            38.6           3.2             3.2
``tck``        Metal4  5.7             5.7            1.1             1.1
``gnss_pps``   Metal4  4.2             4.2            3.4             3.4
worst port             195.7                          137.3           137.3
                       ``haddr[15]``                  ``haddr[3]``    ``haddr[3]``
=============  ======  ==============  =============  ==============  ==============

Cause and fix
-------------

In release 1.0 the pins of ``fe_i[2]`` and ``trst_n`` reach their gates on
their own metal or lower with no diffusion on the net, so the chip's wire
counts in full. ``clk_core``, ``haddr[11]`` and ``tck`` reach their gates
only through a higher metal, and ``gnss_pps`` has a diode that the router
added, so the wire adds nothing there.

On the first layout with the port diodes, the same wire on every input pin
changed one port only, ``haddr[11]``, from 37.3 to 2250.9. Its diode
``port_diode_34`` stood 178 um from the pin, like those of ``haddr[15:0]``
and ``hclk`` (167 to 180 um, the others about 20 um), and was joined to the
net only through Metal5, while the pin reached ``input757/A`` on Metal4 and
Metal3. With the south pins moved 40 um east of the west results SRAM,
every port diode lies within 25 um of its pin, and no port's ratio changes.

Not checked
-----------

* A chip's wire on a metal above the pin's own (Metal4 on a Metal3 pin).
* ``htrans[0]`` drives no gate, so no ratio is reported for it.
