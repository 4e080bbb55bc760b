Release 3.0: a 125 MHz grade on one layout
==========================================

Release 3.0 adds a 125 MHz grade (clk period 8.000 ns) of release 2.0's chip. The RTL, the pins, the memories, the
outline and every cycle figure are release 2.0's. The layout flow closes at 8.000 ns (``flow/period.mk``), and
sign-off judges the one netlist, DEF and GDS at 115 MHz (``signoff/spc.toml``) and at 125 MHz
(``signoff/spc_fast.toml``). The 125 MHz level has its own limits, design file and vectors: the locked testbench
runs on vectors that the committed generator and model write at 8.000 ns with frames every 1,150 cycles
(9.200 us), and its extra benches run on 125 MHz vectors of their own. The levels check
(``tests/levels/run.sh``) keeps the two configurations equal but for the grade's keys.

The release record is one run from a clean checkout of commit 62d60b1 (tag ``v3.0``) in a fresh folder beside the
locked limits, with an empty ``build/``: ``make signoff SIGNOFF_FLAGS=--record`` built the chip from synthesis
to the filled GDS once, timed it at 0.12 ns board edges at both grades and ran the two whole sign-offs side by side.
The project's own checks at both grades, the board settings, the power breakdowns, the hand-off views, both pad
lists and the pictures ran on the same build. The routed DEF (SHA-256 starting ``10cdda9501978088``) is byte for
byte that of the last development build.

The timing at 0.12 ns board edges (``--only slack,electrical,clocks``) passed at both grades. spc's whole run
ended in SIGNOFF OPEN, 28 passed, with only its ``routing.top_layer`` row open (drc 8,406 s, lvs 25 of 25). The
project's checks and a CI run went beside the two whole runs, and the kernel ended spc_fast's run for want of
memory about 45 minutes in. By then 23 of its groups had passed: lock, design, size, bench, structure, crossings,
antenna, grid, equiv, placement, parasitics, electrical, slack, corners, macros, constrained, clocks, exceptions,
sdc, gatesim, coverage, power and mutants. Its rtl, ir, routing, lvs, power and goals groups then ran again
alone in the same build (``--only``, own output folder): rtl 7 of 7, ir 2 of 2 (0.082% VDD, 0.084% VSS), lvs 25 of 25, power 5 of 5 (12.561 mW) and routing open on
its ``top_layer`` row alone. Their goals group failed, because a run of some groups lacks the bench and size
figures; a second such run of design, size, bench, power and goals passed all of them but goals' die-area item,
whose figure neither run measures (goals 3 of 4: latency 758 cycles, interval 1,150 cycles, power 12.561 mW; the die
area of the same layout is 6,275,025 um2 in spc's run). Its drc was not run again: the GDS is the
file whose drc spc's run passed (3 of 3, no marker), and the deck does not depend on the level. spc_fast's figures
were therefore not recorded in ``runs/signoff.csv``.

Bench at 125 MHz
----------------

``tests/gen/gen_bench.py``, ``gen_power.py`` and ``gen_limits.py`` take ``--period-ps`` and ``--interval-ns``.
Their default output was written again into a scratch folder and compared with ``cmp``: every file of
``tests/cases/bench`` (eight), ``tests/cases/power`` (seven) and ``tests/cases/limits`` (two) is byte-identical,
so the generators' function did not change. The 125 MHz sets (``tests/cases/bench_125mhz``, ``power_125mhz``,
``limits_125mhz``) come from the same runs and seeds; their generated-file line names the options. Frame spacings
follow the frame interval, spans given in cycles follow the clock, and offsets that place an SPI transaction, a
sync or a reset near a frame stay in time. One frame of the spi run gives its sample at least 650 cycles in the
model (``COLLISION_MIN``), because at 8.000 ns the three transactions after a landing reach further into the solve
than the model's lower bound of 600 cycles leaves determined; this changes no read at 8.696 ns. The scenario run
rx_wake scales its uneven gaps with the interval, without which its mean interval missed 1,150 cycles.

