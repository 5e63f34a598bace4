Revision 1.5
============

Release 1.5 closes the verification of release 1.4. The testbench, locked
for the power work, is the project's own again, and the interface
specification gives an outcome wherever two requests meet. One of the new
runs found a fault of the design, a bridge read met by the core reset, and
a metal-only ECO of the 1.4 top mends it. The partition and every base
layer of the top are those of release 1.4.

The gaps of release 1.4
-----------------------

Each row of tb/pending of release 1.4 now has a run. The mutants are
those of the sign-off draws (``meas``) and of the review draw
tb/mutants_gates_top.toml (``top.gates``) of release 1.4.

=======================  ==================================================  ====================  ==========================
gap                      run                                                 mutant                outcome
=======================  ==================================================  ====================  ==========================
tracker-gain-bit4        ``test=drift`` writes GAIN0[1] and GAIN0[2] with    meas 24               caught (26 failed checks)
                         bit 4 clear before its commands, and its filter
                         uses them
context-read-report      ``test=drift`` aims a CTX_DATA read at the cycle    meas 93               equivalent (below)
                         of each of 32 peak reports, of a cell with a
                         context at acquisitions and of one without at
                         updates
capture-armed-mbist      ``test=mbist`` arms a capture whose start time      meas 96               caught
                         arrives in the partition's March
time-high-word           ``test=gnss`` reads TIME_HI, PPS_HI and PPS_PHASE   top.gates 6, 22, 100  caught by gate-time-high
                         through both resets; the own check gate-time-high                         only
                         presets the sample counter below a carry on the
                         RTL and the final netlists
pulse-fraction-reset     ``test=resets`` writes a record after the core      top.gates 15          caught
                         reset and before the next pulse, with the pulse
                         before the reset captured at k 3
march-address-order      ``test=mbist_faults`` plants coupling and decoder   top.gates 21          caught
                         faults that only the right order of an element
                         finds; gate-mbist-order shows every element of
                         both results ports in eight runs
bridge-abort-core-reset  ``test=resets`` sweeps core_rst_n over a results    top.gates 26          caught (4 failed checks);
                         read and requires OKAY with the record from the                           design fault found
                         grant on; the ECO's patch adds the same sweep over
                         a bridge read, which found the fault
=======================  ==================================================  ====================  ==========================

Two runs found the specification short rather than the design wrong. The
first form of the armed-capture check waited for the end of the whole test
(STATUS[4]), and the capture started 792 samples earlier, when the
partition's March ended. The specification now starts the capture after
MBIST's clk_core part, when the window memories are free, so the window
lies as close to its start time as the test allows. The context read of a
cell without a context had no specified value, and now reads 0.

Mutant meas 93 is equivalent. It delays the context read's word select by
one cycle, and the select comes from the bridge's address, which is held
from the request until the acknowledge, so the word loaded a cycle late is
the same word. A copy of the RTL that takes the read's valid bit a cycle
late fails the aimed reads of ``test=drift``. The sample time reaches
TIME_HI only after 2^32 strobes (about 140 s of stream), so TIME_HI's mutants are
caught only by gate-time-high, whose preset the sign-off bench may not
make (it may not reach inside the design).

The interface specification
---------------------------

Four outcomes were chosen first, each for what the chip's software needs:

* A zero-wait read returns the register's value in its data phase, so a
  read right behind a write of the same register returns the written value.
  The RTL agrees.
* TIME_HI, PPS_HI and PPS_PHASE read 0 after ``hresetn`` until a snapshot,
  so no word of an earlier software session passes for a current one. The
  RTL agrees.
* An armed capture whose start time passes during MBIST is kept and
  starts late after the clk_core part, so an ARM is not lost to a test
  that software did not request. The RTL agrees.
* A bridge transfer met by ``core_rst_n`` before its acknowledge is taken
  ends with ERROR, so an OKAY always carries valid data, and a granted
  results read completes. The RTL of release 1.4 did not agree (below).

The specification was then worked through case by case against the RTL,
register by register and request against request. Twenty meets had no
outcome, or one that the RTL did not give, and two register map statements
did not hold. doc/design_review.rst (Review of the interface
specification, I1 to I23) gives each with its failing case, severity, fix
and covering run. Seven were high: replica writes after a switch, gain
writes during an update, FLAGS clears meeting their set, MBIST status
before a requested test starts, a capture abandoned by MBIST, the queue
drained flag, and a core reset that leaves no trace. Every one is answered
in the specification with the outcome that the design gives and, where
software must act, with a rule that costs it nothing in normal use. Two
rules fall on the chip and the board (the reset controller reports core
resets, the load switch keeps VDD_SW while ``pwr_req`` is 1), and
doc/integration.rst says so. One check stays short of the outcome: the
meet of a FLAGS[4] clear with its set shows at no port (tb/pending).

