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

Floorplan review
----------------

The 62% outline changed the floorplan of the plan, so it was reviewed in
the same way once both levels had routed. The figures come from the
layouts and sign-off runs ``cta_meas-62`` and ``cta_top-62`` and from the
flat timing on them. F1 and F3 are fixed in the layout that sign-off
passes as ``cta_top-62b``, and F2 in the layouts of release 1.1
(``cta_meas-111`` and ``cta_top-111``).

====  ========  ==============================================  =============================================  ==========================================
case  severity  failing case                                    fix                                            covered by
====  ========  ==============================================  =============================================  ==========================================
F1    medium    Neither side channel has a row beside the       Fixed. The partition's 5 um row halo is set    Run cta_top-62b: the row step removes no
                partition. The row step took the macro step's   in the row step, after macro placement, since  row piece, and every first cell of a west
                soft blockages round the partition for halos    the macro placer turns an instance's halo      port stands within 70 um of its pin
                and removed all 832 channel pieces. The         into soft blockages. Each side channel keeps   (clk_core root), the ``fe_`` buffers
                ``fe_`` port buffers stand in the strip's       its rows, and the top was rebuilt.             closer. The floorplan check still counts
                south-west corner, 104 to 292 um from their                                                    no rows in the channels.
                pins, the clk_core root 324 um and the
                fe_gain_hold clamp 52 um, so each west path
                runs down the channel and back up. fe_valid,
                with its buffer 286 um away, is the top's
                worst setup path at +0.188 ns (slow). The
                record of the top's channels fixed this once
                with 60 um channels, and it has come back by
                another route.

F2    low       fe_i[0] is registered 970 um from its pin, in   Fixed. The column's blockage starts at the     Run cta_meas-111: the floorplan check puts
                the band of the upper window pair, with eight   top of the capture area, and the ``fe_`` pin   every ``fe_`` register within 100 um of its
                more sample bits 878 to 961 um away, and the    registers and the fe_gain_hold register are    pin (34.0 um at most, fe_gain_hold) and
                fe_gain_hold register stands 1,021 um from its  held beside their pins through global          fails on the 1.0 layout (fe_i[0] at 970
                pin. Only 6 of the 29 ``fe_`` inputs are        placement, as the top places its clamps. The   um). The west ports keep +0.256 ns of setup
                registered within 50 um. The west routing       partition was rebuilt.                         at slow and +0.161 ns of hold at fast in
                column is blocked from 90 um above the core,                                                   flat timing (1.0: +0.358 and +0.143 ns),
                inside the 147 um capture area, which closes                                                   and sign-off reads +0.311 and +0.149 ns
                the first 40 um beside the pins of fe_q[11:3],                                                 (1.0: +0.414 and +0.145 ns), in the
                fe_valid and clk_core. Sign-off timing still                                                   release run of 1.1. Setup fell because the
                closes: fe_i[5], 934 um from its pin, has                                                      registers, now near the clock pin, are
                +0.200 ns at slow in flat timing.                                                              clocked within 6 ps of each other at 1.93
                                                                                                               ns, where the far ones of 1.0 took up to
                                                                                                               90 ps more.

F3    low       The levels feed the two west VSS taps at        Fixed. The tap script compares distances in    Run cta_top-62b and the partition's run
                different straps. The partition's drop          nanometres and takes the western strap of two  cta_meas-62 take the same VSS taps
                analysis takes x = 674.52 um in the top's       equally near, so both levels take 674.52 um.   (674.52 um in the top's frame). No check
                coordinates, while the top and the integration  The top's configuration and the integration    compares the two levels' taps.
                notes (Supplies and taps) take 724.92 um. Both  notes follow.
                straps lie 25.2 um from the VDD_SW strap at
                699.72 um, and the tap script settles the tie
                by floating-point rounding, which differs
                between the two coordinate frames. The
                partition's VSS drop (0.35%) was measured at
                taps that the chip does not have.
====  ========  ==============================================  =============================================  ==========================================

Review of release 1.2's change
------------------------------

Release 1.2 adds CTRL.PPS_FALLING as a metal-only change of the top, so
the specification change and the plan of the ECO (spares, chain order,
clock leaves and resets) were reviewed in the same way, from those two
alone, before the change was signed off. The figures come from the sign-off
runs of ``cta_top_pps_edge`` and from ``sta-eco-paths`` on them. E1 is a
real defect of the plan, found by the first sign-off run as well, and the
text findings are answered in the specifications.

