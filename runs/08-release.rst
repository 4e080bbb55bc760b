Release 1.0
===========

Release 1.0 is commit a379e40 (tag ``v1.0``), the whole chip at LANES = 2. It was cloned into a fresh folder beside
the locked limits, with an empty ``build/``, and built with::

    make signoff SIGNOFF_FLAGS=--record LAYOUT_THREADS=8
    make checks
    make views && make check-views
    make pads
    signoff run signoff/spc.toml --release --out build/signoff/release

Synthesis and layout to the filled GDS took 11 minutes, the timing at 0.12 ns board edges six, and the whole
sign-off run 104 minutes, of which the kit's deck took 6,254 s. For its first 20 minutes the continuous-integration
run of the same commit and the own checks shared the machine, so these times are longer than on a quiet one.

Verdicts
--------

::

    PASS  slack        42 of 42 items passed, 167 s       (0.12 ns board edges, build/signoff/sharp_edges)
    PASS  lock         2 of 2 items passed, 0 s
    PASS  drc          3 of 3 items passed, 6254 s
    PASS  lvs          25 of 25 items passed, 2575 s
    OPEN  routing      5 of 6 items passed, 1107 s
            fail top_layer: 36 nets above Metal5: clk on TopMetal2 at 1186.000 105.000 um, ... [open: tool: ...]
    PASS  rtl          7 of 7 items passed, 2018 s
            note: not a full proof: 205 of 26527 compare points rest on 20000 random cycles
            (u_core.g_lane[0].u_lane.acc_product[0], ... and 202 more)
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN spc (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults,
    record

The routing row is the fault of the command that ``signoff/pending`` names (its item counts the bond pads'
TopMetal2 ports as routing); the command, now at version 1.6d, still reads it so. The rtl item passed, but 205
compare points of the solver lanes' products rest on random cycles and not on a proof; the synthesised and placed
netlists' own equivalence proofs (``make equivalence``) are full proofs.

The release bars ran on the same build in 40 minutes (the kit's deck 2,375 s) and failed the open row, as they
fail every open item::

    FAIL  routing      5 of 6 items passed, 1032 s
            fail top_layer: 36 nets above Metal5: clk on TopMetal2 at 1186.000 105.000 um, ... [open: tool: ...]
    PASS  drc          3 of 3 items passed, 2375 s
    PASS  lvs          25 of 25 items passed, 2305 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF FAIL spc (not signed off): 29 passed; failed: routing; not applicable: frozen, rebuilt, levels, faults

``--record`` wrote the 22 figures of ``runs/signoff.csv``, which is committed as the command wrote it. Every figure
in it equals that of the earlier record of the same design files.

Own checks
----------

``make checks`` on the same layout passed every check but the board timing, which fails on exactly the two listed
position-link cases:

==========================  =====================================================================
Check                       Result
==========================  =====================================================================
Four-state reset            RTL, synthesised and stitched netlists pass, scan_out known
Clock, slow                 insertion 2.341 ns, skew 0.397 ns, flop spread 0.328 ns, SRAM lead
                            0.050 to 0.198 ns
Clock, fast                 insertion 1.049 ns, skew 0.189 ns, flop spread 0.185 ns, SRAM lead
                            0.019 to 0.078 ns
Power, typical              full load 19.044 mW in the standard cells (26.479 mW with SRAMs and
                            pads), idle 2.438 mW (9.123 mW), 12.8%; the bench passed both windows
Board, slow                 1 pF against 10 pF: setup -0.269 ns, hold -0.180 ns (listed); 1 pF
                            against 7 pF: setup +0.065 ns, hold +0.154 ns; phase link passes
Scan shift                  three chains of 2,776 to 2,777 flops pass
Top layer                   nothing above Metal5 for signals and clocks
Targets                     all 10 met; hold buffers 1.18% of the cell area
==========================  =====================================================================

``make views`` built every view in 70 s and ``make check-views`` passed. ``make pads`` wrote ``doc/pads.rst``,
committed from this build.

Comparison with the documents
-----------------------------

The figures of the README, ``doc/datasheet.rst`` and ``doc/pads.rst`` were compared with this run's report, its
``runs/signoff.csv`` and the own checks' outputs above. The routed DEF came out byte for byte the same as that
of ``07-whole-signoff.rst`` and of a build of the same files in the working folder (SHA-256 starting
``f9007c48a01c8ef5``), and every figure agrees, so no document figure needed a change. ``make pads`` in the clone
changed only the dates and commit named in the generated page's header.

The GDS files of two builds of the same DEF differ in their bytes. KLayout's ``LayoutDiff`` (smart cell mapping)
read both the flow's ``6_final.gds`` and the filled ``spc_chip.gds`` of the working-folder build and of this one
as equal in every cell, shape and instance. The flow's GDS of the two builds differ in 1,986 bytes at the same
size, as the dates that each library and structure header carries would; the filled GDS differ in 11,853,461
bytes at the same size, which was not traced beyond this equality of the geometry.
