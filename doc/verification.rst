Verification
============

The chip-level testbench (tb/spc_tb.sv, top module spc_tb) drives spc_chip at its pins only and checks every output
against :doc:`interface` and the reference models. It was written from those documents, without the RTL. Each run
replays a vector file from tests/cases/bench, which the generator tests/gen/gen_bench.py writes from the chip model
model/spc/chip.py. The chip model combines the receiver, solver and map models into what the host sees: position
frames with their sequence numbers and status bit 10, counters, events, the overrun rule and the memory access rules.
The unit testbenches of the periphery, the map unit and the solver are described in their own chapters.

Testbench
---------

The testbench has three drivers and a set of output monitors, all working from absolute times in the vectors:

* The phase link driver sends each frame from a given rising edge of ph_clk, one byte per edge, with ph_data and
  ph_frame changing midway between edges. ph_clk runs at 20 ns from an offset that each run draws, so its phase to
  clk does not repeat. Frames may be short or long, carry a bad check word, or lose their clock when ph_clk stops.
* The SPI host runs mode 0 transactions at 25 MHz. spi_cs_n falls half a period before the first rising edge and
  rises half a period after the last falling edge, so it is high for at least half a period between transactions. A
  transaction may have fewer or more than 48 bits, or close half a period after its last rising edge. The turnaround
  bits and the data bits of a read are driven with random values, which the chip must ignore.
* The pin driver pulses rst_n and sync, stops and restarts ph_clk and checks irq at given times.

A frame may also follow a rejected one at the very next rising edge of ph_clk, so that ph_frame is low at one falling
edge only. The receiver must ignore such a frame, because it waits for ph_frame to be low for a whole cycle.

spi_cs_n is low at time zero and rises at 5 ns. The SPI transaction logic is reset while spi_cs_n is high, and in
simulation an asynchronous reset that is already asserted at time zero acts only on its next edge, so without that
edge the first transaction after a random start can be discarded.

The monitors start one time step after the first falling edge of rst_n, so nothing is judged from the random start
state. From then on they check in every clk cycle:

=========================  =====================================================================================
Check                      Rule
=========================  =====================================================================================
po_clk shape               High for one clk period and low for two, without a break, from at most 8 cycles after
                           rst_n rises. This holds through PO_RST.
Position link timing       po_data and po_frame change only in a cycle where po_clk rises.
Idle position link         po_data is zero whenever po_frame is low, and both are zero while rst_n is low.
Position frames            Exactly 28 bytes, compared byte by byte with the model's next expected frame. A frame
                           that the vectors mark as cut by PO_RST must be shorter, and its bytes are compared.
spi_miso                   Zero while spi_cs_n is high, and during the eight turnaround bits of every read.
irq                        Low while rst_n is low, and while IRQ_MASK is zero (from 6 cycles after the write that
                           cleared it).
=========================  =====================================================================================

The po_clk shape and the position link timing are also written as concurrent assertions, which hold from the fourth
cycle after po_clk starts. A register read compares the 32 data bits under a mask from the model. irq is compared at the times the vectors
give, and the difference between two SYNC_TIME reads is compared with the time between the sync edges, within two
cycles. At the end of a run every expected position frame must have arrived. A watchdog ends the run 10% plus 200 us
after the vectors' end time. The last line is BENCH PASS, or BENCH FAIL with the number of errors after one line for
each of the first 40 errors, giving the time, the check and the expected and seen values.

Every check was seen to fail once: the value, frame, irq, SYNC_TIME, frame count, cut, schedule, header and watchdog
checks with edited copies of the vectors, the latency and interval checks with lowered limits in a copy of the
testbench, the pin checks (po_clk shape, timing, idle data, frame length, spi_miso, turnaround, irq, outputs in
reset) with a wrapper that corrupted one output of the chip at a time, and irq in reset with a register block whose
irq flop reset to 1. None of these copies is kept.

Vectors and the chip model
--------------------------

