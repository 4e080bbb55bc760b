Release 3.3: the core ring's TopMetal2 gap
==========================================

Release 3.3 moves the outer side of the core ring on TopMetal2, so that the chip meets the kit's rule TM2.bR. Its
layout is release 3.2's with VDD's TopMetal1 and TopMetal2 ring shapes moved or lengthened by a third ECO on the
routed database; no cell, signal wire or pin changes. Sign-off judges it at 115 MHz (spc) and 125 MHz (spc_fast)
as before.

The rule and the two markers
----------------------------

Rule TM2.bR of the kit's layout rules (TopMetal2 section, one of the recommended rules) asks for 5.0 um between
TopMetal2 lines where at least one is wider than 5.0 um and their parallel run is more than 50.0 um. The core
ring's TopMetal2 sides, the ring's horizontal sides, are 10 um wide. In release 3.0's layout, which releases 3.1
and 3.2 keep, VDD's sides (outer, centre lines at 336.10 and 2,166.26 um) stand 3.0 um from VSS's (inner, 349.10
and 2,153.26 um) over VSS's length of 1,811.28 um. A rule check outside sign-off found two markers there, at
(1252.56, 342.60) and (1252.56, 2159.76) um in spc_chip. Sign-off's DRC of release 3.2 showed none, though it runs
the kit's recommended rules: in this release run its back-end log shows ``RECOMMENDED enabled: true`` and
``Executing rule TM2.bR``, and the only recommended markers in its report are the 773 of Pad.fR, which it does not
count.

