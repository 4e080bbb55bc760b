Release 1.1
===========

Release 1.1 adds PO_DELAY, a host-set delay of po_clk against the position-link data, as a functional ECO on
release 1.0's routed database. Release 1.0's sources, constraints and layout scripts are unchanged; the change is
in ``eco/`` as patches, and ``flow/eco1.tcl`` carries it into 1.0's routed database.

Two runs from clean checkouts, each cloned into a fresh folder beside the locked limits with an empty ``build/``,
make up the release record:

- Commit c7c1d96: ``make signoff SIGNOFF_FLAGS=--record LAYOUT_THREADS=8 SYNTH_THREADS=4``, which built release 1.0
  from synthesis to the filled GDS, applied the patches to a copy, synthesised the patched RTL with the release's
  synthesis script, ran the ECO stage, timed both configurations at 0.12 ns board edges and ran both whole
  sign-offs side by side. Release 1.0's configuration ran to its verdict. The ECO's failed sign-off's electrical
  check on the slew of the test_mode pad's core pin, and was stopped in its deck checks once that was known.
- Commit f251cf5, which mends that (below): ``make eco1 LAYOUT_THREADS=8 SYNTH_THREADS=4``, which again built release
  1.0 and the ECO, then the ECO's timing at 0.12 ns board edges and its whole sign-off with ``--record``, the
  same commands that ``make signoff`` runs for it.

Both rebuilt release 1.0's routed DEF byte for byte as the release 1.0 run had it (SHA-256 starting
``f9007c48a01c8ef5``), and both synthesised the patched RTL to the same netlist (``8d3fcc545c0ab3c4``). The ECO's
routed DEF of f251cf5 (``929f1bba963f2689``) is byte for byte that of the development build before it, on which
``make eco1-checks``, ``make equivalence-eco1``, ``make equivalence-eco1-mutant``, ``make eco1-bench``,
``make eco1-views`` and ``make eco1-pads`` ran; their figures below come from there.

An earlier release run, of 60d47c9, is described at the end: its ECO had tied selects on the data multiplexers,
sign-off's equiv of it had not ended after two and a half hours, and the changes since follow from it.

The ECO
-------

The patched RTL synthesised to 48,472 cells with release 1.0's 240 clock gates (release 1.0: 48,420), and its
estimate misses the clock by 0.07 ns as release 1.0's does by 0.06 ns. ``scripts/eco_patch.py`` compared it with
the routed database by instance name: 54 cells are new by name (the seven registers of PO_DELAY, its select and the
fall detector, and the cells of the delay line and the data paths), 32 more lie in their fan-out, and 160 were
copied from the fan-in cones of those (the read multiplexer of register bits 0 to 2, the write decoder and the tie
cells). The inputs of 13 cells of the database were rewired: the D pins of the three SPI read-data registers of
bits 0 to 2 and the core inputs of the ten position-link pads.

``flow/eco1.tcl`` then ran as one scripted stage on a copy of 1.0's ``6_final.odb``:

===============================================  =====================================================
Step                                             Result
===============================================  =====================================================
dont_touch released                              the ten launch nets, their drive buffers and the
                                                 centring buffer only
cells created                                    246, the seven registers as scan flops
cells removed, driving nothing after the patch   67: 10 launch drive buffers, the centring buffer, 56
                                                 gates of the old read multiplexer
cells placed on fill                             246, 455 fill cells removed, 9 cells more than 100 um
                                                 from their aim
new loads of pad nets                            2 (test_mode, rst_n), moved into release 1.0's
                                                 buffer trees, 66 and 73 um from their drivers
new registers' clock                             5 new leaf buffers, each beside the leaf it copies;
                                                 no net that drives a clock gate taken
scan                                             each new register ahead of a register of its clock,
                                                 196 to 517 um away
fanout kept at 8                                 5 buffers
cells added in all                               256; 474 fill cells removed in all
nets touched, wires removed and rerouted         406, 148
detailed route                                   0 violations
===============================================  =====================================================

