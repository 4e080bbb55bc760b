Timing, clock skew and scan order of the frozen RTL
===================================================

The layout of the frozen RTL (86608d4, two lanes) was rebuilt with ``make final`` at eight threads after each
change below, at first in separate build folders, and judged with ``signoff run --only slack,electrical`` at both
ends of the board edge range, ``--only crossings`` and ``make checks``. The whole layout flow takes about two and
a quarter minutes from synthesis to ``6_final.gds``.

Setup at the scan lockup latches
--------------------------------

The last whole sign-off (``04-final-signoff.rst``) missed setup by 0.064 ns at the slow corner on one end::

    fail setup/func/slow_1p08V_125C: -0.064273 ns (at least 0), scan_lockup_120/Q to
    u_core.u_rf.g_word[31].value[16]$_DFF_P_/SCD; 1 of 17747 endpoints miss

A lockup latch is transparent while the launching flop's clock is low, so in functional mode its output has
half a cycle to reach the next flop's ``SCD`` and its input a whole one. The stitcher placed each latch at the
launching flop, where the chain changes clock branch and may jump across the core, and so put the long wire on
the half-cycle side. It now places each latch at the flop it feeds. Sign-off's slack check then passed in both
modes at all three corners and at both edge ends. The latch ends read a slack of 0 ns, because they borrow, and
the worst flop end is +0.424 ns (``u_core.u_rf.a_data[59]``, functional mode, slow).

Synchronisers and chain ends
----------------------------

The stitcher ordered flops by place alone, so the chain could leave a synchroniser after its first stage, which
sign-off's crossing check failed (``u_sync_rst_ph.stage1`` into ``scan_lockup_2``). Each second stage now
follows its first directly. The stitcher found the six one-bit synchronisers only at first, because the
database escapes the brackets of the 4-bit ones (``stage1\[0\]``), and then all 14 once the name pattern took
the escape. Sign-off's crossing check passes, and ``make checks`` reports "14 synchroniser first stages, 0
findings on their loads".

The four-state reset run showed ``scan_out`` unknown on the stitched netlist, because each chain ended on a
flop without reset. Each chain now ends on the last flop of the chain that has a real reset. The run then
reported, for the RTL, the synthesised netlist and the stitched netlist alike::

    reset4: 1822 samples of irq, spi_miso, po_clk, po_frame, po_data and scan_out, none unknown

Clock skew
----------

The own clock report read 0.714 ns of skew at the slow corner over the flops and memory clock pins, against
0.6 ns. The earliest sinks were the memory clock pins, up to 0.43 ns ahead of the flops' mean where the plan
allows 0.25, and the latest the register-file words behind their word gates. The tree builder balances the
memories on its placement estimate (0.12 to 0.35 ns of lead there), and the routed tree reaches them earlier.
A clock repair after the tree (``repair_clock_tree -judge_by skew``) changed nothing. Its own skew figure for
clk was 2.3 ns, taken "over all ways and edges" as its log says, and it undid its only round.

The routed ECO stage (``flow/eco.tcl``) now works on the extracted tree in three steps. It delays the early
flops at their leaves, one buffer per leaf for the flops under the latest arrival less 0.33 ns, where the gated
solver branch comes out about 0.2 ns later than the map and always-on branches. It delays each memory clock pin
by a buffer at its pin until it leads the flops' mean by at most 0.2 ns. Where a memory lags the mean, as the
calibration memory at the end of the solver branch did by 0.016 ns behind a leaf buffer of its own, it drives the
pin from ahead of that buffer. Hold is repaired behind these edits. The tree builder's skew bound also went from
0.3 to 0.15 ns (``tools/layout.mk``).

===================================  ==============  ===========  ==============  ==================
Slow corner, own clock report        Before          SRAM delays  Bound 0.15 ns,  With the position
                                                     alone        leaf delays     link hook
===================================  ==============  ===========  ==============  ==================
Skew over flops and memories         0.718 ns        0.503 ns     0.390 ns        0.397 ns
Flop spread (plan 0.35 ns)           0.503 ns        0.503 ns     0.330 ns        0.328 ns
Memory lead (plan 0 to 0.25 ns)      0.075-0.418     0.075-0.175  0.069-0.167     0.050-0.198
Insertion delay (limit 3.5 ns)       2.509 ns        2.509 ns     2.360 ns        2.341 ns
===================================  ==============  ===========  ==============  ==================

The columns are the layout of 28123a2 with the new stitching and 3.0 ns edges (its own layout read 0.714 ns),
and three successive layouts of this closure, built from working trees whose commits were not kept in the
history (the final scripts landed in commit aae4709). At
the fast corner the last layout reads 0.189 ns of skew. The leaf step put in 128 buffers on that layout. Early
flop leaves were tried in the tree builder instead, with ``-buf_list`` of the stronger buffers (0.582 ns after the
memory delays) and ``-sink_clustering_max_diameter 60`` (0.533 ns, and a memory delay placed far from its pin that
overflowed global routing), and neither came near.

Board edges
-----------

The board's input edges are now 0.12 to 3.0 ns (10 to 90%), inside the input pad's own 3.5 ns limit. The 21
input pad pins that read 3.5 ns against their limit now read under it, and the electrical check passes at both
ends of the range.

========================================  ==================  ==================
Figure                                    Before              After
========================================  ==================  ==================
Setup, functional, slow                   -0.064 ns           0 ns at latches, +0.424 ns at flops
Worst hold, all modes and corners         +0.038 ns           +0.034 ns (shift, fast)
Input pad slew                            3.5 ns (limit 3.5)  passes at 3.0 and 0.12 ns edges
Crossings                                 1 reset item        pass
Own clock skew, slow                      0.714 ns            0.397 ns
scan_out after reset                      unknown             known
========================================  ==================  ==================

Not run here: DRC and LVS of the layouts above, which wait for the new fill.
