Fill and timing after the constraint change
===========================================

The chip was built again from synthesis with ``make final`` and ``make gds`` (eight layout threads) after the
constraints changed: the board edge is scaled by 0.75 from the pads' 10 to 90% to the cells' 20 to 80%, the scan
lockup latches ``scan_cross_*`` and the ``scan_in`` ports get ``set_max_delay`` bounds in functional mode, and the
tester strobes outputs 5 ns before the clock in shift mode. The RTL was that of the working tree at the time,
with the receiver's FIFO rows in ``g_fifo_row``. Timing was judged by
``signoff run signoff/spc.toml --only slack,electrical,clocks,constrained,sdc,exceptions -j 8`` on
``6_final.def`` (``build/signoff/timing_2``). The chip GDS now carries a fill of the project's own.

Timing
------

The flow's stages report these worst slacks in ns at the slow corner, on the constraints of the flow:

=============================  ============  ============
Stage                          Worst setup   Worst hold
=============================  ============  ============
Synthesis, ideal clocks        -2.002        n/a
Clock tree and repair          -5.729        +0.100
Global route and repair        -5.348        n/a
Final report                   -5.33         +0.071
=============================  ============  ============

Sign-off's timing run on its own extraction gave:

==================  ==================  ==========================  ==================
Mode and corner     Worst setup         Total of misses             Worst hold
==================  ==================  ==========================  ==================
func, slow          -5.408              -32.49 ns (48 ends)         +0.209
func, typical       -4.933              -24.53 ns (7 ends)          +0.106
func, fast          -4.582              -23.44 ns (7 ends)          +0.043
shift, slow         met                 none                        +0.208
shift, typical      met                 none                        +0.106
shift, fast         met                 none                        +0.043
==================  ==================  ==========================  ==================

Worst hold is the lowest slack listed in each ``hold.rpt``. Against the first sign-off, the scan crossings, the
shift-mode output of ``spi_miso``, the port skew of the falling-edge flops and the bounds on the scan crossings
now pass, and their rows are gone from ``signoff/pending``. The small misses of the first run (the lockup latches,
``u_recip.step[2]`` to ``work_q[24]`` and ``ph_data[0]``) are no longer among the failing ends.

Two causes remain in functional mode:

- The new bound of 8 ns from ``scan_in[*]`` counts the port's input delay of 10 ns, so it cannot be met by any
  layout. Even the path from the port to its own bond pad reads -2.000 ns::

      fail setup/func/slow_1p08V_125C: -5.4076 ns (at least 0), scan_in[1] to u_core.u_spi.spi_miso$_DFF_NP0_/SCD;
           48 of 17747 endpoints miss, by 32.49 ns in all

  The bound must be given on top of the input delay, or the input delay left off these ports in ``func.sdc``.

- Repair in the flow works on the worst end first, so from the clock tree on it spent itself on the ``scan_in``
  ends and left 40 ends of lane 0 at the slow corner, from ``u_core.g_lane[0].u_lane.mul_cal`` to
  ``acc_product[32..40]``, down to -0.348 ns. These are real paths and need repair once the ``scan_in`` bound is
  mended. A run before the FIFO rename also showed hold misses of up to -0.143 ns from ``u_ph_rx.fifo`` to
  ``entry``, because the FIFO exception named ``g_fifo_row`` and matched nothing. They are gone on this RTL.

No ECO was made. An ECO would have to hide the ``scan_in`` ends from repair, and the flow itself should close the
lane paths once the constraint is right, since a full run takes under two minutes.

Fill
----

``flow/fill.py`` runs after the kit's seal ring and the kit's TopMetal fill (``filler.py`` with ``no_activ`` and
``no_metal``). It reads the sealed GDS, splits the die into tiles of 100 um, works on them in eight processes and
writes every fill shape into the top cell ``spc_chip`` on the filler datatype 22.

