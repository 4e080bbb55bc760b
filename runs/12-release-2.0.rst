Release 2.0
===========

Release 2.0 lowers the chip's power at release 1.1's function, clock, outline and throughput, on the base of
``runs/11-release-2.0-base.rst``. It is new RTL, so it is a new synthesis and layout.

CI failed this first build, because the equivalence proofs of its netlists ended without an answer. Release 2.0
is rebuilt from commit 0a6e084 without clock gates on the lanes' accumulators (``runs/13-release-2.0-rebuild.rst``).

The release record is one run from a clean checkout of commit 6fd7073 in a fresh folder beside the locked limits,
with an empty ``build/``: ``make signoff SIGNOFF_FLAGS=--record``, which built the chip from synthesis to the filled
GDS, timed it at 0.12 ns board edges (``--only slack,electrical,clocks``) and ran the whole sign-off. The same run
of the commit before, f762493, in another clean checkout, built the same routed DEF byte for byte (SHA-256 starting
``2accc70a9279503d``); the two commits differ only in ``signoff/pending``, where 6fd7073 removes the open row of the
power goal. The project's own checks (``make checks``, ``make check-board-settings``), the hand-off views (``make
views``, ``make check-views``), the pad list (``make pads`` and ``scripts/pad_list.py`` with the board settings) and
both pictures ran on the build of f762493. Every figure of release 2.0 below comes from these two builds unless a
row names another.

Measures and what each saved
----------------------------

The base's breakdown (``runs/11-release-2.0-base.rst``) chose the measures. Builds of the flow through the chip GDS,
each with the own checks, gave these figures (standard cells, typical corner, the workload's windows on the
extracted layout):

=====================================================  ===========  ==========  =============
Build                                                  Full load    Idle        Skew, slow
=====================================================  ===========  ==========  =============
Base (e9532d1)                                         19.208 mW    2.722 mW    0.489 ns
Clock tree sized for power (d84d4e1)                   18.643 mW    2.440 mW    0.576 ns
RTL measures and root gates (sources of b8a941e)       14.614 mW    1.390 mW    0.623 ns
Gating below the root gates too (sources of 0ced32f)   12.487 mW    1.209 mW    0.400 ns
Release 2.0 (6fd7073)                                  12.901 mW    1.374 mW    0.568 ns
=====================================================  ===========  ==========  =============

The RTL measures are held register-file read addresses and quiet unwritten words, operand isolation of the
reciprocal unit and the lanes' operand B, SRAM input registers gated by their requests, sequencer pipelines that
load only behind a result, and the receiver, register and position-link root gates (commits 90bca0e, f0a5b59).
They took 4.0 mW off full load and 1.05 mW off idle. The build with them missed the skew limit (0.623 ns), so the
synthesis' clock gating was extended below the root gates to the sequencer, reciprocal unit, lanes and map unit
(0ced32f). That build had 602 clock gates in the synthesis against 368, 2.1 mW less at full load, and a skew of
0.400 ns. Its tree was not studied further; the skew of such builds moved between 0.40 and 0.57 ns with small
changes of placement.

The release differs from that build by the fixes that its first sign-off runs called for (below). Its own checks
give 0.41 mW more at full load than the build of 0ced32f: the routed ECO now keeps 0.35 ns of setup margin (132
cells resized), the test-mode hold repair added 100 buffers, and the synthesis saw the new bound of spi_cs_n.

Not done of the plan's layout measures: repair that leaves cells off the critical paths at their smallest size.
The cells that layout adds (repair and hold buffers) still take 2.865 mW at full load.

Power breakdown of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-power-breakdown``, in mW:

==============================================  =================  =================  ==========================
Group                                           Base, full / idle  2.0, full / idle   Change at full load
==============================================  =================  =================  ==========================
Clock tree (buffers, inverters, clock nets)     5.090 / 1.723      2.731 / 0.940      -2.359
Clock gates                                     0.561 / 0.432      0.406 / 0.033      -0.155
Flops and latches                               5.190 / 0.494      2.436 / 0.322      -2.754
Combinational                                   8.366 / 0.073      7.328 / 0.079      -1.038
Standard cells                                  19.208 / 2.722     12.901 / 1.374     -6.307 (-32.8%)
Memories                                        0.118 / 0.002      0.104 / 0.002      -0.014
Pads                                            7.720 / 6.680      7.357 / 6.681      -0.363
==============================================  =================  =================  ==========================

