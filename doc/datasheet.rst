Datasheet
=========

DARNING-SPC is a six-axis stage position processor in IHP SG13G2. Each servo sample it takes eight
interferometer phases and one wavelength-tracker phase from a DDR link, unwraps and corrects them, solves the
beam-to-mirror geometry by two Newton iterations on two multiply-accumulate lanes, and sends the six position words
on a second link at a third of the core clock. An SPI port loads the mirror profiles and calibration constants.
The die is 2,505 um square with 56 pads (14 a side, 20 of them supply) and nine SRAMs.

This sheet describes release 1.2: release 1.1, which added PO_DELAY to release 1.0 as a functional ECO, with the
flow's 1,200 pF of decap in its final layout. Every figure below comes from release 1.2's run of commit 993c4e4
(``runs/10-release-1.2.rst``): the three releases built from a clean checkout, the ``signoff`` command's report on
release 1.2's layout (configuration spc_eco2), and the project's own checks of the same layout (``make
eco2-checks``). Power figures use the typical corner, at which the SRAMs have their own models.

Clocks and modes
----------------

=========  ===========  ===========  ============================================================
Clock      func         shift        Use
=========  ===========  ===========  ============================================================
clk        115 MHz      25 MHz       Core, all nine SRAMs, one tree gated at the solver and map roots
ph_clk     50 MHz       clk          Phase link, both edges
spi_sclk   25 MHz       clk          SPI mode 0
po_clk     clk / 3      none         Forwarded with the position link's data
=========  ===========  ===========  ============================================================

Functional mode has ``test_mode`` and ``scan_en`` low. Shift mode has both high and runs three scan chains of
2,776 to 2,784 flops on clk.

Targets
-------

==========================================  ====================  ========================================  ==========
Target                                      Limit                 Measured                                  Corner
==========================================  ====================  ========================================  ==========
Setup, 5% OCV, both modes                   slack >= 0            0.000 ns (latch ends borrow)              slow
Hold, both modes                            slack >= 0            +0.032 ns (shift), +0.079 ns (func)       fast
Hold, both modes                            slack >= 0            +0.141 ns (shift), +0.205 ns (func)       slow
Input edges 0.12 to 3.0 ns                  timing at both ends   met                                       all
Core outline square, start utilisation      within 10%, 52%       1,781.3 x 1,784.2 um, 51.7%               n/a
Die area (outline of the frozen RTL)        6,280,000 um2         6,275,025 um2                             n/a
Signal routing on Metal1 to Metal5          no wire above         none above Metal5 (own check)             n/a
Static IR drop per rail                     3%                    0.11% VDD, 0.09% VSS                      typical
Insertion delay from the CLK pad            3.5 ns                2.362 ns, 1.050 ns                        slow, fast
Skew over flops and SRAM clock pins         0.6 ns                0.417 ns, 0.189 ns                        slow, fast
Hold buffers                                8% of cell area       1.17%                                     n/a
Idle standard-cell power against full load  15%                   13.6%                                     typical
Latency, last phase word to position word   1,000 cycles          757 cycles                                bench
Solution interval at 100 kHz                1,150 cycles          1,150 cycles (capacity 874)               bench
Position link window, equal 10 pF loads     +-1.5 ns at the pins  +0.605 ns setup, +0.493 ns hold           slow
Position link window, any loads to 10 pF    +-1.5 ns at the pins  met with a PO_DELAY setting (table)       all three
Position link at reset, loads within 6 pF   +-1.5 ns at the pins  not met: -0.094 ns setup at 1/7 pF        slow
Position link at reset, loads within 5 pF   +-1.5 ns at the pins  met (+0.018 ns setup at 1/6 pF)           all three
Decap of the plan in the final layout       1,200 pF              1,200.0 pF (36,138 cells)                 typical
DRC with seal ring and fill                 no marker             3 of 3 items pass, no marker              n/a
LVS                                         clean                 25 of 25 items pass, decap included       n/a
==========================================  ====================  ========================================  ==========

Power and area
--------------

