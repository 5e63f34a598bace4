Unknown scan outputs in functional operation
============================================

Run: ``make gate-power`` (off, on, off, on, off on the final netlists)
before and after commits ``d1d0bac`` and ``924d09f``, with the flow rebuilt by
``make final``.

The four-state power run on the final netlists of both levels held every
clamp at its value and brought tracking back after each power-up, but 11 of
the top's 20 scan outputs (bits 0 to 2, 5, 7, 13 to 16 and 18) were unknown
for part or all of the run. Each chain ends on a flop without a reset (SRAM
read registers, bridge registers, the results buffer), and the stitch tied
the port straight to it. The requirement of no unknown on a block output
after reset covers these ports too, so the check now fails on them.

Each chain now reaches its port through an AND with the level's test mode
(``scan_mode`` in the partition, ``test_mode`` at the top) and a kept
buffer. In functional operation the ports are held low.

=====================================  ===============  ===============
gate-level power run                   before           after
=====================================  ===============  ===============
scan outputs unknown after reset       11 of 20         0 of 20
clamps holding while off               146 of 146       146 of 146
records known after each power-up      yes              yes
=====================================  ===============  ===============

Two faults came with the first version of the gate. Its cell had the
same name as its net, which the sign-off's netlist reader refused, and at
the top the stock port buffering passed the gated ports by, because the
flow holds ``test_mode`` at 0 there, so sign-off found three ports with
no buffer. The gate and buffer now have names of their own, and the
buffer is kept from buffer removal. Scan shift through all 20 chains
still passes on both final netlists.
