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

* The phase link driver sends each frame from a given edge of ph_clk, one byte per edge, with ph_data and
  ph_frame changing midway between edges. ph_clk runs at 20 ns from an offset that each run draws, so its phase to
  clk does not repeat. Frames may be short or long, carry a bad check word, or lose their clock when ph_clk stops.
* The SPI host runs mode 0 transactions at 25 MHz. spi_cs_n falls half a period before the first rising edge and
  rises half a period after the last falling edge, so it is high for at least half a period between transactions. A
  transaction may have fewer or more than 48 bits, or close half a period after its last rising edge. The turnaround
  bits and the data bits of a read are driven with random values, which the chip must ignore. A write of PO_DELAY
  can be placed inside a position frame and in a chosen clk cycle after a rising edge of po_clk at the pins.
* The pin driver pulses rst_n and sync, stops and restarts ph_clk and checks irq at given times. It can also wait
  for the next position frame at the pins and pulse rst_n inside it.

A frame may also follow a rejected one at the very next rising edge of ph_clk, so that ph_frame is low at one falling
edge only. The receiver must ignore such a frame, because it waits for ph_frame to be low for a whole cycle. The
dual case needs a frame whose first byte is on a falling edge, so that ph_frame is low at one rising edge only before
it. Such a frame never starts, since ph_frame is high at the falling edge before each of its rising edges.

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
checks with edited copies of the vectors, the latency, interval and capacity checks with lowered limits in a copy of
the testbench, the interval check of the saturated burst with a copy of the workload vectors that marks one frame
before the burst as saturated, the pin checks (po_clk shape, timing, idle data, frame length, spi_miso, turnaround,
irq, outputs in reset) with a wrapper that corrupted one output of the chip at a time, and irq in reset with a
register block whose irq flop reset to 1. None of these copies is kept.

The checks of PO_DELAY were seen to fail once each, in both programs where the check applies. The register reads
failed with edited copies of po_delay.vec (reset value, bits [31:3], the value after PO_RST and after rst_n), and so
did a copy of the vectors written by a chip model whose PO_RST sets PO_DELAY to its reset value. A changed word of a frame with a
write inside it failed the frame check. The probe's plusarg +po_delay_fault forces a design point from the bench and
is set by no committed run:

======================  ==================================================  ============================================
Fault                   Forced                                              Checks that failed
======================  ==================================================  ============================================
select_at_write         Select takes PO_DELAY at its own edge               Select load edge, select value, multiplexer
                                                                            pins, following (0 cycles), and with d a cut
                                                                            and a stretched high phase and pin offsets
select_late             Select held at the old value for 3 more cycles      Select value, select load edge, following
                                                                            (still old after four cycles), pin offsets
po_rst_select           Select reset while a frame is cut by PO_RST           Select load edge, select value, pin offsets
                                                                            and po_clk against the data
reset_keeps_select      Select kept at 5 through rst_n                      Reset, select value, select load edge
mux_high_stuck          u_mux_out.S held at 0                               Multiplexer pins, first edge with the new
                                                                            delay, pin offsets and low phase
setting_twice           PO_DELAY changed again one cycle after a write      Following (changed before the select
                                                                            followed)
data_at_select          Data into the delay line inverted for one cycle     Data at the select edge, the pin check
                        at each change of the select                        of data moving without a po_clk edge,
                                                                            the frame check (cell_delay run)
======================  ==================================================  ============================================

The bounds of 3 and 4 cycles, the load edge case and the data offset failed in copies of the probe with each limit
lowered by one (the data at d), the coverage checks with copies of the vectors that placed every write in the same
cycle, wrote the reset value before PO_RST or before rst_n, or wrote 3 instead of 4, and the placement guards
with copies that
asked for rst_n where no frame came and for a PO_DELAY write before any latency was measured. A copy of
tests/run_bench.sh without the probe failed both po_delay runs for the missing start line.

Position link delay probes
--------------------------