==============================================  ==========================
Figure                                          Value
==============================================  ==========================
Full load, standard cells                       19.23 mW
Full load, SRAMs and pads                       0.12 mW and 7.32 mW
Idle (links idle, SPI quiet), standard cells    2.61 mW
Sign-off's power over the testbench run         14.45 mW (leakage 0.044 mW)
Placed cells, sign-off's count                  61,356
Standard-cell area, placed and routed           1,218,150 um2 (own check)
Core utilisation after routing                  60.0% (sign-off's utilisation_pct: cells and memories over the core)
Release 1.1 ECO: cells added, removed, moved    256, 67, 0 (the ECO stage's count; sign-off's frozen check passed)
Release 1.2: decap cells, fill cells removed    36,138 (1,200.0 pF), 36,296; no other cell or wire changed
==============================================  ==========================

Full-load and idle power come from the testbench's workload run on the final netlist, in its full-load and idle
windows, with the routed parasitics. Both include the decap cells' leakage, 26.7 uW at the typical corner.

Decap
-----

The core holds 36,138 decap cells between VDD and VSS: 31,428 ``sg13g2_decap_8`` of 35.5 fF and 4,710
``sg13g2_decap_4`` of 17.9 fF, 1,200.0 pF at the typical corner (``flow/decap.sp``), placed where the grid's drop
is largest, most of them in the rows across the middle of the core. Full load switches about 116 pF, 139 pC, in a
clock cycle. As a charge estimate with no supply from outside the die within the cycle, the decap holds the droop
over one full-load cycle to about 74 mV (6.1% of 1.2 V), against about 202 mV without it; the estimate leaves out
the package, the cells' own junction capacitance and the decap's channel resistance (``runs/10-release-1.2.rst``).
The netlist with supply pins of the hand-off views carries the decap cells.

Board loads and PO_DELAY
------------------------

Release 1.1 lets the host move po_clk against the data with PO_DELAY (``doc/interface.rst``). The table gives the
settings that meet setup and hold at the pins at the slow, typical and fast corners, by the load on po_clk (rows)
and on a data or frame pin (columns), from the board check on the routed layout. Take a setting that appears both
under the lightest and under the heaviest of your data loads. Rows and columns marked * lie below the pad's delay
tables, which start at 2 pF, and are extrapolated.

::

    po_clk     1*      2      3      4      5      6      7      8      9     10
        1*    0-4    0-5    1-5    1-6    2-6    2-7    3-7    3-7    4-7    4-7
         2    0-4    0-4    0-5    1-5    1-6    2-6    2-6    3-7    3-7    4-7
         3    0-3    0-4    0-4    0-5    1-5    1-5    2-6    2-6    3-6    3-7
         4    0-3    0-3    0-4    0-4    0-4    1-5    1-5    2-5    2-6    3-6
         5    0-2    0-3    0-3    0-4    0-4    0-4    0-5    1-5    2-5    2-6
         6    0-2    0-2    0-3    0-3    0-3    0-4    0-4    1-4    1-5    2-5
         7    0-1    0-2    0-2    0-3    0-3    0-3    0-4    0-4    1-4    1-5
         8    0-1    0-1    0-2    0-2    0-3    0-3    0-3    0-4    0-4    1-4
         9      0    0-1    0-1    0-2    0-2    0-3    0-3    0-3    0-3    0-4
        10      0      0    0-1    0-1    0-2    0-2    0-3    0-3    0-3    0-3

Every combination of 1 to 10 pF has a setting; on the 10 by 10 grid of po_clk and the lightest and heaviest data
loads, the tightest board is 6 pF on po_clk with data pins from 1 to 10 pF (setting 2, +0.039 ns hold at the slow
corner), and 10 pF on po_clk with 1 pF on a data pin takes setting 0 (+0.075 ns). Each step moves po_clk by 0.225 ns
at the slow corner, 0.139 ns typical and 0.091 ns fast. The reset setting, 2, meets every board whose loads lie
within 5 pF of each other (+0.018 ns setup at 1/6 pF, +0.039 ns hold at 6/1 pF, slow corner). Boards built to
release 1.0's rule of 6 pF must write PO_DELAY: setting 2 misses setup by 0.094 ns with 1 pF on po_clk and 7 pF on
the data, and hold by 0.073 ns the other way round, at the slow corner.

Not met
-------

- Without a write of PO_DELAY, the position link's window is met only where the loads lie within 5 pF of each
  other. A board built to release 1.0's rule of 6 pF must write the setting from the table: the reset setting
  misses setup by 0.094 ns with 1 pF on po_clk and 7 pF on the data, and hold by 0.073 ns with 7 pF on po_clk and
  1 pF on the data, at the slow corner.
- Sign-off's ``routing.top_layer`` item counts the bond pads' TopMetal2 openings as routing and reads 36 nets above
  Metal5. No signal or clock wire lies above Metal5, which the project's own check of the routed DEF shows.