Sign-off's bench of each level on the release's RTL (both pass 12 of 12 items; spc_fast's log shows ``run
workload, clk period 8.000 ns`` and reads ``tests/cases/bench_125mhz/workload.vec``, whose header gives 8,000 ps):

======================================  ==========  ==========
Figure (workload run)                   115 MHz     125 MHz
======================================  ==========  ==========
Latency, cycles                         757         758
Mean solution interval, cycles          1,150       1,150
Longest solution interval, cycles       1,152       1,152
Saturated interval (capacity), cycles   874         874
Latency in time                         6.58 us     6.06 us
======================================  ==========  ==========

The latency is measured in time from the last phase word, which arrives on ph_clk at a phase of clk that differs
between the grades, and rounded up to whole clk periods; the solver's cycle table is the same RTL's.

Worst paths at 8.000 ns
-----------------------

The RTL went through placement at 8.000 ns first. The placed design at the slow corner, with scan flops, clock
gates, 5% OCV and 0.26 ns of setup uncertainty, under ideal clocks (``place_worst.txt``, ``scripts/worst_paths.py``):

=========================  ==========================  ======  =====  =================================================
Unit                       Kind                        Worst   Ends   Worst path
=========================  ==========================  ======  =====  =================================================
Register file              register-file read          -0.034  96     ``u_seq.step[4]`` to ``u_rf.port_data[20]``
Profile memories           SRAM read (512x32)          +0.199  256    ``g_prof[2].u_prof.u_mem/A_DOUT[27]`` to ``rdata[27]``
Map unit                   map unit                    +0.402  24     ``u_map.factor_b[1]`` to ``u_map.product[34]``
Sequencer                  sequencer control           +0.456  56     ``u_seq.step[4]`` to ``u_seq.piece_q[9]``
Reciprocal unit            reciprocal                  +0.465  32     ``u_recip.step[0]`` to ``u_recip.work_q[21]``
Lanes                      lane multiply               +0.527  112    ``u_rf.port_data[91]`` to ``g_lane[1].acc_product[49]``
Receiver                   receiver                    +0.545  72     ``u_ph_rx.word_count[2]`` to ``candidate[3][35]``
Register file              register-file write         +0.571  348    ``u_seq.step[1]`` to ``u_rf.g_word[62].value[7]``
Lanes                      accumulate, rounding        +0.835  2      ``u_rf.port_data[91]`` to ``g_lane[1].acc_round``
Registers                  registers and SPI           +1.123  2      ``u_map.state[1]`` to ``u_csr.mem_rdata0[26]``
=========================  ==========================  ======  =====  =================================================

Slacks in ns over the worst 1,000 clk endpoints; no crossing bound came within 1.8 ns. The lanes' accumulate loop
(56-bit add and saturate) is not among them.

The builds that followed, each judged by sign-off's timing of its routed layout at 125 MHz:

=====  ====================================================  =================================  ==============
Build  Change                                                Sign-off setup at 125 MHz, slow    Power, 115/125
=====  ====================================================  =================================  ==============
1      leaf delays in the clock-tree stage; routed ECO at    -0.063 ns, register-file read,     11.784 / 12.532
       nominal RC with release 2.0's 0.35 ns margin          12 endpoints (115 MHz: met)
2      routed ECO on sign-off's corner RC, margin 0.12 ns    -0.019 ns, register-file read,     n/a
                                                             1 endpoint
3      setup margin 0.25 ns behind the tree and after        +0.027 ns (lane multiply) at       11.811 / 12.560
       global routing                                        3.0 ns edges
4      power recovery behind the tree, 0.45 ns               -0.019 ns, register-file read,     11.801 / 12.549
                                                             at both board edges
5      margins 0.45 ns (repair) and 0.55 ns (recovery);      met at both edges and grades;      11.812 / 12.561
       the release's build                                   +0.190 ns at 0.12 ns edges