Release 1.1 adds PO_DELAY as patches to release 1.0's sources (eco/), and its testbench changes are among them.
``make eco1-bench`` applies the patches to a copy under build/eco1/src and runs the bench there, as CI does.
PO_DELAY moves po_clk against the data at the pins, which the zero-delay cell models do not show, and the select
register behind it is not visible at the pins at all. The module po_delay_probe (tb/po_delay_probe.sv) therefore
reads three points inside the chip: PO_DELAY (u_core.u_csr.po_delay), the select (u_core.u_po_tx.po_delay_sel) and
the select pins of the multiplexers in u_core.u_po_delay. The sign-off bench must not reach inside the design, so
design.json names tb/spc_tb.sv alone, and only tests/run_bench.sh builds the probe in, bound into spc_tb. Sign-off's
bench and gate-level runs of po_delay see the pin checks above and the register reads, but none of the checks
below. tests/run_bench.sh fails a run whose log lacks the probe's start line. The probe's rules come from
:doc:`interface`, and only the three points are names of the design.

The probe checks every run from the same start as the monitors:

=========================  =====================================================================================
Check                      Rule
=========================  =====================================================================================
Select load edge           The select changes only at the clk edge one period after po_clk falls at the pins, that
                           is two cycles after it rises. Written as a concurrent assertion.
Select value               At every falling clk edge the select equals PO_DELAY as it stood before the last load
                           edge. It is 2 after rst_n, and PO_RST and the other soft resets leave it alone.
Reset                      The select and PO_DELAY are both 2 while rst_n is low.
Multiplexer pins           The select pins of u_mux_low, u_mux_high and u_mux_out show the select.
Data at the select edge    The nine data bits into u_core.u_po_delay hold still across every change of the
                           select, which the data multiplexers share with their inputs joined. Written as a
                           concurrent assertion; it is the reason the constraints give for timing one setting.
Following a write          After PO_DELAY changes at clk edge W, the select takes the new value 1 to 3 cycles
                           later, exactly 3 when W is itself a load edge. The first rising edge of po_clk with the
                           new delay is launched at most 4 cycles after W, with the multiplexers on the new value.
Pin timing                 Each edge of po_clk lies select times d after the clk edge that launched it, and each
                           edge of po_data and po_frame 2d after it, so po_clk rises (select - 2) d after the data.
                           po_clk is high for exactly one clk period, and low for two plus (new - old) d across a
                           change of the select. All within 1 ps, where d is the delay of the delay cell.
Coverage (po_delay run)    Writes landed inside frames in each of the three clk cycles of po_clk, a frame was cut
                           by PO_RST and another met by rst_n, both with the select other than 2, and rising edges
                           were checked at all eight settings (against data edges too where d is not zero).
=========================  =====================================================================================

The pin timing needs a delay in the line. Defining SPC_DELAY_CELL_PS gives the delay cell model
(tb/cells/sg13g2_dlygate4sd1_1.v) a transport delay of that many picoseconds, and tests/run_bench.sh builds a
second program with 250 ps, in which it runs po_delay again as cell_delay.test=po_delay. The multiplexers and the
buffers keep zero delay. Without the define the model has zero delay, as in sign-off and the gate-level runs, and the
pin timing checks reduce to zero offsets and exact widths. Pin edges within eight cell delays after rst_n falls are
not judged, because the reset clears the launch registers between clk edges.

Note that a change of the setting moves the next rising edge of po_clk against the falling edge before it, so one low
phase at the pins is longer or shorter than two clk periods by (new - old) d. The high phase, which the receiver
uses, never changes.

Clock-gate probes for sign-off's mutants
----------------------------------------

Release 2.0's clock gates change no pin when they open too often, so sign-off's mutants of their enables survived the
locked runs. Sign-off counts extra benches of the same top in its mutants and coverage checks (not at a release), and
two carry tests/probes/gate_probes.sv: the locked testbench runs workload and po_delay with probes bound into
spc_chip's pins, the clock-gate cells, the memory macros and the po_clk multiplexers. Sign-off simulates its mutants
on the RTL flattened into spc_chip, so the probes read only those pins, which stand in both netlists, and find each
target by its instance path. A run fails at once when a target is missing (one solver root gate, nine read gates,
nine macros, three multiplexers).

=========================  =================================================================================
Probe                      Rule
=========================  =================================================================================
Solver root gate           From rst_n until the first completed register write the gate stays closed, with
                           test_mode low, because every request of the solver branch follows a write.
Memory read gates          Each of the nine wrappers' read gates is open in exactly the cycles after its macro
                           was read.
