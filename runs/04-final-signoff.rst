Whole sign-off of the frozen RTL
================================

``signoff run signoff/spc.toml -j 10`` on the GDS of ``make gds LAYOUT_THREADS=8`` from commit 28123a2 (RTL frozen
at 86608d4, two lanes), started at 03:00 and finished after 50 minutes. The verdict is SIGNOFF FAIL: 22 checks
pass, and equiv and rtl failed only on the stale pending rows of the first run, which are removed. The own checks
(``make checks``) ran on the same layout.

Changes since the first run
---------------------------

The board edge is scaled from the pads' 10 to 90% to the cells' 20 to 80%, scan lockup latches and scan_in get
crossing bounds (18 ns on scan_in, which counts its 10 ns input delay), the crossings are listed, the receiver's
ph_clk assembly and FIFO rows are gated, its reset synchronisers are bypassed in test mode, and the chip has the
project's own fill.

========================  =================================  ==============================
Figure                    First run (``02-first-signoff``)   This run
========================  =================================  ==============================
Setup, func slow          -2.876 ns, 17 ends                 -0.064 ns, 1 end
Hold, worst               +0.042 ns                          +0.038 ns (fast)
Port skew                 2.760 ns (fail)                    0.317 ns (pass)
Crossings                 2,629 unlisted                     1 reset item
Input pad slew            4.667 ns                           3.5 ns (limit 3.5)
DRC                       density rules                      fill rules, 244,923 markers
LVS                       pass                               pass
Equivalence, RTL          1,871 and 2,020 registers          pass
Own clock skew, slow      0.406 ns                           0.714 ns
Idle power                not measured                       12.2% (estimate)
========================  =================================  ==============================

Lines from the report::

    FAIL  drc          3 of 10 items passed, 2986 s
            fail rule/metal2_filler_Offgrid: 244891 of '3.1 metal2_filler_Offgrid: ...'
    OPEN  slack        41 of 42 items passed, 105 s
            fail setup/func/slow_1p08V_125C: -0.064273 ns (at least 0), scan_lockup_120/Q to
            u_core.u_rf.g_word[31].value[16]$_DFF_P_/SCD; 1 of 17747 endpoints miss
    FAIL  crossings    8 of 9 items passed, 80 s
            fail reset/u_core.u_clk_rst.ph_run: ... stage 1 of 2 (u_core.u_clk_rst.u_sync_rst_ph.stage1)
            must feed one flip-flop of its own clock and nothing else, and feeds scan_lockup_2, ...
    PASS  lvs          25 of 25 items passed, 1227 s

Causes and next steps
---------------------

The remaining setup miss is one scan lockup latch into a register-file word in functional mode, which an ECO stage
on the routed database should mend. The crossing item comes from the scan stitcher, which changed clock branch right
after a synchroniser's first stage. The DRC markers are all in the project's own fill: Metal2 shapes off the 5 nm
grid, trimmed squares under the fill width and space, and too little Activ and poly fill. The clock skew at the slow
corner rose when the tree was rebuilt after the receiver's new ph_clk gates. The idle-power figure rests on a
workload run that failed in the bench's sync pulse, a bench race fixed afterwards and not yet rerun on the netlist.
Not run: a sign-off at 0.12 ns board edges, and ``--record``.
