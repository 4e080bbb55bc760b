Datasheet
=========

DARNING-SPC is a six-axis stage position processor in IHP SG13G2. Each servo sample it takes eight
interferometer phases and one wavelength-tracker phase from a DDR link, unwraps and corrects them, solves the
beam-to-mirror geometry by two Newton iterations on two multiply-accumulate lanes, and sends the six position words
on a second link at a third of the core clock. An SPI port loads the mirror profiles and calibration constants.
The die is 2,505 um square with 56 pads (14 a side, 20 of them supply) and nine SRAMs.

This sheet describes release 2.0: release 1.1's function and pins with lower power, from new RTL through a new
layout. Every figure below comes from release 2.0's run of commit 0a6e084 (``runs/13-release-2.0-rebuild.rst``): the chip
built from a clean checkout, the ``signoff`` command's report on its layout, and the project's own checks of the
same layout (``make checks``, ``make check-board-settings``). Power figures use the typical corner, at which the
SRAMs have their own models.

Clocks and modes
----------------

=========  ===========  ===========  ============================================================
Clock      func         shift        Use
=========  ===========  ===========  ============================================================
clk        115 MHz      25 MHz       Core, all nine SRAMs, one tree gated at five roots (see below)
ph_clk     50 MHz       clk          Phase link, both edges
spi_sclk   25 MHz       clk          SPI mode 0
po_clk     clk / 3      none         Forwarded with the position link's data
=========  ===========  ===========  ============================================================

Functional mode has ``test_mode`` and ``scan_en`` low. Shift mode has both high and runs three scan chains of
2,786 to 2,787 flops on clk. clk's tree is gated at the root of the solver and map branches and of the receiver's,
the registers' and the position link's framing groups; each gate opens on an event ahead of its first use, so no
pin sees a cycle's difference, and test_mode holds every gate open.

Targets
-------

==========================================  ====================  ========================================  ==========
Target                                      Limit                 Measured                                  Corner
==========================================  ====================  ========================================  ==========
Setup, 5% OCV, both modes                   slack >= 0            0.000 ns (latch ends borrow)              slow
Hold, both modes                            slack >= 0            +0.066 ns (shift), +0.066 ns (func)       fast
Hold, both modes                            slack >= 0            +0.201 ns (shift), +0.201 ns (func)       slow
Input edges 0.12 to 3.0 ns                  timing at both ends   met                                       all
Core outline square, start utilisation      within 10%, 52%       1,781.3 x 1,784.2 um, 51.2%               n/a
Die area (outline of the frozen RTL)        6,280,000 um2         6,275,025 um2                             n/a
Signal routing on Metal1 to Metal5          no wire above         none above Metal5 (own check)             n/a
Static IR drop per rail                     3%                    0.07% VDD, 0.07% VSS                      typical
Insertion delay from the CLK pad            3.5 ns                2.848 ns, 1.192 ns                        slow, fast
Skew over flops and SRAM clock pins         0.6 ns                0.420 ns, 0.167 ns                        slow, fast
Hold buffers                                8% of cell area       1.44%                                     n/a
Full-load standard-cell power               16.3 mW               12.63 mW                                  typical
Idle standard-cell power against full load  15%                   10.2%                                     typical
Sign-off's power over the testbench run     13.0 mW (goal)        11.47 mW                                  typical
Latency, last phase word to position word   1,000 cycles          757 cycles                                bench
Solution interval at 100 kHz                1,150 cycles          1,150 cycles (capacity 874)               bench
Position link window, equal 10 pF loads     +-1.5 ns at the pins  +0.716 ns setup, +0.409 ns hold           slow
Position link window, any loads to 10 pF    +-1.5 ns at the pins  met with a PO_DELAY setting (table)       all three
Position link at reset, loads within 6 pF   +-1.5 ns at the pins  not met: -0.161 ns hold at 7/1 pF         slow
Position link at reset, loads within 4 pF   +-1.5 ns at the pins  met                                       all three
Decap of the plan in the final layout       1,200 pF              1,202.8 pF (36,642 cells)                 typical
DRC with seal ring and fill                 no marker             3 of 3 items pass, no marker              n/a
LVS                                         clean                 25 of 25 items pass, decap included       n/a
==========================================  ====================  ========================================  ==========

Power and area
--------------