PO_DELAY select            The select is 2 in reset, the two 4-input multiplexers agree, the select changes only
                           at the clk edge one period after po_clk fell, and it shows the value last written to
                           PO_DELAY (decoded from the SPI pins) 14 clk cycles after the write's 48th edge.
=========================  =================================================================================

Each probe failed once on a copy of the RTL with the fault it looks for (solver gate enable tied high, read gate
enable on writes too, select not loaded, select loaded at po_clk), and on sign-off's own mutants 90, 101 and 12;
a copy with the solver gate's path misspelt fails the missing-target check. The solver probe judges only the span
before the first write, and the select probe rests on its own SPI decoder.

Vectors and the chip model
--------------------------

The generator describes each run as frames, SPI transactions and pin events, and the chip model computes what the
chip must show. A vector file starts with a line that names its generator, then holds:

======  ======================================================================================================
Record  Content
======  ======================================================================================================
H       clk period, ph_clk offset, end time (all in ps) and whether ph_data carries noise between frames
P       Phase frame: id, ph_clk edge of the first byte (even numbers are rising edges), number of bytes, ten words
O       Expected position frame, in order: id of the phase frame it solves, flags (cut by PO_RST, measured,
        saturated), seven words
C       SPI transaction at a start time: write, read with expected value and mask, SYNC_TIME capture and
        difference check, or a CTRL or PO_DELAY write placed inside a position frame from the latency last
        measured, the PO_DELAY write in a given clk cycle after a rising edge of po_clk
X       Pin event at a time: rst_n pulse, rst_n pulse inside the next position frame, sync pulse, ph_clk stop and
        restart, irq level, figure mark, note, end
======  ======================================================================================================

The specification fixes outcomes rather than cycle counts, so the chip model places every internal event in a window
of time and raises Ambiguous for any expected value that would depend on the order of two windows that overlap. The
generator keeps moving the stimulus until every expected value is fixed. An SPI write that rst_n interrupts is
discarded, and a frame that a receiver reset meets is dropped. PO_DELAY keeps bits [2:0] of a write, is set to 2 by
rst_n and is not touched by CTRL. An rst_n pulse inside a position frame is given the whole span in which that
frame can be sent, the frame is marked as cut, and the sequence number restarts behind it. The windows, in clk
cycles, are:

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
Load of the lengths, from the start of its sample                 2 to 25          Interface (23 cycles), measured
                                                                                   offset
================================================================  ===============  ==================================

The lower bound of 600 cycles for a sample is not in the specification, which gives about 900 cycles for a
solution. The spi run needs it to place a second command while the calibration memory is still busy. The workload
run measures a latency of 757 cycles, so a solution takes about 730 cycles from the frame's commit, which leaves a
margin of about 130 cycles. If the solver gets faster than 600 cycles, the collision reads of the spi run fail.
At the 125 MHz grade the three SPI transactions after the collision frame's landing take the same time and so
reach more cycles into the solve, and the 600-cycle bound leaves the busy bits of the STATUS read open. For that
frame alone the generator takes 650 cycles as the lower bound (``COLLISION_MIN`` in gen_bench.py), which changes no
read at 8.696 ns; a solver faster than 650 cycles fails the spi run at both grades.

Vectors for the 125 MHz grade
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The generators take ``--period-ps`` and ``--interval-ns``. Their default output is the locked 115 MHz set, byte for
byte. ``tests/cases/bench_125mhz``, ``power_125mhz`` and ``limits_125mhz`` hold the same runs and seeds written at
8,000 ps with frames every 9.2 us, and their generated-file line names the options::

    python3 tests/gen/gen_bench.py --period-ps 8000 --interval-ns 9200 --output tests/cases/bench_125mhz
    python3 tests/gen/gen_power.py --period-ps 8000 --interval-ns 9200 --output tests/cases/power_125mhz
    python3 tests/gen/gen_limits.py --period-ps 8000 --interval-ns 9200 --output tests/cases/limits_125mhz

Spacings between frames follow the interval, spans in cycles follow the clock, and offsets that place an SPI
transaction, sync or reset near a frame stay in time, since the SPI and phase-link timing is the board's. The
scenario run rx_wake scales its uneven gaps with the interval. ``design_fast.json`` names these vectors, and
``DESIGN=design_fast.json tests/run_bench.sh`` runs the bench on them.