====  ========  ==============================================  =============================================  ==========================================
case  severity  failing case                                    fix                                            covered by
====  ========  ==============================================  =============================================  ==========================================
E1    high      The synchronizer's flip-flops hang on the       Kept, since every register leaf within 175 um  Sign-off slack, electrical and clocks of
                clk_core leaf of the snapshot clock gate, the   holds 8 loads, the fanout limit. The first     cta_top_pps_edge; sta-eco-paths times
                only leaf near the time base with a free load.  sign-off of the change found the short scan    every path through the used spares in
                The tree drives that leaf early by about the    link from stage 1 into the pulse synchronizer  every mode at both corners (worst new hold
                gate's delay, so the new flops launch early     at -0.069 ns of hold (fast) and -0.006 ns      +0.111 ns at fast). The snapshot registers
                against the time base's registers, and the      (slow), launched 0.35 ns early. Three spare    behind the gate are in the same runs.
                added load and wire move the gate's own clock.  buffers on that link, each from another
                                                                cluster, now give it +0.177 ns at fast.

E2    medium    The scan order puts stage 2 ahead of stage 1,   Kept. Each new flip-flop is a scan cell        Sign-off crossings of cta_top_pps_edge
                so a scan mux and about 250 um of wire stand    behind its own spare mux, as every flop of     pass the synchronizer with ``scan_en``
                between the two synchronizer stages, which      the design is a scan cell, and with stage 1    held at 0; the gate-level scan check of
                takes resolution time, and the crossing check   first the second mux would take the same net   the ECO shifts through both stages; sta-
                sees logic between them.                        on both inputs. The path from stage 1 to       eco-paths gives the stage 1 to stage 2
                                                                stage 2 keeps 6.77 ns of setup slack at the    path.
                                                                slow corner for the first stage to resolve.

E3    medium    If the write mux stood behind the scan mux, a   The scan mux is the last cell before D, as in  Gate-level scan check of the ECO; the
                decoded CTRL write during shift would load      every other scan cell. The write mux takes     proof of the ECO's netlist against the
                hwdata[1] in place of the scan data. The bit's  the select net of CTRL.MEAS_ON's own mux,      patched RTL; sign-off slack and electrical
                hold loop runs through two mux2_1 cells 200 um  which the script finds from that register and  (slew and capacitance of the drive-1 cells
                apart.                                          checks.                                        on their wires).

E4    medium    After a change of setting, and after either     Stated in the interface specification (GNSS    ``test=pps_edge`` changes the setting
                reset, PPS_LO, PPS_HI, PPS_PHASE and time_pps   pulse timing): software waits for a new        between the two edges of pulses 3 to 7
                hold the old capture until the next accepted    capture after writing PPS_FALLING and after a  cycles long (40 points) and checks each
                edge, up to a second, and a change between the  reset.                                         outcome against the reference model.
                two edges of one pulse can take both edges or
                neither.

E5    medium    The claim that no capture follows a core reset  Both take the synchronized core reset of the   Sign-off slack of cta_top_pps_edge
                with the falling edge selected needs both       time base, on nets of the same tree, and       (recovery and removal); ``test=pps_edge``
                synchronizers to leave reset on the same        sign-off times recovery and removal at every   applies core_rst_n alone with CTRL = 3 and
                clk_core edge.                                  new reset pin.                                 the pulse held high, then low, and checks
                                                                                                               capture and S against the model.

E6    medium    The read-back could use the wrong CTRL decode,  The script takes the address decode that       ``test=pps_edge`` writes and reads CTRL
                giving the old bit on a read right after a      MEAS_ON's own write select is built from,      with each bit alone and both; the proof
                write or leaking the bit into other reads, and  which also feeds its read path, and ORs the    against the patched RTL covers every other
                it lengthens the hrdata[1] path.                bit into the register read data ahead of the   register; sta-eco-paths: worst new setup
                                                                select.                                        +2.39 ns, on hrdata[1] at slow.

E7    medium    The new scan cells are plain flip-flops behind  The synchronizer's resets are nets of the      Gate-level scan check of the ECO (chains
                muxes, their resets must be held inactive in    time base's synchronized core reset, which     16 and 18 with 565 and 199 flops); ECO
                shift, and the scan check had left spare flip-  test_mode holds inactive, and CTRL's is        floorplan check against the chain list
                flops out of its count.                         hresetn, held by the tester. The gate-level    that the script writes, with a bad input
                                                                scan check and the floorplan check accept a    that takes a flop off its chain.
                                                                plain flop behind a mux on scan_en and
                                                                require every used spare flop on a chain.

E8    medium    New short paths may miss hold at the fast       See E1 for the one path that missed. The       sta-eco-paths and sign-off slack of
                corner: CTRL to MEAS_ON's scan input, stage 1   others met without repair.                     cta_top_pps_edge in every mode at both
                to the pulse synchronizer, stage 2 through the                                                 corners.
                XORs.

E9    medium    Long new wires on drive-1 spares may break      None did.                                      Sign-off electrical of cta_top_pps_edge
                slew or capacitance limits.                                                                    (slew, capacitance and fanout).

E10   medium    The new synchronizer is not an instance of the  It is listed as a synchroniser from            Sign-off crossings and constrained of
                RTL's synchronizer module in the layout, so     ``u_regs.pps_falling_q``, and the constraints  cta_top_pps_edge.
                the crossing check might not see it, and the 8  bound every hclk to clk_core path to one
                ns bound might not cover it.                    clk_core period by clock.

E11   low       The text said 2 or 3 edges, which holds only    The interface specification now gives 4 at     ``test=pps_edge`` accepts the first stage
                while the crossing's path is shorter than the   worst and the reason.                          taking the value at c1 to c1 + 2 and
                time to the first clk_core edge.                                                               reports c1.

E12   low       The budget row and the interface specification  Aligned to e0 + 3, at most 4 cycles after the  ``test=pps_edge`` and gate-gnss on the ECO
                gave the latency in different terms.            edge when it meets the first stage's setup     print the latency of both settings.
                                                                time.

E13   low       The hold-off text read as if it applied to one  Reworded: any edge within 4 cycles of an       ``test=pps_edge`` hold-off cases of both
                kind of edge only.                              accepted one is ignored, whichever setting     settings.
                                                                holds then.

E14   low       A write sets both bits of CTRL, so software     The interface specification asks for read,     Specification text only.
                written for 1.1 clears PPS_FALLING, and         modify and write and gives the write-and-
                nothing tells 1.2 from 1.1.                     read-back test. The IDCODE is not changed.

E15   low       The specification's scan, synchronizer and      Updated.                                       Specification text only.
                spare text still described release 1.1.

E16   low       The used spare flip-flops do not carry the      The new registers' output nets take the        Sign-off equiv and rtl of
                RTL's register names.                           patched RTL's register names.                  cta_top_pps_edge; the project's own proof
                                                                                                               of the ECO's netlist against the patched
                                                                                                               RTL.

E17   low       Long new wires reach spare inputs, and a        The router's antenna check finds nothing, and  Sign-off antenna of cta_top_pps_edge; the
                metal-only change cannot add diodes.            the script stops if it does.                   strict antenna runs on the ECO's GDS.

E18   low       The 1.2 function exists only as a patch, so a   The specification (RTL freeze) names the       Specification text only.
                synthesis of rtl/ drops it.                     patched copy as release 1.2's RTL.
====  ========  ==============================================  =============================================  ==========================================

Review of release 1.3
---------------------

Release 1.3 changes three parts of the plan: the MBIST handover under a
core reset, CTRL.PPS_FALLING in the source, and the partition's clock pin
and tree. Each was reviewed in the same way, by working cases through the
interface specification, the specification, the RTL, the sign-off
configuration, the testbench's runs and the clock tree record
(runs/cta_meas-clock-tree.rst, section Release 1.3), on commit
``0f972b7``. The MBIST figures come from the mbist_faults run
(``+test=mbist_faults +sram_fault=u_win1,u_ctx0,u_rep5,u_res0:a,u_res1:b``,
seed 1, run as ``make sim`` runs it) on that commit's RTL, and from the same run with
release 1.2's cta_mbist in its place. The clock figures are those of the
record.

V1, V2 and V11 were real faults of the verification on that commit. The
testbench and the gate-level checks now cover them, as the rows say. The
RTL gives the specified outcome in every case that was worked through, and
the rows still open ask for more test points.

====  ========  ==============================================  =============================================  ==========================================
case  severity  failing case                                    fix                                            covered by
====  ========  ==============================================  =============================================  ==========================================
V1    high      The mbist_faults run did not check the          Done. Every reset point now requires exactly   ``test=mbist_faults`` (23 points around
                specified outcome of a core reset in the        the planted bits (0xD202) in STATUS,           the handover, the middle of both parts and
                handover. Each reset point accepted a result    BIST_RESULT and MBIST_STAT, and a repeat of    the start of a test).
                that differs from the planted cells as "in the  the clk_core part before T and none after it,
                handover" when port B's bits matched and the    with T found from STATUS. The guide gives the
                14 partition bits were right or all 1. The run  specified outcome. On the RTL before the fix
                on release 1.2's cta_mbist (the parent of       the run failed at 3 of 23 handover points
                commit ab78a9d) in place of 1.3's ended in      (0xBFFF, 0xBFFF, 0x9202), and on release
                BENCH PASS with BIST_RESULT 0xBFFF at delays    1.3's RTL it passes at all of them.
                5131 and 5132 and 0x9202 at 5133, where the
                planted cells give 0xD202. The testbench's
                guide still said that the interface
                specification states this loss.

V2    medium    No core reset meets MBIST on the final          Done. gate-mbist-handover requests a test      gate-mbist-handover and
                netlist. The gate-level MBIST check requests a  with planted faults of a partition macro and   gate-mbist-handover-bad in make signoff.
                test with the domain off and compares           of port A of a results macro, and applies
                MBIST_STAT with BIST_RESULT, and it never       core_rst_n at its minimum length halfway from
                drives core_rst_n, so the holding register and  the part's end to T and one and two clk_core
                its clock enable are not simulated in the       cycles after the part's end, on the final
                handover after synthesis and scan insertion.    netlists. It requires the planted bits
                                                                (0xC004) and a repeat of the part only before
                                                                T. gate-mbist-handover-bad forces release
                                                                1.2's outcome and fails (0x8004), and the
                                                                check fails on release 1.2's top (0xBFFF,
                                                                0x8004).

