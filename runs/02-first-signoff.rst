First sign-off of the routed chip
=================================

The chip went from the two-lane RTL (48,700 cells after synthesis) through scan stitching, the clock tree,
global and detailed routing, fill cells, the seal ring and metal fill to ``build/flow/spc_chip.gds`` with
``make gds``, and ``signoff run signoff/spc.toml -j 8`` then judged it. This was the first whole sign-off run on a
routed layout. Layout figures come from the flow's own reports and ``flow/clock_report.tcl``, timing figures from
sign-off's extraction, one corner at a time.

Layout
------

===========================================  ==============================================================
Figure                                       Value
===========================================  ==============================================================
Scan chains                                  2,776, 2,776 and 2,777 flops, 295 lockup latches
Clock insertion, slow and fast               1.726 ns and 0.756 ns (limit 3.5)
Skew over flops and SRAMs, slow and fast     0.406 ns and 0.171 ns (limit 0.6)
Flop spread at slow                          0.395 ns (plan 0.35)
SRAM lead on the flops' mean, slow           0.064 to 0.240 ns (plan 0 to 0.25)
Global route overflow                        none over the physical capacity, 83 tracks over the reserved
Router violations                            0
Hold buffers                                 1,030 cells, 12,097 um2, 0.99% of the cell area (limit 8%)
Utilisation                                  60.2%, on a 1,782.7 x 1,784.2 um core and a 2,505 um die
===========================================  ==============================================================

Sign-off's timing, on its own extraction, gave these worst slacks and totals in ns:

=======================  ==================  ==================  ==================
Mode and corner          Worst setup         Total of misses     Worst hold
=======================  ==================  ==================  ==================
func, slow               -2.876              -5.731 (17 ends)    +0.139
func, typical            -2.723              -5.087 (2 ends)     +0.095
func, fast               -2.528              -4.687 (2 ends)     +0.072
shift, slow              -1.708              -1.708 (1 end)      +0.139
shift, typical           0.000               none                +0.083
shift, fast              0.000               none                +0.042
=======================  ==================  ==================  ==================

The run took 49 minutes and ended ``SIGNOFF FAIL spc (not signed off): 20 passed; failed: equiv, rtl, crossings,
routing, drc, slack, clocks, electrical, constrained, record``. The pending list was written during the run, so
the run read none of its rows. Sign-off's own clock figures are a latency of 2.264 ns and a skew of 3.075 ns over
every clock. That skew includes the falling-edge flops below, which the project's clock report leaves out
because it counts the rising-edge flops of clk. Static IR drop read 0.11% with the grid fed over its top straps,
since ``[power]`` names no pads as sources yet, so that figure says little.

What failed
-----------

The run's log is ``build/flow/signoff_run.log`` and its reports are under ``build/signoff/spc``. Each miss below
stands in ``signoff/pending``.

**Scan crossings in functional mode.** The phase-link flops start chain 0 and the SPI flops chain 1, so that
each chain crosses from its link clock into clk once. Functional timing reads those two crossings as real paths::

    fail setup/func/slow_1p08V_125C: -2.8759 ns (at least 0), scan_cross_1/Q to
         u_core.u_ph_rx.candidate[1][22]$_DFFE_PP_/SCD; 17 of 17717 endpoints miss, by 5.731 ns in all
    fail crossings/func: clk to ph_clk: no bound on the paths to u_core.u_ph_rx.fall_data[7]$_DFF_N_/SCD;
         clk to spi_clk: no bound on the paths to u_core.u_spi.spi_miso$_DFF_NP0_/SCD

Scan data moves only in shift mode, where every flop runs on clk. The constraints need a bound on these
crossings (``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``) through ``scan_cross_*/Q`` and
from ``scan_in[*]`` in place of the full false path. That change to ``constraints/func.sdc`` was not made here.

**Small setup misses at slow.** Beside the crossings, four ends miss at the slow corner: two lockup latches by
0.050 ns, whose half-cycle path starts at the falling edge of CLK, which the input pad delays by 3.12 ns at
3.5 ns board edges; ``u_core.u_recip.step[2]`` to ``work_q[24]`` by 0.066 ns, which the flow saw met before
extraction; and ``ph_data[0]`` by 0.007 ns through the input pad's falling delay.