A frame accepted while a sample loads its lengths replaces that sample, counts as an overrun and restarts the load,
so the newer frame's sample starts at its own commit. With SOLVE_EN low, such a frame ends the sample unsolved; the
model takes that case as ambiguous, since it gave the sample to the solver model when SOLVE_EN fell.

The saturated burst of the workload run keeps the solver busy, so which frames are held and which are replaced
depends on how long a sample takes, which the specification leaves open. From its first frame on, the model takes
the spans measured on the RTL at two lanes instead:

================================================================  ===============  ==================================
Event (saturated burst)                                           Window           Measured
================================================================  ===============  ==================================
Frame accepted, from the ph_clk edge of its last byte             6 to 10          7.4 to 8.5
Solution leaves the sequencer, from the start of its sample       726 to 742       732
Next held sample starts, from the start of a sample               872 to 876       874
================================================================  ===============  ==================================

A change of the solver's cycle count therefore shows as a failure of the burst, and the generator's constants
(BUSY_CYCLES and BURST_TIMING in gen_bench.py) must then be measured again.

Each run is written in two passes. A dry pass puts every memory word straight into the model and records which
calibration words and profile points the solver model reads. The real pass loads exactly those over SPI, so no run
depends on memory contents that it did not write (gate-level runs start with random memories). Every run that solves
loads the calibration words 0 to 61 and only the profile points its trajectory touches (between 16 and 60 of them).
Words 62 and 63 are not read by the solver, and the spi run uses them for the collision tests.

The stage is the solver model's example geometry and profiles (example_geometry, example_profiles, make_cal). The
phases are its float truth function of the pose and air index, rounded, on a random phase offset per axis. The
numerics run starts its beam spots near the ends of the profiles and moves them 24 times slower, so that long travel
reaches both clamps while touching few profile points.

The example profiles are smooth, with tangents below about 100 u per point, and the example yaw is a few microradians.
The slope term of the flatness correction (spot shift times tangent) then stays far below one u, and a run cannot
tell a wrong tangent from a right one. The link and spi runs therefore use rough profiles instead (rough_profiles in
stage.py), three short waves per axis with tangents up to about 10^4 u per point.

The lowest fraction bits of a spot move a height by at most about 1 u, which moves the pose by about a quarter of a u,
while the position words resolve 16 u. At most operating points the solver's rounding hides such a change. The spi
run therefore places each home spot where clearing fraction bit 0 or bit 1 moves the height by 1 u, and before its
main part it takes eight first solutions at home, one for each axis. For each, the home height of that axis is moved
by a few u (2 to 5 in the present vectors, at most 7, so that the lengths at home still round to zero), at which the
solver model shows a change of the first solution for either bit. The solver is reset between them.

In the example geometry the rx column has the same sign pattern in every run, so the rx-y entry of the normal matrix
is always negative and its bit 30 always set, and the cross gains of the translation axes are below 2e-3. The resets
run reverses the sign of rx, which makes that entry positive, and scales the cross gains by 25 (to at most 0.05).
In a sample solve of that stage the elimination terms change 67 of the 80 factor entries that have them, against 51
without the scaling.

Runs
----

================  ====================================================================================================
Run               What it checks
================  ====================================================================================================
workload          Reset, load, enable, two first samples, then 12 frames at 100 kHz (one every 10 us, 1,150 clk
                  cycles) with the stage moving in all six coordinates and the tracker axis moving, FRAMES read
                  between frames, a sync in mid-stream, then an idle window and a check of every counter, event and
                  pose register. Then a saturated burst: two frames in each sample time for five sample times (250
                  and 550 cycles after each start), so that every sample is followed at once by the next and five
                  held frames are replaced. Then a frame that arrives 13 cycles into the load of a held sample and
                  replaces it. OVERRUNS reads 6 at the end. Prints the figures below.
