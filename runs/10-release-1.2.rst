Release 1.2
===========

Release 1.2 puts the flow's decap into the final layout. Release 1.0's flow places 1,200 pF of decap before
detailed routing, but its routed ECO takes the decap cells out with the fill (``flow/README.rst``, Decap), so
releases 1.0 and 1.1 hold none. Release 1.2 is a fill ECO on release 1.1's routed database: it takes out fill
cells alone and places decap cells, and changes nothing else. It has no RTL, constraint or test change, so
``eco/`` gains no patch; its netlist, sources and constraints are release 1.1's, and ``eco/eco2.mk`` and
``flow/eco2.tcl`` hold the stage.

The release record is one run from a clean checkout of commit 993c4e4, cloned into a fresh folder beside the
locked limits with an empty ``build/``: ``make signoff SIGNOFF_FLAGS=--record LAYOUT_THREADS=8 SYNTH_THREADS=4``,
which built release 1.0 from synthesis to the filled GDS, release 1.1's patched copy, its synthesis and ECO, and
release 1.2's decap ECO, timed all three configurations at 0.12 ns board edges and ran the three whole sign-offs
side by side. Release 1.0's configuration ran to SIGNOFF OPEN, 28 passed. The three whole runs side by side took the
machine's 48 GB in their deck checks, and the kernel ended the runs of releases 1.1 and 1.2 (9.8 GB each) about 40
minutes in, at 05:37 and 05:40 (its log names both). Both were then run again in the same build by the same
commands, ``signoff run signoff/spc_eco2.toml --record`` beside release 1.0's still running, and
``signoff run signoff/spc_eco1.toml --record`` once release 1.0's had ended. Commit d782db7 makes ``make signoff``
run the whole runs two at a time in that order; it was not itself run in full. The build rebuilt release 1.0's and
release 1.1's routed DEFs byte for byte as their release records give them (SHA-256 starting ``f9007c48a01c8ef5``
and ``929f1bba963f2689``).

The project's own checks (``make eco2-checks``), the droop estimate (``make eco2-droop``), the equivalence proofs
(``make equivalence-eco2``, ``make equivalence-eco2-mutant``), the hand-off views (``make eco2-views``) and the pad
list (``make eco2-pads``) ran on the development build of the same commit, whose routed DEF of release 1.2 is
byte for byte the release run's (SHA-256 starting ``b6c73268d6bf47b2``); their figures below come from there. A
build of the commit before (8c422d7) in a third folder gave the same DEF.

The ECO
-------

``flow/decap_cells.tcl`` listed the 36,115 decap cells of release 1.0's detailed route (``5_2_drt.odb``): 31,451
``sg13g2_decap_8`` and 4,664 ``sg13g2_decap_4``, 1,200.0 pF at the capacitances of ``flow/decap.sp``.
``flow/grid_drop.tcl`` computed the static drop of release 1.1's grid at every cell's supply pin, fed at the five
supply pads of each net, to rank further sites. ``scripts/decap_sites.py`` then read release 1.1's routed DEF:

===============================================  =====================================================
Step                                             Result
===============================================  =====================================================
routed Metal1 shapes of signal nets              228,400, all via landings: the routed design has no
                                                 Metal1 wire
fill cells in release 1.1's layout               116,563
release 1.0's sites that still hold fill alone   35,846 of 36,115 (31,207 ``decap_8``, 4,639
                                                 ``decap_4``), 1,190.9 pF
release 1.0's sites refused                      269, each under a cell that release 1.0's routed ECO
                                                 or release 1.1's ECO placed there; none for Metal1
                                                 spacing
further sites, largest drop first                292 (221 ``decap_8``, 71 ``decap_4``), 9.1 pF
decap in all                                     36,138 cells: 31,428 ``decap_8`` (1,115.7 pF) and
                                                 4,710 ``decap_4`` (84.3 pF), 1,200.0 pF
fill cells taken out                             36,296
===============================================  =====================================================

The clearance asked of each decap cell's Metal1 is 0.22 um to every routed Metal1 shape. The nearest via landing
lies 0.13 um outside a fill cell (counted over all 228,400), and the decap cells' own shapes start 0.13 um or more
inside their outline, so the closest pair stands 0.26 um apart and no site was refused for spacing. No net had to
be rerouted for the target.

``flow/eco2.tcl`` then ran as one scripted stage on a copy of release 1.1's ``6_final.odb``:

