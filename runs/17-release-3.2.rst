Release 3.2: the load stop as a functional ECO
==============================================

Release 3.2 mends a second path by which a frame accepted while SOLVE_EN is low reached the solver. Its layout is
release 3.1's with nine cells added by a second functional ECO on release 3.1's routed database, and sign-off
judges it at 115 MHz (spc) and 125 MHz (spc_fast) as before.

The fault
---------

In the load step the sequencer restarted the load (``count <= 0``) on every accepted frame, whatever solve_en,
while the overrun pulse and the held-frame flag asked for solve_en. With the solver enabled and idle, frame P
taken at once, frame N held behind it, SOLVE_EN cleared a few cycles after N's 23-cycle load had started, and
frame B accepted with SOLVE_EN low inside that load, the sequencer went on loading B's lengths and solved them: one
position frame with status 0x100, about 735 cycles after B, whose six words were the solution of B's lengths. N
was never solved, OVERRUNS did not change and no status bit showed the loss.

The mend
--------

The step register goes to idle when a frame is accepted in the load step while solve_en is low
(``rtl/seq_ctrl.sv``, 5db10c2). Neither frame is solved, nothing is sent and seq_overrun does not pulse; the next
frame after SOLVE_EN is set again starts as after an enable (lookup from the solution registers, status bit 9).
Only the step changes, since the load keeps the other step counters at zero and the frame's own branch sets the
count to zero. No other place takes a frame with solve_en low: the idle step starts a solution only from the
held-frame flag with solve_en high, and the flag is set only with solve_en high and cleared in every cycle with it
low (release 3.1).

The documents say it in the interface's SOLVE_EN paragraph under Resets, in the solver chapter's load sentence,
and in the phase link's replacement rule, which now holds while the solver is enabled. The chip model raises
Ambiguous for a frame accepted with SOLVE_EN low in or at the edge of a sample's load, since it gives the sample to
the solver model when SOLVE_EN falls; the bench, power and limits vectors of both grades, generated again with it,
equal the committed ones, so no committed vector reaches that branch.

The unit bench
--------------

The solver unit bench's new script ``loadstop`` takes frame P on the idle solver, holds frame N behind it, waits
for the sequencer to start N's load (the bench's command G: 884, 791 and 748 cycles after P at LANES = 2, 3 and 4,
so no fixed count serves all three), clears SOLVE_EN 10 cycles into it, has frame B accepted 16 cycles into it,
and expects 2,000 quiet cycles with no solution and no overrun pulse (command O), then a first solution (0x300)
after SOLVE_EN is set again, and three more. On the RTL before the mend it failed at all three lane counts
(a667fe7 with release 3.1's RTL), at LANES = 2::

    cycle 3970: not to come: a solution of B, status 100, words 0005c09f 044b96c7 0000041f 0000000c ffffffed 00004d90
    ERROR cycle 5601: solution in a quiet window, 748 cycles after the mark, status 00000100, words 0005c09f 044b96c7 ...
    ERROR cycle 6853: 1 solutions from the mark to the end of the quiet window, expected 0
    FAIL lanes2-loadstop

and 655 and 612 cycles after the load start at LANES = 3 and 4, with the same words. With the mend the solver
unit bench passes 46 of 46 (all 14 scripts at three lane counts, the reciprocal bench, the model self-test and two
negative controls). The new negative control runs ``loadstop`` with SOLVE_EN left high, where B restarts the load
as an overrun, and must fail on ``1 overrun pulses since the start, expected 0``. The overrun check alone does not
tell the RTL before and after the mend apart (no pulse either way); the quiet window does.

Layout
------

As for release 3.1, a new layout run was not taken, since any new placement risks the PO_DELAY table
(``15-release-3.1.rst``). ``flow/load_stop_eco.tcl`` runs on release 3.1's routed database (the held-frame ECO now
writes ``5_2_held_frame.odb``) and adds, beside the step register:

- ``load_stop_decode`` (``sg13g2_nor4_1``): step bits 0, 2, 3 and 4 low;
- ``load_stop_invert`` (``sg13g2_inv_1``): solve_en inverted;
- ``load_stop_kill`` (``sg13g2_nand4_1``): kill_n = NOT (load step AND rx_frame_ok AND NOT solve_en);
- ``load_stop_clear0`` to ``4`` (``sg13g2_and2_1``): each step bit's next state AND kill_n, since idle is 0;
- ``load_stop_open`` (``sg13g2_nand2b_1``): the step register's clock gate ``clockgate$_75`` opened for it (old
  enable OR NOT kill_n).

Synthesis had put the step's enable into that clock gate, so clearing the next state alone would not have moved
the step. The script finds the gate from the bits' clock through the tree's buffers and stops unless it clocks
the five bits alone. The router placed and routed the edits with 0 overflow and 0 violations; worst slack 0.000
setup and +0.093 ns hold, as before. At the new ends the ECO's timing (115 MHz, slow for setup, fast for hold)
gives setup +1.091 ns at the clock gate and +1.106 to +1.424 ns at the step bits, and hold +0.299 to +0.374 ns.
A first build named the inverter and a net alike (``load_stop_disabled``), which the netlist's reader in sign-off's
equivalence refused; the net is now ``load_stop_solve_en_n``.