resets            Each reset alone in mid-traffic, with an access at the first moment
                  allowed after it ends: RX_RST in the middle of a frame, then a frame at the first rising edge the
                  receiver may take; SOLVER_RST in the middle of a solve, then the next frame; PO_RST in the middle of
                  a position frame, which must be cut, then a sync; a transaction closed after 30 bits, then one half
                  a period later; rst_n during a solve and during an SPI write, then a read whose spi_cs_n falls as
                  rst_n rises. Then the first samples after reset, and a receiver and solver reset with ph_clk stopped
                  in a frame, restarted in the middle of the next frame. Its stage has rx reversed and larger cross
                  gains.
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
                  the last edge of a write, two sync edges with SYNC_TIME. Then eight first solutions at home on
                  rough profiles, each after a solver reset and a rewrite of one home height, which show the two
                  lowest fraction bits of every spot (see above). Then with the solver running: a
                  calibration read during a solve with a command refused while it is pending, back-to-back
                  calibration writes during a solve, a calibration word rewritten with its own value during a solve,
                  profile reads swept across the map lookup, and a profile word rewritten during a lookup.
link              Three frames before enable with the stage moving, so that the first solution and its zero-order
                  prediction come from a moved pose. Beam spots move 100 times faster than in the example geometry
                  (0.2 to 0.5 points a sample), so that the spot prediction shows in the heights. Rough profiles and
                  a yaw that grows by 0.1 mrad a sample (to 3.9 mrad), so that the tangent of every axis shows
                  through the slope term of the flatness correction. Six bad frames,
                  each just behind a good one (cut after four words, after one byte and after 39
                  bytes, 41 and 48 bytes, bad check word), a frame of 43 bytes followed at once by a frame that
                  must be ignored, a frame of 42 bytes followed by a frame from a falling edge and then one after a
                  single low falling edge, both to be ignored, a missing frame, bursts of 3, 4 and 2 frames faster than
                  the solver, with noise on ph_data between frames. FRAME_ERRORS, OVERRUNS, status bit 10, EVENTS
                  and irq.
numerics          Frames before enable, first samples after enable, an air index change with the stage still,
                  a pivot threshold raised for two frames (invalid solutions) and restored, long travel in x and y to
                  2.38e9 counts on the x and y axes with phase wraps and beam spots running into both clamps, a jump
                  that saturates the residuals, SOLVE_EN cleared during a solve, and a restart with the receiver and
                  the solver reset together.
po_delay          PO_DELAY after reset, then every setting written with bits [31:3] set and read back, each held
                  for about 150 po_clk cycles. All three soft resets together with PO_DELAY at 5. Then seven frames,
                  each with one PO_DELAY write inside it (to 7, 0, 5, 1, 6, 2 and 4), placed in turn in the three
                  clk cycles of po_clk. PO_RST inside a frame with PO_DELAY at 6, then a sync and two frames, and
                  rst_n inside a frame with PO_DELAY at 5, then PO_DELAY, CTRL and ID. Every frame is compared byte
                  by byte, and the probes (see above) check the select and, in cell_delay.test=po_delay, the pin
                  timing.
================  ====================================================================================================

Every run starts from a random state (+verilator+rand+reset+2, with a seed of its own), as the gate-level runs of
sign-off do. The generator also confirms from the model that the numerics run reaches what it is meant to: the pose
stays within one count while the index changes, the two singular frames are invalid and the three after them valid,
the lengths pass 2^31 counts, the spots reach point 0 and point 510 with its full fraction, and phases cross the
32-bit wrap 20 times. The travel stays below 2^32 counts because the solver follows at most about 2e7 counts of stage
motion a sample without saturating its normal equations, and reaching 2^32 counts would take about 110 frames.

For the link and spi runs the generator replays the solved samples on a fresh solver model, checks that the replay
gives the chip model's position frames, and then replays them with one change at a time. In the link run a zero
tangent on any one axis changes 27 to 33 of the 34 frames. In the spi run clearing fraction bit 0 or bit 1 of any one
axis changes that axis's first solution at home. The generator stops with an error where a confirmation fails. Each
confirmation was seen to stop it once: the link run with the smooth profiles, and the spi run with the home offsets
left at zero.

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
Frames faster than the solver for five sample times               workload     Every solved frame bit-exact, the
                                                                               replaced ones absent, OVERRUNS,
                                                                               back-to-back interval
Frame accepted while a held sample loads its lengths              workload     The held sample replaced and
                                                                               counted, the newer one solved
Tangent of every axis in the result                               link         A zero tangent changes frames on
                                                                               every axis, confirmed in the model