The generator describes each run as frames, SPI transactions and pin events, and the chip model computes what the
chip must show. A vector file starts with a line that names its generator, then holds:

======  ======================================================================================================
Record  Content
======  ======================================================================================================
H       clk period, ph_clk offset, end time (all in ps) and whether ph_data carries noise between frames
P       Phase frame: id, first rising edge, number of bytes, ten words
O       Expected position frame, in order: id of the phase frame it solves, flags (cut by PO_RST, measured),
        seven words
C       SPI transaction at a start time: write, read with expected value and mask, SYNC_TIME capture and
        difference check, or a CTRL write placed inside a position frame from the latency last measured
X       Pin event at a time: rst_n pulse, sync pulse, ph_clk stop and restart, irq level, figure mark, note, end
======  ======================================================================================================

The specification fixes outcomes rather than cycle counts, so the chip model places every internal event in a window
of time and raises Ambiguous for any expected value that would depend on the order of two windows that overlap. The
generator keeps moving the stimulus until every expected value is fixed. An SPI write that rst_n interrupts is
discarded, and a frame that a receiver reset meets is dropped. The windows, in clk cycles, are:

================================================================  ===============  ==================================
Event                                                             Window           Source
================================================================  ===============  ==================================
Frame accepted or rejected, from the ph_clk edge of its last      0 to 24          Interface latency table
byte
Register write, from the 48th rising SPI edge                     0 to 4           Interface, SPI
Register read sampled                                             8th to 16th      Interface, SPI
                                                                  rising edge
Position frame sent, from the start of its sample                 600 to 1,090     Assumed, see below
Sample and the map lookup after it finished, from its start       600 to 1,110     Assumed, see below
Extra for the first sample after enable or a solver reset         200              Assumed
Memory access served when the memory is free                      1 to 40          Assumed
Receiver out of reset, from the clearing write                    3 ph_clk + 8     Periphery chapter, with margin
Sync event, from the sync edge                                    0 to 4           Periphery chapter
================================================================  ===============  ==================================

The lower bound of 600 cycles for a sample is not in the specification, which gives about 900 cycles for a
solution. The spi run needs it to place a second command while the calibration memory is still busy. The workload
run measures a latency of 757 cycles, so a solution takes about 730 cycles from the frame's commit, which leaves a
margin of about 130 cycles. If the solver gets faster than 600 cycles, the collision reads of the spi run fail.

Each run is written in two passes. A dry pass puts every memory word straight into the model and records which
calibration words and profile points the solver model reads. The real pass loads exactly those over SPI, so no run
depends on memory contents that it did not write (gate-level runs start with random memories). Every run that solves
loads the calibration words 0 to 61 and only the profile points its trajectory touches (between 16 and 60 of them).
Words 62 and 63 are not read by the solver, and the spi run uses them for the collision tests.

The stage is the solver model's example geometry and profiles (example_geometry, example_profiles, make_cal). The
phases are its float truth function of the pose and air index, rounded, on a random phase offset per axis. The
numerics run starts its beam spots near the ends of the profiles and moves them 24 times slower, so that long travel
reaches both clamps while touching few profile points.

Runs
----

================  ====================================================================================================
Run               What it checks
================  ====================================================================================================
workload          Reset, load, enable, two first samples, then 12 frames at 100 kHz (one every 10 us, 1,150 clk
                  cycles) with the stage moving in all six coordinates and the tracker axis moving, FRAMES read
                  between frames, a sync in mid-stream, then an idle window and a check of every counter, event and
                  pose register. Prints the figures below.
resets            Each reset alone in mid-traffic, with an access at the first moment
                  allowed after it ends: RX_RST in the middle of a frame, then a frame at the first rising edge the
                  receiver may take; SOLVER_RST in the middle of a solve, then the next frame; PO_RST in the middle of
                  a position frame, which must be cut, then a sync; a transaction closed after 30 bits, then one half
                  a period later; rst_n during a solve and during an SPI write, then a read whose spi_cs_n falls as
                  rst_n rises. Then the first samples after reset, and a receiver and solver reset with ph_clk stopped
                  in a frame, restarted in the middle of the next frame.
