Whole sign-off with the new fill
================================

``signoff run signoff/spc.toml -j 8`` ran on the layout of ``make final`` and ``make gds`` at eight threads. The
layout and the ``flow/fill.py`` that filled its GDS came from working trees of this closure whose commits were
not kept in the history; the release run (``08-release.rst``) repeats the whole sign-off on landed commits. It took 58 minutes, of which the kit's deck took 3,456 s. The verdict was SIGNOFF FAIL, only because
the pending rows of the old fill misses no longer failed.

Lines from the report::

    FAIL  drc          3 of 9 items passed, 3456 s
            fail pending/rule/AFil.g: nothing fails under the pending row spc:drc:rule/AFil.g: remove the row
            fail pending/rule/metal2_filler_Offgrid: nothing fails under the pending row ...: remove the row
    PASS  lvs          25 of 25 items passed, 1576 s
    OPEN  routing      5 of 6 items passed, 552 s
            fail top_layer: 36 nets above Metal5: clk on TopMetal2 at 1186.000 105.000 um, ...
    OPEN  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL spc (not signed off): 27 passed; failed: drc; open: routing, record

Every fill rule that failed in ``04-final-signoff.rst`` now passes, and so do Activ and GatPoly density, with the
decap placed ahead of routing and the fill reaching the gap up to the pad ring. The kit's deck found 773 markers
of the recommended bond-pad rule ``Pad.fR`` in the pad cells' metal, the same as before, which sign-off does not
count. LVS passed on the filled GDS. The pending rows of the fill and the record were removed, which leaves the
tool row of ``routing.top_layer`` and the two position-link cases of the own board check.

====================================  ===============================  ===============================
Figure                                ``04-final-signoff``             This run
====================================  ===============================  ===============================
Checks passed                         22                               27
Setup, functional, slow               -0.064 ns                        +0.307 ns at flops
Hold, worst                           +0.038 ns                        +0.034 ns (shift, fast)
DRC markers counted                   244,923                          0
Activ and GatPoly density             34.28% and 13.46%                38.1% and 17.6% (deck)
LVS                                   pass                             pass
Static IR drop                        0.10%                            0.11% VDD, 0.09% VSS
Power (sign-off's)                    14.2 mW                          14.26 mW
====================================  ===============================  ===============================

Not run here: the release bars (``--release``) and ``--record``, which the release run makes.
