Release 1.1
===========

Release 1.1 adds PO_DELAY, a host-set delay of po_clk against the position-link data, as a functional ECO on
release 1.0's routed database. Release 1.0's sources, constraints and layout scripts are unchanged; the change is
in ``eco/`` as patches, and ``flow/eco1.tcl`` carries it into 1.0's routed database. The release run cloned commit
28e754c into a fresh folder beside the locked limits, with an empty ``build/``, and ran::

    make signoff SIGNOFF_FLAGS=--record LAYOUT_THREADS=8 SYNTH_THREADS=4
    make eco1-checks
    make eco1-views
    make eco1-pads

``make signoff`` built release 1.0 from synthesis to the filled GDS, applied the patches to a copy, synthesised the
patched RTL with the release's synthesis script, ran the ECO stage and wrote release 1.1's filled GDS, then timed
both configurations at 0.12 ns board edges and ran both whole sign-offs side by side. Release 1.0's routed DEF is
byte for byte that of the release 1.0 run (SHA-256 starting ``f9007c48a01c8ef5``). The ECO's routed DEF (SHA-256
starting ``35b6d924a985f637``) is byte for byte that of the development build before it.

The ECO
-------

The patched RTL synthesised to 53,183 cells. ``scripts/eco_patch.py`` compared it with the routed database by
instance name: 63 cells are new by name (the seven registers of PO_DELAY, its select and the fall detector, and the
55 cells of the delay line and the data paths), 26 more lie in their fan-out, and 185 were copied from the fan-in
cones of those (the read multiplexer of register bits 0 to 2, the write decoder and the tie cells). The inputs of
13 cells of the database were rewired: the D pins of the three SPI read-data registers of bits 0 to 2 and the core
inputs of the ten position-link pads.

``flow/eco1.tcl`` then ran as one scripted stage on a copy of 1.0's ``6_final.odb``:

===============================================  =====================================================
Step                                             Result
===============================================  =====================================================
dont_touch released                              the ten launch nets and their drive buffers only
cells created                                    274, the seven registers as scan flops
cells removed, driving nothing after the patch   67: 10 launch drive buffers, the centring buffer, 56
                                                 gates of the old read multiplexer
new registers' clock                             3 new leaf buffers beside existing leaves, no gated
                                                 leaf taken
scan                                             each new register ahead of a po_tx register, 6 to 36 um
                                                 away
fanout kept at 8                                 4 buffers, 7 tie cells
cells placed on fill                             288 in all, 511 fill cells removed, 19 cells more than
                                                 100 um from their aim
nets touched, wires removed and rerouted         438, 148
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
clock tree                  insertion 2.341 / 1.050 ns, skew 0.397 / 0.189 ns (slow / fast), as release 1.0
power                       full load 19.13 mW in the standard cells (26.57 mW in all), idle 2.53 mW
                            (9.21 mW), 13.2%
board, reset setting        po_clk1_data7 passes (setup +0.064 ns slow); po_clk7_data1 FAILS, hold -0.158 ns
                            at the slow corner; ph_edge3p0 passes
board settings              FAILS on the reset rule only: all 550 boards of 1 to 10 pF have a setting, and
                            setting 2 misses six boards within 6 pF at the slow corner
scan shift                  passed, 8,336 flops on three chains of 2,776, 2,776 and 2,784, synchroniser
                            stages whole
top layer                   passed, no signal or clock wire above Metal5
targets                     all ten met (start utilisation from release 1.0's netlist, 51.7%; hold buffers
                            1.17%; idle power 13.2%)
==========================  ==============================================================================

Board check
-----------

The board check (``flow/board_settings.tcl``, ``scripts/board_settings.py``) timed every setting at the slow,
typical and fast corners by case analysis on the three multiplexers, over loads of 1 to 10 pF on po_clk and on the
data pins, with the layout's extracted parasitics. po_clk reaches its 1 pF pin 5.870 to 7.517 ns after clk at the
slow corner over settings 0 to 7, so one step is 0.235 ns there, 0.145 ns typical and 0.095 ns fast. The table of
settings is in ``doc/datasheet.rst``. The worst board at its best setting is 10 pF on po_clk with 1 pF on the data
(setting 0, +0.055 ns hold at the slow corner).

===========================================  ====================  ====================================
Case (slow corner)                           Release 1.0           Release 1.1
===========================================  ====================  ====================================
po_clk 1 pF, data 10 pF                      setup -0.269 ns       met with settings 4 to 7
po_clk 10 pF, data 1 pF                      hold -0.180 ns        met with setting 0, +0.055 ns
po_clk 1 pF, data 7 pF, no write             setup +0.065 ns       setup +0.064 ns (setting 2)
po_clk 7 pF, data 1 pF, no write             hold +0.154 ns        hold -0.158 ns (setting 2)
boards met without a write                   loads within 6 pF     loads within 4 pF (+0.065 ns)
===========================================  ====================  ====================================

The reset setting's miss is the cost of the delay that both po_clk and the data now pass before the pads: about
1.1 ns on each path at the slow corner, which the 5% OCV of the constraints takes from both checks. Release 1.0's
6 pF boards had 0.219 ns between setup and hold. One attempt moved the reset from tap 3 to tap 2 and cut the data
paths to two delay cells, which turned a setup miss at 1/7 pF into this hold miss at 7/1 pF; the row
``board_reset_6pf`` in ``signoff/pending`` lists it.

Equivalence
-----------