Lowest two fraction bits of every spot in the result              spi          Confirmed in the model for each axis
                                                                               and bit
ph_frame low at a single rising edge after a rejected frame       link         The frames after it ignored, FRAMES
                                                                               and FRAME_ERRORS
Positive rx-y entry of the normal matrix                          resets       Every frame bit-exact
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
solution_capacity_cycles        Mean interval between the first bytes of the six position frames of the saturated burst,
                                in clk cycles
==============================  =========================================================================================

The bench fails the run if the latency is over 1,000 cycles, if the mean interval rounded to whole cycles is over
1,150, or if any interval differs from that of the phase frames by more than three cycles. The phase frames come
every 10 us, which is 1,149.95 cycles, and a position frame can start only on a po_clk edge, so the mean of the 11
intervals is rounded before it is compared. The frames come at 100 kHz, so the interval
shows that the chip keeps up with that rate, not how fast it could go. The saturated burst shows that: the bench
fails the run if the mean interval of the burst, rounded to whole cycles, is over 1,150, or if any of its intervals
differs from the first by more than three cycles, which would mean that the solver idled between two samples. The
windows are placed after the idle window, so the burst does not change them.

Results
-------

All six runs pass on the RTL with LANES = 2, in the bench check of sign-off
(``signoff run signoff/spc.toml --only lock,design,bench``). The figures are from the workload run, and the times are
the simulator's wall time in that check.

==========  =========  =========  ==========  ====================================================================
Run         Simulated  Wall time  Position    Result
                                  frames
==========  =========  =========  ==========  ====================================================================
workload    921 us     1.0 s      22          pass; latency_cycles 757, solution_interval_cycles 1150,
                                              solution_interval_max_cycles 1152, solution_capacity_cycles 874
resets      933 us     1.0 s      18          pass
reset_min   385 us     0.4 s      0           pass
spi         2.24 ms    2.4 s      32          pass
link        1.56 ms    1.8 s      34          pass
numerics    1.89 ms    2.0 s      85          pass
==========  =========  =========  ==========  ====================================================================

The six runs take about 9 s together, and the bench check with its build 15 s. The windows of the workload run are
full_start_ns 625173 to full_end_ns 749497 and idle_start_ns 751497 to idle_end_ns 771497. The capacity of 874
cycles a sample is 132 kHz at 115 MHz. The coverage check of sign-off reaches 99.0% of the lines (1,406 of 1,420)
and 97.9% of the branches (792 of 809).

With PO_DELAY (release 1.1, ``make eco1-bench`` in the patched copy), the seven runs and cell_delay.test=po_delay
pass in ``BENCH_JOBS=4 bash tests/run_bench.sh``. Its times are wall time on this machine:

========================  =========  =========  ==========  ===============================================================
Run                       Simulated  Wall time  Position    Result
                                                frames
========================  =========  =========  ==========  ===============================================================
workload                  921 us     2.1 s      22          pass, the same figures as above
resets                    933 us     1.7 s      18          pass
reset_min                 385 us     0.5 s      0           pass
spi                       2.24 ms    5.8 s      32          pass
link                      1.56 ms    4.2 s      34          pass
numerics                  1.89 ms    4.8 s      85          pass
po_delay                  902 us     1.9 s      13          pass; 20 changes of PO_DELAY, the select followed after 1, 2
                                                            and 3 cycles 7, 8 and 5 times, the first new po_clk edge
                                                            after 2, 3 and 4 cycles as often
cell_delay.test=po_delay  902 us     5.0 s      13          pass; 917 to 25,020 rising edges and 9 to 85 pairs with a data
                                                            edge checked at each setting
========================  =========  =========  ==========  ===============================================================

The eight runs take 26 s, and the script with its two builds 2.5 minutes.

Surviving mutants
-----------------

The mutants check of sign-off (``--only mutants``) passes on its first draw and on the draw of ``--seed 2``:

=========  ===========================  ===========================  =====================================
Draw       All mutants                  Control logic                Survivors
=========  ===========================  ===========================  =====================================
1          27 of 30 caught (90%)        17 of 20 caught (85%)        3, 4, 16, 90, 101, 108
2          27 of 30 caught (90%)        17 of 20 caught (85%)        0, 3, 18, 99, 101, 102
=========  ===========================  ===========================  =====================================

