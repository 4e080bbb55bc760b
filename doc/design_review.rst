Design review
=============

The plan was read against the requirements by reviewers who had no part in it, each working concrete cases through
one kind of failure: ordinary operation, limits, errors and mode changes, and the budgets. A second reading worked
cases on the numerics, the SPI crossing and the position link. Every fault below was fixed in the plan, or is listed
as open with its reason. The last column names the test or run that shows the fix.

First reading
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Calibration constants reached the lanes only on the broadcast operand, so the Abbe, residual and Jacobian
       steps ran one lane wide and latency came to about 1,084 cycles against 1,000.
     - blocking
     - Operand A of each lane can take one half of the calibration read register, so those steps run two lanes
       wide.
     - bench workload, FIGURE latency_cycles
   * - R2
     - The index and prediction constants sat in the calibration SRAM on the gated solver branch, out of reach of the
       receiver and the map unit.
     - blocking
     - Index correction is the solver's first step, and the sequencer predicts the beam spots as its last step and
       hands them to the map unit.
     - bench workload with a moving tracker axis and a moving stage, bit-exact against the model
   * - R3
     - 40-bit lengths did not fit 32-bit words or the 32x24 lanes: an axis at 2^32 + 1,000 counts saturated or lost
       resolution.
     - serious
     - The 40-bit lengths and 48-bit solution registers stay outside the lanes, which work on 32-bit differences, and
       the multiply stage has a selectable right shift.
     - bench numerics run (phase wrap and long travel)
   * - R4
     - A SPI read of the calibration SRAM could wait about 900 cycles, but SPI mode 0 has no wait state, and
       back-to-back writes overwrote held data.
     - serious
     - All SRAM access over SPI is indirect, with a busy flag and a read data register, and a command while busy is
       refused and flagged.
     - bench SPI run (access during a solve and a lookup, back-to-back writes)
   * - R5
     - The copy into the register file and the first position word at clk/3 were under-counted by 17 to 26 cycles.
     - minor
     - The residuals are written at solve start by the sequencer, and the output row is budgeted at 14 cycles.
     - bench workload, FIGURE latency_cycles
   * - R6
     - SPI reset was released by a synchroniser on spi_sclk, which runs only during a transaction, so the first two
       bits after every reset were lost.
     - blocking
     - The SPI logic is held in reset while spi_cs_n is high or rst_n is low, and a transaction that rst_n interrupts
       is discarded until spi_cs_n rises.
     - bench reset run (rst_n mid-transaction, then a transaction at the first allowed moment)
   * - R7
     - The position link's 1.5 ns window failed with unequal loads: 2.6 ns pad delay at 1 pF against 4.2 ns at
       10 pF.
     - blocking
     - Clock and data leave through the same pad type from registers on one leaf buffer, and the window is checked at
       equal loads of 1 pF and 10 pF. The second reading (S5) reopens the unequal case.
     - sign-off port budgets at 10 pF; own timing run at 1 pF
   * - R8
     - After reset the first samples had no valid map input, the spot went past point 511, frames arrived before
       calibration, and a zero pivot left the reciprocal undefined.
     - serious
     - A solver-enable bit, zero-order prediction for the first solution, the spot clamped to 0 to 510, a saturated
       and flagged pivot, and an invalid mark in the status word.
     - bench numerics run (frames before enable, first samples, profile end, singular geometry)
   * - R9
     - The receiver soft reset reached the ph_clk side only through a synchroniser, so with ph_clk stopped the clk side
       popped five stale words as a new frame.
     - serious
     - The soft reset asserts the ph_clk side asynchronously, and the clk side stays in reset until a synchronised
       flag shows the ph_clk side has left reset.
     - bench reset run (ph_clk stopped during a receiver reset, restarted mid-frame)
   * - R10
     - The turned SRAMs' Metal4 supply stripes run parallel to the Metal5 straps, so four SRAMs had no supply
       connection.
     - blocking
     - The turned SRAMs get a macro grid of vertical TopMetal1 straps with stacked vias to their stripes.
     - flow check for unconnected supplies at placement; sign-off grid and macros
   * - R11
     - The unit table summed to 33,360 cells, the register file reached 10,000 cells only as mux4 trees, and two
       multipliers were not counted.
     - serious
     - The table was recounted at about 35,000 cells, the read muxes are written as mux4 trees, and LANES is chosen
       from the first synthesis.
     - first synthesis cell count per unit, in the run records
   * - R12
     - At each corner 80 of the 188 signal pins of one SRAM faced the other SRAM's end across 40 um.
     - serious
     - The turned SRAM starts at least 100 um beyond the other's pin edge, with a straight-row alternative for a core
       of 1,760 um or more.
     - floorplan check in CI; global route overflow
   * - R13
     - The input pad's fall delay is 2.4 to 2.7 ns at 3.5 ns board edges, so the falling-edge ph_clk capture failed
       hold by about 0.45 ns with slow edges.
     - serious
     - The pad list states the input edge range, the constraints set it, and the data into the falling-edge flops
       gets about 1 ns of delay.
     - sign-off port budgets; own timing run with 3.5 ns input edges at both corners
   * - R14
     - SRAM input hold was read from the wrong table point, and the CLK pad's 1.1 ns was its falling delay.
     - minor
     - Figures corrected: 0.92 to 1.11 ns of hold at the slow corner, and an insertion budget of 2.6 ns.
     - sign-off hold at slow and fast; own hold-buffer area and insertion delay scripts
   * - R15
     - The output pads' Liberty capacitance limits lie below the 10 pF board load, so every output failed the
       capacitance check.
     - blocking for sign-off
     - Each output pad's outside pin is listed in the sign-off configuration with its reason and held to its tables'
       range.
     - sign-off electrical

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The index factor was applied to the increment alone. With the stage still, an axis length of 2^36 counts and an
       index rise of 1e-7, the solver saw about 6,870 counts of motion where the answer is zero.
     - serious
     - The factor is held as a deviation from one, and every axis's full length is corrected by length times the
       deviation.
     - model self-test and bench numerics run (index change with a still stage)
   * - S2
     - Position was a running sum of increments, so a frame cut off after four words, or a bias of 0.01 count a
       solution, left a lasting error with a clean status.
     - serious
     - Lengths are committed only by accepted frames, and each starting residual is the full 40-bit length minus the
       length modelled at the last committed solution.
     - bench link-error run (a frame cut off after four words) and model self-test
   * - S3
     - Raising spi_cs_n half an SPI period after the last edge cleared the request toggle and held data while clk was
       still capturing them, and the toggle's return looked like a second request.
     - serious
     - Only rst_n resets the request toggle and the held command, address and data; spi_cs_n resets the bit counter
       and shift state.
     - bench SPI run (spi_cs_n raised half a period after a write)
   * - S4
     - An invalid solution became the next warm start, so the following frame could be marked valid with a wrong
       position.
     - serious
     - A solution is committed only when no pivot was flagged, and the next sample is measured from the last valid
       pose.
     - bench numerics run (singular geometry, then a good frame)
   * - S5
     - With 1 pF on po_clk and 10 pF on a po_data pin the pad delays differ by about 1.6 ns, outside the 1.5 ns window
       that the requirements set for any loads up to 10 pF.
     - blocking
     - The ten position-link pins use the stronger 30 mA pad, and the window is checked with 1 pF on the clock and
       10 pF on the data, and the reverse, at both corners.
     - own timing run of the position link with unequal loads