==================  ==============================================================================
Layer               Fill
==================  ==============================================================================
Activ (1/22)        4.4 x 4.2 um boxes at 11 x 5 um, 1.2 um clear of every cell outline and device
                    layer (AFil.c, AFil.d, AFil.e)
GatPoly (5/22)      4.4 x 4.2 um boxes 5.5 um to the right of each Activ box, with the same clearance
                    (GFil.c, GFil.d, GFil.e)
Metal1 to Metal5    squares of 4.4 um (3.4 um on Metal3 and Metal4) at a gap of 0.6 um, cut 0.5 um
                    clear of the drawn metal and pins (MFil.c), opened to 2 um and kept from 4 um2 up
==================  ==============================================================================

Metal fill stays 1 um off the outlines of pads, bond pads, pad fillers, corners and memories, and Metal1 fill
stays off every standard cell but the fill cells, where it lies between the rails. Metal5 fill may lie over the memories, whose layouts draw nothing there. Every fill
shape is at most 5 um on a side (MFil.a2). The script prints each layer's added area and its own estimate of the
global and 800 um window coverage of each metal, and fails when a metal leaves 35 to 60% overall or falls under
25% in a window.

=================  ==================  ==================
Layer              Added area (um2)    Share of the die
=================  ==================  ==================
Activ              60,984              0.97%
GatPoly            53,832              0.86%
Metal1             346,764             5.53%
Metal2             1,295,400           20.64%
Metal3             1,107,914           17.66%
Metal4             1,139,676           18.16%
Metal5             1,797,039           28.64%
=================  ==================  ==================

The script's estimates after fill are:

=========  ===========  =================================
Metal      Global       Lowest 800 um window
=========  ===========  =================================
Metal1     35.4%        30.5% at (1200, 400) um
Metal2     36.1%        25.0% at (800, 1200) um
Metal3     51.2%        25.1% at (800, 1200) um
Metal4     52.1%        25.6% at (800, 1200) um
Metal5     58.3%        26.7% at (800, 1200) um
=========  ===========  =================================

A first version that kept Metal1 fill off every standard cell reached 33.2% on Metal1, under its global minimum
of 35% (M1.j), and the script failed as it should. Metal1 over the fill cells mended that. Metal1 and the
windows of Metal2 and Metal3 over the calibration memory pass by 0.4 point or less on the script's estimate, so
the deck's figures decide. ``make gds`` wrote ``build/flow/spc_chip.gds`` in 100 s. 
Density
-------

``make density`` ran the kit's density rules (``run_drc.py --density_only``, eight threads) on the new chip GDS
in 5 minutes. Every metal rule passes, and the deck reports only ``AFil.g`` and ``GFil.g``::

    Violated rules are : {'GFil.g', 'AFil.g'}

=========  ===================  ===================  ==========
Layer      First sign-off       This run             Limits
=========  ===================  ===================  ==========
Activ      33.32%               34.28%               35 to 55%
GatPoly    12.62%               13.46%               15% min
Metal1     41.48%               35.42%               35 to 60%
Metal2     34.50%               36.14%               35 to 60%
Metal3     42.43%               51.22%               35 to 60%
Metal4     42.58%               52.08%               35 to 60%
Metal5     40.38%               58.35%               35 to 60%
TopMetal1  46.18%               46.29%               25 to 70%
TopMetal2  39.48%               39.49%               25 to 70%
=========  ===================  ===================  ==========

Metal2 to Metal5 had 9 windows of 800 um each under 25% (M2Fil.h to M5Fil.h) in the first sign-off and have none
now. Activ and GatPoly still miss by 0.72 and 1.54 points. They need about 45,000 and 97,000 um2 more, which the
free area found by the keep-outs above cannot hold next to what is there. Note that the Activ fill reached only
about half of what the 40 um gap of the core ring should take, so the keep-outs in that gap are the first thing
to look at.

What was not checked
--------------------

Neither the full DRC deck nor LVS has seen the fill, and
the spacing of fill to the seal ring, the pads and the memories rests on the keep-outs above. No ECO was tried.