reset_min         With the solver disabled. rst_n of 100 ns in each of 9 successive clk
                  cycles from the 48th edge of a write (SPI request crossing), and in each of 12 cycles of a FIFO word
                  crossing; RX_RST for one write in each of 12 cycles of a FIFO word crossing; back-to-back
                  transactions with spi_cs_n high for half a period; all three soft resets together for one write;
                  then rst_n and the reset values.
spi               Reset value of every register and of unused addresses, writes to read-only and unused addresses,
                  every read-write register with its unused bits, every memory with walking address bits (all nine
                  address bits on profile 0, all six on the calibration memory), refused commands (memories 9, 12
                  and 15, calibration words 64 and 511), ignored command values, EVENTS write-one-to-clear, irq
                  against IRQ_MASK, short, long and early-closed transactions, spi_cs_n raised half a period after
                  the last edge of a write, two sync edges with SYNC_TIME. Then with the solver running: a
                  calibration read during a solve with a command refused while it is pending, back-to-back
                  calibration writes during a solve, a calibration word rewritten with its own value during a solve,
                  profile reads swept across the map lookup, and a profile word rewritten during a lookup.
link              Three frames before enable with the stage moving, so that the first solution and its zero-order
                  prediction come from a moved pose. Beam spots move 100 times faster than in the example geometry
                  (0.2 to 0.5 points a sample), so that the spot prediction shows in the heights. Six bad frames,
                  each just behind a good one (cut after four words, after one byte and after 39
                  bytes, 41 and 48 bytes, bad check word), a frame of 43 bytes followed at once by a frame that
                  must be ignored, a missing frame, bursts of 3, 4 and 2 frames faster than
                  the solver, with noise on ph_data between frames. FRAME_ERRORS, OVERRUNS, status bit 10, EVENTS
                  and irq.
numerics          Frames before enable, first samples after enable, an air index change with the stage still,
                  a pivot threshold raised for two frames (invalid solutions) and restored, long travel in x and y to
                  2.38e9 counts on the x and y axes with phase wraps and beam spots running into both clamps, a jump
                  that saturates the residuals, SOLVE_EN cleared during a solve, and a restart with the receiver and
                  the solver reset together.
================  ====================================================================================================

Every run starts from a random state (+verilator+rand+reset+2, with a seed of its own), as the gate-level runs of
sign-off do. The generator also confirms from the model that the numerics run reaches what it is meant to: the pose stays within one
count while the index changes, the two singular frames are invalid and the three after them valid, the lengths pass
2^31 counts, the spots reach point 0 and point 510 with its full fraction, and phases cross the 32-bit wrap 20 times.
The travel stays below 2^32 counts because the solver follows at most about 2e7 counts of stage motion a sample
without saturating its normal equations, and reaching 2^32 counts would take about 110 frames.

Review cases
------------

================================================================  ===========  ======================================
Case                                                              Run          How
================================================================  ===========  ======================================
Frames before enable                                              numerics     FRAMES counts them, no position frame
First two samples after reset                                     resets,      Bit 9 on the first only, both compared
                                                                  numerics     with the model
Beam spot at the profile's end                                    numerics     Spots clamped at 0 and at the end,
                                                                               confirmed in the model
Singular geometry (pivot at or below the threshold)               numerics     Threshold raised: status bit 8 clear,
                                                                               pivot flags, EVENTS.INVALID
An invalid solution is not the next warm start                    numerics     The valid frames after the invalid
                                                                               ones are compared with the model
Axis crossing the 32-bit phase wrap, long travel                  numerics     20 wraps, lengths past 2^31
SPI memory access during a solve and a lookup                     spi          Calibration read during a solve,
                                                                               profile reads across the lookup
