Release 3.1: the held-frame fix as a functional ECO
===================================================

Release 3.1 mends the sequencer's held frame and makes ``make signoff`` run the project's own checks. Its layout
is release 3.0's with one gate added by a functional ECO on release 3.0's routed database, and sign-off judges it
at 115 MHz (spc) and 125 MHz (spc_fast) as before.

The held frame
--------------

With SOLVE_EN cleared while a solution ran and a frame was held, the sequencer kept the held-frame flag, because it
cleared the flag for a low solve_en only while idle. If SOLVE_EN was set again before the running solution ended,
the sequencer started a zero-order lookup for the kept flag and then solved the lengths the receiver held, which
could be those of a frame accepted while SOLVE_EN was low, and sent them as a first solution (status 0x300) with no
frame accepted after the enable. The flag now clears in every cycle in which solve_en is low
(``rtl/seq_ctrl.sv``), and the idle branch's own clear went with it.

The solver unit bench's new script ``toggle`` (frame N, a frame held at cycle 60, SOLVE_EN cleared at 225, a frame
at 285 with SOLVE_EN low, SOLVE_EN set at 460, then 2,600 cycles without a frame) failed on release 3.0's RTL at
LANES = 2, 3 and 4::

    ERROR cycle 5719: solution in a quiet window, 1750 cycles after the mark, status 00000300, words 0005c09e ...
    ERROR cycle 7029: 2 solutions from the mark to the end of the quiet window, expected 1
    FAIL solver_tb LANES=2 build/solver/vectors/toggle.txt: 37 errors

The model gives exactly those words as the first solution of the frame taken while SOLVE_EN was low. With the mend
the script passes at all three lane counts, and the solver unit bench passes 42 of 42 with the cycle table of
release 3.0 (732 cycles to sol_valid at LANES = 2). The chip bench's figures did not change (757 and 758 cycles of
latency).

Layout
------

A full layout run of the mended RTL came first (``make gds`` at e0a93a7). Its routed ECO stopped at -0.033 ns on
its corner RC, and sign-off's timing at 8.000 ns missed by 0.011 ns on two reciprocal endpoints, until the ECO's
setup repair was allowed 20% of area for 1% of the period (``ECO_AREA_PER_PERIOD``); then slack and clocks passed at
both grades. Its own checks then showed what a new placement cost:

============================================  ====================  =============================
Figure (own checks, slow)                     Release 3.0's layout  Full run of the mended RTL
============================================  ====================  =============================
Boards of 1 to 10 pF with a PO_DELAY setting  550, worst +0.003 ns  548: 8 pF -0.018, 2 pF -0.006
Skew with the SRAM pins (limit 0.6 ns)        0.443 ns              0.587 ns (0.598 after ECO)
SRAM lead (plan 0 to 0.25 ns)                 0.059 to 0.177 ns     0.138 to 0.271 ns
Clock delay cells                             88                    12
============================================  ====================  =============================

At 8 pF on po_clk the window fits one setting with 0.245 ns between the setup and hold limits against a step of
0.229 ns, and the new placement took 0.028 ns off setup at every setting (the launch register to pad path of
po_data[6] came 0.020 ns later, from small differences in wire load at the delay line and its drive). The tree's
leaf delays, chosen at the clock-tree stage on the placed estimate, came out further from the routed arrivals.

The release therefore keeps release 3.0's layout. ``make gds`` rebuilds release 3.0 under ``build/base`` from its
commit with its own scripts, and ``flow/held_frame_eco.tcl`` adds one ``sg13g2_and2_1`` (``held_frame_gate``)
beside the flag that ANDs its next state with solve_en, on release 3.0's routed database, placed and routed by the
router's incremental commands (0 overflow, 0 router violations). The flag's D path keeps +4.18 ns of setup and
+0.25 ns of hold in the ECO's timing. Then the fill, final and GDS stages run as for a full layout. Sign-off's frozen
check compares the final DEF with release 3.0's and finds exactly the two changes it allows: the gate added and
the flag's D pin moved onto it. The routed ECO of a full run (``flow/eco.tcl``) and its area price stay in the tree,
outside ``make gds``, and run with ``make gds`` at e0a93a7.

Own checks in make signoff
--------------------------

``make signoff`` ran the sign-off command only. It now runs ``make checks`` at both grades on the layout it built,
then ``scripts/check_misses.py`` judges each check's verdict and figures against ``signoff/pending``: a failed
board case, a clock or target row that fails or misses the plan, a board-settings failure and a failed check as a
whole each need a row under their key. The board check's cases at the reset setting and the board settings'
failures of setting 2 count against ``board_reset_6pf``. The targets check gained the full-load power row (16.3
mW), which was read off by hand before. ``tests/check_misses/run.sh`` (12 cases, in CI) runs the judge on
hand-written folders, listed and not.

Release run
-----------