Sign-off's ``frozen`` check compared the ECO's routed DEF with 1.0's (see below).

Own checks
----------

``make eco1-checks`` runs the project's checks in the patched copy on the ECO's routed database, with the board
cases that the reset setting must meet:

==========================  ==============================================================================
Check                       Result
==========================  ==============================================================================
four-state reset            passed on the patched RTL, its synthesised netlist and the ECO netlist
clock tree                  insertion 2.361 / 1.049 ns, skew 0.417 / 0.189 ns (slow / fast); release 1.0:
                            2.341 / 1.050 and 0.397 / 0.189. The latest flop is po_delay_sel[1], whose
                            new leaf stands 815 um away.
power                       full load 19.18 mW in the standard cells (26.62 mW in all), idle 2.58 mW
                            (9.26 mW), 13.4%
board, reset setting        po_clk1_data7 FAILS, setup -0.094 ns at the slow corner; po_clk7_data1 FAILS,
                            hold -0.073 ns at the slow corner; ph_edge3p0 passes
board settings              FAILS on the reset rule only: all 550 boards of 1 to 10 pF have a setting, and
                            setting 2 misses eight boards whose loads differ by 6 pF at the slow corner
scan shift                  passed, 8,336 flops on three chains of 2,776, 2,776 and 2,784, synchroniser
                            stages whole
top layer                   passed, no signal or clock wire above Metal5
targets                     all ten met (start utilisation from release 1.0's netlist, 51.7%; hold buffers
                            1.17%; idle power 13.4%)
==========================  ==============================================================================

Board check
-----------

The board check (``flow/board_settings.tcl``, ``scripts/board_settings.py``) timed every setting at the slow,
typical and fast corners by case analysis on the multiplexers of po_clk and of the data, over loads of 1 to 10 pF on
po_clk and on the data pins, with the layout's extracted parasitics. po_clk reaches its 1 pF pin 5.724 to 7.299 ns
after clk at the slow corner over settings 0 to 7, so one step is 0.225 ns there on average (0.200 to 0.258), 0.139
ns typical and 0.091 ns fast. The table of settings is in ``doc/datasheet.rst``. The worst board at its best
setting is 6 pF on po_clk with data from 1 to 10 pF (setting 2, +0.038 ns hold at the slow corner).

===========================================  ====================  ====================================
Case (slow corner)                           Release 1.0           Release 1.1
===========================================  ====================  ====================================
po_clk 1 pF, data 10 pF                      setup -0.269 ns       met with settings 4 to 7
po_clk 10 pF, data 1 pF                      hold -0.180 ns        met with setting 0, +0.074 ns
po_clk 1 pF, data 7 pF, no write             setup +0.065 ns       setup -0.094 ns (setting 2)
po_clk 7 pF, data 1 pF, no write             hold +0.154 ns        hold -0.073 ns (setting 2)
boards met without a write                   loads within 6 pF     loads within 5 pF (+0.017 ns)
===========================================  ====================  ====================================

The reset setting's miss is the cost of the delay that both po_clk and the data now pass before the pads, which
the 5% OCV of the constraints takes from both checks: the two 6 pF cases lack 0.167 ns between them, so no centring
of the reset closes both. Three attempts were measured on the layout. Moving the reset from tap 3 to tap 2 with two
delay cells on the data met boards within 4 pF (hold -0.158 ns at 7/1 pF, the run of 60d47c9). Putting the data
multiplexers on the select with their inputs joined (below) made the data later and met only 3 pF (setup -0.299 ns
at 1/7 pF), and left three boards of 1 to 10 pF without a setting by up to 0.013 ns. One delay cell on each data
path, so that setting 2 puts po_clk one cell after the data and the data paths take less OCV, gave the figures
above. The row ``board_reset_6pf`` in ``signoff/pending`` lists it.