With the bench as it was before the changes below, the same RTL gave 26 of 30 and 15 of 20 on draw 1, and 26 of 30 and
16 of 20 on draw 2. Mutants 16 and 101 of draw 1 were proved equivalent on the RTL before the receiver's clock-gating
and test-mode changes, and their proofs are now undecided within the time limit. The runs now catch these mutants:

=====  ======  ==================================================  ========  ==============================
Draw   Number  Mutant                                              Run       Check that fails
=====  ======  ==================================================  ========  ==============================
1      6       rtl/map_unit.sv:125, bit 1 of the spot fraction of  spi       First solution at home of axis
               axis 2 stuck at 0                                             2, word 1
1      92      rtl/work_rf.sv:101, word 26 (tangent of axis 1)     link      Position frame 4, word 0
               written by every other load
1      97      rtl/csr.sv:214, bit 2 of OVERRUNS + 1 stuck at 0    workload  OVERRUNS after the burst, 2
                                                                             against 6
2      5       rtl/solver_mux4.sv:15, bit 30 of word 15 stuck at   resets    Position frame 0, status word
               1 on the read port of lane 1
2      92      rtl/ph_rx.sv:127, the receiver leaves its drain     link      FRAMES after the 42-byte frame
               state at a single low rising edge
=====  ======  ==================================================  ========  ==============================

The survivors below are not caught. None has a proof, and each reason says what was read or run.

* 1-3, rtl/mac_lane.sv:172, negative saturation of lane 0's 48-bit result stuck off. That result is used only by the
  model step, as the modelled length M_i. It saturates only below -2^47 u, while 16 L_i stays within 2^43 u of zero,
  and the solver chapter's limits keep the residual 16 L_i - M_i below 2^31 u, so within the limits M_i stays above
  -(2^43 + 2^31) u. No run of the locked bench leaves those limits. The extra run ``model_clamp``
  (``tests/gen/gen_limits.py``) now leaves them on purpose and catches this mutant (mutant 3 of the current draw,
  9 errors, the first at position frame 49): six coordinates run out at the step limit for 48 samples, then axis 0
  gets a gain of -2^31 on all six while the solver runs, so that its modelled length of about -2^47.14 u must be
  clamped to -2^47 u. The accumulator's own saturation (mac_lane.sv lines 137 and 138) is still not reached.
* 1-4, rtl/recip_unit.sv:145, bit 41 of the reciprocal's multiplier stuck at 0. Only the last Newton-Raphson product
  can reach bit 41. The model's steps (reciprocal_quotient in model/spc/fixed.py), run over all 2^23 normalised
  mantissas, give at most 0x1FFFFFDCE0A, below 2^41. A zero pivot does set the bit, but it is always flagged, and the
  unit then sends the mantissa 2^23 - 1 whatever the product.
* 1-90, rtl/clk_rst.sv:51, enable of the solver's root clock gate stuck at 1. The branch then gets a clock edge in
  every cycle. While the request is low the sequencer is idle with no pulse or frame pending and the lanes and the
  reciprocal unit are empty, so an extra edge reloads their flops with the values they hold. Only the register
  file's read registers take new values, and every step reloads them before use. This was read in the RTL, not
  proved. A lock-step
  simulation of the RTL against a copy with the gate held open ran all six runs with no difference in any output,
  in the sequencer's state, the solution registers or the reciprocal unit, while the gate was closed in 65% to 100%
  of the cycles. Only the power changes.
* 1-108, rtl/seq_ctrl.sv:1006, pipe1_valid set by an issue of a non-calibration step. pipe1_valid and pipe2_valid are
  read only in calibration steps, and every calibration step starts by draining the lanes, which takes at least
  four cycles after the last issue, so both are clear again when it issues. A probe on the six runs counted 89,913
  such issues, and none reached a running calibration step within two cycles.
* 1-16, rtl/sync2.sv:15, first stage of the receiver's release synchroniser on clk without reset. rx_run holds the
  second stage in reset, while the first keeps sampling ph_ready, which every such reset also clears through ph_run.
  At least one clk edge falls in between while ph_ready is 0 (a soft reset lasts a whole register write, and after
  rst_n rx_run follows two edges after the reset synchroniser), so the first stage holds 0 when the second is
  released, and its own reset value is never seen.