``make equivalence-eco1`` ran three proofs with scan_en and test_mode held low. The netlists of the development
build and of the release run are byte for byte the same (the patched RTL's netlist SHA-256 starting
``b68347e4817a066f``, the ECO's functional netlist ``0c195ab352d549d4``):

==================================================  ====================================================
Proof                                               Result
==================================================  ====================================================
ECO netlist against the patched RTL, guided by      passed in 71 s (development build), 93 s (release
release 1.0's synthesis stages                      run)
patched RTL's synthesised netlist against the RTL   passed in 244 s (development build); no answer in
                                                    the release run's budget of 300 s, with sign-off
                                                    running beside it
ECO netlist against that synthesised netlist,       no answer after 3,600 s (development build): 132
netlist to netlist                                  compare points of the solver lanes undecided
ECO netlist with one gate swapped ahead of the      not passed, but no difference found within 1,500 s
PO_DELAY select, against the patched RTL
==================================================  ====================================================

The first two together make the ECO netlist equal to the synthesised one. The direct comparison has to match the
solver lanes' multipliers, which the two syntheses built differently. The mutant shows that the proof does not
pass a faulty ECO netlist, but it did not find the fault, so the ECO's proof has not been seen to catch one.

Sign-off
--------

Both configurations first passed the timing groups at 0.12 ns board edges (``build/signoff/sharp_edges`` and
``build/signoff/eco1_sharp_edges``: slack 42 of 42, electrical 19 of 19, clocks 16 of 16 each). The two whole runs
then started side by side at 19:15. At 21:52, when the session that ran them had to end, they had reached:

::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 5 s
    PASS  size         2 of 2 items passed, 29 s
    PASS  bench        12 of 12 items passed, 96 s
    PASS  placement    3 of 3 items passed, 132 s
    PASS  structure    7 of 7 items passed, 148 s
    PASS  grid         11 of 11 items passed, 288 s
    PASS  antenna      1 of 1 items passed, 350 s
    PASS  crossings    9 of 9 items passed, 411 s
    PASS  macros       15 of 15 items passed, 495 s
    PASS  parasitics   3 of 3 items passed, 585 s
    PASS  electrical   19 of 19 items passed, 587 s
    PASS  slack        42 of 42 items passed, 599 s
    PASS  corners      12 of 12 items passed, 605 s
    PASS  coverage     3 of 3 items passed, 613 s
    PASS  gatesim      14 of 14 items passed, 907 s
    PASS  mutants      2 of 2 items passed, 995 s
    PASS  frozen       6 of 6 items passed, 1007 s
    PASS  constrained  19 of 19 items passed, 1009 s
    PASS  clocks       16 of 16 items passed, 1009 s
    PASS  exceptions   3 of 3 items passed, 1010 s
    PASS  sdc          22 of 22 items passed, 1010 s
    PASS  power        5 of 5 items passed, 1099 s
    OPEN  routing      5 of 6 items passed, 1549 s
    PASS  ir           2 of 2 items passed, 1858 s

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 19 s
    PASS  placement    3 of 3 items passed, 54 s
    PASS  bench        11 of 11 items passed, 55 s
    PASS  structure    7 of 7 items passed, 95 s
    PASS  grid         11 of 11 items passed, 142 s
    PASS  antenna      1 of 1 items passed, 215 s
    PASS  crossings    9 of 9 items passed, 304 s
    PASS  coverage     3 of 3 items passed, 356 s
    PASS  macros       15 of 15 items passed, 395 s
    PASS  equiv        6 of 6 items passed, 427 s
    PASS  parasitics   3 of 3 items passed, 454 s
    PASS  electrical   19 of 19 items passed, 455 s
    PASS  slack        42 of 42 items passed, 463 s
    PASS  corners      12 of 12 items passed, 466 s
    PASS  gatesim      12 of 12 items passed, 846 s
    PASS  constrained  19 of 19 items passed, 880 s
    PASS  clocks       16 of 16 items passed, 881 s
    PASS  exceptions   3 of 3 items passed, 881 s
    PASS  sdc          22 of 22 items passed, 938 s
    PASS  mutants      2 of 2 items passed, 1053 s
    OPEN  routing      5 of 6 items passed, 1530 s
    PASS  power        5 of 5 items passed, 1538 s
    PASS  ir           2 of 2 items passed, 1794 s
    PASS  rtl          7 of 7 items passed, 3061 s
    PASS  lvs          25 of 25 items passed, 3685 s
    PASS  drc          3 of 3 items passed, 7615 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN spc (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Release 1.0's configuration finished in SIGNOFF OPEN, 28 passed, with only the routing row open, as in release 1.0's own run, and its --record left runs/signoff.csv as committed. The ECO's configuration had passed every check that had ended, with only the routing row open, and was still running equiv, rtl, drc, lvs, goals, record when the session ended; those items were not judged, and its figures were not recorded. Its verdict is therefore not known.

The routing row is the fault of the command that ``signoff/pending`` names for both configurations (its item counts
the bond pads' TopMetal2 ports as routing). Sign-off's ``frozen`` check of the ECO passed 6 of 6 items with the 67
listed exceptions; counted from the two DEFs, the ECO added 288 cells, removed 67 and moved none, and took out 511
fill cells where new cells stand (the refill added fill cells of new names). The slack figures of the ECO layout,
from ``signoff run signoff/spc_eco1.toml --only slack -v`` on the same build: setup 0.000 ns (latch ends borrow),
hold +0.032 ns at the fast corner in shift mode and +0.078 ns in functional mode, +0.138 and +0.205 ns at the slow
corner; the position link at its constraints' equal 10 pF loads and the reset setting keeps +0.551 ns setup and
+0.535 ns hold at the slow corner. IR drop 0.11% on VDD and 0.10% on VSS.

An earlier release run of 28e754c failed sign-off's parasitics item on 96 nets of the ECO, because the stage had
created cells under their netlist names with bare brackets, which the DEF reader takes for bus indices. 60d47c9
escapes them, and the placement and routing are otherwise the same.
