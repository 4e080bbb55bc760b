Release 2.0 base: the merged sources through the whole flow
===========================================================

Release 2.0 starts from a new base. Release 1.1's RTL, constraint and test patches are now part of the sources
(dc39486), so the testbench, its vectors and the model are release 1.1's and ``signoff run --only lock`` passes. The
flow builds the position link's delay line itself and keeps the decap through the routed ECO (e9532d1). This record
gives the base's figures before any power measure, from ``make gds`` and ``make checks`` on a build of e9532d1
(flow scripts and settings unchanged up to the commit of this record), and the power breakdown that the measures
are chosen from.

Flow changes for the base
-------------------------

The first build stopped in the position-link step on a repair buffer between a launch register and its delay
line. Two faults lay behind it. Buffer removal at the floorplan took the delay line's ``sg13g2_dlygate4sd1_1`` cells
for buffers and joined every tap of po_clk's line into one net, and repair then buffered the nets between the line's
cells. The floorplan now marks the 47 cells of ``u_core.u_po_delay`` dont_touch, and the position-link step joins
every data input of the line again to the cell ahead of it. A first fix that did so only along the path of the
reset setting left a buffer on the other inputs of each data multiplexer, and the board settings check caught it:
setting 1 moved the data later than setting 0 by 0.32 ns more than po_clk, so setup and hold fell together. The
step now rejoins all 42 such inputs and removes 33 repair cells.

The core is frozen at release 1.0's 1,781.28 x 1,784.16 um (``CORE_SIZE``), since the merged netlist alone would have
given 1,780.80 um. The decap is fixed after ``insert_decap``, and the routed ECO keeps all of it.

Figures of the base
-------------------

=================================================  ============================  =============================
Figure                                             Release 1.2 (993c4e4)         Base (e9532d1)
=================================================  ============================  =============================
Standard-cell power, full load (own check)         19.227 mW                     19.208 mW
Standard-cell power, idle (own check)              2.606 mW (13.6%)              2.722 mW (14.2%)
Static drop, full load, VDD / VSS                  5.555 / 4.925 mV              5.001 / 5.020 mV
Decap in the final layout                          1,200.0 pF, 36,138 cells      1,200.0 pF, 35,654 cells
Flow's worst setup / hold after the routed ECO     0.000 / +0.089 ns (1.0)       0.000 / +0.081 ns
Insertion delay, slow / fast                       2.362 / 1.050 ns              2.500 / 1.101 ns
Skew with the SRAM pins, slow / fast               0.417 / 0.189 ns              0.489 / 0.220 ns
Hold buffers                                       1.17% of cell area            1.23% (1,062 cells)
Boards of 1 to 10 pF with a PO_DELAY setting       550 of 550, worst +0.039 ns   550 of 550, worst +0.021 ns
Reset setting, 1 pF po_clk / 7 pF data, slow       setup -0.094 ns               setup +0.007 ns
Reset setting, 7 pF po_clk / 1 pF data, slow       hold -0.073 ns                hold -0.158 ns
Reset setting meets boards within                  5 pF                          4 pF
Scan shift, four-state reset, top layer            pass                          pass
=================================================  ============================  =============================

The full-load figure is within 0.1% of release 1.2's. Idle rose by 0.116 mW, of which 0.112 mW is the clock tree
(1.611 to 1.723 mW). The base's tree is a new one built on the merged netlist's placement, while release 1.2 kept
release 1.0's tree with the ECO's leaves, and it comes out 0.14 ns deeper with a wider flop spread. The routed ECO's
leaf delays stop at the position link's registers, which are dont_touch on their own leaf and now arrive 0.49 ns
ahead of the latest flops at the slow corner.

The reset setting moved the other way from release 1.2: po_clk now reaches its pin about 0.08 ns earlier against
the data, which gains setup on light po_clk loads and loses hold on heavy ones. The delay line is now placed in one
row beside each register, where release 1.1's ECO had put its cells by the centre of their pins. The row
``board_reset_6pf`` keeps this figure; no new attempt has been made on the base.

Power breakdown
---------------

``make check-power-breakdown`` on the base, typical corner, extracted parasitics, the workload's full-load and idle
windows, in mW:

==============================================  =========  ======
Group                                           Full load  Idle
==============================================  =========  ======
Clock tree (buffers, inverters, clock nets)     5.090      1.723
Clock gates                                     0.561      0.432
Flops and latches                               5.190      0.494
Combinational                                   8.366      0.073
Standard cells                                  19.208     2.722
Memories                                        0.118      0.002
Pads                                            7.720      6.680
==============================================  =========  ======

