Stage position processor
========================

The stage position processor computes the six-axis position of a lithography stage once per servo sample. Eight
interferometer axes and one wavelength-tracker axis arrive as 32-bit phases on a source-synchronous link. The chip
unwraps them to 40 bits, corrects them for the air index from the tracker axis, corrects each axis for its mirror's
flatness at the predicted beam spot, and solves the beam-to-mirror geometry by two Newton iterations. The six
position words leave on a second source-synchronous link. An SPI port loads the mirror profiles and the calibration
constants and reads status.

The chip is built in IHP SG13G2 as one flat level: a ring of 56 pads around one core clocked at 115 MHz (8.696 ns).
A second speed grade runs the same layout at 125 MHz (8.000 ns), with frames every 1,150 cycles (9.2 us).
The core holds nine SRAMs and about 31,000 standard cells at three MAC lanes. One clock tree reaches every flop and
all nine SRAM clock pins, with clock gates at the roots of the solver and map branches.

This chapter gives the whole design. The solver (:doc:`solver`), the map unit (:doc:`map`) and the periphery
(:doc:`periphery`) have their own chapters with the number formats and port lists, and :doc:`interface` gives what
you see at the pins and registers.

Units
-----

=================  ===============  =========================================================  ===============
Unit               Module           Function                                                   Clock branch
=================  ===============  =========================================================  ===============
Phase receiver     ph_rx            DDR capture, word assembly, frame check, FIFO into clk,    ph_clk, always on
                                    unwrap to 40 bits, commit on an accepted frame
Map unit           map_unit         Two profile reads per axis, cubic Hermite interpolation    map
                                    of height and tangent on one 18x18 multiplier
Sequencer          seq_ctrl         Hardwired schedule, solution and modelled-length            solver
                                    registers, residual subtractor, spot prediction
MAC lanes          mac_lane         32x24 multiply with product shift, 56-bit add and           solver
                                    saturate, LANES copies
Register file      work_rf          96 x 32 bits, private read port per lane, broadcast port,   solver, gate per
                                    write port per lane, load port                             word
Reciprocal unit    recip_unit       Normalise, table seed, Newton-Raphson, pivot threshold      solver
Position link      po_tx            Frames solutions as bytes at clk/3 with po_clk              always on
SPI and registers  spi_if, csr      SPI slave, handshake into clk, registers, indirect memory   spi_clk, always on
                                    access, interrupt
Clocks and resets  clk_rst          Root gates, test clock muxes, reset synchronisers           always on
Pad ring           spc_pads         36 signal pads, 20 supply pads, 4 corners                   none
=================  ===============  =========================================================  ===============

The size parameter is ``LANES`` of spc_core, from 2 to 4. Each lane with its register-file ports adds about 5,400
cells. The first synthesis counts the cells, and LANES is set to the value whose count is nearest 31,000. At two
lanes the servo rate may fall to 80 kHz and the latency limit rises to 1,250 cycles.

Sample sequence
---------------

A frame is received on both edges of ph_clk, assembled into words and passed through an eight-word FIFO into clk.
When its check word matches, the receiver commits the nine unwrapped lengths in one cycle and pulses
``rx_frame_ok``. The always-on control then opens the solver gate.

The sequencer first writes each axis's starting residual into the register file. The residual is the 40-bit length
minus the length modelled at the last committed solution, subtracted at full width and saturated to 32 bits, so no
error is ever summed over samples. It then forms the deviation of the index factor from one out of the tracker axis
and corrects the full length of every axis with it. Next it applies the Abbe and cosine terms from the map results
and the calibration constants, and runs two Newton iterations from the last solution. Each iteration forms the
eight residuals, the 8x6 Jacobian, the 21 terms of the normal matrix and the six of the right-hand side, an LDL
transpose factorisation with one reciprocal per pivot, forward and back substitution, and the update.

The solution goes to po_tx and to the CSR. It is committed into the 48-bit solution registers only when no pivot was
at or below the reciprocal's threshold. As its last steps, off the latency path, the sequencer recomputes the
modelled lengths at full width, predicts the next beam spot of each axis from the last two committed solutions and
starts the map lookup. The map results are written into the register file when the lookup ends, and the next
solution waits for them.

Latency and throughput
----------------------

A lane has four stages: register-file read, multiply, accumulate and write back. A dependent dot product of length
L costs L + 3 cycles, and about 70 serial lane traversals occur in each solution, so the lane depth is fixed at four
stages and the reciprocal at 10 cycles. The solver chapter gives the schedule step by step with its cycle count.

=========================================================  ==================
Step                                                       Cycles (LANES = 3)
=========================================================  ==================
Last byte of word 8 at the pins to ``rx_frame_ok``         about 20
Solve, from ``rx_frame_ok`` to the solution                at most 950
Solution to the last byte of position word 0 at the pins   about 14
Limit                                                      1,000
=========================================================  ==================

