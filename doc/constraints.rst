Timing constraints
==================

The block is timed in three modes at the top and two in the partition. Each
mode has its own constraint file under ``constraints/LEVEL/``, and each level
has one more file, ``flow.sdc``, that synthesis and layout read.

========  ===========  ==============================================  ==================
level     mode         what is timed                                   file
========  ===========  ==============================================  ==================
cta_top   func_on      every path, domain on                           ``func_on.sdc``
cta_top   func_off     always-on paths only, clamps active             ``func_off.sdc``
cta_top   shift        scan shift, every clock at 40 ns                ``shift.sdc``
cta_meas  func_on      every path                                      ``func_on.sdc``
cta_meas  shift        scan shift, clk_core at 40 ns                   ``shift.sdc``
both      (flow)       functional, shift enable left free              ``flow.sdc``
========  ===========  ==============================================  ==================

Every file names ports and leaf pins only, because sign-off reads each
layout flat. The partition appears in the top as the instance ``u_meas`` of
its own abstract, so its pins are leaf pins there.

Clocks and common settings
--------------------------

========  ==================  ===========  ==============
clock     port                func modes   shift
========  ==================  ===========  ==============
clk_core  clk_core            7.5 ns       40 ns
hclk      hclk                10 ns        40 ns
tck       tck                 40 ns        40 ns
========  ==================  ===========  ==============

The functional modes time clk_core at 7.5 ns, the period of the 133 MHz
grade, and a layout that meets them also serves the 125 MHz grade at 8 ns.
The three clocks are asynchronous. Every mode sets a setup uncertainty of
0.25 ns and a hold uncertainty of 0.05 ns, and derates cell and net delays
by 5% early and late. Every input is driven by ``sg13g2_buf_4``.
``fe_gain_hold`` is loaded with 50 fF and every other output of the top
with 20 fF. The partition's outputs drive the top's clamps and registers
across a channel and are loaded with 20 fF.

Port delays count from the mean clock arrival at the registers
(``at_mean_arrival``). Before the clock tree this is the ideal clock edge.
When the constraints are read again after the tree is built, with
``clock_tree_built`` set, each delay refers to the register nearest the mean
arrival, so the tree's insertion delay is not charged to the port.

Port budgets of the top
-----------------------

=============  =========================================  ========  ===========  ============
interface      ports                                      clock     in and out   modes
=============  =========================================  ========  ===========  ============
west           fe_i, fe_q, fe_gain, fe_valid,             clk_core  5.2 ns       all
               fe_gain_hold
south          hresetn, hsel, haddr, htrans, hwrite,      hclk      4.5 ns       all
               hsize, hwdata, hready, hrdata, hreadyout,
               hresp, irq, pwr_req
north, TAP     tms, tdi, tdo                              tck       10 ns        all
north, scan    scan_in, scan_out                          chain     10 ns        shift
north, scan    scan_in, scan_out                          chain     2 ns         func, flow
north, scan    scan_en                                    clk_core  2 ns         flow
north, scan    test_mode                                  held 0    none         flow
=============  =========================================  ========  ===========  ============

Every minimum delay is 0 ns. The specification gives the functional ports
their budgets in the functional modes and the scan ports theirs in shift.
So that every port is timed in every mode, the functional ports keep their
budgets in shift, and the scan ports get 2 ns in the functional modes. That
is the share that 10 ns is of the 40 ns shift period, a quarter, taken of
the 8 ns period of the 125 MHz grade and kept at 7.5 ns. The sign-off
configuration lists both as port budgets of its own.

``tdo`` is launched on the falling edge of tck and captured outside on the
rising edge, so its path inside the block has half a period less the 10 ns
output delay. Scan chains 0 to 16 run on clk_core, chains 17 and 18 on hclk
and chain 19 on tck, and each chain's ports are timed against its own clock.
``test_mode`` is static while the clocks run. The top's flow file holds it
at 0, since otherwise the layout repairs its paths to ``pwr_req`` and the
clamps, which no sign-off mode has.

Partition budgets
-----------------

Every partition pin is registered beside the pin on the partition's side, and
every clk_core path between the levels is registered beside the pin on the
top's side as well. A path between the levels therefore holds two short
segments, and the 7.25 ns that remain of the 7.5 ns period after
uncertainty are split about equally. The partition's input and output
delays are half the period, 3.75 ns, which leaves 7.5 - 3.75 - 0.25 =
3.5 ns inside the partition and 3.75 ns for the segment in the top. A
segment needs about 0.9 ns at the slow corner (clock to output 0.37 ns, a
clamp 0.18 ns, the channel and the setup time), and the rest covers hold
repair and the difference between the two levels' clock trees.