V3    low       A core reset before the clk_core part ends,     The outcomes hold. Open, low: time the MBIST   ``test=mbist_faults`` (26 core reset
                between its end and T, after T and during port  done interrupt at the irq port against T       points at 16 clk_core cycles), within 64
                B's March. On the release 1.3 RTL the delays    counted back from an undisturbed test, so      hclk cycles only.
                2048, 5120 and 5127 to 5130 repeat the part     that the edge claims are checked.
                (8,342 to 10,810 hclk cycles against 6,688),
                and 0, 5131 to 5139, 5152 to 5376 and 6720 do
                not, and every point reports the planted bits.
                The run sorts the points by the test's length
                within 64 hclk cycles, so the exact claims of
                the interface specification (BIST_RESULT
                loaded at T + 2, STATUS[4] at the same hclk
                edge as without the reset, 2576 cycles after
                T) are not checked at the edge.

V4    low       An intermittent fault. A reset after the part   Done, text only. The interface specification   Specification text only. The testbench
                ends and before T discards a complete pass      (Core reset during MBIST) now states that      plants stuck bits, which every pass finds.
                that found a fault, and the repeated pass may   only the repeated pass is reported, so a
                not find it again. The interface specification  fault that the discarded pass alone saw is
                says in one paragraph that no fail bit is lost  not, and that software which must catch
                and that a repeated part reports the repeated   intermittent faults runs MBIST again after a
                pass.                                           core reset that met a test.

V5    low       bist_fail_q and port_a_fail_q have no reset.    None needed. No unknown or stale bit can       ``test=mbist`` in the simulator's four
                They are unknown after power-up and after a     reach BIST_RESULT or MBIST_STAT.               states (``make sim``), whose first test
                scan test, and they keep the last test's bits                                                  after power-up must read passed and 0, and
                through a power-down of the partition. They                                                    gate-mbist, which starts the final netlist
                load at every clk_core edge of CORE_RUN, and                                                   from X and fails on an unknown MBIST_STAT
                CORE_RUN ends only on the partition's done,                                                    bit.
                which the AND clamp holds at 0 while isolation
                is on. The last load before the acknowledge is
                therefore always the partition's own fail
                register and port A's engine, both reset.
                result_q, which BIST_RESULT and MBIST_STAT
                read, is reset by hresetn and loads only at
                the acknowledge.

V6    low       The partition's clamps while the core reset     None needed.                                   ``test=mbist_faults``: the planted bits at
                holds isolation on. An asynchronous assertion                                                  every point that repeats the part, among
                can reach bist_fail_q's data through the OR                                                    them 2048 (in the partition's March) and
                clamps before its enable falls and load 0x3FFF                                                 5127 to 5130.
                at one edge. That is possible only in
                CORE_RUN, whose part is then repeated. After
                the release CORE_RUN restarts about 3 clk_core
                cycles later while isolation stays on for 8,
                and the clamped bits that it loads are
                replaced before the partition's done passes
                its clamp. In CORE_HOLD the register does not
                load.

V7    low       hresetn and core_rst_n together or overlapping  The RTL gives the outcome of hresetn alone.    None.
                during MBIST. By the RTL the hclk side          Open: add to mbist_faults a core reset that
                abandons the test (result_q and core_go_q at    starts before hresetn and ends after it, and
                0) and the clk_core side returns to idle, and   the reverse, expecting the outcome of hresetn
                a request that the TAP still holds starts a     in the interface specification.
                new test that waits in TEST_LOCK and at the
                core side until the core reset ends. No run
                applies both during MBIST. mbist_faults
                applies each alone, and ``test=resets``
                applies them together only outside MBIST.

V8    low       A second MBIST after one that met a core        None needed.                                   ``test=mbist_faults``: every reset point
                reset. TEST_LOCK waits until the synchronized                                                  starts with a new request after the
                acknowledge is 0, the core side drops it only                                                  previous test met a reset, and a last
                when the start level falls, and the                                                            request with no reset reports the planted
                partition's engine leaves S_DONE on its reset                                                  bits.
                or on the fall of its start.

V9    low       A core reset inside the setup and hold window   None needed. Both outcomes report the planted  Sign-off crossings of cta_top, which take
                of T. The first stage of the acknowledge's      bits, as the interface specification allows.   u_mbist.bist_fail_q and port_a_fail_q as
                synchronizer may resolve either way. Either                                                    data qualified by the synchronized
                the hclk side takes the acknowledge at T + 2                                                   acknowledge. No run resolves the window.
                while the holding register is unchanged,
                because a new CORE_RUN needs the end of a
                16-cycle reset and the start level, or it does
                not and the part is repeated.

V10   low       A core reset in the middle of a March drops     None needed. The repeated part starts with     Reasoning only.
                A_BIST_EN, and the partition's reset its        its w0 element, and the interface
                BIST_EN, asynchronously in the cycle after an   specification leaves the memories' contents
                access. This breaks the macros' rule of two     unknown after MBIST.
                quiet cycles on each side of a BIST_EN change,
                so the word last touched can be corrupted. The
                testbench's SRAM models do not check the rule.

V11   high      The testbench had no run of CTRL.PPS_FALLING.   Done. The run pps_edge, its table and its      ``test=pps_edge`` and ``test=gnss`` at
                The run pps_edge and its table of the model's   entries stand in tb/ and in the design         both levels, the model's unit tests, and
                captures had left with release 1.2's patches    descriptions of both levels, and make cases    gate-gnss-rtl, gate-gnss-netlist and
                (commit 71bb23a) and were not yet in tb/.       checks the table against                       gate-resets.
                design.json listed no ``test=pps_edge``,        model/gen_pps_table.py, so the rows E4, E5,
                tb/cta_tb_pps_table.svh, which                  E6 and E11 to E13 are covered again.
                model/gen_pps_table.py writes, did not exist,
                and no file in tb/ wrote CTRL[1]. The falling
                edge, the switching cycle, the hold-off across
                a change, changes with the pulse held and both
                resets with the falling edge selected were
                unchecked on rtl/, and a mutant of the new
                logic would survive every bench run.

V12   low       A setting change in every phase of a pulse      The RTL is right. Both synchronizers take the  Sign-off slack of cta_top (recovery and
                edge. The level and its older copy differ only  synchronized core reset, and the claim rests   removal) and the model's unit tests. The
                when the pulse moves, so a change of the        on both releasing at the same edge, which      bench run of these cases is missing (V11).
                synchronized setting alone never forms an       sign-off's recovery and removal checks must
                edge. In the switching cycle the new setting    show at every one of their reset pins.
                decides, and within the hold-off no edge is
                taken under either setting. With the falling
                edge selected and the pulse held high through
                a core reset, a release of u_pps_sync one
                clk_core edge before u_pps_falling_sync would
                take the level's first rise as a rising edge
                and capture a false pulse.

V13   low       The crossing row of u_regs.pps_falling_q calls  Done. The crossing's reason now says that the  Sign-off crossings of cta_top.
                the setting static, while the interface         level may change at any time. The
                specification (GNSS pulse timing) lets          synchronizer is a two-flop cta_sync on a
                software change it at any time and defines the  single level, so the crossing is safe without
                result of a change in every cycle.              the claim.