A frame of ten words takes 20 ph_clk cycles, about 46 clk cycles. With the prediction and the map lookup (about
100 cycles) after the solution, one sample must fit in 1,150 cycles so that a solution leaves every 1,150 cycles
(100 kHz). The workload run of the testbench measures both figures.

Memories
--------

=============  ================================  =========  ====================================  ================
Instances      Macro                             Words      Contents                              Branch
=============  ================================  =========  ====================================  ================
u_prof[0..7]   RM_IHPSG13_1P_512x32_c2_bm_bist   512 x 32   One axis's profile: height, tangent   map
u_cal          RM_IHPSG13_1P_64x64_c2_bm_bist    64 x 64    Geometry and correction constants     solver
=============  ================================  =========  ====================================  ================

Each SRAM sits behind a wrapper (sram_512x32, sram_64x64) that registers every address, data and control input and
captures the read data in a register straight from the macro's pins. The BIST inputs are tied inactive, the bit mask
is all ones because writes are whole words, and A_DLY is tied to 1. A read requested in cycle t is in the capture
register from cycle t + 3.

The slow-corner clock-to-output is 6.45 ns for the 512x32 and 5.2 ns for the 64x64, which leaves about 1.3 ns on the
512x32's read path after derate and uncertainty. At clock-tree slews the macro inputs need 0.92 to 1.11 ns of hold at
the slow corner and 0.34 to 0.41 ns at the fast corner, so every input gets a delay cell or two, and the SRAM clock
pins are clocked no later than their flops. That is about 425 pins and some 14,000 um2 of hold cells, within the 8%
limit on hold buffers.

The host reaches every SRAM indirectly, because SPI mode 0 has no wait state (:doc:`interface`).

Clocks and modes
----------------

=========  ======================  ===========  ===========  =================================================
Clock      Source                  func         shift        Notes
=========  ======================  ===========  ===========  =================================================
clk        port clk                8.696 ns     40 ns        All core logic and all nine SRAMs
ph_clk     port ph_clk             20 ns        clk          Both edges, asynchronous to clk
spi_clk    port spi_sclk           40 ns        clk          Asynchronous to clk
po_clk     output port po_clk      26.088 ns    none         clk divided by 3, high one period, low two
=========  ======================  ===========  ===========  =================================================

At the 125 MHz grade clk has a period of 8.000 ns in functional mode and po_clk one of 24.000 ns.

Mode func has test_mode = 0 and scan_en = 0. Mode shift has test_mode = 1 and scan_en = 1 with clk at 25 MHz. In
test mode the clock muxes (clk_mux) replace ph_clk and spi_clk by clk, so every flop shifts on clk. The position
link's output registers run on clk with a one-in-three enable in phase with po_clk, so the port gets the divided
clock's phase and no clock is created on an inner pin. Setup uncertainty is 0.26 ns and hold uncertainty 0.05 ns on
every clock, with 5% OCV on cells and nets.

The tree runs from the CLK pad through one root buffer to three branches: always on, solver and map. The solver and
map branches start at root gates (icg, around sg13g2_slgcp_1, SCE = test_mode). The solver gate is open from an
accepted frame until the sequencer is idle again, and for a pending calibration access or map results waiting to be
written. The map gate is open for a lookup and for a pending profile access. Registers with enables elsewhere get
gates inferred by synthesis, and at most 8% of the flops are clocked free running. The register file has one gate
per word.

Clock budget at the slow corner:

=====================================================  ===========
Segment                                                Budget
=====================================================  ===========
CLK pad, rising edge                                   0.4 ns
Trunk to the core centre and H-tree to the quadrants   1.4 ns
Root gate and leaf levels                              0.8 ns
Total against the 3.5 ns limit                         2.6 ns
=====================================================  ===========

Skew is at most 0.6 ns over every flop and all nine SRAM clock pins: flops within 0.35 ns of each other, and SRAM
clock pins at or up to 0.25 ns ahead of the flops' mean. The CLK pad's falling edge is slower (1.1 ns with fast input
edges, 2.6 ns with 3.5 ns edges), so the constraints state the input transition.

Resets and crossings
--------------------

rst_n asserts asynchronously and is released through synchronisers in clk and in ph_clk. The SPI logic is held in
reset while spi_cs_n is high or rst_n is low, except its request toggle and held command, address and data, which
only rst_n resets. The CSR holds a soft reset for each of the receiver, the solver and the position link. The
periphery chapter states what each reset clears, what the other domains see meanwhile, and each minimum length.

=========  ======  ===========================================  ===================================================
From       To      What                                         Scheme
=========  ======  ===========================================  ===================================================
ph_clk     clk     Frame words                                  FIFO of 8 words, Gray pointers, two-flop
                                                                synchronisers
clk        ph_clk  FIFO read pointer, receiver soft reset       Gray pointer, synchroniser
spi_clk    clk     Command, address and write data              Request toggle synchronised, data held
clk        spi_clk Read data                                    Acknowledge toggle synchronised, data held
pads       clk     sync, rst_n                                  Two-flop synchronisers
=========  ======  ===========================================  ===================================================