The kit's deck was run on release 3.2's rebuilt chip (the sealed GDS with the kit's TopMetal fill, whose TopMetal2
drawing equals the final GDS's) with only its TopMetal2 table (``run_drc.py --table=topmetal2 --no_density``): its
log shows ``RECOMMENDED enabled: true`` and ``Executing rule TM2.bR``, and it passed with no marker, in deep mode
(67 s) and in flat mode (449 s). On two 10 um TopMetal2 lines 200 um long and 3 um apart it passed too. The deck
forms the rule as a separation check of TopMetal2 against its own parts wider than 5 um; on those two lines that
separation check gives no edge pair through KLayout's Python module, while a space check of the same layer gives
one. So the project measures the rule itself.

The check
---------

``scripts/check_tm2_space.py`` merges TopMetal2 drawing (134/0) through the hierarchy, keeps the parts that survive
a shrink by 2.5 um and a grow back (so a line of exactly 5.0 um is not wide), and marks each space under 5.0 um
whose edges face each other over more than 50.0 um and one of whose edges runs along a wide part for more than
50.0 um; it prints the centre of each marker's box. On release 3.2's chip GDS (routed DEF SHA-256 starting
``b1b6d4e0c610795f``, rebuilt in this session) it found exactly the two markers above, 3.000 um over 1,819.28 um,
and failed, in 4.5 s::

    TopMetal2 drawing of spc_chip in v32_spc_chip.gds: 241 merged shapes, 188 wide parts
    marker TM2.bR at (1252.56, 342.60) um: space 3.000 um over 1819.28 um
    marker TM2.bR at (1252.56, 2159.76) um: space 3.000 um over 1819.28 um
    TM2.bR: 2 marker(s): FAIL

``tests/tm2_space/run.sh`` (in CI) runs it on 15 generated cases: 3.0, 4.99 and 5.0 um beside 10 um lines, lines of
exactly 5.0 um and of 5.01 um, one wide line beside a 2.2 um one, two narrow lines, parallel runs of 50 and 51 um,
fill beside a line, lines in placed subcells, and four cases that cannot run (no TopMetal2, no file, no such cell,
not a GDS), which exit 2. ``make check-tm2-space`` runs it on the chip GDS, and ``make signoff`` fails on it.

The mend
--------

A new layout run was not taken, for the reason of releases 3.1 and 3.2 (``15-release-3.1.rst``): any new placement
risks the PO_DELAY table. ``flow/ring_eco.tcl`` runs on the load stop's routed database (which
``flow/load_stop_eco.tcl`` now writes as ``5_2_load_stop.odb``) and writes ``5_2_route.odb``. It reads the two
nets' TopMetal2 ring sides from the database, finds VDD outer and the gap 3.0 um, and moves VDD's two sides outward
by 2.0 um to ``CORE_RING_TM2_SPACING`` (5.0 um, ``flow/config.mk``), lengthens the two TopMetal1 ring sides and 27
TopMetal1 straps of VDD that ended on the sides' outer edge, and moves the 50 TopMetal1-to-TopMetal2 via arrays on
the sides. It stops if a via on a side is of another kind, a TopMetal1 line ends inside a side, or another supply
shape on TopMetal1 or TopMetal2 or an instance lies within 5.0 um of the space the sides move into (the pad ring's
inner edge is 9.1 um from VDD's new bottom side). Its log::

    Core ring: outer VDD, inner VSS, TopMetal2 sides 10.000 and 10.000 um wide, 1811.280 um parallel run, gap 3.000 um
    Core ring: VDD's TopMetal2 sides moved outward by 2.000 um to a gap of 5.000 um; 50 TopMetal1 to TopMetal2 vias moved, 29 TopMetal1 lines lengthened
    Core ring: VDD bottom side now 329.100 to 339.100 um, top side 2163.260 to 2173.260 um

``flow/pdn.tcl`` now gives ``add_pdn_ring`` the spacings 3.0 um on TopMetal1 (which has no such rule) and
``CORE_RING_TM2_SPACING`` on TopMetal2. ``make ring-check`` draws that grid on release 3.0's floorplan before its
grid (``2_3_floorplan_tapcell.odb`` under ``build/base``) and compares the TopMetal1 and TopMetal2 items of VDD and
VSS in its DEF with the final DEF's as multisets (``scripts/compare_supply_shapes.py``): 1,061 and 1,148 items,
equal, so the ECO leaves the ring as the grid script now draws it. The same comparison with release 3.2's final
DEF finds 81 items of VDD apart and fails. ``tests/supply_shapes/run.sh`` (in CI) runs the comparison on nine
hand-written DEF cases.

The pictures show the middle of the ring's bottom sides (x 1,200 to 1,300 um, y 300 to 380 um) on TopMetal1 (blue),
TopMetal2 (red) and TopVia2 (green), from release 3.2's chip GDS rebuilt in this session and from release 3.3's
release run (``scripts/ring_picture.py``); VDD's strap in the middle reaches the outer side, VSS's two straps end on
the inner side, and the pad ring's cells are at the bottom.

.. image:: ../doc/images/ring_3.2.png
   :width: 360
   :alt: Release 3.2: the ring's TopMetal2 sides 3.0 um apart

.. image:: ../doc/images/ring_3.3.png
   :width: 360
   :alt: Release 3.3: the ring's TopMetal2 sides 5.0 um apart

On the development build (``make gds`` at 195535c): the final DEF equals release 3.2's line for line outside
SPECIALNETS, and within it only VDD's entry differs, by 81 items replaced (the 2 TopMetal2 sides, 29 TopMetal1
lines and 50 vias). ``make check-tm2-space`` passed (0 markers, 241 merged shapes, 188 wide parts) and ``make
ring-check`` found the shapes equal. Sign-off ``--only frozen,ir,routing`` on that build: frozen 8 of 8 (the same
17 allowed changes, none for the ring), ir 2 of 2, routing 5 of 6 with only ``top_layer`` open (tool row, 36 nets).

Release run
-----------

A clean clone of e2a9092 beside the locked limits, with an empty ``build/``, ran ``make signoff
SIGNOFF_FLAGS=--record`` from 23:07 to 02:21, 3 hours 15 minutes, and make exited 0:

