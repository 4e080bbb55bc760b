First synthesis
===============

The first synthesis of the whole chip at full size, at each allowed lane count, on the RTL of commit 1b90ec8.
It decides the lane count by the cell-count rule of the plan, and it finds why synthesis inferred no clock gates
outside the root-gated branches. Every figure below comes from the runs of ``make unit-counts`` with two threads,
unless the text names another run. The tool's own log lines are kept in ``tools/first_synthesis.txt``.

What was run
------------

``make unit-counts`` builds the chip twice at each lane count. The flat build uses the settings of
``tools/synth.tcl`` and gives the chip's totals and the clock of every flop. The second build keeps every module as
a group of cells while logic is still optimised across the borders, which gives the cells of each unit. Its logic
cells are 2.5%, 1.7% and 1.7% above the flat netlist at two, three and four lanes. This build infers no clock
gates, so its always-on units hold the enable multiplexers that the flat build replaces by gates.

Logic cells count every cell but buffers and tie cells. Flops, the nine memories and the 56 pads are included.

Cells by unit
-------------

===============  =======  ==========  ==========  ==========  =================
Unit             Plan     2 lanes     3 lanes     4 lanes     Flops at 3 lanes
===============  =======  ==========  ==========  ==========  =================
ph_rx            2,000    6,000       6,004       5,940       1,426
map_unit         2,500    5,039       5,016       4,976       739
seq_ctrl         2,800    3,767       3,867       3,478       784
mac_lane, each   4,300    4,265       4,304       4,054       149
work_rf          10,000   13,429      14,623      21,188      3,200
recip_unit       2,500    3,043       3,091       2,910       109
po_tx            500      1,566       1,549       1,624       441
spi_if and csr   1,800    2,494       2,461       2,478       563
clk_rst          200      25          23          23          11
pads             60       56          56          56          0
spc_core glue             3,356       4,026       4,839       0
profile SRAMs             1,152       1,152       1,152       608
cal SRAM                  412         402         418         137
===============  =======  ==========  ==========  ==========  =================

The memory rows hold the wrappers' registers and the macros. The register file has 3,168, 3,200 and 3,232 flops
at two, three and four lanes, the sequencer 752, 784 and 816.

The receiver is three times its estimate, and its 1,426 flops alone come near the plan's figure. They include
1,008 bits of candidate, offset and committed lengths for nine axes and a FIFO of 272 bits. The map unit, the
position link and the register file are also well above the plan. The register file grows by 45% from three to
four lanes, as each lane adds a read port and a write port to every word.

Lane count
----------

==========================  ==========  ==========  ==========
Flat netlist                2 lanes     3 lanes     4 lanes
==========================  ==========  ==========  ==========
Logic cells                 47,699      54,269      64,191
Buffers and ties            4,166       4,414       6,553
All instances               51,865      58,683      70,744
Flops                       8,252       8,465       8,678
Estimated setup, worst      -0.50 ns    -0.46 ns    -1.11 ns
==========================  ==========  ==========  ==========

The rule sets LANES to the count whose whole chip is nearest 31,000 logic cells, so it chooses **two lanes**. Every
lane count is far above 31,000, and two lanes is 16,699 cells over it. Note that the locked limits hold the workload
to a solution interval of 1,150 cycles and a latency of 1,000 cycles, which are the figures of three lanes. The
requirements allow 80 kHz and 1,250 cycles at two lanes, but the limits do not. Commit 4138f6a sets the default
of spc_chip and spc_core to two lanes. The solver's unit bench measures 732 cycles from frame accept to solution at
two lanes and 883 cycles for a whole sample with the map lookup, so two lanes also meet the locked 1,000 and 1,150
cycles, and no goal is left pending by the choice.

The estimated setup slack is the synthesis estimate of the layout, before any repair. At two and three lanes its
worst path is the reset of the SPI output flop from ``spi_cs_n``. A timing report of a trial build with the same
constraints gives that path 23.7 ns of slack on ideal clocks, and the gap was not explained. The build without the
new reset timing estimated -0.06 ns. At four lanes the worst path runs from the receiver's read pointer to its
candidate lengths.

Clock gating
------------

The plan asks that at most 8% of the flops run free. Before this run, synthesis inferred no clock gate in the whole
chip, which left 2,441 of 8,465 flops (28.8%) on free-running clocks.

Synthesis takes no register enable for a clock gate if the enable reads a register whose asynchronous reset is
neither a reset input of the top nor timed to the clock without a timing exception. It does so because such an
enable can change at any time in the clock cycle. Three things in the chip broke this rule for every enable.

- ``rst_n`` reaches the core only through its input pad. The reset declaration of synthesis names top ports and
  does not pass a cell that the RTL places, so no register of the core had a declared reset.
- Every reset net passes the test-mode bypass (``test_mode ? rst_n : synchronised``). ``test_mode`` has no timing
  in functional mode, only a case-analysis constant, and synthesis does not carry that constant through logic.