V14   low       The specification still describes release       Done, text only. The specification (Clocks,    Specification text only. The gate-level
                1.2's implementation. Clocks says that the      Test) describes the synchronizer as a          scan check shifts through every chain of
                setting's synchronizer is made of two spare     cta_sync and names the chains of the new       the final netlist.
                flip-flops in the RTL patch, and Test that      flops (17 for u_regs.pps_falling_q, 16 for
                three spare flip-flops join chains 16 and 18.   the synchronizer and the held port A fail
                Neither says which chain holds                  bits, by location), and the integration notes
                u_regs.pps_falling_q (hclk) and the two flops   (Scan test) ask for both resets after a scan
                of u_timebase.u_pps_falling_sync (clk_core) in  test.
                release 1.3. After a scan test the level, its
                older copy and the synchronized setting hold
                shifted values, so the first functional cycle
                can take a false edge unless a core reset
                follows the test.

V15   low       hresetn while the falling edge is selected and  Done, text only. The interface specification   gate-gnss-netlist takes rising edges after
                an active low pulse is low. The setting         (GNSS pulse timing, resets) now says that      hresetn alone. No run takes the trailing
                returns to the rising edge with the level       software writes CTRL before it waits for the   edge of an active low pulse.
                held, so the pulse's trailing edge is captured  first capture after hresetn.
                about a pulse width after the true one.
                Software that takes the first capture after
                the reset without writing CTRL first reads a
                wrong time.

V16   medium    The clock tree aim is not what the layout       Done in the specification (Clock trees),       runs/cta_meas-clock-tree.rst, sections
                builds. Its sums are right (2.37 mm, 0.50 ns,   which now describes the tree as built beside   Release 1.3, Own trunk to the quadrants
                8^3 < 2,490 <= 8^4, about 1.3 ns), but they     the aim and why the aim is missed. The         and Release layout (cta_meas-13).
                assume a trunk of the project's own that runs   release layout has 13 to 16 cells and 1.881
                to the centre and back out to the quadrant      ns, because the tree builder takes the fixed
                drivers, with a gated subtree in each           spares for blockages (10 to 12 cells with
                quadrant. The west quadrants' drivers lie       them free). A trunk of the project's own with
                between the pin and the centre, so the trunk    the lane clock gate copied once a quadrant
                is balanced only if it doubles back 1.32 mm.    was tried at the tree stage and not taken: 7
                The lane clock gate is one cell for 6,121       to 9 cells but no shorter delay and four to
                registers over the whole partition, and the     six times the spread.
                builder does not balance trees on separate
                nets. cta_meas-D reads a first branch at 1,517
                um and 0.310 ns, 10 to 13 cells, 1.569 ns mean
                and 1.854 ns latest, and a spread of 0.235 ns
                without the SRAM read registers against the
                0.15 ns that the aim takes from the builder's
                skew bound.

V17   low       The top balances its clk_core registers         Holds. Balancing against the latest register   ``make sta-flat`` on the layouts of commit
                against the partition's latest register, an     that is not behind a delay cell would take     281c7ef (setup +0.251 ns at slow inside
                SRAM read register behind its buf_8 delay       about 0.3 ns out of the chain.                 the partition, hold +0.132 ns at fast) and
                cell. In the top's frame the partition's                                                       sign-off slack of cta_top-D.
                registers arrive at 1.756 to 2.108 ns (mean
                1.823) and the top's at 2.102 to 2.289 ns.
                Paths from the partition into the top's
                clk_core registers (bist_fail and bist_done
                through the clamps, the record writes to the
                results macros) need up to 0.53 ns more hold
                delay than balanced trees would, and paths
                into the partition (time_count, time_pps,
                br_stop, bist_start) lose as much setup. The
                top spends nine single-load buf_8 (0.86 ns) on
                this chain.

V18   low       On-chip variation on the longer top trunk. The  None needed.                                   Sign-off slack of cta_meas-D and cta_top-D
                640 um run up the west channel (0.20 ns) lies                                                  with 5% OCV, and ``make sta-flat`` on
                only on the partition's branch and the buf_8                                                   commit 281c7ef.
                chain only on the top's, so a path between the
                levels has no more uncommon clock path than
                when the run was inside the partition. The
                clock delay that is not shared falls from
                about 4.6 ns (2.609 + 0.051 + 1.955) to about
                4.0 ns (2.151 + 0.254 + 1.569), and with it
                the 5% derate's cost.

V19   medium    The chip sees new clock timing although the     Done. The integration tables are generated     ``make handoff`` (the clock tree values
                pins are equal. The clk_core latency at slow    from the 1.3 layouts, and the integration      against sign-off's arrivals), ``make
                falls from 2.612 to 2.153 ns, so the clock      notes (Release 1.3) tell the chip team that    handoff-compare`` against release 1.2's
                tree values of the timing model and every       the clock tree values and the port delays      digest, and integration-tables-check.
                clk_core port delay of the package's            moved, with the values and moves.
                constraint files, which add the register's
                latency to the budget, move by about 0.46 ns.
                The integration notes still give release 1.2's
                latency table (2.615, 1.652 and 1.115 ns) and
                say nothing of release 1.3.

V20   low       The port registers after the pin move. The      None needed. No floorplan check of the         Sign-off clocks of cta_meas-D, the top's
                ``fe_`` pins and their registers keep their     layouts of commit 281c7ef is recorded.         pin script with the stretch moved by 1 um
                places, so the 100 um rule is not touched by                                                   (runs/cta_meas-clock-tree.rst, Release
                the move, but they now sit about 640 um below                                                  1.3), and the floorplan check in CI.
                the clock pin. Port register skew at slow fell
                from 0.281 to 0.214 ns and the clock pin slew
                at typical from 138.3 to 61.9 ps (limit 150
                ps). The top's 178 pins equal release 1.2's,
                and its pin script stops when a pin would
                move.

V21   low       The SRAM read delay cells. The specification    Holds for hold, which sign-off times at every  Sign-off hold of cta_meas-D (+0.124 ns at
                says that the read registers are clocked at     SRAM data pin. Open, text only: either check   fast, at an SRAM data input).
                least 0.1 ns after their SRAM, but the flow     the 0.1 ns lead after routing or state the
                inserts one buf_8 where the lead is below 0.1   lead that the flow keeps.
                ns after the tree and does not measure again.
                Its check fails only on a negative lead, and
                it runs after the tree, not on the routed
                layout.
====  ========  ==============================================  =============================================  ==========================================

Review of release 1.4
---------------------

Release 1.4 gates the clocks of the register groups that load in few
cycles, in both levels, to cut the power of the peak phase, and changes the
flow's clock tree steps. The RTL of commit ``68ba75d`` was reviewed by
working the cases below through the specification (Clock gates, Test,
Spare cells, Power), the RTL and the testbench's runs. The flow's changes
were reviewed at commit ``72590b1`` for the partition's tree step (spares
freed for the tree builder, the port reference read again, the tree's slew
aim) and ``ef359ca`` for the top's tree balance, before either joined the
main line, and again as they landed in commit ``41aeeeb``. The figures come
from four builds of that RTL:

=======  ===================================================================
build    layouts
=======  ===================================================================
A        both levels by the flow of release 1.3
P        the partition by the flow of commit ``72590b1``
T        the top by the flow of commit ``ef359ca``, over build A's partition
M        both levels by the flow of commit ``41aeeeb``
=======  ===================================================================

The gate-level checks are those of this section's commit.

Every run of the testbench passed in the simulator. Each run was also made
with the changed modules beside their release 1.3 copies (cta_meas whole,
and cta_ahb, cta_bridge, cta_mbist and cta_timebase), driven by the same
inputs, and every output of each pair was compared 1 ps after every falling
edge of its clocks. This lockstep probe is a one-off review run, not a
check of the project. In the twelve runs no output differed in any cycle
(70,239 comparisons of the partition in the workload run alone), and with
a copy whose dump chain shifts one valid cycle too few it reported the
wrong records, as the testbench did.

W3 was a real fault of the verification, and the scan check now covers it.
W13 is a real fault of the documents, whose figures of the top's tree were
measured before the two flow changes were combined. The RTL gave the outcome
of release 1.3 at every port in every case that was worked through, and
every layout passed the timing, clock and spare checks that were run on it.
W2 and W9 asked for text, W12 for the top's last timing report and W13 for
the top's tree to be measured again, and each is now done. W10 was answered
in the specification during the review.

====  ========  ==============================================  =============================================  ==========================================
case  severity  failing case                                    fix                                            covered by
====  ========  ==============================================  =============================================  ==========================================
W1    low       A gated group at a reset release (meas_rst_n,   None needed.                                   ``test=resets`` and the other runs, and
                core_rst_n, hresetn). Worked on the RTL. Every                                                 the resets run from random two-state
                gated group of the partition with an                                                           starts 1 to 3 of cta_top; the lockstep
                asynchronous reset has !rst_n in its enable,                                                   probe (no output differs in any cycle of
                so its gate is open at the release edge, where                                                 the twelve runs); gate-resets on build A.
                the flops are still held by the reset, and
                from the next edge on the enable is the
                group's load condition, decoded from registers
                at their reset values. A load in the first
                cycle after a release (a bridge access, an
                arm, an AHB transfer in the first hclk cycle)
                opens its gate in that cycle, and a gate that
                opens without a load changes nothing, because
                the partition's blocks keep their load
                conditions. The assertion is asynchronous and
                can reach a reset term at any point of the
                cycle, but it opens the gate only while the
                group's flops are already held, so a short or
                late pulse of the gated clock changes nothing.
                An asynchronous reset acts with its gate
                closed, in the layout and in the four-state
                simulator.

W2    low       The top's gated groups have no reset term. Ten  Done, text only. The specification (Clock      ``test=resets`` from random two-state
                of them have an asynchronous reset (u_ahb's     gates) now states the top's rule: a gated      starts 1 to 3 of cta_top, and the lockstep
                address phase and read data, u_bridge's held    group with an asynchronous reset either        probe, both on the RTL of build A.
                command, both March engines, BIST_RESULT, and   resets to 0, as every such group of release
                the time base's time_count, GNSS capture,       1.4 does, or takes the reset into its enable.
                TIME_HI and PPS_HI words), but their enables
                carry no reset term, and most of their blocks
                no longer test the load condition, so the gate
                alone decides each load. The Clock gates
                section of the specification gives the rule
                for the partition only. They reset in the
                layout and in the netlist models, and in the
                RTL runs because the testbench's reset pins
                fall at time 0 or, in a run that starts from
                0, because each of them resets to 0. A group
                with another reset value added behind such a
                gate would keep its start value in a run whose
                reset is low from the start, which is why the
                partition's configuration registers have the
                reset term.

W3    medium    The gate-level scan check did not look at the   Done. The structure check now requires SCE     gate-scan-meas and gate-scan-top (26 and
                clock gates. It follows each chain flop's       from scan_en at every clock gate of both       14 clock gates checked), and the new bad
                clock through buffers and clock gates to the    netlists. With the test enable of              input gate-scan-gate-bad, all on build A.
                chain's port, but never read a gate's SCE. A    u_search.u_dump_gate moved to scan_mode in a
                gate with its test enable on test_mode          copy of the partition netlist, every chain
                (scan_mode in the partition) is open in shift   still shifts its full length with the right
                as well, so every chain shifts and holds the    bits, and the check fails on the structure
                right bits and the check passes, while in       alone.
                capture that gate stays open and its
                functional enable is never tested.

W4    low       Scan through the gated groups. In the RTL all   None needed.                                   gate-scan-meas (15 chains of 620 flops and
                26 gates of the partition and the 14 of the                                                    chain 8 of 619) and gate-scan-top (chains
                top have SCE on scan_en, and in the final                                                      16 to 19 of 567, 199, 199 and 50 flops),
                netlists each SCE comes from the scan_en port                                                  every flop holding its predicted bit after
                through buffers and each gate's clock from the                                                 the shift, on build A.
                chain's port. In capture scan_mode holds the
                partition's rst_n high, so the reset terms are
                0 and every gate follows its functional
                enable, which is decoded from scan flops. No
                capture cycle is simulated.

W5    low       MBIST through the gated logic. The SRAM read    None needed.                                   ``test=mbist`` (domain off, during
                registers are not gated. The window write                                                      traffic, power-down request and trst_n
                word, the replica bridge registers and the                                                     during the test) and ``test=mbist_faults``
                result pins are gated, but the BIST ports take                                                 (0xD202 with the domain off and on);
                over the macros while MBIST runs.                                                              gate-mbist (0x0000 clean, and 0x0004,
                u_mbist.u_sequence_gate opens on bist_start                                                    0x0200, 0x2000, 0x4000 and 0x8000 for the
                and stays open outside IDLE, and the clear                                                     stuck bits) and gate-mbist-handover
                pulse moved to a register on the free clock                                                    (0xC004 in all three runs) on build A; the
                that pulses in the same cycle. Each March                                                      lockstep probe.
                engine enters idle only from DONE, after six
                or more cycles of DRAIN and EXIT with its
                address and element fixed, or from ENTRY
                before any access, so its access, address and
                compare registers already hold what they would
                load in idle. BIST_RESULT loads at the same
                two edges as in release 1.3. Requests in the
                power sequencer's transition states were not
                run one by one, and cta_power is unchanged.

W6    low       Power-down with the gates closed. The clamps,   None needed.                                   ``test=power`` (nine power-downs around
                the isolation enable and the power sequencer                                                   record writes, all 256 records checked),
                are not gated and not changed, and the gated                                                   the lockstep probe in that run, and
                result pins reset to 0 behind their clamps                                                     gate-power on build A (8,425 clk_core
                when the partition's reset is asserted. While                                                  cycles, 10,064 partition state elements
                the partition is held in reset with clk_core                                                   made unknown with the supply, the 26 gate
                running, the 13 groups with a reset term                                                       latches among them, no unknown through an
                (1,541 flip-flops) are clocked in every cycle.                                                 open clamp).
                That lasts 16 hclk cycles at a power-up, from
                the reset to the fall of pwr_ack at a
                power-down, and for a core reset, so it costs
                no measurable power.

W7    low       The dump chain gate, worked cycle by cycle at   None needed.                                   ``test=workload`` (576 cycles an update)
                24 lanes. Every lane's copy_q and the                                                          and ``test=peaks`` (a peak planted at
                sequencer's last_pipe_q[4] are five registers                                                  every lag); a probe bound to meas_search
                behind last_d3_q, so the copy edge is the                                                      in those runs and in ``test=power`` and
                cycle of last_pipe_q[4]. In the last pass the                                                  ``test=resets`` (876 copies, each with the
                marker's replica read is at cycle 276,                                                         gate open, 24 dump clock edges each, none
                last_d3_q is high at cycle 0 of the tail, the                                                  outside the lane enable); the lockstep
                copy edge is at tail cycle 5 and the valid                                                     probe, and its bad input with the shift
                cycles are tail cycles 6 to 29. Valid cycles 0                                                 stopped one valid cycle early (19 failures
                to 22 shift and 23 holds, so lane 0 holds lane                                                 in the workload run, res_data differing
                k's result in valid cycle k, as in release                                                     from 167,632 ns).
                1.3. The lane enable is registered from the
                state and from dump_valid_q, so it is high in
                the copy cycle and in every valid cycle, and
                dump_enable is never high without it. The
                chain therefore never moves at an edge at
                which release 1.3's chain would have held. A
                job launched back to back at tail cycle 15
                makes its first copy 285 cycles later, while
                the earlier burst ends at its cycle 13. A core
                reset clears the sequencer and the lane
                controls and closes both gates, and only a
                copy raises dump_valid again. A power-down
                waits for the update to end.

W8    low       Gate enables and port registers in the gated    None needed.                                   Sign-off slack and clocks of both levels
                trees. A late enable or a gate early in its                                                    on build A (cta_meas +0.315 ns setup at
                tree could miss its gating check, and a gated                                                  slow and +0.102 ns hold at fast, cta_top
                group at the pins could move the port                                                          +0.615 and +0.137 ns) and of cta_meas on
                registers away from the mean arrival. At the                                                   build P; the enable pins read in OpenROAD
                enable pins the worst setup at slow is +1.568                                                  on the same parasitics; sign-off crossings
                ns in the partition (u_capture.u_pair_gate,                                                    of both levels and ``make sta-flat`` on
                +1.260 ns at u_tracker.u_result_gate on build                                                  build A.
                P) and +4.316 ns in the top
                (u_ahb.u_address_gate, from the AHB inputs),
                and the worst hold at fast +0.375 ns (+0.402
                ns on build P) and +0.208 ns. The result pin
                registers behind u_record_gate arrive at 2.085
                to 2.127 ns at slow, against 2.179 ns for
                res_we_q and a mean of 2.037 ns (build P:
                1.862 to 1.913, 1.948 and 1.764 ns), and the
                bridge access registers behind
                u_regs.u_access_gate at 1.819 to 1.848 ns on
                build P. Port skew is 0.288 ns on build A and
                0.271 ns on build P (at most 0.5), both at an
                SRAM read register, which is not gated. The
                top's held bridge command, now behind
                u_command_gate, is launched 20 to 33 ps before
                br_req, and the partition takes it at least
                two clk_core edges after it sees br_req.

W9    low       The power plan counts a measure that the RTL    Done, text only. The Power section now says    Sign-off power of cta_meas on builds A and
                does not build. The specification's Power       that the second measure was not built and      P (``--only power``) and the goals of both
                section rests the aim of release 1.4 on four    gives the release layouts' figures (74.9 mW    levels at the release run.
                measures, one of which gates each SRAM's read   for the block, 13.27 mW of partition clock,
                registers ahead of their delay cells (2.8 mW    runs cta_top-14 and cta_meas-14).
                to save, 2.0 mW of it clock). Its Clock gates
                section says that the read registers are not
                gated, and the RTL leaves them on the free
                clock. The aim holds without that measure: at
                the peak phase the partition of build A draws
                72.19 mW, 14.16 mW of it in the clock group
                (aim 17.0 mW), against 97.6 mW in release 1.3,
                and build P's draws 71.38 mW with 13.27 mW of
                clock.

W10   low       Spares freed for the tree builder. The builder  Done, text only (commit 8387540). The Spare    ``make -f flow/flow.mk LEVEL=cta_meas
                routes round fixed cells, so the tree step      cells section now says that the tree step      check-final`` on builds A, P and M and
                frees the spares and fixes them again after     frees the spares and fixes them again, which   ``LEVEL=cta_top`` on builds T and M; the
                the tree's legalisation, which may move them.   can move a spare by a few microns, and that    spare positions of placed.def and
                The specification (Spare cells) said that the   the rules are judged on the final layout.      final.def compared on every build (no move
                spares are fixed after placement, so that the                                                  on builds A and T).
                clock tree leaves them where the spare map
                shows them. On build P the legalisation moved
                39 of the 2,023 spare cells by up to 4.32 um
                (spare_c048_flop), and every one was fixed
                again. The final layout keeps the rules with
                the figures of build A: every spare within
                28.3 um of its cluster centre (40 allowed) and
                every row point within 191.9 um of an unused
                spare of each role (200 allowed). Build M
                moves the same 39 in the partition, and 11 of
                the top's 952 by up to 5.28 um
                (spare_c008_buffer_1), whose spares then lie
                within 30.4 um of their centres and 180.4 um
                of every row point. The final check reads each
                spare's position and status, not its move
                since placement, so a larger move shows only
                through these two rules.

W11   low       The port reference register read again after    None needed.                                   Sign-off slack of cta_meas on builds P and
                the tree and after routing. The port budgets                                                   M against the flow's final timing summary
                count from the register nearest the mean clock                                                 of the same layouts; the reference lines
                arrival, and the tree step's SRAM read delay                                                   of the routed repair's log on builds P, T
                cells and the routed wires move that register.                                                 and M.
                Read before them, the flow times the input
                ports' hold against a later reference than
                sign-off's. On build P the flow reads the
                constraints after the delay cells and on each
                routed extraction, its references lie within
                0.4 ps of those that sign-off's rule takes at
                slow and fast, and its final report in
                OpenROAD equals sign-off's within 1 ps at
                every corner (setup +0.310, +1.590 and +1.301
                ns at slow, fast and typical, hold +0.151,
                +0.098 and +0.127 ns). On build M, with the
                routed repair's own setup margin, the same
                holds at +0.338 ns setup at slow. In the top
                of builds T and M the references lie within
                8.5 ps of sign-off's.

W12   low       The top's tree balanced against the             None needed for timing. Done: the top's flow   Sign-off slack and clocks of cta_top on
                partition's port registers (build T). Taking    now ends with the partition's last report,     builds T and M, ``make sta-flat`` on
                out the builder's single-load buffers clocks    one session a corner on the final layout,      builds A, T and M, gate-scan-top on builds
                the top's clk_core registers earlier, the       which reads sign-off's setup and hold at       T and M.
                gated time_count, pulse time, fail bit and      every corner of the release layout.
                record groups among them. That helps the west
                ports' setup and costs hold on the paths into
                the partition. The balance took 5 of 12
                buffers and made the other 7 buf_1. Sign-off's
                mean clk_core arrival at slow fell from 2.586
                to 2.219 ns, setup rose from +0.615 to +0.984
                ns, and hold at fast fell from +0.137 to
                +0.110 ns. Flat, the worst hold through the
                partition's pins at fast fell from +0.379 to
                +0.206 ns (scan_in[2] into a lane register),
                and the worst setup through them at slow rose
                from +0.400 to +0.806 ns (fe_gain_hold). The
                flow's last report of the top reads setup at
                slow 0.197 ns below sign-off's (+0.787 against
                +0.984 ns), because the place-and-route tool's
                timer takes an output budget's reference
                register at its early arrival and only the
                partition's last report is made in OpenROAD.
                On build M, where another path is the worst,
                the two lie 16 ps apart (+0.635 against +0.651
                ns).

W13   medium    The top's tree figures describe a top that the  Done. The top was measured again on the        Sign-off slack and clocks of both levels
                flow no longer builds. The specification        release layout (run cta_top-14: 9 delay        and ``make sta-flat`` on build M; the
                (Clock trees) and the top's clock tree record   buffers left, 2 taken out, mean 2.340 ns, 15   balance's lines in the top's tree step log
                give the balance over the partition of release  to 17 cells), and the specification (Clock     of build M; gate-power and
                1.3's flow (run top-r14b: 5 of 12 delay         trees) and the record (Top clock tree,         gate-mbist-handover on build M.
                buffers taken out, the top's registers at a     Release layout) give those figures, the aim's
                mean of 2.219 ns, setup +0.984 ns), and that    table on the final partition and why the mean
                section still puts the partition's latest       stays 0.29 ns after equal arrivals.
                register 2.33 ns after its pin, where it gives
                2.031 ns for the new tree a page earlier. On
                build M, with the partition's new tree step in
                the flow, the builder leaves 9 delay buffers
                and the balance takes out 2, because the setup
                into and out of the partition meet there.
                Sign-off then reads the top's registers at a
                mean of 2.340 ns at slow, 0.08 ns after the
                2.26 ns aim, setup at +0.651 ns in func_on at
                slow on fe_i[11], below the +0.70 to +1.03 ns
                that the record gives over three placements
                and 0.4 ns below its +1.06 to +1.08 ns for the
                ``fe_`` inputs other than fe_valid, and hold
                at +0.104 ns at fast. Flat, the worst setup
                through the partition's pins is +0.644 ns at
                slow (fe_i[11]) and the worst hold +0.272 ns
                at fast (scan_in[2]).
====  ========  ==============================================  =============================================  ==========================================

Review of the interface specification
-------------------------------------

The interface specification was worked through case by case against the
RTL of release 1.4, register by register and request against request: AHB
against the bridge, the TAP against AHB, each reset against traffic and
MBIST, and power-down against every other request. Twenty meets had no
outcome, or one that the RTL did not give (I9, I10), and two statements of
the register map did not hold (I21, I22). Each now has an outcome in the
specification, chosen for what the chip's software needs, and the design
gives it. Where that outcome is a rule for software, the rule costs it
nothing in normal use. I23 is a fault of the design. The run written for
the outcome that the specification gives a bridge read met by the core
reset found it.

====  ========  ==============================================  =============================================  ==========================================
case  severity  failing case                                    fix                                            covered by
====  ========  ==============================================  =============================================  ==========================================
I1    high      After ACTIVE is switched during a search, a     Specification (Replica memory): the search     ``test=replica``: the old half rewritten
                write to the old half lands while the running   reads the old half for up to one update slot   one update slot after the switch, read
                search still reads it, and its record is wrong  after the switch, and software waits one slot  back, and the search's record against the
                with no flag.                                   before writing that half. The design agrees.   model

I2    high      A GAIN0 or GAIN1 write between the two halves   Specification (Measurement registers): each    ``test=drift``: GAIN0[1] and GAIN0[2]
                of a multiply gives an update, and the context  command uses one value, and gains and shifts   written with STATUS[7] at 0 before the
                it keeps, a product of neither gain.            are written only while STATUS[7] reads 0. The  commands, records and contexts against the
                                                                design agrees.                                 run's own filter. A write during an update
                                                                                                               is not made, since its outcome is a
                                                                                                               product of neither value

I3    high      A FLAGS clear in the cycle of a new set keeps   Specification (Interrupt handling): the set    ``test=results``: the handler's clear
                the flag high, so no new IRQ_STATUS edge comes  wins, and the handler reads FLAGS again after  swept one hclk cycle at a time across a
                and that source stays silent.                   clearing. The design agrees.                   record write, at two phases. The meet of a
                                                                                                               FLAGS[4] clear with its set alone is not
                                                                                                               seen at the ports (tb/pending ``flags-
                                                                                                               clear-meet-bit4``)

I4    high      After an MBIST request, STATUS[5:4] and         Specification (MBIST): results are kept until  ``test=mbist``: with a slow power-up,
                MBIST_STAT show the previous test as done       the start, and the TAP waits for done to read  STATUS[5:4] and MBIST_STAT until the
                until the new one starts, and MBIST_STAT has    0 and then 1. The design agrees.               start, and the TAP's poll of done 0 then 1
                no running bit.

I5    high      A capture that is filling when MBIST starts is  Specification (MBIST): the capture is          ``test=mbist``: a capture filling when
                abandoned without FLAGS[0], which the row for   abandoned, and software re-arms after          MBIST starts, MSTATUS[3:1], WIN_COUNT and
                an armed capture across MBIST did not allow     IRQ_STATUS[6]. The row for an armed capture    FLAGS[0] afterwards, and a new ARM
                for.                                            is narrowed to a start time that has not
                                                                come. The design agrees.

I6    high      FLAGS[5] and IRQ_STATUS[7] come while the last  Specification (Commands): FLAGS[5] means that  ``test=window``: FLAGS[5] and
                command is still searching, so records read     the queue can take a new batch, and STATUS[7]  IRQ_STATUS[7] at the first of two records
                then can be old.                                tells that every record is written. The        with STATUS[7] at 1, and none after a drop
                                                                design agrees.

I7    high      A core reset at its minimum length leaves no    Specification (Resets alone) and integration   None in the block. The integration notes
                lasting trace, so software does not know that   notes: the chip's reset controller reports     (Resets) ask the chip's reset controller
                its set-up is lost.                             core resets to software. No change to the      to report core resets
                                                                block.

I8    medium    An ARM while a capture is filling, or in the    Specification (Accesses that meet): the new    ``test=window``: an ARM while the late
                cycle of its start, belongs to the next         capture replaces the filling one at its start  capture fills, and a third ARM that
                capture, and the filling one's FLAGS[0] can     time, and software arms after FLAGS[0]. The    replaces a filling capture
                come under the new generation.                  design agrees.

I9    medium    MEAS_ON written 1 while a power-down waits in   Specification (Accesses that meet): the        ``test=power``: MEAS_ON 0 then 1 while
                STOP returns the domain to ON with its state,   power-down is cancelled in STOP, and           STOP waits for an update, the power
                where the specification said the sequence       completes from ISOLATE on. The design agrees.  states, pwr_req, IRQ_STATUS[5], registers
                completes.                                                                                     and contexts kept

I10   medium    A return from STOP to ON after MBIST sets no    Specification (Always-on registers): bit 5 is  ``test=mbist``: IRQ_STATUS[5] after MBIST
                IRQ_STATUS[5], where the specification said     set by a power-up's RELEASE to ON and by OFF,  during traffic returns the domain to ON
                that every arrival in ON does.                  bit 6 by the end of MBIST. The design agrees.

I11   medium    An IRQ_STATUS clear in the cycle of a new set,  Specification (Always-on registers): the set   ``test=results``: an IRQ_STATUS[5] clear
                and the cycle in which irq falls, were not      wins, and irq follows one hclk cycle later.    one cycle before, at, and one and two
                given.                                          The design agrees.                             cycles after its set, with irq after each
                                                                                                               edge

I12   medium    NORM_SHIFT or DRIFT_SHIFT written while         Specification (Measurement registers): as for  ``test=drift``: NORM_SHIFT 0 and
                commands run: which command first uses the new  the gains (I2). The design agrees.             DRIFT_SHIFT 0 written with STATUS[7] at 0,
                value was not given.                                                                           records and contexts against the run's own
                                                                                                               model

I13   medium    Commands queued when MBIST starts wait at the   Specification (MBIST): the next ARM drops      ``test=mbist``: two commands queued across
                head, since the window is no longer complete,   them with FLAGS[3], and software pushes them   MBIST, STATUS[7], the queue level, and the
                and block the queue until the next ARM.         again. The design agrees.                      drop by the next ARM

I14   medium    MBIST_START while a test runs, in the           Specification (MBIST, Accesses that meet): a   ``test=mbist``: a request during a test,
                acknowledge window of a test's start, or        second test, an ignored request, and a power-  one in the acknowledge window, and trst_n
                trst_n after a request has started a power-up.  up that completes and powers down again. The   during a power-up for MBIST
                                                                design agrees.

I15   medium    A core reset meeting a record on its way into   Specification (Results): records already       ``test=resets``: all 256 records before
                the results memory loses the record or its      written are kept, and software trusts those    and after an idle core reset. A record in
                report.                                         reported before the reset. The design agrees.  flight is not aimed at

I16   medium    pwr_ack falling while the domain is ON is not   Specification (Power sequence) and             None in the block. The integration notes
                seen, so an unpowered partition stays           integration notes: the board keeps VDD_SW up   (Power-up and power-down) state the load
                unclamped.                                      while pwr_req is 1. No change to the block.    switch's rule

I17   low       TIME_LO and PPS_LO reads during a core reset,   Specification (Accesses that meet): ERROR,     ``test=gnss``: TIME_LO and PPS_LO refused
                and a snapshot meeting the reset, were not      and OKAY for a snapshot whose acknowledge      while STATUS[6] reads 1. The meet of a
                given.                                          comes first. The design agrees.                snapshot's acknowledge with the reset is
                                                                                                               not aimed at

I18   low       WIN_START written after ARM, and a WIN_TIME     Specification (Measurement registers): the     ``test=window``: WIN_START rewritten after
                pair read across a capture start.               start time is taken at ARM, and the pair is    ARM, read back, and WIN_TIME of the armed
                                                                read after FLAGS[0]. The design agrees.        capture

I19   low       LAST_RECORD after hresetn, and a record report  Specification (Always-on registers): 0 until   ``test=results``: LAST_RECORD on the first
                repeated after hresetn.                         a record is written, and the report can        transfer after hresetn, after a power-up
                                                                repeat. The design agrees.                     and after the first record. A repeated
                                                                                                               report is not aimed at

I20   low       CTX_DATA of a cell without a valid context.     Specification (Measurement registers): all     ``test=mbist``: all eight CTX_DATA words
                                                                eight words read 0. The design agrees.         of a cell never updated and, after MBIST,
                                                                                                               of a cell that had a context;
                                                                                                               ``test=drift``: reads of cell 250 at
                                                                                                               peak reports

I21   low       Unnamed offsets of the always-on region answer  Specification (Register map): they read 0 and  ``test=results``: offsets 0x30 to 0xFC
                OKAY with 0, where the register map said        ignore writes, as reserved bits do. The        before and after a write of all ones
                ERROR.                                          design agrees.

I22   low       Writes to the results region answer OKAY and    Specification (Register map): stated. The      ``test=results``: writes to both words of
                have no effect, which the register map did not  design agrees.                                 a record and to the region's last word
                say.

I23   high      A bridge read that core_rst_n meets in its      Specification (Accesses that meet): ERROR      Release 1.5: the ECO's ``test=resets``
                last two hclk cycles answers OKAY with          when core_rst_n is asserted before the         (core_rst_n in each clk_core cycle of a
                0x00000000: the reset clamps the partition's    acknowledge is taken. Done by release 1.5's    bridge read), eco-frozen-bad, eco-sta-race
                read data at once, while the acknowledge is     metal-only ECO of the top: a second core       and the sign-off of cta_top_bridge_reset.
                already in the hclk synchronizer.               reset synchronizer on hclk turns the response  Release 2.0, with the change in the
                                                                into ERROR. Release 2.0 takes it into the      source: ``test=resets``, sta-race and
                                                                source.                                        ``cta_top-20``
====  ========  ==============================================  =============================================  ==========================================

Review of release 2.0
---------------------

Release 2.0 runs clk_core at 7.5 ns. Its revision was read for mistakes
as a whole: the RTL change that takes release 1.5's bridge reset ECO into
the source, the constraints at 7.5 ns, the seeding of the partition's
SRAM read registers beside their pins, the rounds of the routed repair,
the hold margin, the power goals, the rows of tb/pending and the runs of
the testbench at the 125 MHz grade's 8 ns. I23 above is now covered by the
ordinary runs of the source: ``test=resets`` on the RTL and both netlists,
sta-race on the 2.0 top, and the sign-off runs ``cta_top-20``.

====  ========  ==============================================  =============================================  ==========================================
case  severity  failing case                                    fix                                            covered by
====  ========  ==============================================  =============================================  ==========================================
S1    high      The four runs that fail at 7.5 ns fail in the   Rows for the gate-level items of each run at   ``cta_meas-20`` and ``cta_top-20``:
                gate-level runs too, on both netlists, and no   both levels, with the runs' own reasons.       gatesim open on exactly those eight items
                row of tb/pending named them, so both levels'
                sign-off failed instead of staying open.

S2    medium    The bridge's error follows core_rst_n at once   The AHB slave takes a unit's error in one      proof-ahb (every output equals release
                through the hclk synchronizer's clear, and the  flip-flop, error_q: a waited transfer ends in  1.5's slave in every cycle, and its bad
                AHB slave took it into both bits of its state.  RESPOND, which answers as ERROR_FIRST when     input fails), the testbench at 8 ns (all
                An assertion at the edge that ends a waited     error_q is set and as READY when not. The      twelve runs) and 7.5 ns, sta-race to
                transfer could split them into a wait that      outputs are release 1.5's in every cycle.      error_q, the grade125 mutant draw
                never ends or a one-cycle ERROR.

S3    medium    The race check still named the ECO's spare      STA_RACE_STAGE names u_core_reset_hclk's       sta-race and sta-bad-race on the 2.0 top
                flip-flop, which the 2.0 netlist ties off, so   stage 2 flip-flop, and the response register
                it could not run and its bad input failed for   is error_q.
                that reason.

S4    medium    The gate-level own checks still drove clk_core  GATE_CORE_PERIOD sets the harnesses' period,   make gate and gate-bad on the 2.0
                at 8 ns, and the GNSS limit was 40 ns.          7.5 ns, and the GNSS limit stays five          netlists
                                                                clk_core cycles.

S5    low       The seeding of the read registers checks only   Kept, and the comment says so. Seeded without  The layout trial with seeding that never
                a register's slot and the next, so neighbours   any overlap, the registers spread over more    overlaps (+0.099 ns at slow, window read
                can overlap by part of a width.                 rows and the partition ended 0.06 ns worse.    registers worst)
                                                                Legal placement resolves the overlaps.