===============================================  =====================================================
Step                                             Result
===============================================  =====================================================
fill cells taken out                             36,296, each a fill cell by master, nothing else
decap cells placed, fixed                        36,138, each at its site and orientation, joined to
                                                 VDD and VSS on the rails by ``global_connect``
fill cells put back into the rest of the gaps    3,983; 84,250 fill cells in the final layout
placement check                                  clean
cells other than fill and decap                  61,661, each where and as it was
nets and their wires                             61,730, each with the same pins and wire length
===============================================  =====================================================

The stage routes nothing. ``make eco2`` took 5 minutes on top of release 1.1, and a whole build from an empty
``build/`` 9.5 minutes. The decap picture (``doc/images/decap.png``, from ``scripts/decap_map.py`` on the final
DEF) shows where it stands: release 1.0's flow had put it in rows where the drop is largest, across the middle of
the core between the memories and in the rows below, and the 292 further cells fill gaps in the same band.

.. image:: ../doc/images/decap.png
   :width: 360
   :alt: Decap cells (orange) among the other cells (grey), memories and pads (blue)

Paths before and after
~~~~~~~~~~~~~~~~~~~~~~

No wire moved, but the decap cells' Metal1 under the routed Metal2 adds capacitance to the wires above it. The
flow's extraction of the final layout gave 865.26 pF on the 61,730 signal nets against release 1.1's 862.81 pF
(+0.28%). The flow's final report (``6_finish.rpt``) shows the same worst paths in both layouts, each within
0.01 ns: the flow's own constraints' worst path is still the position link's frame output (-2.07 ns in both, a
path that sign-off's constraints judge differently), clk's shortest period 8.25 ns against 8.24 ns. The own clock
check moved by under a picosecond: insertion 2.362 ns against 2.361 ns at the slow corner, skew 0.417 ns in both.

Own checks
----------

``make eco2-checks`` ran release 1.1's checks on release 1.2's routed database, and the decap count:

============================  ===================================================================================
Check                         Result
============================  ===================================================================================
reset4                        pass: RTL, synthesised and ECO netlists, 1,822 samples, none unknown
clock                         pass: insertion 2.362 / 1.050 ns, skew 0.417 / 0.189 ns (slow / fast)
power                         full load 19.227 mW in the standard cells, idle 2.606 mW (13.6%); the decap's
                              leakage, 26.7 uW at the typical corner, is in both
board                         fails the reset rule as release 1.1 does (listed, ``board_reset_6pf``):
                              po_clk1_data7 and po_clk7_data1 at the slow corner, passes at fast; ph_edge3p0
                              passes
board settings                every board of 1 to 10 pF has a setting at all three corners, smallest margin
                              +0.039 ns (6 pF on po_clk, setting 2); the reset rule fails as in release 1.1
scan                          pass: 8,336 flops on three chains (2,776 / 2,776 / 2,784), each ends on a reset flop
top layer                     pass: no signal or clock wire or via above Metal5
targets                       every target passes or is met (hold buffers 1.17%, idle 13.6%)
decap                         pass: 36,138 decap cells, 1,200.0 pF against the flow's 1,200 pF
============================  ===================================================================================

The board check's figures moved by up to 0.001 ns against release 1.1's, and one entry of the settings table
widened (5 pF on po_clk, 4 pF on the data: settings 0 to 4, was 0 to 3). ``tests/decap/run.sh``, in CI, holds the
site choice and the count to hand-written layouts; with the clearance test taken out of the site script, four of
its twelve cases fail.

Power and drop
~~~~~~~~~~~~~~

Power comes from the testbench's workload on the final netlist with its extracted parasitics at the typical corner,
the drop from the same activity, fed at the supply pads (``flow/supply_drop.tcl``; the pads' own supply current is
in it, which sign-off leaves out):

================================================  ==================  ==================
Figure (own checks)                               Release 1.1         Release 1.2
================================================  ==================  ==================
Full load, standard cells                         19.184 mW           19.227 mW
Idle, standard cells                              2.577 mW            2.606 mW
Idle against full load (limit 15%)                13.4%               13.6%
Leakage in the standard-cell figures, idle        15.6 uW             42.3 uW
Largest static drop, full load, VDD / VSS         5.548 / 4.920 mV    5.555 / 4.925 mV
Largest static drop, idle, VDD / VSS              3.752 / 3.498 mV    3.760 / 3.505 mV
================================================  ==================  ==================

The power report files the decap cells, which have no pins, in its clock group, whose leakage rose from 1.8 to
28.6 uW at idle. Of the rise of 0.043 mW at full load, 0.027 mW is the decap's leakage and the rest the switching
of the clock and other nets on the wires' added capacitance. Release 1.1's figures come from its checks and, for the drop, from the same power
script on its checks' database.