Every synchroniser is a sync2 wrapper, and no scan chain ends on a synchroniser's first stage.

Pads and board timing
---------------------

======  ============================================================  ===========================================
Side    Signal pads                                                   Supply pads
======  ============================================================  ===========================================
west    ph_data[7:0], ph_clk, ph_frame                                VDD, VSS, IOVDD, IOVSS
east    po_data[7:0], po_clk, po_frame                                VDD, VSS, IOVDD, IOVSS
south   clk, rst_n, sync, spi_sclk, spi_cs_n, spi_mosi, irq,          VDD x2, VSS x2, IOVDD, IOVSS
        spi_miso
north   test_mode, scan_en, scan_in[2:0], scan_out[2:0]               VDD, VSS, IOVDD x2, IOVSS x2
======  ============================================================  ===========================================

The board drives every input with edges of 0.12 to 3.0 ns (10 to 90%), inside the input pad's own limit of
3.5 ns, and loads every output with up to 10 pF. Inputs use sg13g2_IOPadIn. The south and north outputs use
sg13g2_IOPadOut16mA, and the ten position-link outputs use sg13g2_IOPadOut30mA. The output pads' Liberty capacitance limits lie below the 10 pF board load although their
tables reach it, so each output pad's outside pin is listed in the sign-off configuration and held to its tables'
range.

Phase link
  Center-aligned DDR with an input delay of 3 ns minimum and 7 ns maximum from each ph_clk edge. The input pad's
  fall delay is 0.7 ns at fast board edges and 2.6 ns at 3.5 ns edges, so timing is checked at both ends of the edge
  range, and the data into the falling-edge capture flops gets about 1 ns of added delay for hold.

Position link
  po_data and po_frame change within 1.5 ns of the rising edge of po_clk at the pins. In the constraints po_clk is a
  generated clock on its port and the output delay is -1.5 ns maximum and +1.5 ns minimum, checked on the same edge.
  Data and clock leave through the same pad type from registers on one leaf buffer.

SPI
  spi_miso is valid 18 ns after spi_sclk falls, an output delay of 2 ns before the next rising edge at 25 MHz.
  spi_mosi and spi_cs_n are sampled on the rising edge.

sync and rst_n
  Asynchronous, each with a maximum delay to its synchroniser.

Floorplan
---------

The core outline comes from the synthesised netlist at a utilisation of 52%, counted as standard-cell area plus SRAM
area over core area, and is square within 10%. The plan's estimate is 0.93 mm2 of cells and 0.69 mm2 of SRAM, a core
of about 1,765 um square and a die of about 2,205 um square with the 180 um pad ring and a 40 um gap for the core
ring. The run records give the figures of the synthesised netlist.

Two profile SRAMs sit at each corner of the core, one against the north or south edge and one, turned, against the
west or east edge. Each faces its pin edge toward open core. The turned SRAM starts at least 100 um beyond the pin
edge of the corner's other SRAM, which leaves that edge a free escape, and channels between macros are at least
40 um. The middle of each side is left for its pad group's logic: the receiver in the west, the position link in the
east, SPI, registers and the clock root in the south, scan heads and tails in the north. The solver region, the map
interpolator and the calibration SRAM are in the centre, with the calibration SRAM's pins facing the lanes.

Signals use Metal1 to Metal5. The grid has Metal1 rails, horizontal Metal5 straps, vertical TopMetal1 and horizontal
TopMetal2 straps, and a core ring on TopMetal1 and TopMetal2 fed by the five VDD and five VSS pads. An SRAM's supply
pins are Metal4 stripes along its short side. The horizontal Metal5 straps cross them on the unturned SRAMs. On the
turned ones they run parallel to Metal5, so those SRAMs get a macro grid of vertical TopMetal1 straps with stacked
vias down to the stripes. Static IR drop is at most 3% on each rail at the typical corner, with the pads as the only
sources.

Scan
----

Full scan in three chains balanced within 1%, covering every flop, with scan_in and scan_out on the north pads. The
falling-edge ph_clk capture flops start one chain. A lockup latch sits wherever a chain changes clock branch. Root
gates and inferred gates have SCE = test_mode, and scan_en gets a buffer tree. The scan ports stand in the RTL with
their outputs tied low until the flops are stitched.

Power
-----

Full load is the sustained workload at 100 kHz with both links active. Idle has ph_frame low with ph_clk running, no
position frames with po_clk running, and spi_cs_n high. Standard-cell idle power must be at most 15% of full load.
With the solver and map branches stopped at their roots, idle is the always-on tree, the free-running flops and
leakage. Both figures come from the workload run's activity on the final netlist with extracted parasitics.

RTL freeze
----------

The RTL is frozen at commit 86608d4. The last changes before the freeze came from the first full runs: clock gates
on the receiver's ph_clk side for idle power, the test-mode bypass of the receiver's reset synchronisers for the scan
shift, and registers at the receiver's FIFO output and the SPI handshake so that synthesis could infer clock gates.
A later change to the RTL needs a reason from a report, a review or a failing test.
