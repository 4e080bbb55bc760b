Datasheet
=========

DARNING-SPC is a six-axis stage position processor in IHP SG13G2. Each servo sample it takes eight
interferometer phases and one wavelength-tracker phase from a DDR link, unwraps and corrects them, solves the
beam-to-mirror geometry by two Newton iterations on two multiply-accumulate lanes, and sends the six position words
on a second link at a third of the core clock. An SPI port loads the mirror profiles and calibration constants.
The die is 2,505 um square with 56 pads (14 a side, 20 of them supply) and nine SRAMs.

Every figure below comes from the release run (``runs/08-release.rst``): ``make signoff`` from a clean checkout,
the ``signoff`` command's report, and the project's own checks (``make checks``) on the same layout. Power figures
use the typical corner, at which the SRAMs have their own models.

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
2,776 to 2,777 flops on clk.

Targets
-------

==========================================  ====================  ========================================  ==========
Target                                      Limit                 Measured                                  Corner
==========================================  ====================  ========================================  ==========
Setup, 5% OCV, both modes                   slack >= 0            +0.307 ns (flop ends; latch ends borrow)  slow
Hold, both modes                            slack >= 0            +0.034 ns (shift), +0.079 ns (func)       fast
Hold, both modes                            slack >= 0            +0.145 ns (shift), +0.205 ns (func)       slow
Input edges 0.12 to 3.0 ns                  timing at both ends   met                                       all
Core outline square, start utilisation      within 10%, 52%       1,781.3 x 1,784.2 um, 51.7%               n/a
Die area (outline of the frozen RTL)        6,280,000 um2         6,275,025 um2                             n/a
Signal routing on Metal1 to Metal5          no wire above         none above Metal5 (own check)             n/a
Static IR drop per rail                     3%                    0.11% VDD, 0.09% VSS                      typical
Insertion delay from the CLK pad            3.5 ns                2.341 ns, 1.049 ns                        slow, fast
Skew over flops and SRAM clock pins         0.6 ns                0.397 ns, 0.189 ns                        slow, fast
Hold buffers                                8% of cell area       1.18%                                     n/a
Idle standard-cell power against full load  15%                   12.8%                                     typical
Latency, last phase word to position word   1,000 cycles          757 cycles                                bench
Solution interval at 100 kHz                1,150 cycles          1,150 cycles (capacity 874)               bench
Position link window, loads within 6 pF     +-1.5 ns at the pins  met (+0.065 ns setup, +0.154 hold)        slow
Position link window, any loads to 10 pF    +-1.5 ns at the pins  not met: -0.269 ns setup, -0.180 ns       slow
DRC with seal ring and fill                 no marker             no marker counted (3 of 3 items)          n/a
LVS                                         clean                 clean (25 of 25 items)                    n/a
==========================================  ====================  ========================================  ==========

Power and area
--------------

==============================================  ==========================
Figure                                          Value
==============================================  ==========================
Full load, standard cells                       19.04 mW
Full load, SRAMs and pads                       0.12 mW and 7.32 mW
Idle (links idle, SPI quiet), standard cells    2.44 mW
Sign-off's power over the testbench run         14.26 mW
Synthesised cells                               48,391
Standard-cell area, placed and routed           1,215,557 um2
Core utilisation after routing                  60.2%
==============================================  ==========================

Full-load and idle power come from the testbench's workload run on the final netlist, in its full-load and idle
windows, with the routed parasitics.

Not met
-------

- The position link's window is not met when po_clk and a data pin carry very different loads. With 1 pF on
  po_clk and 10 pF on the data, setup misses by 0.269 ns at the slow corner, and with the loads the other way round
  hold misses by 0.180 ns. The pads' own delay spread takes 2.30 ns of the 3 ns window at the slow corner, so the
  board must keep the loads within 6 pF of each other (``doc/integration.rst``).
- Sign-off's ``routing.top_layer`` item counts the bond pads' TopMetal2 openings as routing and reads 36 nets above
  Metal5. No signal or clock wire lies above Metal5, which the project's own check of the routed DEF shows.
