Hand-off read-back
==================

Runs: ``make handoff``, ``make handoff-upf-bad`` and ``make
handoff-readback`` at commit ``f7b352f``, on the final layouts of both
levels (``build/cta_meas/final.*`` of 16:57 and ``build/cta_top/final.*``
of 18:11 on 24 December 2026) and the full sign-off runs
``build/signoff/cta_meas`` (PASS) and ``build/signoff/cta_top`` (OPEN),
whose inputs are those layouts. The three targets took 7.5 minutes
together on four threads, on a loaded machine.

Package
-------

Every check of the package passed::

    handoff: cta_top: all 33141 components of the DEF are in the GDS, 54 masters
    handoff: cta_meas: all 235349 components of the DEF are in the GDS, 60 masters
    handoff: cta_meas in the top equals its own GDS: 293 cells, 867545 shapes
    upf: 146 clamps match their strategies, each forced while u_iso/iso_n is 0
    handoff: constraints func_on slow_1p08V_125C: 326 port slacks agree within 0.5 ps
    handoff: PASS package build/handoff built at commit f7b352fc257a

The constraint files of all three modes at all three corners give every
port the slack of their source constraints within 0.5 ps. The UPF check
failed on both bad copies, on the 14 OR clamps of ``bist_fail`` with their
value set to 0 and on ``scan_out`` left out of every strategy.

Three faults were found while the package was made, and fixed in its
scripts:

* The top's abstract had TopMetal1 supply pins only where the top's DEF
  has them, so the four VSS taps over the partition lay on no pin. The
  partition's VSS straps are repeated in the top as plain wires, and the
  stock abstract covered TopMetal1 with one obstruction. The package's
  abstract now gives every TopMetal1 shape of each supply net as part of
  its pin (114 VSS wires added) and blocks TopMetal1 only around them.
* The place-and-route tool's reading of the constraints took a results
  SRAM's clock pin as the reference of the clk_core budgets, where
  OpenROAD, as sign-off reads them, takes a register. The hand-off
  sessions therefore run in OpenROAD on sign-off's own database.
* The timing models hold no derate, although the constraints that they are
  written from derate by 5%. A model written without the derates was
  identical, so the models' header now says so.

=======================================  ==============  ==============
item                                     before          after
=======================================  ==============  ==============
VSS pin shapes in the abstract           118             232
taps on a pin of their own net           12 of 16        16 of 16
TopMetal1 obstruction                    whole block     130 rectangles
                                                         1.64 um clear
                                                         of the pins
reference register of clk_core budgets   SRAM clock pin  register, as
                                                         sign-off
=======================================  ==============  ==============

The top's GDS holds 265 cells of the kit's SRAMs with each shape twice,
because the GDS merge read them from the partition's GDS and from the
kit's. Their geometry is the same, which the package checks, so it was
left as sign-off's DRC and LVS passed it.

Read-back
---------

The abstract was read with the kit's technology and cell LEF into a fresh
OpenROAD session and placed in a wrapper with the block's port names. All
178 pins have exactly the layout's shapes, and the session reads 174
TopMetal1 shapes of the two VDD pins, 232 of VSS, 175 signal pins on
Metal3 and Metal4 and no TopMetal2.

The wrapper was then timed with each corner's model and the package's
``func_on`` constraints, and compared port by port with the flat netlist of
the package (both levels stitched, each with its own parasitics) and with
the top timed against the partition's view, as sign-off times it, all with
the same constraints. Worst port slack in ns:

==============  =====  ======  =======  ========
group           side   flat    wrapper  sign-off
                                        view
==============  =====  ======  =======  ========
west, samples   setup  +0.541  +0.494   +0.501
south, AHB      setup  +2.638  +2.604   +2.638
TAP             setup  +6.996  +6.948   +6.996
scan            setup  +3.453  +1.919   +1.980
asynchronous    setup  +2.206  +3.439   +2.206
west, samples   hold   +0.120  +0.195   +0.126
south, AHB      hold   +0.093  +0.119   +0.093
TAP             hold   +0.697  +0.765   +0.697
scan            hold   +0.075  +0.287   +0.228
==============  =====  ======  =======  ========

