Flat timing against timing by views
===================================

Sign-off times the top with the partition as its Liberty views
(``cta_meas_CORNER.lib``), and the own check ``sta-flat`` times the same top
with the partition's netlist and parasitics linked in. On the layouts of the
sign-off runs ``cta_meas`` and ``cta_top``, the flat check read func_on setup
+0.183 ns at the slow corner and hold +0.046 ns at the fast corner, while
sign-off read +0.546/+0.127 ns at the top and +0.345/+0.126 ns in the
partition. Three causes made the difference. Two were in the flat check and
one in the views, and each is fixed.

Runs
----

The inputs are sign-off's netlists and typical parasitics of the runs
``cta_meas`` and ``cta_top``, the partition's final database and the views
as built, copied to ``build/hier/src`` first so that later builds do not
change them. Setup is read at the slow corner and hold at the fast one, in
func_on, unless a row says otherwise.

=================  ===========================================================================
run                what and where
=================  ===========================================================================
found              ``sta-flat`` as committed before this record, ``build/sta/flat``
probe              sessions of the same timer with sign-off's reference registers pinned,
                   with the kit's cell Liberty (``build/hier/work/so``) and the platform's
                   (``build/hier/work/so2``), and views written three more ways
                   (``build/hier/work/v_*``)
sta-before         ``make sta-flat STA_BUILD=build/hier/sta-before`` with the fixed check and
                   the views as built
sta-after          the same (``build/hier/sta-after``) with the views that the changed
                   abstract target writes from a copy of the final partition
                   (``make -f flow/flow.mk LEVEL=cta_meas BUILD=build/hier/meas``);
                   ``make sta sta-bad`` on these inputs is ``build/hier/sta-all``
hier-top-views     ``signoff run ... --only parasitics,slack -j 4
                   -D meas_views=build/hier/meas/views`` on a copy of
                   ``signoff/cta_top.toml`` whose files name the copies,
                   ``build/signoff/hier-top-views``
=================  ===========================================================================

The check runs took the netlists and parasitics as ``make own-checks``
gives them, with ``STA_MEAS_NETLIST``, ``STA_MEAS_SPEF``,
``STA_TOP_NETLIST``, ``STA_TOP_SPEF``, ``STA_MEAS_DEF``, ``STA_TOP_DEF`` and
``STA_MEAS_VIEWS`` set to the copies.

Causes and fixes
----------------

**Port delay reference.** The top's port delays count from the register
nearest the mean clock arrival. Linked flat, the partition's 9,933 registers
entered that mean beside the top's 565, and the reference moved onto
``u_meas/u_tracker.step_q[4]`` (slow) and ``u_meas/u_peak.prev_mag_q[28]``
(fast). The top's registers average 2.518 ns of insertion at the slow corner
and the partition's 2.256 ns, so the flat run timed the west and scan ports
against an earlier edge than sign-off does. Both worst flat figures were
such port paths of the top alone, ``u_iso.iso_n_q`` to ``fe_gain_hold``
(0.39 ns lost) and ``fe_valid`` to ``u_timebase.valid_q`` (0.10 ns lost).
The views session now runs first and records its registers, and the flat
session reads the constraints with those registers pinned
(scripts/sta/flat.tcl).

**Cell Liberty.** The own checks read the kit's cell Liberty under
``libs.ref`` (revision 0.1.4), while the flow, the views and sign-off read
the platform's copy (0.1.3). The later revision gives pin capacitance
ranges, which widen the early and late delays apart. With it the probe read
the top's gated-clock path ``u_results.buffer_data_q[35]`` to
``record_data_q[35]`` at +0.080 ns of hold against sign-off's +0.142, and
the partition's worst setup at +0.203 ns against +0.345. The checks now
read the platform's copy and match sign-off: flat +0.344/+0.126 ns, where
the partition's worst paths lie, against the partition's +0.345/+0.126, and
the top by views +0.548/+0.127 ns against +0.546/+0.127.

**Views' extraction.** The abstract target wrote the views from the flow's
final SPEF. That extraction takes the via resistances of the platform's RC
settings, 2 ohm for Via1 to Via4, a tenth of the technology LEF's 20 ohm,
which sign-off uses. The partition's clock tree therefore read about 70 ps
early in the views. Hold into the partition read 61 to 103 ps better by the
views than flat, and hold out of it 65 to 155 ps worse, with setup the other
way round. The abstract target now extracts the final layout again with the
LEF's cut resistances (flow/extract.tcl) and writes the views from that.
On the copy, the new views differ from the old only in their arcs. The LEF
is the same file.