=====  ====================================================  =================================  ==============

Sign-off ran ``--only slack,clocks,power`` (and ``slack`` at 0.12 ns edges for builds 4 and 5) on each build. Build
5's routed DEF is the release's.

The register-file read from the sequencer's step and the lanes' multiply lose most between the tree and sign-off:
0.36 and 0.44 ns, from routing, the late clock of the step register behind its gate, and sign-off's corner RC. The
routed ECO can only size cells, so the fix is a setup margin of 0.45 ns in the repair behind the tree and after
global routing, where the repair can still buffer and rebuild logic. No path needed an added cycle or a register
that decodes a value a cycle early, so the RTL is release 2.0's.

The release's layout at sign-off's slow corner, 125 MHz, 3.0 ns board edges (its timing table, sorted by
``scripts/worst_paths.py``; the 0.12 ns edges give the same worst slacks):

=========================  ==========================  ======  =====  =================================================
Unit                       Kind                        Worst   Ends   Worst path
=========================  ==========================  ======  =====  =================================================
Lanes                      lane multiply               +0.190  112    ``u_rf.port_data[32]`` to ``g_lane[1].acc_product[38]``
Profile memories           SRAM read (512x32)          +0.209  256    ``g_prof[3].u_prof.u_mem/A_DOUT[6]`` to ``rdata[6]``
Reciprocal unit            reciprocal                  +0.227  29     ``u_recip.step[1]`` to ``u_recip.work_q[24]``
Register file              register-file read          +0.271  95     ``u_seq.step[4]`` to ``u_rf.port_data[83]``
Registers                  irq to its pin (8 ns)       +0.388  4      ``u_csr.irq`` to ``irq``
Map unit                   map unit                    +0.402  17     ``u_map.factor_b[1]`` to ``u_map.product[34]``
Sequencer                  sequencer control           +0.499  40     ``u_seq.step[3]`` to ``u_seq.piece_q[17]``
Receiver                   receiver                    +0.654  68     ``u_ph_rx.entry[33]`` to ``candidate[4][36]``
Register file              register-file write         +0.676  370    ``u_seq.count[2]`` to ``u_rf.g_word[18].value[1]``
=========================  ==========================  ======  =====  =================================================

At 115 MHz the worst register path is the lanes' multiply at +0.886 ns, and irq's 8 ns bound (+0.388 ns) is the
worst timed path. Sign-off's setup figure of 0.000 ns at both grades is the lockup latches' borrowing, as in
release 2.0.

Correlation
-----------