==============================================  ==========================
Figure                                          Value
==============================================  ==========================
Full load, standard cells                       12.63 mW (release 1.2: 19.23 mW)
Full load, SRAMs and pads                       0.10 mW and 7.32 mW
Idle (links idle, SPI quiet), standard cells    1.29 mW (release 1.2: 2.61 mW)
Sign-off's power over the testbench run         11.47 mW (leakage 0.044 mW, pads 6.23 mW; release 1.2: 14.45 mW)
Clock gates                                     588 in the synthesis, five of them at the root
Standard-cell area, placed and routed           1,203,873 um2 (own check)
Core utilisation after routing                  59.5% (sign-off's utilisation_pct: cells and memories over the core)
==============================================  ==========================

Full-load and idle power come from the testbench's workload run on the final netlist, in its full-load and idle
windows, with the routed parasitics. The po_clk pad alone takes 6.67 mW of the pads' power in both windows.

Decap
-----

The core holds 36,642 decap cells between VDD and VSS: 31,076 ``sg13g2_decap_8`` of 35.5 fF and 5,566
``sg13g2_decap_4`` of 17.9 fF, 1,202.8 pF at the typical corner (``flow/decap.sp``). Half of it stands where the
grid's static drop is largest, across the middle of the core and the rows below, and half is shared out over 8 x 8
regions of the core by their cells' switching power. Release 1.2's droop estimate (about 74 mV over one full-load
cycle with the decap, ``runs/10-release-1.2.rst``) was made at 19.2 mW; release 2.0 switches a third less charge a
cycle and was not estimated again. The netlist with supply pins of the hand-off views carries the decap cells.

Board loads and PO_DELAY
------------------------

Release 1.1 lets the host move po_clk against the data with PO_DELAY (``doc/interface.rst``). The table gives the
settings that meet setup and hold at the pins at the slow, typical and fast corners, by the load on po_clk (rows)
and on a data or frame pin (columns), from the board check on the routed layout. Take a setting that appears both
under the lightest and under the heaviest of your data loads. Rows and columns marked * lie below the pad's delay
tables, which start at 2 pF, and are extrapolated.

::

    po_clk     1*      2      3      4      5      6      7      8      9     10
        1*    0-4    0-5    0-5    1-6    1-6    2-6    2-7    3-7    3-7    4-7
         2    0-3    0-4    0-5    0-5    1-5    1-6    2-6    2-6    3-7    3-7
         3    0-3    0-3    0-4    0-4    0-5    1-5    1-5    2-6    2-6    3-7
         4    0-2    0-3    0-3    0-4    0-4    0-4    1-5    1-5    2-5    2-6
         5    0-2    0-2    0-3    0-3    0-4    0-4    0-4    1-5    1-5    2-5
         6    0-1    0-2    0-2    0-3    0-3    0-4    0-4    0-4    1-5    1-5
         7    0-1    0-1    0-2    0-2    0-3    0-3    0-3    0-4    0-4    1-4
         8      0    0-1    0-2    0-2    0-2    0-3    0-3    0-3    0-4    0-4
         9      0    0-1    0-1    0-2    0-2    0-2    0-3    0-3    0-3    0-4
        10      0      0    0-1    0-1    0-1    0-2    0-2    0-2    0-3    0-3

Every combination of 1 to 10 pF has a setting; on the 10 by 10 grid of po_clk and the lightest and heaviest data
loads, the tightest boards have 10 pF on po_clk and 1 pF on a data pin, which take setting 0 (+0.017 ns hold at
the slow corner). Each step moves po_clk by 0.228 ns at the slow corner, 0.141 ns typical and 0.092 ns fast. The
reset setting, 2, meets every board whose loads lie within 4 pF of each other. Boards built to release 1.0's rule
of 6 pF must write PO_DELAY: setting 2 misses hold by 0.161 ns with 7 pF on po_clk and 1 pF on the data, and by
0.049 ns with 6 and 1 pF, at the slow corner.

Not met
-------

- Without a write of PO_DELAY, the position link's window is met only where the loads lie within 4 pF of each
  other. A board built to release 1.0's rule of 6 pF must write the setting from the table: the reset setting
  misses hold by 0.161 ns with 7 pF on po_clk and 1 pF on the data, at the slow corner.
- Sign-off's ``routing.top_layer`` item counts the bond pads' TopMetal2 openings as routing and reads 36 nets above
  Metal5. No signal or clock wire lies above Metal5, which the project's own check of the routed DEF shows.
