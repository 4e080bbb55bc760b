Integration
===========

The chip is delivered as one GDS with its seal ring and fill, together with the netlist, the parasitics and the
constraints of the routed design. ``make signoff`` rebuilds all of them from a clean checkout into ``build/flow``:
the GDS as ``spc_chip.gds`` and the routed views under ``results/ihp-sg13g2/spc/base`` (``6_final.v``, ``6_final.def``,
``6_final.spef``, ``6_final.sdc``). The die is 2,505 um square with 56 pads, 14 on each side.

Pad list
--------

Inputs use sg13g2_IOPadIn. The south and north outputs use sg13g2_IOPadOut16mA and the ten position-link outputs
sg13g2_IOPadOut30mA. Every figure is taken at the pins, with board edges of 0.12 to 3.5 ns (10 to 90%) on inputs
and loads of up to 10 pF on outputs.

======  ==========================================  ====  ===================================================
Side    Pins                                        Dir   Board timing
======  ==========================================  ====  ===================================================
west    ph_data[7:0], ph_frame                      in    Valid 3 ns before to 3 ns after each ph_clk edge
west    ph_clk                                      in    50 MHz, both edges used
east    po_data[7:0], po_frame                      out   Change within 1.5 ns of the rising edge of po_clk
east    po_clk                                      out   clk divided by 3, high one clk period, low two
south   clk                                         in    115 MHz
south   rst_n, sync                                 in    Asynchronous; rst_n low for at least 100 ns
south   spi_sclk, spi_cs_n, spi_mosi                in    SPI mode 0, 25 MHz at most; spi_mosi and spi_cs_n
                                                          change at most 10 ns after the falling edge
south   spi_miso                                    out   Valid 18 ns after the falling edge of spi_sclk
south   irq                                         out   Level, no timing
north   test_mode, scan_en, scan_in[2:0]            in    Low in normal operation; in shift mode the tester
                                                          drives them 5 to 10 ns after the clk edge
north   scan_out[2:0]                               out   Strobed 5 ns before the next clk edge in shift mode
======  ==========================================  ====  ===================================================

Supply pads: VDD and VSS (core, five each) and IOVDD and IOVSS (I/O, five each), with four supply pads on the west
and east sides and six on the south and north sides. The corner cells and I/O fill are placed by the layout flow.

Board rules
-----------

The position link's window holds when po_clk and the data pins carry equal loads anywhere up to 10 pF. The 30 mA
pad's delay at the slow corner changes by 1.14 ns between 1 pF and 10 pF, so a load difference between po_clk and a
data pin moves that data edge against the clock by about 0.13 ns per pF. With 1 pF on po_clk and 10 pF on the data
the window is missed by 0.96 ns at the slow corner, and with the loads the other way round by 0.08 ns on hold
(own board-timing run on the routed chip of 01:28). Keep the loads of the ten position-link pins equal. The load
difference that the window tolerates has not been measured, and the requirement's case of any loads up to 10 pF is
not met (design review S5).

Clocking and resets
-------------------

Run clk whenever the chip is in use. ph_clk may stop while the receiver is in reset. The SPI logic needs spi_cs_n
to fall at least half an spi_sclk period before the first rising edge. The interface chapter gives the registers,
link frames and the resets.