Droop over a full-load cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco2-droop`` (``scripts/droop_estimate.py``) gives an estimate, not a measurement. Full load draws
19.227 mW in the standard cells, 139.3 pC in a cycle of 8.696 ns at 1.2 V, which switches 116.1 pF. If no charge
came from outside the die within the cycle, the capacitance between the supplies would have to give it: half of
the signal nets' capacitance that does not switch (wire 865.3 pF from the SPEF, pins 630.2 pF from Liberty), since
a net that sits high holds its capacitance across VDD and VSS, is 689.7 pF.

======================================  ===============  ===================
Estimate                                Without decap    With 1,200 pF decap
======================================  ===============  ===================
Capacitance across the supplies         689.7 pF         1,889.7 pF
Droop over one full-load cycle          202 mV (16.8%)   74 mV (6.1%)
======================================  ===============  ===================

It leaves out the charge that the package and board supply within the cycle and the cells' junction, well and
internal capacitance and the memories' own, all of which lower the droop; the resistance of the decap cells'
channels and of the grid between decap and load, which delays the decap's charge; the shape of the current within
the cycle; and the corners. It ranks the two layouts, and is no figure to design a board's supply against.

Equivalence
-----------

==================================================  ====================================================
Proof                                               Result
==================================================  ====================================================
release 1.2's netlist against release 1.1's ECO     passed in 76 s; 45 pads and memories compared at their
netlist, netlist to netlist, scan_en and test_mode  pins, the fill and decap cells, which carry no logic,
low                                                 dropped from both
the same with one gate swapped ahead of             the difference was found in 91 s, at spi_miso
PO_DELAY's register, which has to fail
==================================================  ====================================================

Both netlists are written from their routed databases by the same script (``flow/eco1_netlist.tcl``).
Sign-off's ``equiv`` compared release 1.2's netlist with the patched RTL's synthesised netlist, as for release
1.1 (below).

Sign-off
--------

The three configurations' timing at 0.12 ns board edges passed first (slack 42 of 42, electrical 19 of 19, clocks
16 of 16 each; release 1.2's hold +0.032061 ns, as release 1.1's). Release 1.2's whole sign-off ran from 06:28 and
ended:

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 21 s
    PASS  bench        12 of 12 items passed, 55 s
    PASS  placement    3 of 3 items passed, 72 s
    PASS  structure    7 of 7 items passed, 82 s
    PASS  grid         11 of 11 items passed, 179 s
    PASS  antenna      1 of 1 items passed, 184 s
    PASS  crossings    9 of 9 items passed, 244 s
    PASS  parasitics   3 of 3 items passed, 253 s
    PASS  electrical   19 of 19 items passed, 256 s
    PASS  slack        42 of 42 items passed, 271 s
    PASS  corners      12 of 12 items passed, 275 s
    PASS  equiv        6 of 6 items passed, 363 s
    PASS  macros       15 of 15 items passed, 369 s
    PASS  clocks       16 of 16 items passed, 422 s
    PASS  constrained  19 of 19 items passed, 422 s
    PASS  sdc          22 of 22 items passed, 441 s
    PASS  exceptions   3 of 3 items passed, 444 s
    PASS  gatesim      14 of 14 items passed, 447 s
    PASS  mutants      2 of 2 items passed, 458 s
    PASS  coverage     3 of 3 items passed, 501 s
    PASS  frozen       7 of 7 items passed, 561 s
    PASS  power        5 of 5 items passed, 627 s
    PASS  ir           2 of 2 items passed, 866 s
    OPEN  routing      5 of 6 items passed, 1588 s
    PASS  rtl          7 of 7 items passed, 1934 s
    PASS  lvs          25 of 25 items passed, 2343 s
    PASS  drc          3 of 3 items passed, 5827 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN spc_eco2 (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record

Release 1.2's configuration ended in SIGNOFF OPEN, 29 passed, with only the routing row open; its ``top_layer``
item, tried again with signoff 1.6d, still reads the 36 bond-pad ports as nets above Metal5 (``tool:`` row
``spc_eco2:routing:top_layer``), and ``scripts/check_top_layer.py`` passes on the same DEF. Its --record added 22
figures to ``runs/signoff.csv``.

===============================================  ====================  ====================
Figure (sign-off)                                Release 1.1           Release 1.2
===============================================  ====================  ====================
Verdict                                          OPEN, 29 passed       OPEN, 29 passed
Setup, worst of both modes and corners           0.000 ns              0.000 ns
Hold, fast / slow, shift mode                    +0.032 / +0.141 ns    +0.032 / +0.141 ns
Hold, fast / slow, functional mode               +0.079 / +0.205 ns    +0.079 / +0.205 ns
Wire capacitance, typical corner                 794.89 pF             794.89 pF
Power over the testbench run                     14.425 mW             14.452 mW
Leakage in that power                            0.017 mW              0.044 mW
Static IR drop, VDD / VSS                        0.115% / 0.095%       0.114% / 0.093%
Placed cells (no fill, decap or tap)             61,356                61,356
Utilisation (cells and memories over the core)   60.0%                 60.0%
Frozen: cells added, removed, moved              256, 67, 0            0, 0, 0
Nets rerouted (frozen)                           547                   0
DRC, kit's deck with density                     3 of 3, 0 markers     3 of 3, 0 markers, 5,827 s
LVS                                              25 of 25, 178,224     25 of 25, 182,049 instances,
                                                 instances             61,734 nets, 40 ports
===============================================  ====================  ====================

Release 1.1's figures are those of its release run (``runs/09-release-1.1.rst``). No wire moved, and sign-off's
extraction gives the same wire capacitance to the last digit, so every slack figure of both modes at all three
corners equals release 1.1's (``signoff run signoff/spc_eco2.toml --only slack -v`` on the development build of
the same DEF printed each). The decap shows in sign-off as 3,825 more instances in LVS (36,138 decap cells less
the 32,313 fill cells that gave way), whose devices LVS finds in the netlist's cells (its ``devices`` item), and
as 26.7 uW more leakage in its power figure; ``placed_cells`` and ``cell_area_um2`` leave decap out by
definition. The static IR drop is lower by 0.01 mV: the drop is static, and decap changes it only through its
leakage and the rounding of the solution. ``frozen`` passed 7 of 7 items (ports, pins, pin order, outline,
placement, netlist, clock tree) with no exception, and ``goals`` 8 of 8, among them no cell added, moved,
removed or resized and no net rerouted. ``equiv`` compared release 1.2's netlist register by register with the
patched RTL's synthesised netlist and passed; ``rtl`` passed with 205 compare points resting on random cycles, as
for release 1.1.