* 1-101, rtl/sram_512x32.sv:59, the read register of profile memory 6 loaded after writes as well. The map unit and
  the host use a profile word only after a read of their own, which reloads the register, so what a write leaves
  there is never used.
* 2-0, rtl/map_unit.sv:125, spot fractions without reset. The sequencer writes all eight spots before every lookup,
  so the reset value is never used.
* 2-3, rtl/clk_rst.sv:91, rx_run without reset. rx_run only clears the clk stage of the receiver's release
  synchroniser, whose input ph_ready is cleared by rst_n through ph_run. At the first two clk edges during or after
  rst_n that zero reaches rst_rx_n, before the ph_clk side can leave reset, so the receiver's clk side is reset in
  either case.
* 2-18, rtl/map_unit.sv:279, bit 6 of the h01 sum forced to 1 in its saturation compare. The sum lies between 0 and
  2^17, and setting bit 6 of any value up to 2^17 - 1 leaves it at most 2^17 - 1, so the compare is unchanged.
* 2-99, rtl/csr.sv:210, bit 15 of FRAMES + 1 stuck at 0. It shows only from the 32,768th accepted frame, which takes
  15 ms of simulation, far beyond the bench's budget.
* 2-101, rtl/seq_ctrl.sv:961, pivot_col taking col in every cycle. The ll step that follows each pivot waits for the
  reciprocal, so col does not change before the flag is stored. A probe counted more than 2,000 reciprocals on the six
  runs, all with pivot_col equal to col when they ended.
* 2-102, rtl/seq_ctrl.sv:616, the hazard of operand A against lane 0's write-back stage dropped. The schedule at two
  lanes is fixed, and a probe on five runs found that only lane 1 ever stalls on a word in lane 0's write-back stage
  alone (756 times). The mutated compare is lane 0's write-back stage against another reader: with lane 1 as the
  reader, those stalls would have read old values, which differed, and the runs would have failed.

Not covered
-----------

* The select checks and the pin timing of PO_DELAY run only in tests/run_bench.sh, because the sign-off bench must
  not reach inside the design. Sign-off's bench and its gate-level runs of po_delay check the register, the frames
  and the po_clk shape at the pins only.
* The pin timing uses one ideal cell delay of 250 ps and zero-delay multiplexers and buffers, so it shows which tap
  drives po_clk, not the real skew, which is left to the timing analysis and the board check.
* Whether the select is constant away from its load edge is shown by the assertion in simulation only.
* po_clk while rst_n is low, which the interface does not specify. The reset clears the select at once, and the pin
  edges right after rst_n falls are not judged.

* An event in the same clk cycle as the write that clears it. The bench cannot place the two in one cycle from the
  pins, so the rule that the bit stays set is not checked.
* Whether a profile access actually met a running lookup. The spi run sweeps eight command times across the span
  where the lookup runs and checks each result, but the pins do not show the collision.
* SOLUTIONS and the pose registers after a position frame cut by PO_RST, which the interface leaves open. The
  sequence number after PO_RST is checked only after a sync edge.
* Lengths beyond 2^32 counts (see above), test mode and scan, a sync edge held through reset, and ph_clk faster
  than 50 MHz.
* The latency is measured over 12 frames at one phase of ph_clk to clk per run, so it is not a proven worst case.
* The saturated burst and the frame in a load rest on the spans measured on the RTL at two lanes. They check the
  overrun rule and the capacity at that timing only.
* A height change of about 1 u shows in the position words only where the pose lies close to a count step. The spi
  run places such poses for the two lowest fraction bits of each spot at home, but elsewhere a fault in the low bits
  of the map path can pass unseen.

Running
-------

tests/run_bench.sh regenerates the vectors when the generator or a model is newer than them, builds the testbench
with the delay probes under build/tb/obj and again with the cell delay under build/tb/obj_cell, with BENCH_JOBS
threads (two by default), runs every run of design.json's bench (or of tests/cases/bench/runs.txt) in the first and
cell_delay.test=po_delay in the second, prints each result with its figures and ends with a line of passes and
failures. Give run names to run only those. A run's
log is build/tb/run.NAME.log. Until rtl/spc_core.sv exists, the script builds against a port-only placeholder, which
you make by hand in build/tb/placeholder and never commit.