- Synthesis had a false path on ``rst_n``, and the constraints bound it by ``set_max_delay``. Both are timing
  exceptions, so the reset root was untimed.

Trial builds on copies of the RTL confirmed each point. With ``spc_core`` as the top and its resets taken straight
from ``rst_n``, synthesis inferred gates for 3,668 bits. It inferred none with ``clk_rst`` as written, 3,221 bits
without the bypass, and none again once the pad of ``rst_n`` was in front of that copy.

``tools/synth.tcl`` now times ``rst_n`` and ``test_mode`` against clk for synthesis and keeps the asynchronous bound
of the constraints only on the paths from ``rst_n`` into ph_clk and spi_clk. A false path on those paths instead
removed every gate again. Clock gating is limited to the always-on units, because the solver and map branches
are gated at their roots. The committed constraints are unchanged, so layout and sign-off still bound ``rst_n``
as before. Inferred gates get SCE from the low tie cell, and the scan swap after the floorplan joins it to
``test_mode``. The gated netlist was proved equal to the RTL (build/synth/eq).

Two more causes remain, and both need RTL changes.

- The receiver's soft-reset flop ``rx_run`` clears the clk side and also crosses into ph_clk under a timing
  exception. Synthesis counts a register from which an exception starts as untimed, so every enable behind
  ``rst_rx_n`` lost its gate, and so did the frame counters of ``csr``, which count ``rx_frame_ok``.
- The receiver decodes its enables from the FIFO word, and the SPI interface decodes register writes from the
  held request. Both are bounded crossings, and an enable on such a path keeps its multiplexer.

These changes were first tried on a copy of the RTL (build/synth/rtl_final), then made in commit 4138f6a.

- ``clk_rst`` gets a second soft-reset flop, ``ph_run``, for the ph_clk side, and the crossing bound names it
  instead of ``rx_run``.
- ``ph_rx`` takes the popped FIFO word into a clk register and decodes the next cycle from it.
- ``spi_if`` copies the held request into clk registers when the synchronised toggle arrives, and answers from
  the copy.

Results of the flat build at three lanes:

=========  =======  =================  =================  ====================
Unit       Flops    Free, before       Free, after        Free, with the RTL
                                       ``synth.tcl``      changes as well
=========  =======  =================  =================  ====================
ph_rx      1,426    1,426              1,426              448 of 1,461
csr        434      434                306                44
po_tx      441      441                5                  5
spi_if     129      129                129                130 of 170
clk_rst    11       11                 11                 12
Total      8,465    2,441 (28.8%)      1,877 (22.2%)      639 of 8,542 (7.5%)
=========  =======  =================  =================  ====================

The settings alone give 73 gates over 564 bits, which leaves the chip at 22.2% and over the 8% limit. With the
RTL changes, 240 gates cover 1,879 bits and 7.5% of the flops run free: 149 on clk, 397 on ph_clk and 93 on the
SPI clock. That netlist was also proved equal to its RTL (build/synth/eq_proposal).

How to reproduce
----------------

Run these from the repository root.

.. code-block:: sh

   make unit-counts SYNTH_THREADS=2
   python3 scripts/flop_clocks.py build/synth/lanes3/flat/spc_chip.v --max-free-pct 8
   make equivalence-synth EQ_DIR=build/synth/eq SYNTH_DIR=build/synth/lanes3/flat \
     -o build/synth/lanes3/flat/spc_chip.v

``build/synth/lanesN/counts.txt`` holds the tables of each lane count. The second command fails at present,
because 22.2% of the flops run free. The figures before the fix come from the previous commit of
``tools/synth.tcl``.

What failed or was not checked
------------------------------

- The free-running share was 22.2% on the RTL of commit 1b90ec8, over the 8% limit, before the RTL changes above.
- With the RTL changes, the periphery unit benches and five of the six runs of the chip testbench pass. The
  workload run fails its mean solution interval by 790 ps: 10,001,190 ps against 1,150 cycles. Its latency goes
  from 663 to 664 cycles. The extra receiver cycle moves four of the 14 position frames, the last one among them,
  one position-link period later, because frames leave on the clk/3 phase. The committed RTL passes the same run.
- A variant that took the FIFO word at every edge, with no extra cycle, left the receiver without gates, because
  its enables still came straight from the synchroniser.
- The ph_clk side of the receiver (397 flops) and the SPI shift logic (93 flops) keep their free clocks. Their
  resets cross from other clocks, so no gate was tried there.
- Idle and full-load power were not measured, so the 15% idle limit is not yet checked.
- The timing of the gated netlist was seen only as the synthesis estimate. No layout was run.
- The build with kept modules infers no gates. Its unit counts are therefore a little above a gated build in
  ``csr``, ``po_tx`` and ``spi_if``.