- Layout: release 3.0 rebuilt under ``build/base`` from 62d60b1, the held-frame, load-stop and ring ECOs (the ring
  ECO's log as above), fill and the chip GDS (routed DEF SHA-256 starting ``452126b74a5643b3``, the development
  build's), in about twelve minutes.
- ``make check-tm2-space``: ``TM2.bR: 0 marker(s): PASS`` (241 merged shapes, 188 wide parts); ``make
  ring-check``: ``supply shapes: equal``.
- Own checks of both grades side by side, judged against ``signoff/pending``: ``Misses: passed, 32 misses, each
  listed in signoff/pending``, the same 32 as in release 3.2's run. The targets at both grades read as release
  3.2's: area 1,220,300 um2, full-load power 13.006 and 14.122 mW, idle 9.1% and 8.9%, skew 0.443 and 0.200 ns,
  550 of 550 boards with a PO_DELAY setting (smallest margin +0.003 ns, 8 pF on po_clk, setting 0).
- Timing at 0.12 ns board edges (``--only slack,electrical,clocks``): passed at both grades (hold +0.047 ns).
- spc's whole run, from 23:33 to 00:56: SIGNOFF OPEN, 29 passed, only ``routing.top_layer`` open (drc 3 of 3 in
  4,959 s, lvs 25 of 25 in 2,629 s, rtl 7 of 7, equiv 6 of 6, frozen 8 of 8, ir 2 of 2, goals 4 of 4, power
  11.805 mW).
- spc_fast's whole run, after it, to 02:21: SIGNOFF OPEN, 29 passed, only ``routing.top_layer`` open (drc 3 of 3
  in 5,105 s, lvs 25 of 25 in 2,906 s, rtl 7 of 7, equiv 6 of 6, frozen 8 of 8, ir 2 of 2, goals 4 of 4, power
  12.554 mW). The machine's memory was not sampled in this run.

``--record`` wrote both levels' figures to ``runs/signoff.csv``, and the file equals the committed one: every
recorded figure of both levels is release 3.2's. The DRC took 4,959 and 5,105 s against release 3.2's 3,888 and
3,363 s; CI and the pad lists ran beside the run's first half hour only, and the cause was not found. In both DRC
runs the back-end log shows ``RECOMMENDED enabled: true`` and ``Executing rule TM2.bR``, and the report holds no
TM2.bR marker.

The verdicts, as the two runs printed them::

    OPEN  routing      5 of 6 items passed, 962 s
            fail top_layer: 36 nets above Metal5: clk on TopMetal2 at 1186.000 105.000 um, irq on TopMetal2 ...
    PASS  drc          3 of 3 items passed, 4959 s
            note: not counted: 773 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...
    PASS  frozen       8 of 8 items passed, 472 s
            note: netlist: frozen.except allows 17 changes
    SIGNOFF OPEN spc (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN spc_fast (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record

On the same build, the pad lists of both grades (``make pads`` at each grade) were written again (only the DEF's
stamp, dates and commit changed), and ``make views`` and ``make check-views`` passed. The layout picture that the
flow draws from the release build (``build/flow/route.png``, which leaves out TopMetal1 and TopMetal2) is
byte-identical to release 3.2's ``doc/images/layout.png``, and the decap picture stands, since no cell moved. CI
passed all 23 steps on c1e0165 (the release's sources but two comments) in 15.3 minutes beside the run's layout
and a partial sign-off, and on e2a9092 in 9.7 minutes beside the run (mutants 573 s, equivalence mutant found after
162 s of 900).

Not met, not run
----------------

- As in release 3.2: the clock plan's flop spread (row ``clock_flop_spread``), the reset setting of PO_DELAY on
  boards within 6 pF (``board_reset_6pf``), and sign-off's ``routing.top_layer`` item at both levels (``tool:``
  rows).
- The kit's other rules, recommended or not, were not examined for faults like that of its TM2.bR; sign-off's DRC
  runs them.
- The full layout run of this RTL (``flow/eco.tcl``, outside ``make gds``) was not run again with the new grid
  script; ``make ring-check`` draws only the grid stage of it.