Release 1.0's configuration ended in SIGNOFF OPEN, 28 passed, only the routing row open (drc 6,736 s, lvs 25 of 25
with 177,947 instances, hold +0.034 ns, power 14.26 mW, IR 0.11% and 0.09%), as in its release record.

Release 1.1's configuration, run again from 07:04 beside release 1.2's deck checks, ended in SIGNOFF OPEN, 29
passed, only the routing row open (drc 5,675 s, lvs 25 of 25 with 178,224 instances, frozen 6 of 6 with 256 cells
added, 67 removed and 547 nets rerouted, power 14.425 mW, hold +0.032 ns), its figures in ``runs/signoff.csv``
unchanged from its release record. All three configurations thus end SIGNOFF OPEN with only their
``routing.top_layer`` row open, the fault of the command that ``signoff/pending`` names for each.

Hand-off views and pad list
---------------------------

``make eco2-views`` wrote the views of release 1.2's routed layout into ``build/eco2/views``, and its read-back
check passed. From commit 2ab1f55 on, the netlist with supply pins keeps the decap cells, which hold devices
between VDD and VSS: it has 97,615 instances, 36,138 of them decap, and the views check finds each of its 71
masters placed in the GDS as often; the plain netlist has 61,477 as in release 1.1. ``make eco2-pads`` regenerated
``doc/pads.rst`` from release 1.2's routed DEF; its port timing moved by up to 0.001 ns.

What ran and what did not
-------------------------

- Ran: the release run above; on the development build ``make eco2``, ``eco2-checks``, ``eco2-droop``,
  ``equivalence-eco2``, ``equivalence-eco2-mutant``, ``eco2-views``, ``eco2-pads``; ``tests/decap/run.sh``; CI
  (``.ci/run``) from a clean clone of 993c4e4 with an empty HOME: 14 of 14 steps passed in 21 min 29 s.
- Ran again: the whole sign-offs of releases 1.1 and 1.2, after the kernel ended their first runs (above).
- Not run: a transient simulation of the supply; the droop figure is the charge estimate above. No Monte Carlo
  and no other corner of the decap's capacitance, which ``flow/decap.sp`` gives at the typical corner only.