**Falling edges through the input pads.** The same falling delay of the pads puts the falling-edge flops of the
links 2.7 ns behind their clock's mean, and delays ``spi_miso`` in shift mode::

    fail port_skew/func/slow_1p08V_125C/ph_clk: 2.7596 ns (at most 0.6),
         u_core.u_ph_rx.fall_data[4]$_DFF_N_/CLK at 3.983, mean 1.223; 9 of 18 port registers over
    fail output_setup/shift/slow_1p08V_125C: -1.7081 ns (at least 0), u_core.u_spi.spi_miso$_DFF_NP0_/Q to spi_miso

The clock tree cannot take this back. The run at sharp board edges (``-D input_edge_ns=0.12``) was not made.

**Input pad slew.** ``slew/*``: 21 input pad pins read 4.667 ns against their limit of 3.5 ns in every mode and
corner. The constraints' board edge of 3.5 ns is at the pad's limit, and read at the pad library's slew
thresholds it lies above it. The layout has no part in this figure.

**Equivalence with test mode free.** ``equiv`` and ``rtl`` found 1,871 and 2,020 registers whose next states
differ, led by ``u_core.u_csr.ctrl``, which sits behind the inferred gate ``clockgate$_30``. The scan swap joins
the test enable of every inferred gate to ``test_mode``, where synthesis tied it low, and the checks left
``test_mode`` free. ``[[inserted]]`` now holds ``test_mode`` at 0 as well. That was not rerun.

**Ports on TopMetal2.** The locked limit of Metal5 for signals counts ports, and the kit's pad ring puts every
signal port on the TopMetal2 pin of a bond pad::

    fail top_layer: 36 nets above Metal5: clk on TopMetal2 at 1186.000 105.000 um, irq on TopMetal2 at
         1719.000 105.000 um, ph_clk on TopMetal2 at 105.000 1186.000 um ... and 31 more

No routed signal or clock wire lies above Metal5 in ``6_final.def``. The 36 nets are exactly the signal pads.

**Density after fill.** The front-end, back-end and well rules of the kit's deck found nothing but the
``Pad.fR`` markers of the bond pads against their pad cells, which sign-off notes and does not count. The
density rules failed::

    AFil.g    Min. global Activ density 35%                      1 marker
    GFil.g    Min. global GatPoly density 15%                    1 marker
    M2.j      Min. global Metal2 density 35%                     1 marker
    M2Fil.h   Min. Metal2 and filler coverage, 800 x 800 um, 25%  9 markers (the same on Metal3 to Metal5)

The kit's fill script was run without its Activ and poly step, which does not end in reasonable time on a die of
this size, and its metal step leaves every 800 um window of Metal2 to Metal5 under 25%. A fill of the project's
own, in tiles with cell outlines as the keep-out, is the next step.

**Crossings not listed.** ``crossings`` lists 2,629 crossings with no ``[[crossing]]`` entry, which the
configuration does not have yet.

What passed
-----------

LVS (25 items, 23 minutes, the memories and pad cells as the kit's black boxes), antennas, placement, the grid,
the macros, gate-level simulation, power, the SDC and exception checks, hold at every mode and corner, and the
structure check with the 295 lockup latches listed under ``[[allow]]``.

Before the run
--------------

Two faults of the configuration stopped an earlier start of the same run within a minute and were mended:
sign-off does not take the pad and bond pad views from a routed DEF (``unknown library cell referenced
(bondpad_70x70)``), and the seal ring was first moved 34 um off the die by a wrong offset in the GDS step. The ``[[macro]]`` entries for ``sg13g2_io`` and ``bondpad_70x70`` and the bond pad's views in
``flow/views`` answer the first.

**Record.** ``runs/signoff.csv`` has no row for the chip yet.

What was not run
----------------

The equivalence proofs of ``make equivalence`` were not rerun on the stitched netlist, and the change to
``flow/placed_netlist.tcl`` that gives the ``scan_out`` pads the low level of the RTL in the functional copy is
untested. No scan shift simulation was made, no sign-off run was made at sharp board edges, and no ECO was
tried.