Setup is at the slow corner and hold at the fast one. Every figure is
positive in every view. The sign-off view equals the flat timing to the
picosecond on every port whose paths stay in the top.

What did not agree
------------------

Difference of each view from flat timing, by port, in ns (a positive
difference means the view reads more slack than the layout has):

======================================  ===================  ===================
ports                                   wrapper              sign-off view
======================================  ===================  ===================
outputs, hold, fast                     +0.047 to +0.574     0
outputs, hold, slow                     +0.073 to +1.463     0
asynchronous inputs, setup, slow        +0.529 to +2.550     0
south and TAP inputs, hold, fast        +0.025 to +0.077     0
west inputs, hold, fast                 +0.075 to +0.135     +0.007 to +0.121
west inputs, setup, slow                -0.183 to -0.039     -0.177 to -0.028
scan_in[15:0], hold, fast               +0.045 to +0.389     0 to +0.368
scan_in[15:0], setup, slow              -1.039 to +0.276     -1.067 to 0
scan_out[15:0]                          timed                timed
======================================  ===================  ===================

* Outputs: each clock-to-output arc of a model carries one delay, the late
  one, so hold at the outputs reads up to 0.574 ns optimistic at the fast
  corner (``hrdata``) and 1.463 ns at the slow one. This is the largest
  fault of the models and is not mended: the model writer has no setting
  for an early arc. The models' header and the integration notes tell the
  chip team to time output hold with the netlists and parasitics.
* Asynchronous inputs (``core_rst_n``, ``trst_n``, ``gnss_pps``,
  ``pwr_ack``): the model turns the 8 ns bound from the pin into a setup arc
  to the clock, which drops the path from the pin to its first register,
  up to 2.55 ns at the slow corner. Stated in the same places.
* Inputs into the partition: the partition's own view, which both the
  models and sign-off's top timing rest on, reads up to 0.121 ns more hold
  at ``fe_`` inputs and 0.368 ns more at ``scan_in[15:0]`` than the flat
  netlist at the fast corner, and is pessimistic for setup. The models mark
  these 62 pins as estimates. The flat figures stay positive.
* ``scan_out[15:0]``: in ``func_on`` the flat netlist holds them at 0,
  because every scan output is gated with ``test_mode``, so they have no
  path. The views cannot see the gate inside the partition and time them.
* The models' remaining differences at the top's own inputs, up to 0.08 ns
  of hold, come from the model's single check value for each pin.

What was not checked: the read-back does not route your TopMetal2 grid onto
the abstract's supply pins, it times only ``func_on`` with the models,
which hold no other mode, and the models carry no power or noise data.
``make handoff`` took the full sign-off runs, so no parasitics run of its
own was needed, and that branch ran once, on the top alone, during the
development of the package (``--only parasitics``, 25 s, PASS).

On the release layout
---------------------

The release run of commit ``ae0f730`` (runs/release-1.0.rst) built the
package and read it back on the 62% outline. The worst port slack of each
group, flat, in the wrapper and by sign-off, in ns:

=========================  =======  =======  ========
group                      flat     wrapper  sign-off
=========================  =======  =======  ========
west setup, slow           +0.358   +0.399   +0.414
AHB setup, slow            +2.244   +2.395   +2.244
scan setup, slow           +3.135   +1.617   +1.685
west hold, fast            +0.143   +0.216   +0.145
AHB hold, fast             +0.063   +0.087   +0.063
scan hold, fast            +0.225   +0.289   +0.245
=========================  =======  =======  ========

The wrapper reads hold up to 73 ps better than flat timing, from the
models' late clock-to-output arcs and single check values named above,
and scan setup 1.5 ns worse, from the views' timing of the gated scan
outputs. Every figure is positive.
