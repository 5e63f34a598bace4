Design review
=============

The plan was reviewed against the requirements before design work, and a
second review of the plan followed. Each row gives the failing case, its
severity, the fix in the design and the test or run that covers it. Runs of
the testbench are named by their plusargs, as the testbench's guide lists them.

First review
------------

====  ========  ==============================================  =============================================  ==========================================
id    severity  failing case                                    fix                                            covered by
====  ========  ==============================================  =============================================  ==========================================
R1    high      At 24 lanes the second pass starts with the     The delay line is preloaded with LANES - 1     ``test=workload`` checks the record and
                wrong samples in the delay line, or the         samples before every pass, and peak, filter    peak of every update and prints ``FIGURE
                update takes 599 cycles against 576.            and context swap run beside the next search.   update_cycles``; ``test=peaks`` checks all
                                                                                                               48 lags of a planted case
R2    high      Isolation from an hclk register mid-write       Stop request synchronized into clk_core, idle  ``test=power`` powers down at nine offsets
                splits a record between clamped and live bits   reported back, then isolation from a clk_core  round a record write and in mid-bridge
                and is an unsynchronized crossing.              register in cta_iso; the bridge answers ERROR  transfer and checks all 256 records;
                                                                                                               sign-off crossings at both levels
                                                                from the stop request on.
R3    high      The first context read after power-up returns   A context-valid bit per cell, cleared by the   ``test=power`` (tracking resumes); the
                unknown data that reaches the record and        partition's reset and by MBIST; an invalid     four-state off, on, off simulation on the
                hrdata.                                         cell is acquired without a context read.       final netlist
R4    medium    iso_n and meas_rst_n registers on a chain       test_mode holds every internal reset, the      scan shift simulation through every chain
                clamp or reset the partition during shift.      isolation enable and pwr_req inactive through  on the final netlists
                                                                always-on gates after their registers.
R5    medium    A resynchronized hresetn loses the first        hresetn is used as it comes; trst_n resets     ``test=resets`` (AHB write in the first
                transfer, a resynchronized trst_n the first     the TAP asynchronously.                        cycle after hresetn, TAP reset then IDCODE)
                TMS bits.
R6    medium    MBIST started during traffic changes BIST_EN    MBIST starts after the stop and idle           ``test=mbist`` (MBIST during traffic); MBIST
                next to a live access.                          handshake, with results and replica accesses   from the TAP on the final netlist
                                                                answered ERROR and enables held low around
                                                                each BIST_EN change.
R7    medium    Port B of the results macros tested from        Port B is tested from an hclk engine after     ``test=mbist`` (no fault); MBIST on the
                clk_core is an untimed crossing.                port A.                                        final netlist with a faulty memory that
                                                                                                               must fail
R8    medium    Samples registered at c+1 and the strobe at     The partition registers fe_valid beside the    ``test=window`` (strobe spacings 4 and 5,
                c+3 put the wrong samples in every window.      samples; time_count is delay-matched.          data valid only in the strobe cycle)
R9    medium    An extra delay-line register per segment        One delay-line register per lane, lanes in     ``test=peaks`` (a peak planted at every
                shifts lags; six lags are never computed.       lag order, equal broadcast latency.            lag, segment and pass boundaries included)
R10   medium    A record mixed from two updates when the low    A low-word read reads both macros and holds    ``test=results`` (polling during updates)
                and high words are read across an update.       the high word; port B is kept off the record
                                                                being written.
R11   low       A flat top divides by zero.                     Zero denominator or edge lag gives fraction    model unit tests; ``test=peaks`` (flat top
                                                                0 and a flag; the fraction is limited to       and edge lags)
                                                                32/64.
R12   medium    23 lanes cost as much time as 16.               LANES is 24, 16 or 12 only.                    the synthesis record in runs/ that sets
                                                                                                               LANES
R13   low       Two taps of different nets on one strap.        Every tap is snapped to a strap of its own     IR analysis at each level with the taps as
                                                                net.                                           its only sources
R14   medium    SRAM data and mask hold needs about 2,000       Added to the cell budget; hold is repaired     sign-off hold slack at slow and fast on both
                delay cells.                                    with margin at both corners.                   levels
====  ========  ==============================================  =============================================  ==========================================

Second review
-------------

====  ========  ==============================================  =============================================  ==========================================
case  severity  failing case                                    fix                                            covered by
====  ========  ==============================================  =============================================  ==========================================
S1    high      Scan shift toggles pwr_req and can switch the   pwr_req is forced to 1 while test_mode is 1,   ``test=power`` (pwr_req under test_mode);
                partition's supply off during the test.         by an always-on gate after its register.       scan shift simulation
S2    high      A new capture overwrites samples that a         An armed capture waits while a search runs or  ``test=window`` (capture armed with
                running search still reads.                     a command of the current window is queued;     searches pending: late start flag, records
                                                                commands carry a window generation.            still correct)
S3    medium    core_rst_n alone restarts sample time and       The partition is also reset by the core        ``test=resets`` (core reset alone, then the
                leaves old contexts valid.                      reset; the bridge answers ERROR meanwhile.     tracked cell is acquired again)
S4    medium    MBIST with the domain off reads clamped done    cta_power arbitrates: MBIST powers the domain  ``test=mbist`` (MBIST with the domain off,
                and fail bits; power-down during MBIST cuts     up first, a power-down waits for MBIST to      power-down request during MBIST)
                the supply mid-test.                            end; fail bits clamp to 1.
S5    medium    After hresetn alone a power-up takes the old    The sequencer starts in ISOLATE after          ``test=power`` (hresetn while on, with a
                pwr_ack while the supply is falling.            hresetn and raises pwr_req only after          slow pwr_ack)
                                                                isolation is on and pwr_ack is 0.
S6    medium    An interrupt between the two reads of a         The held high word carries its record number;  ``test=results`` (interleaved low reads)
                record returns another record's high word.      a high-word read of another record is ERROR.
====  ========  ==============================================  =============================================  ==========================================