Candidates that were ruled out: the views are already written without
``set_driving_cell``, and their wire capacitance is scaled 1.12 and 0.88 as
sign-off scales it. The fast view carries fast delays (clock tree arcs of
0.74 to 0.86 ns, against 1.83 to 2.11 ns in the slow view), and writing it
again in a session of its own gave the same file. Writing the views with the
constraints' 5% derates gave the same files too.

Before and after
----------------

=====================================  =========  ==========  ===========  ================
worst slack, func_on (ns)              found      sta-before  sta-after    sign-off
=====================================  =========  ==========  ===========  ================
flat, setup at slow                    +0.183     +0.344      +0.344       +0.345 partition
flat, hold at fast                     +0.046     +0.126      +0.126       +0.126 partition
top by views, setup at slow            +0.502     +0.548      +0.617       +0.546, then
                                                                           +0.615
top by views, hold at fast             +0.080     +0.127      +0.127       +0.127, then
                                                                           +0.127
=====================================  =========  ==========  ===========  ================

The sign-off column's second figures are those of ``hier-top-views``::

    PASS  slack        72 of 72 items passed, 30 s
            note: timed by the project's Liberty views as given, not flat: cta_meas
    figures: period_ns=8 setup_slack_ns=0.61492 hold_slack_ns=0.12732

Paths compared
--------------

Each path by the views is set beside the flat path with the same start
(into the partition) or the same end (out of it). The difference is views
minus flat, so a positive one is optimistic. The sta-flat summary prints the
same comparison for every pin group, mode and corner.

===========================================================  =====  ======  =======  =======  ==========  ===================================
path                                                         check  flat    views    views    difference  cause of the difference
                                                                            before   after    after
===========================================================  =====  ======  =======  =======  ==========  ===================================
``fe_valid`` to ``u_timebase.valid_q`` (top only)            hold   +0.192  +0.192   +0.192   0           found flat +0.046: reference,
                                                                                                          Liberty
``u_iso.iso_n_q`` to ``fe_gain_hold`` (top only)             setup  +0.642  +0.642   +0.642   0           found flat +0.183: reference
``u_results.buffer_data_q[35]`` to ``record_data_q[35]``     hold   +0.142  +0.142   +0.142   0           probe +0.080 with the kit's Liberty
``u_mbist.active_q`` to ``u_regs.rdata_q[14]`` (partition)   setup  +0.344  n/a      n/a      n/a         probe +0.247 with the kit's Liberty
``fe_i[1]`` to ``u_capture.pin_i_q[1]``                      setup  +0.614  +0.548   +0.617   +0.003      extraction of the views
``fe_i[7]`` to ``u_capture.pin_i_q[7]``                      hold   +0.387  +0.461   +0.386   -0.001      extraction of the views
``u_capture.hold_q`` to ``fe_gain_hold``                     setup  +0.644  +0.699   +0.627   -0.017      extraction of the views
``res_data_q[22]`` to ``u_results.record_data_q[22]``        hold   +0.501  +0.431   +0.503   +0.002      extraction of the views
``u_mbist.bist_start_q`` to ``bist_start_q``                 hold   +0.621  +0.690   +0.639   +0.017      extraction of the views
``u_timebase.pps_fraction_q[1]`` to ``time_pps_q[1]``        hold   +0.607  +0.696   +0.642   +0.035      boundary net split
``scan_in[11]`` to ``res_data_q[56]/SCD``                    hold   +0.401  +0.491   +0.438   +0.037      boundary net split
``scan_in[11]`` to ``res_data_q[56]/SCD``                    setup  +3.783  +3.696   +3.722   -0.061      boundary net split
``u_bridge.wdata_q[4]`` to ``u_regs.acc_wdata_q[4]``         setup  +4.991  +6.842   +6.901   +1.910      crossing bound
``u_regs.rdata_q[9]`` to ``u_ahb.rdata_q[9]``                setup  +4.581  +2.500   +2.417   -2.164      crossing bound
``scan_out[*]`` from the partition                           setup  none    +2.750   +2.625   n/a         case analysis
===========================================================  =====  ======  =======  =======  ==========  ===================================

Partition paths are named without ``u_meas/``. Over all clk_core paths
across the boundary in sta-after, the views read between 61 ps worse and
29 ps better than flat for setup, and between 9 ps worse and 37 ps better
for hold. The worst path of each pin group agrees within 25 ps, but for the
recovery check of ``meas_rst_n``, which the views read 32 ps worse.

What stays different
--------------------

