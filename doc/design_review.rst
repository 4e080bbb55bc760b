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

Release 1.1: position-link clock delay
--------------------------------------

Release 1.1 adds PO_DELAY and a tapped delay of po_clk against the position-link data as a functional ECO. Its plan
was read against the requirements by a reviewer who had no part in it, together with the new text of
doc/interface.rst (Position link, Registers, Resets), doc/datasheet.rst, runs/05-position-link.rst,
scripts/po_link_budget.py, constraints/func.sdc and a first build of the change (three delay cells on each data path,
the reset at tap 3, the data paths ending in a small buffer). Rows E1 to E5 were found in the plan and fixed there;
rows E6 to E11 were found in this reading, and row E12 in the ECO's first release build. The last column names what
covers each row in release 1.1 as built: one delay cell on each data path, the reset at tap 2, and every path
ending in the same kind of multiplexers on the same select and the same pad driver.

The reading's figures came from the kit's Liberty tables at the three corners with 5% OCV and are estimates. The
figures given below as measured come from the board check on the ECO's routed database (runs/09-release-1.1.rst).

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The reset tap's delay lies on po_clk and on the data outside their common clock, so OCV applies to it in both
       checks. A board built to release 1.0's rule (1 pF on po_clk, 7 pF on the data) loses most of its +0.065 ns of
       setup slack at the slow corner and fails without a write.
     - serious
     - PO_DELAY's reset value is chosen for slack: every board whose loads lie within 6 pF of each other must meet
       the window at all three corners without a write. E6 reopens the figure.
     - board check at the reset setting, 1/7 and 7/1 pF, three corners
   * - E2
     - Falling data edges take the fall arcs of the delay cells and the mux4, so the fixed data delay puts them about
       0.11 ns later than rising edges at the slow corner. An alignment that holds for rising edges fails for
       falling ones.
     - minor
     - No alignment is promised. The board check times rising and falling data edges against the rising edge of
       po_clk.
     - board check, both data edges
   * - E3
     - The pad's delay tables start at 2 pF, so every 1 pF figure is an extrapolation, including the two cases that
       set the range.
     - minor
     - The load grid still runs from 1 to 10 pF, and rows below 2 pF are marked as extrapolated.
     - board table in the datasheet and the pad list
   * - E4
     - A proof of the ECO netlist against the patched RTL leaves the lane products resting on random cycles, as in
       release 1.0.
     - minor
     - The ECO netlist is proved in functional mode against the patched RTL synthesised by the release's own script,
       netlist to netlist. The documents say where a comparison rests on random cycles.
     - equivalence proof of the ECO netlist
   * - E5
     - A write whose register edge is itself a select load edge is taken at the next one. The select follows within
       three clk periods, but the first po_clk edge with the new delay leaves the pin only after four.
     - minor
     - The specification states three periods for the select and four for the pin edge.
     - po_delay testbench run, a write in each clk cycle of the po_clk period
   * - E6
     - OCV on the reset tap costs each check about 0.11 ns at the slow corner, not 0.05 ns, because both paths are
       derated (5% of about 1.1 ns on each). The two 6 pF cases had 0.219 ns between them in release 1.0 (+0.065 ns
       setup at 1/7 pF, +0.154 ns hold at 7/1 pF), so no centring of the reset tap keeps both.
     - serious
     - Three attempts, each measured on the layout at the slow corner. (1) The reset moved to tap 2 and the data
       paths to two delay cells, which shortens both delays: setting 2 missed hold by 0.158 ns at 7/1 pF, boards
       within 4 pF met. (2) With the data multiplexers of E12 the data came later: setup -0.299 ns at 1/7 pF,
       boards within 3 pF. (3) One delay cell on each data path, so that setting 2 puts po_clk one cell after the
       data and the shorter data path takes less OCV: setup -0.094 ns at 1/7 pF and hold -0.073 ns at 7/1 pF, so
       the reset setting serves boards whose loads lie within 5 pF of each other (+0.017 ns setup, +0.038 ns hold),
       not 6 pF. The two 6 pF cases lack 0.167 ns between them, so no centring closes both. Open, listed in
       signoff/pending as board_reset_6pf.
     - board check at the reset setting over the load grid, three corners, both data edges
   * - E7
     - The specification gave steps of 0.27, 0.18 and 0.13 ns at slow, typical and fast, the delay cell's falling
       delays at 10 fF. The rising edge of po_clk moves less with a tap's real load.
     - minor
     - The datasheet gives the steps that the board check measures on the layout, and the interface refers to it.
     - board check, step per corner in its table
   * - E8
     - Synthesis stores the select bits that reset to 1 (po_delay_sel[0] and [1], and bits 0 and 1 of PO_DELAY) as
       registers that reset to 0 with an inverter after Q, as a synthesis of rtl/po_tx.sv with the release's
       settings shows. A case analysis of the reset value on the registers' outputs would select the wrong tap, and at
       the constraints' equal 10 pF loads that can still pass unseen.
     - serious
     - The case analysis sits on the select pins of the three multiplexers in u_core.u_po_delay, with its reason in
       the constraints. The board check prints the arrival of po_clk at its pin for every setting, and sign-off's
       arrival at setting 2 lies between those of settings 1 and 3.
     - sign-off run of spc_eco1 (slack), board check
   * - E9
     - The testbench's cell models have no delay, so every tap equals the po_clk register and the pins cannot show a
       cut or stretched pulse. A select loaded at the clk edge where po_clk falls, changing 7 to 0, shortens that
       pulse at the pin by up to the 2.1 ns that the falling edge takes through the line at the slow corner. The
       planned frame check passes it, so a mutant of the load condition survives.
     - serious
     - The bench's run cell_delay.test=po_delay gives each delay cell 250 ps and checks the high time of po_clk, the
       low time across a change and the offset against the data at the pins. It fails on a select loaded at the
       write's own edge ("po_clk high for 7696 ps ... expected 8696 ps").
     - bench runs po_delay and cell_delay.test=po_delay (doc/verification.rst)
   * - E10
     - rst_n resets the select to 2 at once while the line still carries the last edge. At setting 0, an rst_n
       that asserts within about 0.5 ns after the po_clk register falls at the slow corner finds taps 1 and 2 still
       high, and the pin rises again for up to that time. The data pass the fixed delay too, so the receiver can
       take the last byte twice. In release 1.0 rst_n could only shorten a pulse.
     - minor
     - The specification states under "Resets" that asserting rst_n can put one short extra po_clk pulse, up to the
       delay of tap 2, on the pin while the frame being sent is cut.
     - the specification only. The bench does not judge pin edges within eight cell delays after rst_n falls, so
       the extra pulse is not checked (doc/verification.rst, Not covered)
   * - E11
     - The tests were not patched in the reading's build. The reference model read 0 at every address above 0x16,
       so the bench's spi run, which reads 0x17 after rst_n, expected 0 and got the reset value, and the peripheral
       unit vectors treated 0x17 as unused. No po_delay run existed.
     - serious
     - The test patch in eco/ adds PO_DELAY (three bits, reset 2, kept through PO_RST) to the model and to both vector
       generators, and adds the runs po_delay and cell_delay.test=po_delay of E5, E9 and E10.
     - bench spi, po_delay and cell_delay.test=po_delay on the patched copy (make eco1-bench)
   * - E12
     - The data multiplexers had their selects and unused inputs tied to constants. With those, the release's
       synthesis of the patched RTL missed its clock estimate by 0.44 ns instead of 0.06 ns, left out all 240 clock
       gates of release 1.0 (1,178 enable bits kept their multiplexers) and built the lane products anew (53,183
       cells against 48,420). The ECO netlist keeps release 1.0's gates and products, so its proof against that
       netlist ended undecided after 3,600 s, and sign-off's equiv had not ended after two and a half hours.
       Synthesis of copies of the patched RTL showed that either data multiplexer with a tied select does this,
       also with the constants from instantiated tie cells.
     - serious
     - The data multiplexers take the select of po_clk's, with all their inputs joined, so the data still pass two
       delay cells at every setting and take the same multiplexer paths as po_clk. The constraints hold the
       data multiplexers' selects at the reset setting too, and the probe asserts that the data into the line hold
       still across each change of the select. Synthesis then keeps the 240 gates (48,472 cells, estimate 0.07 ns
       short, as release 1.0's 0.06 ns). The joined inputs load the last data delay cell four times, which
       moved the data about 0.2 ns later at the slow corner and left three boards of 1 to 10 pF without a setting
       by up to 0.013 ns, until the data paths went to one delay cell (E6, attempt 3).
     - equivalence proofs of the ECO netlist (make equivalence-eco1), sign-off's equiv, bench po_delay with the
       fault data_at_select

These cases showed no fault:

- a write in each clk cycle of the po_clk period, and a write during PO_RST, which leaves po_tick running so that
  the select follows as stated
- the select load edge against the line. Tap 7 is low 2.24 ns after the po_clk register falls at the slow corner
  with OCV, and the load edge comes 8.70 ns after it.
- the range with one setting for all three corners. On the layout, settings 4 to 7 meet 1 pF on po_clk with 10 pF on the data, and
  setting 0 meets the reverse (+0.055 ns, slow hold). Every board on the 1 pF grid has a setting.
- scan. The seven new registers all reset on rst_n, so every chain still ends on a reset flop.
- the requirements' budgets. The ECO adds 288 cells and removes 67, and no
  pads, and it moves po_clk's pin edge by at most about 2 ns, which is less than one clk cycle of latency.

Some questions were not examined: the free sites beside the launch rows, the release of release 1.0's dont_touch
marks, the wire loads after routing, the idle power of the po_clk line (ten cells toggling at 38 MHz), and the
simulator's multiplexer models with an unknown select. The review ran no simulation, equivalence, scan or layout
check. Besides the Liberty tables, the only run was the synthesis of rtl/po_tx.sv behind E8.

Release 2.0: power recovery
---------------------------

Release 2.0 lowers the standard cells' power at the same function, clock, outline and throughput, with new RTL on
the base that merges release 1.1's function and release 1.2's decap. Its plan has four rows, P1 to P4, each fixed
in the plan. The last column names what covers each row in release 2.0 as built.

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Gating the position-link transmitter between frames either stops po_clk at the pin in idle, which changes
       the ports and the idle case, or moves the nine data registers off the leaf they share with po_clk's
       register. A gate and its own subtree then put up to 0.35 ns plus OCV between data and po_clk, against about
       0.47 ns per check on the worst board, and the settings table and reset setting assume zero launch skew.
     - serious
     - The ten launch registers, the PO_DELAY select and the one-in-three phase stay on one ungated leaf; only the
       framing and byte logic ahead of them (po_tx's queue, frame and sequence registers) is gated, and the launch
       registers hold by enable.
     - board settings check at three corners on the layout (every board of 1 to 10 pF has a setting); the flow's
       position-link step places the ten registers and their lines in one row
   * - P2
     - A receiver gate on a registered "FIFO not empty" closes between words, so the last word pays a wake-up cycle
       and the solution leaves up to three cycles late; a read pointer moving on "not empty" loses a word. A CSR
       gate woken by the SPI request toggle makes irq a cycle late.
     - serious
     - The receiver's gate opens with the pop of a frame's first word and stays open until its end entry has been
       counted; the read pointer and the outcome pulses stay on the always-on clock, and the pointer moves only on
       edges that pass. The CSR gate opens from the synchronised fall of spi_cs_n (a two-flop synchroniser in
       spi_if), while a request is served, and on every event that changes a register behind it. Event and irq
       flags, the access flag and the cycle counter stay outside it.
     - locked testbench on the RTL (latency 757, interval 1,150, capacity 874); the scenario runs csr_traffic,
       csr_idle, rx_wake; spi_csr_tb's S9 check
   * - P3
     - At 16.3 mW the idle limit is 2.445 mW; measures in the solver and map branches alone lower full load only
       and leave idle at 16% of it.
     - minor
     - Idle is held to 15% of the measured full load, with saving booked from the always-on branch (the receiver,
       register and position-link gates) and the trunk.
     - own power check at full load and idle, and its breakdown (``make check-power check-power-breakdown``)
   * - P4
     - SRAM enable savings are memory power, outside the standard-cell targets, and sign-off's power figure holds
       pads and memories whose activity the locked testbench fixes.
     - minor
     - Memory savings count against sign-off's figure only, whose goal is 13.0 mW.
     - sign-off's power with the goal in ``signoff/spc.toml``

When each gate must be open, and what runs each case on the RTL:

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Gate
     - Case
     - Run
   * - all five root gates, the SRAM wrappers' gates
     - scan shift (test_mode)
     - gates_tb (each root gate passes every edge with test_mode high, whatever its request); the scan shift check
       on the layout netlist (``make check-scan``)
   * - clk_rx
     - pin reset, receiver soft reset (RX_RST), a frame's words
     - scenario runs pin_resets, soft_resets, rx_wake (bursts at the shortest gap after quiet stretches, pairs
       at growing gaps, a rejected frame after quiet); locked runs workload, resets, reset_min, link; ph_rx_tb
   * - clk_csr
     - pin reset, each soft reset, an SPI access, a PO_DELAY write, frame, error, overrun, solution and sync events,
       memory requests
     - spi_csr_tb (every register and memory, transactions with rst_n, S9: open from the third clk edge after
       spi_cs_n falls); scenario runs csr_traffic (SPI accesses at 16 points of a sample), csr_idle (irq and
       events in idle), pin_resets, soft_resets, po_link (PO_DELAY writes); locked run spi
   * - clk_po
     - pin reset, PO_RST, a solution, an error, sync, a frame in progress
     - po_tx_tb; scenario runs soft_resets, pin_resets, po_link; locked runs link, po_delay
   * - clk_solver, clk_map (release 1.0's)
     - as release 1.0
     - locked runs; gates_tb

The scenario runs are the chip testbench with vectors from the model (``tests/gen/gen_power.py``), run as extra
benches in sign-off and by ``tests/power/run.sh``. Seen to fail: broken copies of the RTL (writes lost after
spi_cs_n rises, words lost after a commit, a commit a cycle late) fail them while the locked vectors pass, and
spi_csr_tb fails S9 when the synchronised spi_cs_n is left out of the request. Not caught by any run: an irq one
cycle late, and PO_RST ignored while the link is idle, because the model's event windows are several cycles wide
and it takes the sequence after PO_RST as unknown until a sync.

The plan left four questions open: the clock tree's balance with the new gates, hold on the new enable paths, scan
order with the new gates, and mutants of the new enable logic. Release 2.0's runs answer them in
``runs/12-release-2.0.rst`` and, for the build without gates on the lanes' accumulators, in
``runs/13-release-2.0-rebuild.rst``: the clock check's skew, sign-off's hold in both modes, the scan shift check through the
three chains, and sign-off's mutants check with the scenario runs counted.

Release 3.0: a 125 MHz grade of the same chip
---------------------------------------------

Release 3.0 adds a 125 MHz grade (clk period 8.000 ns) on release 2.0's function, pins, memories, outline and
cycle figures. One layout serves both grades: the flow closes it at 8.000 ns, and sign-off judges it at 115 MHz
(``signoff/spc.toml``) and at 125 MHz (``signoff/spc_fast.toml``). Its plan has five rows, S1 to S5, each fixed in
the plan. The last column names what covers each row in release 3.0 as built (``runs/14-release-3.0.rst``).

.. list-table::
   :header-rows: 1
   :widths: 4 40 9 30 17

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The 125 MHz level would pass on 115 MHz evidence: bench runs without a period or vectors of their own run at
       8.696 ns on the 115 MHz vectors, power comes from 115 MHz activity, and a configuration holding only the
       limits drops every other table.
     - blocking
     - ``spc_fast.toml`` holds every table of ``spc.toml`` with its own limits and design file, whose runs carry
       ``+period_ns=8.000`` and vectors generated at 8.000 ns with frames every 9.200 us; the extra benches use
       125 MHz vectors too; the activity and power checks take vectors and period from the grade and name them.
     - the levels check (``tests/levels/run.sh``); sign-off's bench log of spc_fast (clk period 8.000 ns, vectors
       with an 8,000 ps header); the power checks' lines at each grade
   * - S2
     - Balancing the position link's launch leaf in the tree builder had already failed, and the routed ECO's leaf
       delay leaves the skew resting on a late step and takes time from the framing paths.
     - serious
     - The leaf delays move from the routed ECO into the clock-tree stage, right after the tree is built
       (``flow/clock_leaves.tcl``); the routed ECO adds no clock cell.
     - the clock check on the final layout (skew, flop spread, the launch registers' lead, the count of delay
       cells equal to the clock-tree stage's); the flop spread misses the plan's 0.35 ns (listed)
   * - S3
     - A register decoding the next term a cycle early by issue order holds a wrong address after a stall.
     - serious
     - Such a register loads only when the sequencer advances and follows the stall, reset and soft-reset rules.
     - not needed: every path closed at 8.000 ns by sizing, buffering and repair margins, so the RTL is release
       2.0's and the solver's cycle table is unchanged
   * - S4
     - One crossing bound of 8.0 ns also bounded irq, rst_n and sync, which would move with the clk period.
     - minor
     - Bounds that end in clk follow its period, those ending in ph_clk or spi_clk follow half their period, a
       Gray pointer also keeps within one period of its launching clk, and the board-facing bounds and the
       lockup latches' stay fixed at 8 ns.
     - sign-off's crossings and timing at both grades; the pad lists' irq bound at both grades
   * - S5
     - Sign-off's power figure scaled to 125 MHz leaves about 0.5 mW for the cells that closure adds.
     - minor (budget)
     - Power recovery behind the tree on paths with slack, and the breakdown at both grades.
     - sign-off's power goal at both grades; ``make check-power-breakdown GRADE=125``