The ``fe_`` inputs are not registered in the top. They come straight from
the port buffers, so the partition's budget is the west budget less the top's
buffer and channel. The 5.2 ns of the west ports is an absolute time,
because the front end's decimator output and the die crossing do not get
faster with the block's clock, so the west budget is 7.5 - 5.2 - 0.25 =
2.05 ns (2.55 ns at 8 ns). The port buffer takes 0.16 ns at the slow
corner with the channel's load and the channel wire about 0.1 ns, which
with derate and margin is 0.35 ns, so the partition sees an input delay of
5.2 + 0.35 = 5.55 ns and keeps 7.5 - 5.55 - 0.25 = 1.70 ns from pin to
register. ``fe_gain_hold`` passes its clamp (0.18 ns) and port buffer
(0.19 ns with 50 fF) in the top, 0.50 ns with the channel, derate and
margin, so its output delay is 5.70 ns and the partition keeps
7.5 - 5.70 - 0.25 = 1.55 ns from clock to pin. Scan pins are fed from the
north ports through feedthrough buffers and leave through clamps, which is
given 0.5 ns on top of the top's scan budget. The cell delays in this
section are estimates, timed with the kit's slow Liberty at the stated
loads and without wires, until an extracted layout gives the real ones.

=======================================  ========  =========  ===========  ==================================
pins                                     dir       func_on    shift        derivation
=======================================  ========  =========  ===========  ==================================
fe_i, fe_q, fe_gain, fe_valid            in        5.55 ns    5.55 ns      5.2 + 0.35 (buffer, channel)
fe_gain_hold                             out       5.70 ns    5.70 ns      5.2 + 0.50 (clamp, buffer)
time_count, time_pps, br_stop,           in        3.75 ns    4.0 ns       half of 7.5 ns, of 8 ns in shift
bist_start
br_ack, br_err, br_rdata, stat\_*,       out       3.75 ns    4.0 ns       half of 7.5 ns, of 8 ns in shift
res\_*, bist_done, bist_fail
scan_in, scan_out                        in, out   2.5 ns     10.5 ns      top's scan budget + 0.5
meas_rst_n, br_req, br_write, br_addr,   in        3.75 ns    4.0 ns       half of the 7.5 ns crossing bound,
br_wdata                                           maximum    maximum      of 8 ns in shift
=======================================  ========  =========  ===========  ==================================

The partition's shift file keeps the 4.0 ns of the 8 ns clock, as the
top's shift file keeps its 8 ns bounds (Asynchronous inputs and crossings).
Both lie far inside the 40 ns shift period.

The flow file gives ``scan_en`` the scan pins' 2.5 ns and ``scan_mode``,
which follows the static ``test_mode``, 0.5 ns for the top's feedthrough.

Asynchronous inputs and crossings
---------------------------------

``gnss_pps``, ``pwr_ack``, ``core_rst_n`` and ``trst_n`` have no clock. Each
is bounded with ``set_max_delay -ignore_clock_latency`` to 7.5 ns from the
port in the functional modes and has its hold check removed. Every path
between two of the three clocks is bounded the same way, clock pair by clock
pair. These paths end in a two-flop synchronizer, or carry data that is held
while a synchronized level qualifies it, so only their delay matters, and
7.5 ns (one clk_core period) keeps the held data settled before the level
that qualifies it can be seen. The shift mode keeps its bounds at 8 ns. No
path is cut with a full false path or a clock group.

In the partition, ``meas_rst_n``, ``br_req`` and the bridge command held
under it (``br_write``, ``br_addr``, ``br_wdata``) are asynchronous. They are
bounded to 3.75 ns from the pin to the first register, half of the
crossing's 7.5 ns, and to 4.0 ns in shift. The top's clock-pair bound covers
the whole path, from the register in the top through the partition's timing
view to that first register.

Modes
-----

In ``func_on`` and ``func_off``, ``scan_en`` and ``test_mode`` (the
partition's ``scan_mode``) are held at 0 by case analysis. In ``func_off``
the arcs of ``u_meas`` are disabled, because its supply is off, and the
output of the isolation enable register in cta_iso is held at 0, so every
clamp holds its value and the partition's outputs are constant.

In ``shift`` every clock runs at 40 ns, and ``scan_en`` and ``test_mode`` are
held at 1. With test mode at 1 the internal resets, the isolation enable and
``pwr_req`` are held inactive, so nothing is reset or clamped while the
chains shift.

The flow files hold the functional constraints of each level without the case
analysis on ``scan_en``. Synthesis and layout then time the shift paths
between flops at the functional period and repair their hold, which the shift
mode at sign-off relies on. At the top, ``scan_en`` is timed against clk_core
only and false-pathed to hclk and tck, because the hclk and tck chains shift
at the test clock, where the shift mode holds the enable.