Sign-off on the development build, ``--only frozen,equiv,rtl,bench,mutants,gatesim``: frozen 8 of 8 against
release 3.0's final DEF (``frozen.except allows 17 changes``: the nine new cells, the step bits' D pins and the
clock gate's enable, besides release 3.1's gate and flag), equiv 6 of 6, rtl 7 of 7 (206 of 26,620 points on
random cycles), bench 12 of 12, mutants 2 of 2 (the same three survivors), gatesim 14 of 14. The own checks at
115 MHz on that build gave release 3.1's figures but the area (1,220,300 um2, +82) and full-load power (13.006 mW,
+0.001), and the same 16 misses, each listed.

Release run
-----------

A clean clone of f7ecbef beside the locked limits, with an empty ``build/``, ran ``make signoff
SIGNOFF_FLAGS=--record`` from 06:56 to 09:22, 2 hours 25 minutes, and make exited 0:

- Layout: release 3.0 rebuilt under ``build/base`` from 62d60b1, the held-frame and load-stop ECOs, fill and the
  chip GDS (routed DEF SHA-256 starting ``b1b6d4e0c610795f``), in about eight minutes.
- Own checks of both grades side by side, judged against ``signoff/pending``: ``Misses: passed, 32 misses, each
  listed in signoff/pending``, the same 32 as in release 3.1's run. Against release 3.1's run every line of
  ``targets.txt`` at both grades is the same but the area (1,220,300 um2, +82, the nine cells) and full-load power at
  115 MHz (13.006 mW against 13.005); idle power 1.177 and 1.259 mW, skew 0.443 ns, 550 of 550 boards with a
  PO_DELAY setting, all as before.
- Timing at 0.12 ns board edges (``--only slack,electrical,clocks``): passed at both grades (hold +0.047 ns).
- spc's whole run, from 07:20 to 08:25: SIGNOFF OPEN, 29 passed, only ``routing.top_layer`` open (drc 3 of 3 in
  3,888 s, lvs 25 of 25 in 2,249 s, rtl 7 of 7, equiv 6 of 6, frozen 8 of 8, goals 4 of 4, power 11.806 mW).
- spc_fast's whole run, after it, to 09:22: SIGNOFF OPEN, 29 passed, only ``routing.top_layer`` open (drc 3 of 3
  in 3,363 s, lvs 25 of 25 in 1,964 s, rtl 7 of 7, equiv 6 of 6, frozen 8 of 8, goals 4 of 4, power 12.554 mW).
  The largest process of the run held 11.4 GB; the machine's memory was not sampled in this run.

``--record`` wrote both levels' figures to ``runs/signoff.csv``. Against release 3.1's they differ in the cell
area (1.2203e+06 um2), the hold slack (0.046808 ns against 0.046809), the wire length (+491 um), the synthesised
netlist of the new RTL (47,832 cells against 47,619; that netlist is the equivalence reference, not the layout) and
the power: 11.806 mW against 11.815 at 115 MHz and 12.554 against 12.564 at 125 MHz, all of it in the combinational
part (2.105 against 2.114 mW at 115 MHz). The nine cells add switching and leakage; why the combinational power
fell by 0.009 mW was not found. Coverage by the design's own bench fell to 95.6% of lines and 92.1% of branches
(95.7% and 92.2%), since the locked bench does not reach the new branch; the three mutant survivors and the rtl
item's points on random cycles (206 of 26,620, against 203) are as noted in the README.

The verdicts, as the two runs printed them::

    OPEN  routing      5 of 6 items passed, 881 s
            fail top_layer: 36 nets above Metal5: clk on TopMetal2 at 1186.000 105.000 um, irq on TopMetal2 ...
    PASS  frozen       8 of 8 items passed, 408 s
            note: netlist: frozen.except allows 17 changes
    SIGNOFF OPEN spc (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN spc_fast (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record

On the same build, the pad lists of both grades (``make pads`` at each grade) were written again (rst_n's setup
arrival 1.916 ns against 1.917, all else the same), ``make views`` and ``make check-views`` passed, and the layout
and decap pictures were drawn again. CI passed all 21 steps on f7ecbef from a clean clone with an empty HOME, in
10.2 minutes beside the release run's own checks (mutants 603 s, equivalence mutant found after 168 s of 900).

Not met, not run
----------------

- As in release 3.1: the clock plan's flop spread (0.443 ns against 0.35 ns, slow), row ``clock_flop_spread``, the
  reset setting of PO_DELAY on boards within 6 pF, row ``board_reset_6pf``, and sign-off's ``routing.top_layer``
  item at both levels (``tool:`` rows), tried again in this run with the same 36 nets.
- No chip-bench vector reaches the load stop; the chip model refuses the case as ambiguous.
- No layout attempt on the open rows was made in this run.
