Datasheet
=========

DARNING-SPC is a six-axis stage position processor in IHP SG13G2. Each servo sample it takes eight
interferometer phases and one wavelength-tracker phase from a DDR link, unwraps and corrects them, solves the
beam-to-mirror geometry by two Newton iterations on two multiply-accumulate lanes, and sends the six position words
on a second link at a third of the core clock. An SPI port loads the mirror profiles and calibration constants.
The die is 2,505 um square with 56 pads (14 a side, 20 of them supply) and nine SRAMs.

This sheet describes release 3.3: release 3.0's chip, in two speed grades on one layout, 115 MHz and 125 MHz,
with two mends of the solver's handling of SOLVE_EN made by functional ECOs and its core ring's TopMetal2 sides
5.0 um apart. The function, pins, memories and cycle figures are the same at both grades. Every figure below comes
from release 3.3's ``make signoff`` run of commit e2a9092 (``runs/18-release-3.3.rst``): the chip built from a
clean checkout, the ``signoff`` command's reports on
its layout at both grades, and the project's own checks of the same layout at both grades, which ``make signoff``
runs. Power figures use the typical corner, at which the SRAMs have their own models.

Speed grades
------------

=================================  ===================  ===================
Figure                             115 MHz              125 MHz
=================================  ===================  ===================
clk period                         8.696 ns             8.000 ns
Frame interval of the servo        10 us (100 kHz)      9.2 us (108.7 kHz)
Latency                            757 cycles, 6.58 us  758 cycles, 6.06 us
Solution interval                  1,150 cycles         1,150 cycles
sync high and low, at least        17.72 ns             16.33 ns
=================================  ===================  ===================

The latency counts from the last phase word of a frame to the first position word of its solution.

Clocks and modes
----------------

=========  ===========  ===========  ============================================================
Clock      func         shift        Use
=========  ===========  ===========  ============================================================
clk        115/125 MHz  25 MHz       Core, all nine SRAMs, one tree gated at five roots (see below)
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

==========================================  ====================  =========================  =========================  ==========
Target                                      Limit                 115 MHz                    125 MHz                    Corner
==========================================  ====================  =========================  =========================  ==========
Setup, 5% OCV, both modes                   slack >= 0            0.000 ns (latch ends)      0.000 ns (latch ends)      slow
Worst register-to-register setup            slack >= 0            +0.886 ns                  +0.190 ns                  slow
Hold, both modes                            slack >= 0            +0.047 shift, +0.077 func  +0.047 shift, +0.077 func  fast
Hold, both modes                            slack >= 0            +0.227                     +0.227                     slow
Input edges 0.12 to 3.0 ns                  timing at both ends   met                        met                        all
Full-load standard-cell power               16.3 mW               13.01 mW                   14.12 mW                   typical
Idle standard-cell power against full load  15%                   9.1%                       8.9%                       typical
Sign-off's power over the testbench run     13.0 mW (goal)        11.81 mW                   12.55 mW                   typical
Static IR drop per rail                     3%                    0.08% VDD and VSS          0.08% VDD and VSS          typical
Latency                                     1,000 cycles          757 cycles                 758 cycles                 bench
Solution interval                           1,150 cycles          1,150 (capacity 874)       1,150 (capacity 874)       bench
==========================================  ====================  =========================  =========================  ==========

These hold for the one layout at both grades:

==========================================  ====================  ========================================  ==========
Target                                      Limit                 Measured                                  Corner
==========================================  ====================  ========================================  ==========
Core outline square, start utilisation      within 10%, 52%       1,781.3 x 1,784.2 um, 51.9%               n/a
Die area (outline of the frozen RTL)        6,280,000 um2         6,275,025 um2                             n/a
Signal routing on Metal1 to Metal5          no wire above         none above Metal5 (own check)             n/a
Insertion delay from the CLK pad            3.5 ns                2.774 ns, 1.178 ns                        slow, fast
Skew over flops and SRAM clock pins         0.6 ns                0.443 ns, 0.200 ns                        slow, fast
Hold buffers                                8% of cell area       1.34%                                     n/a
Position link window, any loads to 10 pF    +-1.5 ns at the pins  met with a PO_DELAY setting (table)       all three
Position link at reset, loads within 6 pF   +-1.5 ns at the pins  not met: -0.162 ns hold at 7/1 pF         slow
Position link at reset, loads within 4 pF   +-1.5 ns at the pins  met                                       all three
Decap of the plan in the final layout       1,200 pF              1,203.0 pF (36,609 cells)                 typical
DRC with seal ring and fill                 no marker             3 of 3 items pass, no marker              n/a
TopMetal2 beside wide lines (rule TM2.bR)   5.0 um, no marker     no marker (own check)                     n/a
LVS                                         clean                 25 of 25 items pass, decap included       n/a
==========================================  ====================  ========================================  ==========

Power and area
--------------