``doc/timing_correlation.rst`` gives the comparison on release 2.0's build that found the cause: sign-off scales
the nominal extraction's capacitance by 1.12 at the slow corner and 0.88 at the fast one, and the flow timed the
routed design at nominal capacitance. Loading both corners in one session changed no slack. The routed ECO now reads
its parasitics as sign-off does and repairs to a margin of 0.12 ns, the largest gap that remained on release 2.0's
build. The same comparison (``scripts/timing_compare.py``: the ECO's worst 1,000 clk endpoints in ``eco_worst.txt``
against sign-off's timing table of the 125 MHz level, slow corner) on the builds of this release, over sign-off's
worst 200 endpoints, flow slack less sign-off slack:

==============================================================  ======  ======  ======  ======
Flow timing                                                     Mean    Median  95%     Max
==============================================================  ======  ======  ======  ======
Build 1, nominal capacitance                                    +0.166  +0.201  +0.294  +0.437
Build 3, sign-off's corner RC                                   -0.015  -0.012  +0.087  +0.148
Release build, sign-off's corner RC                             -0.016  -0.002  +0.032  +0.056
==============================================================  ======  ======  ======  ======

On the release build the flow's worst clk slack was +0.138 ns and sign-off's +0.190 ns. The largest gaps lie on
the register-file read (``u_rf.port_data[87]``, 0.056 ns) and the profile memories' read data.

Clock
-----

The position link's leaf delay and the other leaf delays moved from the routed ECO into the clock-tree stage
(``flow/clock_leaves.tcl``, sourced by ``cts_repair.tcl`` right after the tree is built). On the placed estimate
it took the launch registers' lead on the latest flop from 0.395 to 0.258 ns with one buffer, delayed 372 flops
on 80 leaves and seven memory clock pins, and removed two memories' leaf buffers (88 delay buffers), which took
the estimate's flop spread from 0.395 to 0.299 ns and its skew from 0.429 to 0.299 ns. The routed ECO adds no clock
cell: the clock check counts 88 delay cells in the final layout, as the clock-tree stage put in.

The clock check on the release layout (``make checks``, routed parasitics):

=================================================  ===========  ===========  ====================
Figure                                             Slow         Fast         Limit
=================================================  ===========  ===========  ====================
Insertion delay from the CLK pad                   2.774 ns     1.178 ns     3.5 ns
Skew over flops and SRAM clock pins                0.443 ns     0.200 ns     0.6 ns
Flop spread                                        0.443 ns     0.200 ns     0.35 ns (plan)
SRAM lead on the flops' mean                       0.059-0.177  0.040-0.093  0 to 0.25 ns (plan)
Launch registers' lead on the latest flop          0.400 ns     0.180 ns     within the spread
=================================================  ===========  ===========  ====================

The flop spread at the slow corner misses the plan's 0.35 ns by 0.093 ns; release 2.0's routed ECO met it
(0.330 ns) with 604 leaf buffers on the routed tree. The placed estimate misses each gated branch's routed arrival
by -0.13 to +0.12 ns (0.5 to 99.5% of the flops, one offset for the whole branch), which no step before routing
sees. Three attempts were measured:

- Balancing to 0.30 ns on the estimate (the release): routed spread 0.486 ns in builds 1 and 2, 0.443 ns in the
  release build.
- Balancing to 0.15 ns on the estimate: each buffer adds about 0.15 ns, so leaves just under the aim were pushed
  past the latest flop and the rounds climbed. The stage took 2,301 buffers and left the estimate's spread at
  0.306 ns; the build was stopped before routing. Estimates from a global route of the tree miss the routed
  arrivals as widely (0.5 to 99.5%: 0.23 ns against 0.25 ns), so they do not help either.
- Trimming the routed tree without adding cells, in the routed ECO of build 2: the drivers of the early leaves
  took the next smaller buffer for three rounds (389 drivers), which left the earliest flops where they were
  (spread 0.486 to 0.492 ns); the drivers as ``sg13g2_dlygate4sd1_1`` pushed other leaves past the latest flop
  (spread 0.712 ns after one round). Both were dropped.

Skew and insertion delay meet the specification's limits, and sign-off's clocks group passes at both grades.

Power
-----

Closure at 8.000 ns costs power in the cells that layout adds: the repair margin of 0.45 ns behind the tree sizes
and buffers far more than release 2.0's flow did. Power recovery follows that repair behind the tree and slows a
path only while it keeps 0.55 ns on the estimate. In the release build that step first repaired the 245 endpoints
under its own margin and, with the recovery, resized 7,930 cells (5,291 of them down), removed 1,162 buffers and
inserted 869.
In the routed ECO it changed no cell, because the repair there leaves paths under its margin, and the build with a
recovery margin of 0.45 ns gave sign-off's figure only 0.011 mW less than the build without recovery, for a setup
miss (builds 3 and 4). Sign-off's power figure was watched from the first routed build on (table above).

The project's power checks at both grades, each on its own workload vectors (``make checks GRADE=115`` and
``GRADE=125``, typical corner, routed parasitics):