**Boundary net split.** A net that crosses the boundary lies half in each
level's parasitics. By the views, the top's driver sees the partition's
inside wire only as the pin capacitance, and the view took that wire from an
ideal input. Where the wire inside is long the two differ. On
``time_pps[1]`` the flat data reaches the partition's input buffer 56 ps
after the pin, with a slew of 0.40 ns against 0.27 ns at the pin, and the
views read hold 35 ps better. The top's own paths from the same drivers
differ too, since those see a lighter load by the views: from
``u_timebase.time_count_q[0]`` to ``u_timebase.valid_q`` the views read
hold 50 ps better (+0.378 against +0.328 ns flat) and setup 65 ps worse.
Every path concerned (``time_pps``, ``time_count``, ``scan_in[10]``,
``scan_in[11]`` and their drivers in the top) has at least 0.32 ns of hold
flat, so none sets a figure. Their drivers and wires are the layout's and
were left as they are.

**Crossing bounds.** The bridge command and the status levels cross between
hclk and clk_core under ``set_max_delay 8.0 -ignore_clock_latency``. Flat,
the bound runs from the register in one level to the register in the other,
with both clock latencies left out. By the views, the partition's insertion
delay, about 2 ns at the slow corner, is inside the view's arcs, where the
option cannot reach it. Out of the partition the views are 2.06 to 2.16 ns
pessimistic. Into it they are 1.86 to 1.94 ns optimistic, so sign-off of the
top does not judge the whole 8 ns of ``br_req``, ``br_write``, ``br_addr``
and ``br_wdata``. The partition's own sign-off holds the half inside it to
4.0 ns, and the flat check judges the whole path, with +4.99 ns on the
worst.

**Case analysis inside the view.** In func_on, test mode at 0 holds the
partition's scan output gates, so flat timing finds no path through
``scan_out``. The view cannot see the constant (the timer warns that
``u_meas/scan_en`` and ``u_meas/scan_mode`` are tied) and times 16 paths
that do not exist. In func_off the flat check disables every cell of the
partition, and the views still time the top's paths to its pins. Both only
add pessimism.

**Reference register.** The helper picks the register nearest the mean
arrival. In these sessions it counts the top's two results SRAMs among the
registers, which sign-off leaves out, and at the slow corner it picked
``u_results.u_res1.u_macro/A_CLK`` where sign-off picked
``u_mbist.u_port_a.check_q[1]``. The top's setup by views then reads
+0.548 ns against sign-off's +0.546 ns.

Open and unchecked
------------------

The flow was not run again. The views in ``build/cta_meas/views`` and the
sign-off run ``cta_top`` still come from the flow's own extraction until the
abstract target runs, and the figures after the fix come from copies. The
top's abstract target was run once on a copy as well
(``build/hier/top``), and it completed.

Which cell Liberty revision matches the process better was not checked. With
the kit's 0.1.4 the partition's worst setup reads +0.203 ns and the top's
worst hold +0.080 ns, both still positive.

The partition's layout keeps 0.25 ns of setup in hand because, as its
configuration says, paths inside it read up to 0.16 ns worse flat than
alone. The probes read every partition path the same flat and alone within
14 ps. The 0.16 ns came from the reference register and the cell Liberty
above. That margin was left as it is.

Only func_on is tabled here. The summary of sta-after shows the same
differences in shift, and in func_off only the top's own paths.

On the 62% outline
------------------

The abstract target with the new extraction ran in ``make final`` on the
62% outline, and the top was placed, routed and signed off on those views
(runs ``cta_meas-62`` and ``cta_top-62b``). ``make sta`` on the netlists and
parasitics of those runs reads, in func_on:

=========================  ==============  ==============
figure                     setup, slow     hold, fast
=========================  ==============  ==============
flat                       +0.142 ns       +0.111 ns
partition by sign-off      +0.142 ns       +0.113 ns
top by sign-off (views)    +0.204 ns       +0.124 ns
top's own sessions, views  +0.202 ns       +0.111 ns
=========================  ==============  ==============

On the 314 partition pins timed both ways at the slow corner, views minus
flat averages +0.006 ns for setup and +0.002 ns for hold. The worst setup
paths (``fe_*`` into the capture registers) agree within 6 ps, and the
worst hold paths at the fast corner (``fe_i`` into the capture registers)
within 8 ps.
Outside the 20 ps band are only the paths that the crossing bounds time
(``br_wdata``, ``br_rdata``, ``stat_flags``, up to 2.1 ns either way, for the
reason given above) and the ``time_pps`` nets with a long wire inside the
partition (hold up to 60 ps optimistic by views, with at least 0.3 ns of
hold flat). The flat hold at the fast corner is +0.111 ns in every mode.