==========================  =========  ======
Unit (flops, clock, comb.)  Full load  Idle
==========================  =========  ======
u_rf                        5.177      0.005
clock tree, not in a unit   5.090      1.723
layout-added cells          2.834      0.049
u_seq                       1.596      0.001
g_lane[0]                   1.265      0.001
g_lane[1]                   1.211      0.001
u_cal (with its SRAM)       0.435      0.000
u_ph_rx                     0.432      0.403
u_recip                     0.319      0.000
u_map                       0.268      0.001
u_csr                       0.226      0.225
u_po_tx                     0.157      0.151
u_spi                       0.112      0.100
==========================  =========  ======

Release 1.2's layout gives the same shape (clock tree 4.868 and 1.611 mW, u_rf 5.374 mW at full load, u_ph_rx,
u_csr and u_po_tx 0.402, 0.226 and 0.155 mW at idle). Most cells of the synthesis carry no hierarchy in their
names; the breakdown gives each to the unit of the named cells it feeds, which is a rule and not the netlist's
hierarchy. Of the 2.834 mW of layout-added cells (repair and hold buffers), 2.0 mW stand beside u_rf.

The table points at these measures, with the saving each can reach at most:

- the register file's read logic (3.6 mW combinational, and the repair buffers beside it) by holding its read
  addresses while no read is used;
- the clock tree (5.1 mW at full load, 1.7 mW at idle) by a tree sized for power;
- the lanes and the reciprocal unit (2.8 mW) by operand isolation;
- at idle, the receiver's, the CSR's and the transmitter's clocks (0.40, 0.23 and 0.15 mW), which are on the
  always-on branch, by root gates.

The po_clk pad alone takes 6.67 mW in both windows, which the port activity of the testbench fixes.

Clock tree sized for power
--------------------------

The first measure is the clock tree. Builds of the tree alone on the base's placement, priced with the base's
full-load and idle activity on placement parasitics, compared the tree builder's settings (clock-tree group of
report_power, mW):

==============================================================  =========  =====  ===========
Tree builder settings                                           Full load  Idle   Tree cells
==============================================================  =========  =====  ===========
Base: skew bound 0.15 ns                                        5.656      2.229  2,638
Skew bound 0.3 ns                                               5.504      2.260  3,240
Slew aim eased by 1/0.6 (load ratio 1.0)                        4.484      2.024  2,247
Buffers up to sg13g2_buf_8 only                                 5.011      1.885  3,292
==============================================================  =========  =====  ===========

The eased slew aim and the smaller buffers together are the new setting (``tools/layout.mk``). A build of the flow
with it from the base's placement through the chip GDS, and the own checks on it, gave:

=================================================  =============================  =============================
Figure                                             Base (e9532d1)                 Tree sized for power
=================================================  =============================  =============================
Standard-cell power, full load                     19.208 mW                      18.643 mW
Standard-cell power, idle                          2.722 mW (14.2%)               2.440 mW (13.1%)
Clock tree group, full load / idle                 5.090 / 1.723 mW               4.577 / 1.447 mW
Insertion delay, slow / fast                       2.500 / 1.101 ns               2.844 / 1.202 ns
Skew with the SRAM pins, slow / fast               0.489 / 0.220 ns               0.576 / 0.267 ns
Flow's worst setup / hold after the routed ECO     0.000 / +0.081 ns              0.000 / +0.053 ns
Hold buffers                                       1.23%                          1.31%
Decap                                              1,200.0 pF                     1,200.0 pF (35,565 cells)
Boards with a PO_DELAY setting, worst margin       550 of 550, +0.021 ns          550 of 550, +0.021 ns
Reset setting, worst hold at 7/1 pF, slow          -0.158 ns                      -0.159 ns
=================================================  =============================  =============================

The saving is 0.565 mW at full load and 0.282 mW at idle. The slow corner's skew comes within 0.024 ns of its
0.6 ns limit, so the tree leaves no room for later gates on its branches; the spread is set by the position link's
registers, which sit on their own leaf at the pads and arrive earliest. Sign-off has not timed this layout.

What was not run
----------------

No whole sign-off run has been made on the base. Sign-off's timing groups ran on the base's layout
(``--only slack,electrical,clocks``): slack 42 of 42, electrical 19 of 19 and clocks 16 of 16 passed, setup 0.000 ns
(latch ends borrow), hold +0.053 ns (shift, fast). Sign-off's power item gave 14.613 mW (release 1.2: 14.452 mW;
release 2.0's goal 13.0 mW), of which the pads take 6.314 mW. The idle and full-load targets of release 2.0 are not reached by
the base, nor by the tree sized for power (full load 18.643 mW against 16.3 mW; idle 13.1% meets the ratio).