==============================================  ==============  ==============  ==============
Figure, mW                                      2.0 at 115 MHz  3.0 at 115 MHz  3.0 at 125 MHz
==============================================  ==============  ==============  ==============
Standard cells, full load (limit 16.3)          12.633          13.005          14.122
Standard cells, idle (limit 15% of full load)   1.292 (10.2%)   1.177 (9.1%)    1.259 (8.9%)
Clock tree, full load                           2.581           2.404           2.606
Flops and latches, full load                    2.489           2.481           2.693
Combinational, full load                        7.191           7.748           8.416
Cells that layout adds, full load               2.725           3.300           3.583
Register file, full load                        n/a             3.283           3.567
Pads, full load                                 n/a             8.687           9.442
==============================================  ==============  ==============  ==============

The tree takes less than release 2.0's, whose routed ECO added 604 leaf buffers, and the cells that layout adds
take 0.575 mW more at 115 MHz. Repair that keeps the cells off the critical paths at their smallest size was not
tried beyond the recovery above.

Figures
-------

=================================================  ======================  ======================  ======================
Figure                                             Release 2.0, 115 MHz    Release 3.0, 115 MHz    Release 3.0, 125 MHz
=================================================  ======================  ======================  ======================
Standard-cell power, full load (own check)         12.633 mW               13.005 mW               14.122 mW
Standard-cell power, idle (own check)              1.292 mW (10.2%)        1.177 mW (9.1%)         1.259 mW (8.9%)
Sign-off's power figure                            11.475 mW (pads 6.225)  11.812 mW (pads 6.522)  12.561 mW (pads 7.059)
Static drop, full load, VDD / VSS (own check)      3.759 / 3.651 mV        5.034 / 3.528 mV        5.470 / 3.833 mV
Sign-off setup, worst of modes and edges           0.000 ns                0.000 ns                0.000 ns
Worst register-to-register setup, slow             n/a                     +0.886 ns               +0.190 ns
Sign-off hold, worst of modes and edges            +0.066 ns               +0.047 ns               +0.047 ns
Insertion delay, slow / fast                       2.848 / 1.192 ns        2.774 / 1.178 ns        same tree
Skew with the SRAM pins, slow / fast               0.420 / 0.167 ns        0.443 / 0.200 ns        same tree
Flop spread, slow (plan 0.35 ns)                   0.330 ns                0.443 ns                same tree
Clock delay cells, routed ECO's / all              616 / 616               0 / 88                  same layout
Hold buffers                                       1.44% of cell area      1.34%                   same layout
Starting utilisation (cells and SRAMs, core)       51.2%                   51.9%                   same layout
Decap in the final layout                          1,202.8 pF, 36,642      1,203.0 pF, 36,609      same layout
Boards of 1 to 10 pF with a PO_DELAY setting       550, worst +0.017 ns    550, worst +0.003 ns    the same
Reset setting, 1/7 and 7/1 pF, slow                +0.018 / -0.161 ns      -0.029 / -0.162 ns      the same
irq against its 8 ns bound (pad list)              +0.030 ns               +0.258 ns               +0.258 ns
=================================================  ======================  ======================  ======================

Release 2.0's figures are those of ``runs/13-release-2.0-rebuild.rst``. The own checks ran with ``make checks``
at each grade, and the board settings with ``make check-board-settings`` at each grade, which gave the same
table.

Not met, not run
----------------

- The clock plan's flop spread (0.443 ns against 0.35 ns, slow), after the three attempts above (row
  ``clock_flop_spread``).
- The reset setting of PO_DELAY on boards within 6 pF: setup -0.029 ns at 1/7 pF and hold -0.162 ns at 7/1 pF,
  slow, at both grades; no new attempt on this layout (row ``board_reset_6pf``). The project's board check
  (``make check-board``) fails its reset cases for the same reason, as in release 2.0.
- Sign-off's ``routing.top_layer`` item at both levels (``tool:`` rows), tried again in the release run.
- No RTL change was made, so the review's S3 rule for registers that decode a cycle early was not exercised; the
  solver's cycle table is the RTL's of release 2.0, which CI's unit benches run.
- The droop estimate was not made again at 125 MHz, and no transient simulation of the supply was run.
- The hand-off timing models are written from the 115 MHz constraints only.