By unit at full load: u_rf 5.177 to 3.379 mW, u_seq 1.596 to 0.659, the lanes 2.476 to 2.310, u_recip 0.319 to
0.160. At idle: u_ph_rx 0.403 to 0.103 mW, u_csr 0.225 to 0.134, u_po_tx 0.151 to 0.046, u_spi 0.100 to 0.019, and
the clock tree 1.723 to 0.940. The po_clk pad alone takes 6.669 mW in both windows.

Fixes found by the release's first runs
---------------------------------------

- A build placed the new spi_cs_n synchroniser's stages apart, and repair put a slew buffer on the first stage's
  output; the scan check refused it. The second stage of each synchroniser is now placed beside its first after
  global placement (``flow/sync_pairs.tcl``), and the first stage's output net is kept from repair once the scan
  stitch has joined it (a later build had a hold buffer there).
- A full clean-checkout run of 41ea864 failed sign-off's slack at the sharp board edge: spi_cs_n into its
  synchroniser missed by 3.058 ns, because the 8 ns crossing bound counted the port's 10 ns input delay (now 18 ns,
  as for scan_in), and shift-mode hold missed by 0.019 ns on eight paths from the SPI's held request into the
  register clock's group, which functional mode bounds as crossings. The routed ECO now repairs hold once more
  with test_mode high and those crossings' hold exceptions lifted. That run's other checks passed, except routing
  (the ``tool:`` row); its drc had not ended when it was left.
- The next build missed setup by 0.056 ns in sign-off on five paths from the register file's read registers into
  a lane's product, which the flow's own timing gave +0.247 ns: sign-off's extraction puts more capacitance on the
  nets. The routed ECO keeps 0.35 ns of setup margin now, with irq (which ends in its pad's delay and stopped the
  repair) left out of that repair.
- A Metal5 window of 800 um fell to 23.5% under dense wiring; ``flow/fill.py`` now adds smaller squares in sparse
  tiles (lowest window 28.1% in the release).

Figures
-------

=================================================  ============================  ============================
Figure                                             Release 1.2 (993c4e4)         Release 2.0 (6fd7073)
=================================================  ============================  ============================
Standard-cell power, full load (own check)         19.227 mW                     12.901 mW (-32.9%)
Standard-cell power, idle (own check)              2.606 mW (13.6%)              1.374 mW (10.7%)
Sign-off's power figure                            14.452 mW                     11.599 mW (pads 6.233)
Static drop, full load, VDD / VSS (own check)      5.555 / 4.925 mV              5.445 / 4.421 mV
Decap in the final layout                          1,200.0 pF, 36,138 cells      1,203.1 pF, 36,721 cells
Sign-off setup / hold, worst of modes and edges    0.000 / +0.032 ns             0.000 / +0.063 ns
Insertion delay, slow / fast                       2.362 / 1.050 ns              2.975 / 1.263 ns
Skew with the SRAM pins, slow / fast               0.417 / 0.189 ns              0.568 / 0.225 ns
Hold buffers                                       1.17% of cell area            1.43% (1,383 cells)
Starting utilisation (cells and SRAMs, core)       51.7%                         51.3% (46,184 cells)
Boards of 1 to 10 pF with a PO_DELAY setting       550 of 550, worst +0.039 ns   550 of 550, worst +0.028 ns
Reset setting, 1 pF po_clk / 7 pF data, slow       setup -0.094 ns               setup -0.004 ns
Reset setting, 7 pF po_clk / 1 pF data, slow       hold -0.073 ns                hold -0.151 ns
Reset setting meets boards within                  5 pF                          4 pF (6/1 pF: hold -0.040 ns)
Scan shift (three chains), four-state reset        pass                          pass (8,360 flops)
Latency, interval (locked testbench)               757, 1,150 cycles             757, 1,150 cycles
=================================================  ============================  ============================