S6    low       The seeding took the pin side from the          The side follows the pin's place on the        place stage of both 2.0 layouts (640
                macro's orientation, skipped outputs without a  macro, and an output without a register, a     registers for 640 outputs)
                register and could step past the last row.      register behind two outputs or a row outside
                                                                the core stops the stage.

S7    low       The routed repair says nothing when its three   It prints the hold it ends at, and the         the partition's 2.0 layout (rounds two and
                rounds end short of the margin, and its         comment gives the rounds' setup sizing.        three: 25 and 6 cells)
                comment said the later rounds touch only the
                ends that miss hold.

S8    text      The hold margin's comment claimed room that     Reworded with the figures of each step.        none needed
                one round of repair did not leave.

S9    text      The power goals cited a rule that the           The specification's Power section gives the    none needed
                specification did not yet state.                2.0 goals.

S10   text      Documents stated 125 MHz, 8 ns budgets, the     The specification, constraints guide,          none needed
                RTL freeze of 1.4 and a core reset              interface and integration notes give the 7.5
                synchronized on clk_core only.                  ns figures and the hclk copy.

S11   text      The integration tables, I23 and the README      The tables are generated from the 2.0 layouts  integration-tables-check
                still named the ECO's spares and runs.          and I23 names the runs of the source.

S12   text      Shift constraints called their 8 ns bounds one  Reworded as the 125 MHz grade's period.        none needed
                clk_core period, and the scan ports' 2 ns a
                quarter of the functional period.

S13   text      Rows of tb/pending ran their columns together,  Reworded.                                      none needed
                and two reasons were loose.

S14   text      The runs that decided the revision had no       runs/README.rst and runs/revision-2.0.rst.     none needed
                record.
====  ========  ==============================================  =============================================  ==========================================