The first release run was one run from a clean checkout of commit 44dcc08 beside the locked limits, with an
empty ``build/``. The release's record is the later ``make signoff`` run of da07b07, in one piece
(``16-release-3.1-signoff.rst``). In the first run, ``make signoff SIGNOFF_FLAGS=--record`` rebuilt release 3.0
under ``build/base`` (final DEF SHA-256 starting ``10cdda9501978088``, release 3.0's), applied the held-frame
ECO and wrote the chip GDS (routed DEF ``738bdd40da50d268``, byte for byte the development build's). It ran the project's checks of both grades side by
side and judged them: ``Misses: passed, 32 misses, each listed in signoff/pending`` (at each grade 12 under
``board_reset_6pf``, its two board cases and ten failures of the reset setting, one under each of the two other
board rows, and the flop spread twice under ``clock_flop_spread``). The timing at 0.12 ns board edges (``--only
slack,electrical,clocks``) passed at both grades. The two whole runs then went side by side with nothing else on
the machine, and about 20 minutes in the kernel ended spc's sign-off process for want of memory (``Out of memory:
Killed process ... (python3) ... anon-rss:9558944kB``), when 23 of its groups had printed their verdict (all
passed), while both runs' logic checks and spc's first deck checks ran. spc_fast's run went on and ended in
SIGNOFF OPEN, 29 passed, with only its ``routing.top_layer`` row open (drc 3 of 3 in 4,328 s, lvs 25 of 25 in
2,481 s, rtl, equiv 6 of 6, frozen 8 of 8, goals 4 of 4). The pad lists and the hand-off views ran beside the rest
of spc_fast's run. spc's whole run was then started again alone in the same build, with ``--record``
(``signoff run signoff/spc.toml --record``), after spc_fast's had ended: SIGNOFF OPEN, 29 passed, with only its
``routing.top_layer`` row open (drc 3 of 3 in 4,050 s, lvs 25 of 25 in 2,259 s). ``make signoff`` now runs
the two whole runs one after the other (d900eec), as the run of da07b07 did in full.

The verdicts, as the two runs printed them::

    OPEN  routing      5 of 6 items passed, 861 s
            fail top_layer: 36 nets above Metal5: clk on TopMetal2 at 1186.000 105.000 um, irq on TopMetal2 ...
    PASS  frozen       8 of 8 items passed, 668 s
            note: netlist: frozen.except allows 2 changes
    PASS  drc          3 of 3 items passed, 4050 s
    SIGNOFF OPEN spc (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN spc_fast (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record

Sign-off's ``synth_cells`` figure is now 47,619 (release 3.0: 48,035): it counts the reference netlist, the
synthesis of the mended RTL, while the layout keeps release 3.0's netlist and its 48,035 synthesised cells plus
the gate.

Figures
-------

=================================================  ======================  ======================  ======================
Figure                                             Release 3.0, 115 MHz    Release 3.1, 115 MHz    Release 3.1, 125 MHz
=================================================  ======================  ======================  ======================
Standard-cell power, full load (own check)         13.005 mW               13.005 mW               14.122 mW
Standard-cell power, idle (own check)              1.177 mW (9.1%)         1.177 mW (9.1%)         1.259 mW (8.9%)
Sign-off's power figure                            11.812 mW (pads 6.522)  11.815 mW               12.564 mW             
Static drop, full load, VDD / VSS (own check)      5.034 / 3.528 mV        5.035 / 3.528 mV        5.470 / 3.833 mV
Sign-off setup, worst of modes and edges           0.000 ns                0.000 ns                0.000 ns
Worst register-to-register setup, slow             +0.886 ns               +0.886 ns               +0.190 ns             
Sign-off hold, worst of modes and edges            +0.047 ns               +0.047 ns               +0.047 ns
Insertion delay, slow / fast                       2.774 / 1.178 ns        2.774 / 1.178 ns        same tree
Skew with the SRAM pins, slow / fast               0.443 / 0.200 ns        0.443 / 0.200 ns        same tree
Flop spread, slow (plan 0.35 ns)                   0.443 ns                0.443 ns                same tree
Hold buffers                                       1.34% of cell area      1.34% of 1,220,218 um2  same layout
Decap in the final layout                          1,203.0 pF, 36,609      1,203.0 pF, 36,609      same layout
Boards of 1 to 10 pF with a PO_DELAY setting       550, worst +0.003 ns    550, worst +0.003 ns    the same
Reset setting, 1/7 and 7/1 pF, slow                -0.029 / -0.162 ns      -0.029 / -0.162 ns      the same
irq against its 8 ns bound (pad list)              +0.258 ns               +0.258 ns               +0.258 ns
=================================================  ======================  ======================  ======================

The own checks ran inside ``make signoff`` (``make checks`` at each grade, board settings included). The pad lists
(``make pads`` at each grade) and the hand-off views (``make views``, ``make check-views``: all passed) ran on the
release build; the port timing is within 1 ps of release 3.0's.

Not met, not run
----------------

- The clock plan's flop spread (0.443 ns against 0.35 ns, slow), row ``clock_flop_spread``, and the reset setting
  of PO_DELAY on boards within 6 pF, row ``board_reset_6pf``, both as in release 3.0; no new attempt.
- Sign-off's ``routing.top_layer`` item at both levels (``tool:`` rows), tried again in the release run.
- The full layout run of the mended RTL was taken to timing and the own checks only; its sign-off was not run in
  whole.
- No own equivalence proof of the final netlist was run; sign-off's equiv and rtl groups prove it against the
  synthesised and the written RTL, and rtl rests 203 of 26,620 compare points on random cycles (release 3.0: 202).