The own checks' board check fails as in release 1.2 on the reset rule (po_clk1_data7 and po_clk7_data1 at the slow
corner) and on the two listed boards. The clock plan's flop spread (0.35 ns) is missed at the slow corner, 0.568 ns,
inside the skew limit: the position link's registers, on their own ungated leaf at the pads, arrive 0.57 ns before
the latest register-file words, which sit behind the solver root gate and their word gates.

The decap picture shows the new spread. Half of the decap follows the static drop as before, across the middle of
the core and the rows below; the other half follows each region's switching current and now reaches the upper
half, which held none in release 1.2.

.. image:: ../doc/images/decap.png
   :width: 360
   :alt: Decap cells (orange) among the other cells (grey), memories and pads (blue)

Sign-off
--------

The run of f762493 ended SIGNOFF FAIL: 27 checks passed, routing stayed open on its ``tool:`` row (36 nets read
above Metal5, tried again with signoff 1.6d), and goals failed on one item alone, the open row of the power goal,
because the goal was met (power_mw 11.599 against 13.0) and nothing failed under the row. Commit 6fd7073 removes
the row and nothing else. The release run of 6fd7073 passed the timing at 0.12 ns board edges (slack, electrical,
clocks: setup 0.000, hold +0.063 ns) and ended SIGNOFF OPEN: 28 checks passed, among them goals (4 of 4) and drc
(3 of 3 in 7,176 s), and only routing stayed open on its ``tool:`` row. Its figures are in ``runs/signoff.csv``.

==============  ===========================================================================================
Check           Result (run of f762493; the release run's below where it differs)
==============  ===========================================================================================
lock            3 of 3: the locked limits, testbench and vectors are the project's
bench           12 of 12: latency 757, interval 1,150, capacity 874 cycles
coverage        3 of 3; lines 95.7% and branches 92.2% by the design's own bench
mutants         2 of 2; 86.7% (all) and 85.0% (control) by the design's own bench; survivors include the
                solver root gate's enable stuck at 1, a read gate opening on writes and the PO_DELAY select
                loading at po_clk, which a probe bench added after the release catches (cb66ab2)
equiv, rtl      6 of 6 and 7 of 7 with scan_en and test_mode low; rtl rests 203 of 26,620 compare points (lane
                products) on 20,000 random cycles
slack           42 of 42: setup 0.000 ns (latch ends borrow) in both modes, hold +0.063 ns (fast), +0.147 ns (slow);
                the same at the 0.12 ns board edge
clocks          16 of 16; electrical 19 of 19; crossings 9 of 9 (spi_cs_n's synchroniser among them)
power, ir       power_mw 11.599 (release 1.2: 14.452; goal 13.0), leakage 0.044 mW; IR drop 0.08% VDD, 0.07% VSS
drc             3 of 3 in 7,454 s, no marker, with seal ring, fill and the decap
lvs             25 of 25
routing         open: the ``tool:`` row
==============  ===========================================================================================

The CI run of ddc752c (the release's sources with these flow notes) from a clean clone with an empty HOME ended
with 12 of 14 steps passed in 44 minutes on a machine loaded by both sign-off runs. The two equivalence steps
failed: the project's proofs of the synthesised and the placed netlists against the RTL ended without an answer
at their 300 s budget, with 256 of the synthesis' clock gates and 476 registers without a partner and 351 compare
points open in large data cones, and the placed-netlist mutant was not found within its 600 s. A run of the
synthesised netlist's proof with 1,800 s and six threads also ended without an answer (1,794 s). Release 1.2's
netlists proved in about a minute and a half. The checker's diagnosis names the clock gates first, which points at
the gating below the root gates, but the cause was not traced further. Sign-off's own equivalence items pass.

What was not run
----------------

No attempt was made on release 2.0's layout to widen the reset setting's range (row ``board_reset_6pf``), and no
transient simulation of the supply. The own port timing of the pad list, on the flow's extraction, reads irq 0.105
ns over its 8 ns bound at the slow corner, where sign-off's timing passes it.
