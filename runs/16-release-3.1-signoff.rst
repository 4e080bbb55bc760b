Release 3.1: make signoff in one run
====================================

Release 3.1's first release run, of commit 44dcc08 (``15-release-3.1.rst``), lost spc's whole sign-off to the
kernel for want of memory, because the two whole runs then went side by side, and spc's run was made again alone.
``make signoff`` has since run them one after the other. CI then failed on those sources, in its placed
equivalence step. This record gives the cause and its mend, and one ``make signoff`` run from a clean checkout of
the mended commit, da07b07, which is release 3.1 (tag ``v3.1``). The RTL, the layout scripts, the constraints and
the sign-off configuration are 44dcc08's.

CI and the content stamps
-------------------------

CI's step ``equivalence-place`` runs the placed proof and its mutant as two makes at once, and both check the
stamp of the equivalence reference's inputs. The stamp rule wrote ``eq_reference.sum.new``, compared it with the
stamp and removed or renamed it, so one make could remove the file the other was about to compare::

    rm: cannot remove 'build/eq/eq_reference.sum.new': No such file or directory
    make[1]: *** [flow/flow.mk:24: build/eq/eq_reference.sum] Error 1

A CI run from a clean clone of the release's sources showed the same two lines. Two makes of that stamp started
together, 100 times over, failed 14 times in 200 with the old rule. The rule now writes a temporary file named for
its own process and renames it into place (``flow/flow.mk``): 0 failures in 200, a changed input still rewrites
the stamp, and an unchanged one leaves it. ``make signoff`` runs ``make checks`` of both grades side by side,
which share stamps too; its earlier runs did not meet the race. CI then passed all 21 steps on da07b07 from a
clean clone with an empty HOME, in 6.8 minutes, the release run's layout stage starting beside its last minute.

Release run
-----------

A clean clone of da07b07 beside the locked limits, with an empty ``build/``, ran ``make signoff
SIGNOFF_FLAGS=--record`` from 02:39 to 05:13, 2 hours 34 minutes, and make reported no error:

- Layout: release 3.0 rebuilt under ``build/base`` from 62d60b1 (final DEF SHA-256 starting ``10cdda9501978088``,
  release 3.0's), the held-frame ECO, fill and the chip GDS (routed DEF ``738bdd40da50d268``, byte for byte the
  development build's and the first release run's), in about four minutes.
- Own checks of both grades side by side, judged against ``signoff/pending``: ``Misses: passed, 32 misses, each
  listed in signoff/pending``, the same 32 as in the first release run. Every line of ``targets.txt`` at both
  grades equals the first release run's.
- Timing at 0.12 ns board edges (``--only slack,electrical,clocks``): passed at both grades.
- spc's whole run, alone: SIGNOFF OPEN, 29 passed, only ``routing.top_layer`` open (drc 3 of 3 in 3,880 s, lvs 25
  of 25 in 2,076 s, rtl 7 of 7, equiv 6 of 6, frozen 8 of 8, goals 4 of 4, power 11.815 mW), from 02:57 to 04:02.
- spc_fast's whole run, after it: SIGNOFF OPEN, 29 passed, only ``routing.top_layer`` open (drc 3 of 3 in 4,234 s,
  lvs 25 of 25 in 2,269 s, rtl 7 of 7, equiv 6 of 6, frozen 8 of 8, goals 4 of 4, power 12.564 mW). The machine's
  used memory, read every 30 s from 04:19 to the run's end at 05:13, was at most 26.4 GB.

``--record`` wrote both levels' figures to ``runs/signoff.csv``, and they equal the committed ones, the first
release run's, in every figure.

The verdicts, as the two runs printed them::

    OPEN  routing      5 of 6 items passed, 822 s
            fail top_layer: 36 nets above Metal5: clk on TopMetal2 at 1186.000 105.000 um, irq on TopMetal2 ...
    PASS  frozen       8 of 8 items passed, 371 s
            note: netlist: frozen.except allows 2 changes
    PASS  drc          3 of 3 items passed, 3880 s
    SIGNOFF OPEN spc (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record
    SIGNOFF OPEN spc_fast (not signed off): 29 passed; open: routing; not applicable: rebuilt, levels, faults, record

On the same build, the pad lists of both grades (``make pads`` at each grade) were written again, equal to the
first release run's but for the dates and the commit they name, and ``make views`` and ``make check-views`` passed.
The pad list rule first wrote pages without the PO_DELAY table and the grade's title, since those came from
options given by hand; it now takes them from ``GRADE`` (b4fb5f5).

Not met, not run
----------------

- As in the first release run: the clock plan's flop spread (0.443 ns against 0.35 ns, slow), row
  ``clock_flop_spread``, the reset setting of PO_DELAY on boards within 6 pF, row ``board_reset_6pf``, and
  sign-off's ``routing.top_layer`` item at both levels (``tool:`` rows), tried again in this run with the same 36
  nets.
- No layout attempt on the open rows was made in this run.