The bridge read fault and its ECO
---------------------------------

On release 1.4 a bridge read that ``core_rst_n`` meets in its last two
hclk cycles answers OKAY with 0x00000000. The reset clamps the partition's
read data at once, while the acknowledge is already in the hclk
synchronizer. The ECO adds a second core reset synchronizer on hclk, whose
asserted state turns the bridge's response into ERROR, on six spares of the
top (two flip-flops behind their spare scan muxes in chain 18, an inverter
and an OAI21). The patched testbench alone fails on the frozen RTL (``make
-f flow/eco/eco.mk frozen-bad``, 6 failed checks) and passes on the patched
RTL. runs/eco-bridge-reset.rst records the change.

=====================================  ==========================  ==========================
figure                                 release 1.4 top             ECO'd top
=====================================  ==========================  ==========================
setup, slow                            +0.646 ns (cta_top-14)      +0.649 ns
hold, fast                             +0.104 ns                   +0.104 ns
cells added, removed, resized, moved   n/a                         0
nets rerouted                          n/a                         21
non-routing GDS layers                 n/a                         equal to 1.4's (XOR)
ERROR ahead of the clamped read data   n/a                         1.061, 0.668, 0.454 ns
(slow, typ, fast)
=====================================  ==========================  ==========================

Mutants and coverage
--------------------

Each level's sign-off draws were run twice at eight threads, one after the
other with nothing else on the machine (runs ``cta_meas.mut15a`` and
``.mut15b``, ``cta_top_bridge_reset.mut15a`` and ``.mut15b``), and a third
time in each level's ``--record`` run beside its other checks. The three
runs gave the same verdict for every mutant at both levels.

==================  ==================  ==================  ==================
draw (bar)          cta_meas 1.4        cta_meas 1.5        cta_top 1.5 (ECO)
==================  ==================  ==================  ==================
whole (26 of 30)    26                  27, 27, 27          29, 29, 29
control (14 of 20)  16                  17, 17, 17          17, 17, 17
==================  ==================  ==================  ==================

The partition's whole draw stands one over its bar, not the two that this
release aimed at. Its three survivors (meas 2, 9 and 27) change no port in
any sequence that the ports can produce, as tb/README.rst argues: the dump
enable's term is redundant, and the two registers without their reset take
their reset values at the first clock edge of a reset that lasts at least
16 cycles. A test cannot catch them, and sign-off's proof does not decide
them in its time (a run with three times the patience, on release 1.4's
testbench, left them undecided too). The control draw stands three over, and the top's draws three
and three over. The 1.4 top (``cta_top-15``) gives 29 and 17 as well.

Coverage is that of release 1.4: lines 99.4% at both levels, branches
94.4% (partition) and 96.3% (top), runs ``meas.cov15`` and ``top.cov15``.
The missed branches are the hold arms inside the gated blocks, which only
``scan_en`` reaches, as tb/README.rst (Branches of the gated blocks)
argues. Without them both levels cover 99.0% of their branches.

The twelve runs took 16.9 s of simulation together in the ECO's bench
check (run ``eco.bench15``), against the 40 s that sign-off allows.

What stays open
---------------

* The partition's whole mutant draw is one over its bar (above).
* tb/pending keeps two weaknesses of checks: the sign-off bench shows one
  March element's order a results port, and ``gate-mbist-order`` the rest
  outside it; the meet of a FLAGS[4] clear with its set shows at no port.
  TIME_HI's mutants are caught only outside the sign-off bench.
* A record in flight at a core reset, a snapshot's acknowledge meeting the
  core reset, and a record report repeated after ``hresetn`` are specified
  but no run aims at them. A gain written during an update has an outcome
  (a product of neither value) that no check can compare.
* The ECO's race is measured by static timing, not by a gate-level
  simulation with delays. After the ECO the nearest unused mux2 and
  flip-flop lie up to 268.2 and 253.9 um from some row points of the top,
  over the 200 um reach rule, which the floorplan check does not judge
  for roles that a change has used. The ECO's OAI21 takes ``test_mode``
  from a net 560 um away, which case analysis holds constant.
* The open items of release 1.4 stand: the partition's tree aim, the top's
  registers 0.29 ns after the partition's port registers, the branch
  coverage of the gated blocks' hold arms, the top's gated groups' reset
  values, the ungated SRAM read registers, and the thin partition hold.