Back-to-back writes                                               spi          Second command refused, first written
RST_N mid-transaction, then a transaction at the first moment     resets       Write discarded, the next read starts
                                                                               as rst_n rises
Receiver soft reset with ph_clk stopped, restarted mid-frame      resets       No frame from stale words, the next
                                                                               whole frame is the first
Index change with a still stage reads zero motion                 numerics     Pose within one count, bit-exact
A frame cut off after four words leaves no lasting error          link         FRAME_ERRORS 1, bit 10 once, the
                                                                               frames after it bit-exact
spi_cs_n raised half a period after the last SPI edge of a write  spi          The write reads back
================================================================  ===========  ======================================

Figures
-------

The workload run prints the figures that sign-off reads:

==============================  =========================================================================================
Figure                          Meaning
==============================  =========================================================================================
solution_interval_cycles        Mean interval between the first bytes of the 12 measured position frames, in clk cycles
solution_interval_max_cycles    Longest of those intervals
latency_cycles                  Longest time from the ph_clk edge of the last byte of word 8 to the po_clk rising
                                edge that launches the last byte of position word 0, over the measured frames, rounded
                                up
full_start_ns, full_end_ns      Full-load window: from the first measured frame until its last position frame is sent
idle_start_ns, idle_end_ns      Idle window of 20 us: ph_clk and po_clk run, ph_frame low, spi_cs_n high
==============================  =========================================================================================

The bench fails the run if the latency is over 1,000 cycles, if the mean interval rounded to whole cycles is over
1,150, or if any interval differs from that of the phase frames by more than three cycles. The phase frames come
every 10 us, which is 1,149.95 cycles, and a position frame can start only on a po_clk edge, so the mean of the 11
intervals is rounded before it is compared. The frames come at 100 kHz, so the interval
shows that the chip keeps up with that rate, not how fast it could go.

Results
-------

All six runs pass on the RTL with LANES = 3. The figures are from the workload run, and the times are the
simulator's processor time.

==========  =========  ============  ==========  ====================================================================
Run         Simulated  Processor     Position    Result
                       time          frames
==========  =========  ============  ==========  ====================================================================
workload    822 us     0.9 s         14          pass; latency_cycles 757, solution_interval_cycles 1150,
                                                 solution_interval_max_cycles 1152
resets      933 us     0.8 s         18          pass
reset_min   385 us     0.3 s         0           pass
spi         2.01 ms    1.7 s         24          pass
link        1.51 ms    1.5 s         32          pass
numerics    1.89 ms    1.7 s         85          pass
==========  =========  ============  ==========  ====================================================================

The six runs take about 7 s together. The windows of the workload run are full_start_ns 625173 to full_end_ns
749497 and idle_start_ns 751497 to idle_end_ns 771497.

Not covered
-----------

* An event in the same clk cycle as the write that clears it. The bench cannot place the two in one cycle from the
  pins, so the rule that the bit stays set is not checked.
* Whether a profile access actually met a running lookup. The spi run sweeps eight command times across the span
  where the lookup runs and checks each result, but the pins do not show the collision.
* SOLUTIONS and the pose registers after a position frame cut by PO_RST, which the interface leaves open. The
  sequence number after PO_RST is checked only after a sync edge.
* Lengths beyond 2^32 counts (see above), test mode and scan, a sync edge held through reset, and ph_clk faster
  than 50 MHz.
* The latency is measured over 12 frames at one phase of ph_clk to clk per run, so it is not a proven worst case.

Running
-------

tests/run_bench.sh regenerates the vectors when the generator or a model is newer than them, builds the testbench
under build/tb with two threads, runs every run of design.json's bench (or of tests/cases/bench/runs.txt), prints
each result with its figures and ends with a line of passes and failures. Give run names to run only those. A run's
log is build/tb/run.NAME.log. Until rtl/spc_core.sv exists, the script builds against a port-only placeholder, which
you make by hand in build/tb/placeholder and never commit.
