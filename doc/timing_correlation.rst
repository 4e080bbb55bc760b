Timing correlation with sign-off
================================

The routed ECO repairs setup and hold on the routed design, so its timing must read each path as sign-off does.
Sign-off extracts the routed layout with the kit's OpenRCX rules, the same rules that the flow uses, and times
each corner on its own. Its slow SPEF is the nominal extraction with the capacitance unit scaled by 1.12, and its
fast SPEF scales it by 0.88. Resistance is not scaled.

Release 2.0's ECO timed the design at nominal capacitance and kept a setup margin of 0.35 ns instead. The
comparison below was made on release 2.0's build (8.696 ns, routed ECO database against sign-off's own
database and SPEF) with ``flow/timing_compare.tcl`` and ``scripts/timing_compare.py``, over the worst 200 setup
endpoints of each side (296 endpoints in all).

.. list-table:: Flow slack less sign-off slack, slow corner, ns
   :header-rows: 1

   * - Flow timing
     - Mean
     - Median
     - 95%
     - Max
   * - Nominal capacitance, the ECO's own extraction
     - 0.144
     - 0.104
     - 0.398
     - 0.569
   * - Same, over sign-off's worst 200 only
     - 0.213
     - 0.245
     - 0.438
     - 0.569
   * - Exact extraction, capacitance x1.12 (229 endpoints)
     - -0.013
     - 0.002
     - 0.072
     - 0.118

Loading both corners in one session changes no endpoint's slack, either with the flow's extraction or with
sign-off's SPEF, so the whole gap lies in the parasitics. The scaling accounts for most of it (0.20 ns on average,
up to 0.48 ns), and the rest lies between the two extraction runs, up to 0.12 ns on the register file's word
inputs. The blanket margin of 0.35 ns did not cover the gap, and release 2.0 met timing at sign-off only because
the endpoints with the largest gap had about 1 ns of slack.

The routed ECO therefore reads its parasitics as sign-off does (``read_corner_parasitics`` in ``flow/eco.tcl``:
exact extraction, written as SPEF and read back per corner with the capacitance unit scaled by
``ECO_SLOW_C_SCALE`` and ``ECO_FAST_C_SCALE``), and repairs setup to a margin of 0.12 ns, the largest remaining gap
above. Nets that the repair changes are timed on their new wires at nominal capacitance until the ECO extracts
again after routing them, when it reports the slack at sign-off's corner RC.