Equivalence
-----------

``make equivalence-eco1`` ran three proofs with scan_en and test_mode held low, and
``make equivalence-eco1-mutant`` a fourth:

==================================================  ====================================================
Proof                                               Result
==================================================  ====================================================
ECO netlist against the patched RTL's synthesised   passed in 68 s
netlist, netlist to netlist
ECO netlist against the patched RTL, guided by      passed in 70 s
release 1.0's synthesis stages
patched RTL's synthesised netlist against the RTL   passed in 24 s
ECO netlist with one gate swapped ahead of          the difference was found in 216 s, at spi_miso
PO_DELAY's register, against the same reference
==================================================  ====================================================

A first mutant, aimed at the select register, was proved equal to the reference: the select only chooses among
taps of one line and among joined inputs, so at zero delay no output depends on it. What the select does to the
pins is left to the bench's probe (``doc/verification.rst``) and to the board check. Sign-off's ``equiv`` compared
the ECO netlist with the patched RTL's netlist (below).

Sign-off
--------

The ECO's timing at 0.12 ns board edges passed first in the run of f251cf5 (``build/signoff/eco1_sharp_edges``:
slack 42 of 42, electrical 19 of 19, clocks 16 of 16). Its whole sign-off then ran alone from 01:27 and ended:

::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 15 s
    PASS  bench        12 of 12 items passed, 49 s
    PASS  placement    3 of 3 items passed, 64 s
    PASS  structure    7 of 7 items passed, 74 s
    PASS  antenna      1 of 1 items passed, 131 s
    PASS  grid         11 of 11 items passed, 131 s
    PASS  parasitics   3 of 3 items passed, 172 s
    PASS  electrical   19 of 19 items passed, 177 s
    PASS  slack        42 of 42 items passed, 183 s
    PASS  corners      12 of 12 items passed, 188 s
    PASS  crossings    9 of 9 items passed, 202 s
    PASS  macros       15 of 15 items passed, 292 s
    PASS  equiv        6 of 6 items passed, 299 s
    PASS  coverage     3 of 3 items passed, 334 s
    PASS  constrained  19 of 19 items passed, 338 s
    PASS  clocks       16 of 16 items passed, 346 s
    PASS  sdc          22 of 22 items passed, 353 s
    PASS  exceptions   3 of 3 items passed, 369 s
    PASS  gatesim      14 of 14 items passed, 381 s
    PASS  mutants      2 of 2 items passed, 391 s
    PASS  frozen       6 of 6 items passed, 548 s
    PASS  power        5 of 5 items passed, 552 s
    PASS  ir           2 of 2 items passed, 874 s
    OPEN  routing      5 of 6 items passed, 1026 s
    PASS  rtl          7 of 7 items passed, 1874 s
    PASS  lvs          25 of 25 items passed, 2237 s
    PASS  drc          3 of 3 items passed, 6290 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN spc_eco1 (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record

Release 1.1's configuration ended in SIGNOFF OPEN, 29 passed, with only the routing row open, and its --record
added its 22 figures to ``runs/signoff.csv``. Sign-off counted 256 cells added, 67 removed, none resized or moved
and 547 nets rerouted (its frozen figures), 61,356 placed cells and a core utilisation of 60.0% (cells and memories
over the core), and 14.43 mW over the testbench run. The kit's deck took 6,290 s of the 105 minutes. Its rtl
item passed with 205 of 26,548 compare points (products in the solver lanes) resting on 20,000 random cycles.

Sign-off's ``equiv`` compared the ECO netlist register by register with the patched RTL's synthesised netlist and
passed. Its ``frozen`` check passed 6 of 6 items with the 67 listed exceptions (release 1.0's launch and centring
buffers and the old read multiplexer of register bits 0 to 2); the ECO stage counted 256 cells added, 67 removed
and none moved, and took out 474 fill cells where new cells stand. The slack figures of the ECO layout, from ``signoff run
signoff/spc_eco1.toml --only slack -v`` on the development build of the same DEF: setup
0.000 ns (latch ends borrow); hold +0.032 ns at the fast corner in shift mode and +0.079 ns in functional mode,
+0.141 and +0.205 ns at the slow corner. IR drop 0.12% on VDD and 0.10% on VSS.

The routing row is the fault of the command that ``signoff/pending`` names for both configurations (its item counts
the bond pads' TopMetal2 ports as routing); it was tried again in both runs and read the same 36 ports.

Release 1.0's configuration, in the run of c7c1d96, ended:

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 19 s
    PASS  bench        11 of 11 items passed, 46 s
    PASS  placement    3 of 3 items passed, 50 s
    PASS  structure    7 of 7 items passed, 70 s
    PASS  grid         11 of 11 items passed, 150 s
    PASS  antenna      1 of 1 items passed, 163 s
    PASS  crossings    9 of 9 items passed, 246 s
    PASS  parasitics   3 of 3 items passed, 268 s
    PASS  electrical   19 of 19 items passed, 274 s
    PASS  slack        42 of 42 items passed, 292 s
    PASS  corners      12 of 12 items passed, 295 s
    PASS  coverage     3 of 3 items passed, 307 s
    PASS  macros       15 of 15 items passed, 348 s
    PASS  equiv        6 of 6 items passed, 366 s
    PASS  constrained  19 of 19 items passed, 595 s
    PASS  exceptions   3 of 3 items passed, 595 s
    PASS  clocks       16 of 16 items passed, 596 s
    PASS  sdc          22 of 22 items passed, 596 s
    PASS  gatesim      12 of 12 items passed, 660 s
    PASS  mutants      2 of 2 items passed, 809 s
    PASS  power        5 of 5 items passed, 1149 s
    OPEN  routing      5 of 6 items passed, 1155 s
    PASS  ir           2 of 2 items passed, 1338 s
    PASS  rtl          7 of 7 items passed, 2168 s
    PASS  lvs          25 of 25 items passed, 2712 s
    PASS  drc          3 of 3 items passed, 6500 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN spc (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

That run's ECO (c7c1d96) passed every check that ended before it was stopped (equiv in 521 s among them), except
``electrical``, which failed on the slew of the test_mode pad's core pin, 1.214 ns against 1.2 ns at the slow
corner in both modes: the patched netlist hangs a reset-bypass multiplexer straight on that pin, and the ECO had
placed it 1.5 mm away. f251cf5 moves such loads into release 1.0's buffer tree below the pad (``flow/README.rst``),
and its sign-off's electrical check passes.


The earlier release run
-----------------------

The release run of 60d47c9 built the same release 1.0, but its patched RTL had the data multiplexers' selects and
unused inputs tied to constants. The synthesis of that RTL missed its clock estimate by 0.44 ns, left out all of
release 1.0's clock gates and built the lane products anew (53,183 cells), so the ECO netlist, which keeps release
1.0's, could not be proved against it netlist to netlist: the project's proof ended undecided after 3,600 s, and
sign-off's equiv was still running when that session ended two and a half hours after the start, with drc, lvs,
rtl, goals and record. Every other check of spc_eco1 had passed, with only the routing row open, and release 1.0's
configuration ended SIGNOFF OPEN (28 passed, routing open). Its board check covered every board with a setting
(worst +0.055 ns) and the reset setting met boards within 4 pF. Synthesis of copies of the patched RTL showed that
any data multiplexer with a tied select, also one tied by an instantiated tie cell, brings this about
(``doc/design_review.rst`` E12). The three changes since are the data multiplexers on the select with their inputs
joined, one delay cell on each data path (E6), and the ECO's rules for the placement of multiplexers and the clock
leaves of new registers (``flow/README.rst``), without which the ECO's clock skew rose to between 0.526 and
1.045 ns in the builds between.