==============================================  ==========================  ==========================
Figure                                          115 MHz                     125 MHz
==============================================  ==========================  ==========================
Full load, standard cells                       13.01 mW (release 2.0:      14.12 mW
                                                12.63 mW)
Full load, SRAMs and pads                       0.11 mW and 8.69 mW         0.12 mW and 9.44 mW
Idle (links idle, SPI quiet), standard cells    1.18 mW (release 2.0:       1.26 mW
                                                1.29 mW)
Sign-off's power over the testbench run         11.81 mW (pads 6.52)        12.55 mW (pads 7.06)
Clock gates                                     588, five at the root       the same
Standard-cell area, placed and routed           1,220,300 um2 (own check)   the same layout
==============================================  ==========================  ==========================

Full-load and idle power come from the testbench's workload run on the final netlist at the grade's clock and
frame interval, in its full-load and idle windows, with the routed parasitics.

Decap
-----

The core holds 36,609 decap cells between VDD and VSS: 31,118 ``sg13g2_decap_8`` of 35.5 fF and 5,491
``sg13g2_decap_4`` of 17.9 fF, 1,203.0 pF at the typical corner (``flow/decap.sp``). Half of it stands where the
grid's static drop is largest, across the middle of the core and the rows below, and half is shared out over 8 x 8
regions of the core by their cells' switching power. Release 1.2's droop estimate (about 74 mV over one full-load
cycle with the decap, ``runs/10-release-1.2.rst``) was made at 19.2 mW and was not made again. The netlist with
supply pins of the hand-off views carries the decap cells.

Board loads and PO_DELAY
------------------------

PO_DELAY moves po_clk against the data (``doc/interface.rst``). The table gives the
settings that meet setup and hold at the pins at the slow, typical and fast corners, by the load on po_clk (rows)
and on a data or frame pin (columns), from the board check on the routed layout. Take a setting that appears both
under the lightest and under the heaviest of your data loads. Rows and columns marked * lie below the pad's delay
tables, which start at 2 pF, and are extrapolated.

::

    po_clk     1*      2      3      4      5      6      7      8      9     10
        1*    0-4    0-5    1-5    1-6    2-6    2-6    3-7    3-7    4-7    4-7
         2    0-3    0-4    0-5    1-5    1-5    2-6    2-6    3-6    3-7    3-7
         3    0-3    0-3    0-4    0-4    0-5    1-5    1-5    2-6    2-6    3-6
         4    0-2    0-3    0-3    0-4    0-4    0-4    1-5    1-5    2-5    2-6
         5    0-2    0-2    0-3    0-3    0-4    0-4    0-4    1-5    1-5    2-5
         6    0-1    0-2    0-2    0-3    0-3    0-3    0-4    0-4    1-5    1-5
         7    0-1    0-1    0-2    0-2    0-3    0-3    0-3    0-4    0-4    1-4
         8      0    0-1    0-2    0-2    0-2    0-3    0-3    0-3    0-4    0-4
         9      0    0-1    0-1    0-1    0-2    0-2    0-3    0-3    0-3    0-4
        10      0      0    0-1    0-1    0-1    0-2    0-2    0-2    0-3    0-3

The table is the same at both grades: the window is checked on one po_clk edge, and the board settings check
gives the same settings at 8.696 and 8.000 ns. Every combination of 1 to 10 pF has a setting; on the 10 by 10
grid of po_clk and the lightest and heaviest data loads, the tightest boards have 8 pF on po_clk and data loads of
1 to 10 pF, which take setting 0 (+0.003 ns setup at the slow corner with 10 pF on a data pin).

==========================================  ==============================================================
PO_DELAY rule                               Figure
==========================================  ==============================================================
Any loads from 1 to 10 pF on each pin       write the setting from the table once after rst_n
Reset setting (2), no write                 meets boards whose loads lie within 4 pF of each other
Reset setting at 7 pF po_clk, 1 pF data     misses hold by 0.162 ns, slow corner
Reset setting at 6 pF po_clk, 1 pF data     misses hold by 0.051 ns, slow corner
Reset setting at 1 pF po_clk, 7 pF data     misses setup by 0.029 ns, slow corner
Mean step of one setting                    0.229 ns slow, 0.141 ns typical, 0.092 ns fast
==========================================  ==============================================================

A board built to a rule of loads within 6 pF of each other, with 6 pF on po_clk and 1 pF on the data, must write
PO_DELAY, or it misses hold when hot.

Not met
-------

- Without a write of PO_DELAY, the position link's window is met only where the loads lie within 4 pF of each
  other (the PO_DELAY rule under "Board loads and PO_DELAY").
- The clock plan's flop spread of 0.35 ns: the flops' clock arrivals spread over 0.443 ns at the slow corner. Skew
  with the SRAM clock pins meets the specification's 0.6 ns.
- Sign-off's ``routing.top_layer`` item counts the bond pads' TopMetal2 openings as routing and reads 36 nets above
  Metal5 at both grades. No signal or clock wire lies above Metal5, which the project's own check of the routed
  DEF shows.
