Cell count by unit and the lane count
=====================================

Run: ``make -f flow/flow.mk LEVEL=cta_meas unit-cells`` at commit
``4b3e916``, table in ``build/cells/cells.tsv``.

Each unit was synthesized alone with the slow library, an 8 ns clock and
the level's settings, so the counts include each unit's own buffers and do
not add up exactly to the level's. The partition was then synthesized whole
at 24, 16 and 12 lanes. The plan allows only these three values, because
the update slot of 2 x (LANES + 256) + 16 cycles needs LANES to divide the
48 lags into two passes, and 23 lanes would cost as much time as 16.

==============  ========  =========  ==========================================
unit            cells     registers  contents
==============  ========  =========  ==========================================
meas_search     66,403    6,340      24 lanes, delay line, replica broadcast
meas_tracker    8,372     1,044      Kalman update, multiplier, divider
meas_peak       3,827     517        peak select and interpolation
meas_regs       3,147     670        partition registers, bridge port
meas_sched      1,499     277        cell queue and schedule
meas_capture    1,075     315        front-end capture, gain hold
meas_replica    903       315        replica SRAM ports, reload
meas_mbist      875       56         March engine for the 14 SRAMs
meas_window     532       260        window SRAM ports
cta_timebase    1,116     336        sample and GNSS time
cta_results     775       332        results SRAM ports, record read
cta_mbist       585       123        port A and port B March engines
cta_ahb         309       51         AHB-Lite slave
cta_regs        220       37         top registers
cta_tap         219       50         TAP controller
cta_bridge      205       50         partition bridge
cta_iso         186       9          clamps and isolation enable
cta_power       85        20         power sequencer
==============  ========  =========  ==========================================

=============  ==============  ==========  ============================
lanes          cta_meas cells  registers   with the top (3,622 cells)
=============  ==============  ==========  ============================
24             87,766          9,919       91,388
16             66,072          7,899       69,694
12             55,274          6,889       58,896
=============  ==============  ==========  ============================

The lane array is three quarters of the partition, and one lane costs about
2,700 cells. At 24 lanes the block is 13% under the 105,000 cells of the
plan, the nearest of the three settings, so LANES stays at 24. After scan,
the clock trees and repair the routed partition holds about 100,000
instances and the top about 7,500 besides its macros.
