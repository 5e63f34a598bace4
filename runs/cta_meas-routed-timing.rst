Partition routed timing against sign-off
========================================

Runs: ``make final-cta_meas`` before and after commit ``2d81463``, judged
by ``signoff run signoff/cta_meas.toml`` (full run in
``build/signoff/meas-full``, then ``--only slack,rtl`` and
``--only slack,electrical``).

The first routed partition passed routing, DRC, LVS, equivalence,
parasitics and every timing item but one. Setup at the slow corner missed
by 0.38 ns on the enable of one replica SRAM, although the flow's routed
repair had reported +0.41 ns::

    fail setup/func_on/slow_1p08V_125C: -0.38053 ns (at least 0),
      u_mbist.active_q$_DFFE_PP0P_/Q to u_replica.u_rep6.u_sram/A_MEN

The path was 7 gates with slews up to 2.1 ns on nets of 140 to 160 fF that
repair had left at the smallest sizes. The flow extracted the wires once
and timed both corners with that capacitance, while sign-off scales it by
1.12 at the slow corner and by 0.88 at the fast one. The routed repair now
writes a copy of the extraction for each corner with its scale and reads it
with ``read_spef -corner``. The flow's slow setup then read -0.32 ns before
repair and +0.05 ns after it, against -0.021 ns at sign-off. The repair
keeps 0.1 ns of setup in hand since (``SETUP_SLACK_MARGIN``), and mends
slew and load limits before and after the timing repair, because a
delay cell of the hold repair had left two pins over their slew limit.

The same full run failed sign-off's register comparison on the 48
first and last registers of the lanes, while the equivalence check proved
the netlist. The group markers that feed them were unpacked one-bit arrays.
Declared as packed vectors, with the netlist unchanged, the comparison
passes.

===============================  ============  ============  ============
sign-off, cta_meas, func_on      first route   scaled wires  with margin
===============================  ============  ============  ============
setup, slow                      -0.381 ns     -0.021 ns     +0.086 ns
hold, fast                       +0.094 ns     +0.023 ns     +0.036 ns
endpoints missing setup          2             1             0
slew and load limits broken      0             4             0
flow's routed setup, slow        +0.41 ns      +0.05 ns      +0.10 ns
===============================  ============  ============  ============

The fast corner's hold is the thinnest figure. It is positive at sign-off
but under the flow's 0.1 ns margin on SRAM data pins, where the hold repair
stops short of the margin without a failure.
