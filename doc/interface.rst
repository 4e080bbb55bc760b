Interface
=========

This document gives what you see at the pins and registers of the stage position processor: the ports, the phase
and position links, the SPI protocol, the registers and the memories. It states every outcome where two requests
meet on one address or resource. The internal number formats of the solver and map unit are in the plan
(:doc:`spec`), sections on the solver and the map unit.

Ports
-----

All signal pads use 3.3 V I/O cells. Inputs are sg13g2_IOPadIn. The south and north outputs are
sg13g2_IOPadOut16mA and the ten position-link outputs are sg13g2_IOPadOut30mA.

=============  =====  =====  ==========================================================
Port           Dir    Side   Function
=============  =====  =====  ==========================================================
clk            in     south  Core clock, 115 or 125 MHz by speed grade
rst_n          in     south  Chip reset, asynchronous, active low
sync           in     south  Servo synchronisation, asynchronous, rising edge captured
spi_sclk       in     south  SPI clock, mode 0, 25 MHz at most
spi_cs_n       in     south  SPI chip select, active low
spi_mosi       in     south  SPI data in
spi_miso       out    south  SPI data out
irq            out    south  Interrupt, active high level
ph_data[7:0]   in     west   Phase link data, both edges of ph_clk
ph_clk         in     west   Phase link forwarded clock, 50 MHz
ph_frame       in     west   Phase link frame marker
po_data[7:0]   out    east   Position link data
po_clk         out    east   Position link forwarded clock, clk divided by 3
po_frame       out    east   Position link frame marker
test_mode      in     north  Test mode, 0 in normal operation
scan_en        in     north  Scan shift enable, 0 in normal operation
scan_in[2:0]   in     north  Scan chain inputs
scan_out[2:0]  out    north  Scan chain outputs
=============  =====  =====  ==========================================================

Hold test_mode and scan_en low in normal operation.

Phase link
----------

The phase link carries one frame per servo sample. A frame is ten 32-bit words sent as 40 bytes on ph_data, one
byte on each rising and each falling edge of ph_clk, so a frame takes 20 ph_clk cycles. The link is center-aligned:
ph_data and ph_frame are valid from 3 ns before to 3 ns after each ph_clk edge.

The frame starts with the first rising edge of ph_clk at which ph_frame is high after it was low at the preceding
falling edge. ph_frame stays high for all 40 bytes and must then be low for at least two ph_clk cycles before the
next frame. Each word is sent most significant byte first, starting on a rising edge.

=====  =========================================================================
Word   Content
=====  =========================================================================
0..7   Phase of measurement axis 0 to 7, unsigned 32-bit, in counts
8      Phase of the wavelength-tracker axis, unsigned 32-bit, in counts
9      Check word: 32'h5A5A5A5A XOR word 0 XOR ... XOR word 8
=====  =========================================================================

A frame is accepted when it has exactly 40 bytes and its check word matches. A frame whose ph_frame falls before
the 40th byte, or stays high at the 41st, or whose check word differs, is rejected. The receiver then ignores
ph_data until ph_frame has been low for one cycle. A rejected frame increments FRAME_ERRORS, sets EVENTS.FRAME_ERROR
and changes no other state: the unwrapped lengths are updated only by accepted frames.

On each accepted frame the receiver unwraps every axis to a 40-bit signed length ``L_i``. The first accepted frame
after a reset of the receiver sets ``L_i = 0`` for every axis and stores the phases. Each later accepted frame adds
the difference of the new and the stored phase, taken modulo 2^32 as a signed 32-bit number, to ``L_i``. Motion of
more than 2^31 counts between two accepted frames therefore cannot be followed.

Accepted frames update the lengths whether or not the solver is enabled. While the solver is enabled, each accepted
frame starts a solution. If a frame is accepted while a solution or the following map lookup is still running, it is
held and its solution starts when the lookup ends. While the solver is enabled, if another frame is accepted while
one is held, or within the first 23 cycles of a solution while the sequencer is still loading the lengths, the older
frame is replaced and counted in OVERRUNS.

Position link
-------------

po_clk is clk divided by three: high for one clk period and low for two. po_data and po_frame change together with
the rising edge of po_clk and are held for the whole po_clk period, so a receiver samples them on the falling edge of
po_clk or later. At the pins, every data and frame edge lies within 1.5 ns of the rising edge of po_clk, with loads
of up to 10 pF on each pin, at the PO_DELAY setting for your loads from the table under "Board loads and PO_DELAY"
in the datasheet. The reset setting serves boards whose loads lie within 4 pF of each other, and the datasheet gives
the rule with its figures. po_clk runs whenever the chip is out of reset.

PO_DELAY moves po_clk against the data. po_clk leaves the core through a line of eight taps, seven delay cells
long, and a multiplexer, and each data and frame pin through one delay cell and a multiplexer of the same kind on
the same select with its inputs joined, so that the data and po_clk pass the same multiplexer paths at every
setting. SETTING 2 is the reset value; it puts po_clk one delay cell after the data, where the window's setup and
hold margins are closest. Each step up moves po_clk later against the data by one delay cell, and each step down
moves it earlier by the same. The datasheet gives the step at each corner.

The multiplexers' select loads from PO_DELAY only at the clk edge one period after po_clk falls, when every tap of
the line is low and the data in their lines hold still, so a write never cuts or stretches a po_clk pulse and
frames go on unchanged. Counted from the clk
edge at which PO_DELAY takes the write, the select follows within three clk periods, and the first rising edge of
po_clk with the new delay leaves the pin within four. A write whose register edge is itself a select load edge is
taken at the next one, three periods later. The high phase of po_clk never changes, but the low phase in which the
select changes is longer or shorter than two clk periods by the difference of the two delays.

Each solution is sent as one frame of seven 32-bit words, most significant byte first, one byte per po_clk cycle.
po_frame is high for the 28 bytes of the frame and low between frames, and po_data is zero outside frames.

=====  =========================================================================
Word   Content
=====  =========================================================================
0..5   Position x, y, z, rx, ry, rz: bits [35:4] of each 48-bit solution register
6      Status word (below)
=====  =========================================================================

The translation words are in counts and the rotation words in units of 2^-28 rad; the plan gives the solution
registers' formats.

========  ==========================================================================
Bits      Status word
========  ==========================================================================
31:24     Sequence number: solutions sent since the last sync edge, modulo 256
23:11     0
10        A frame was rejected or overrun since the previous solution
9         First solution after the solver was enabled (zero-order prediction)
8         Valid: no pivot was at or below the threshold
7:6       0
5:0       Pivot flags: bit k set when pivot k of the last iteration was at or below the threshold
========  ==========================================================================

A solution that is not valid is sent, but it is not committed: the solution registers, the prediction history and
the modelled lengths keep the last valid solution, and the next sample is solved from it.

Latency is counted from the ph_clk edge that carries the last byte of word 8 to the rising edge of po_clk that
launches the last byte of position word 0. It is at most 1,000 clk cycles. The chip is built with two lanes, at which
a solution keeps the sequencer and the calibration memory busy for about 740 cycles, and never less than 600.

Status bit 10 covers every rejected frame and overrun from the cycle after the previous solution left the sequencer
up to the cycle in which this one leaves it. CTRL.PO_RST cuts a frame being sent at the next rising edge of po_clk,
drops the solutions that arrive while it is set (they are not counted in SOLUTIONS and not shown in POSE) and sets the
sequence number back to 0.

SPI
---

The SPI port is a mode 0 slave (clock idle low, data sampled on the rising edge of spi_sclk and changed on the
falling edge), most significant bit first. Every transaction has 48 bits:

========  ===============================================================
Bits      Content
========  ===============================================================
47        1 for a read, 0 for a write
46:40     Register address
39:32     Turnaround: spi_mosi is ignored and spi_miso is 0
31:0      Data: from spi_mosi for a write, on spi_miso for a read; spi_miso is 0 in a write
========  ===============================================================

Lower spi_cs_n at least half an spi_sclk period before the first rising edge of spi_sclk, and keep spi_sclk low
while spi_cs_n is high. spi_sclk runs at 25 MHz at most, and clk must run during a transaction. For a read, the
register is read in the clk domain during the turnaround, at a clk edge between the 8th and the 16th rising edge
of spi_sclk, and spi_miso carries its value from the falling edge after the 16th
rising edge. spi_miso is valid 18 ns after each falling edge of spi_sclk. A write takes effect in the clk domain
within four clk cycles after the 48th rising edge of spi_sclk, even if spi_cs_n rises straight after that edge.

A transaction with fewer than 48 bits has no effect, apart from a read that has passed its turnaround, which
returns data and changes nothing. Bits after the 48th are ignored until spi_cs_n rises. spi_miso is 0 while
spi_cs_n is high.

Registers
---------

Registers are 32 bits wide. Unused addresses read 0 and ignore writes. Bits not listed read 0.

=======  ============  =====  ===================================================================
Address  Name          Type   Content
=======  ============  =====  ===================================================================
0x00     ID            R      32'h5350_4301
0x01     CTRL          RW     [0] SOLVE_EN, [1] RX_RST, [2] SOLVER_RST, [3] PO_RST; reset 0
0x02     STATUS        R      [0] MEM_BUSY, [1] RX_IN_RESET, [2] SOLVER_BUSY, [3] SOLVER_IN_RESET
0x03     EVENTS        R/W1C  [0] INVALID, [1] FRAME_ERROR, [2] MEM_DONE, [3] MEM_REFUSED,
                              [4] SOLUTION, [5] SYNC, [6] OVERRUN
0x04     IRQ_MASK      RW     Same bits as EVENTS; irq = OR of (EVENTS AND IRQ_MASK); reset 0
0x05     MEM_ADDR      RW     [12:9] memory (0 to 7 profile of axis 0 to 7, 8 calibration), [8:0] word
0x06     MEM_WDATA0    RW     Write data, bits 31:0
0x07     MEM_WDATA1    RW     Write data, bits 63:32 (calibration memory only)
0x08     MEM_CMD       W      1 starts a read, 2 starts a write; other values are ignored; reads 0
0x09     MEM_RDATA0    R      Read data, bits 31:0
0x0A     MEM_RDATA1    R      Read data, bits 63:32 (0 for a profile memory)
0x0B     FRAMES        R      Accepted frames, modulo 2^32
0x0C     FRAME_ERRORS  R      Rejected frames, modulo 2^32
0x0D     SOLUTIONS     R      Solutions sent, modulo 2^32
0x0E     OVERRUNS      R      Held frames replaced by a newer one, modulo 2^32
0x0F     SYNC_TIME     R      Value of a free-running clk cycle counter at the last sync rising edge
0x10     POSE0         R      Word 0 of the last solution sent
...      ...           ...    ...
0x15     POSE5         R      Word 5 of the last solution sent
0x16     POSE_STATUS   R      Status word of the last solution sent
0x17     PO_DELAY      RW     [2:0] SETTING, delay of po_clk against the data (0 to 7); reset 2
=======  ============  =====  ===================================================================

All counters and sticky bits are cleared by rst_n. PO_DELAY is set to 2 by rst_n only, and keeps its value through
PO_RST and the other soft resets. FRAMES, FRAME_ERRORS and OVERRUNS are cleared by RX_RST too,
and SOLUTIONS by SOLVER_RST. A write of 1 to an EVENTS bit clears it. If an event occurs in the same clk cycle as the
write that clears it, the bit stays set.

Memory access
-------------

You reach the nine memories only through MEM_ADDR, MEM_WDATA0, MEM_WDATA1 and MEM_CMD. A write to MEM_CMD takes a
copy of MEM_ADDR and of the write data and sets STATUS.MEM_BUSY. The access is made when the memory is free, and
then MEM_BUSY clears and EVENTS.MEM_DONE is set. For a read, MEM_RDATA0 and MEM_RDATA1 then hold the word, and keep
it until the next read ends.

A profile memory is busy while the map unit reads it, which takes about 100 cycles after each solution. The
calibration memory is busy while a solution runs, which can take about 900 cycles. A command written while MEM_BUSY
is set is refused: it sets EVENTS.MEM_REFUSED and changes nothing else, and the pending access goes on. A command
that names memory 9 to 15, or a calibration word above 63, is refused in the same way. Writes to MEM_ADDR and
MEM_WDATA while MEM_BUSY is set change only the next command.

A profile word is ``{height[15:0], slope[15:0]}`` of one point. The calibration memory's layout is in the plan.
Writing the calibration memory or a profile while the solver is enabled is allowed; a solution that is running
keeps the words it has read, and the order of the write and the next read is free.

Resets
------

=================  ==================================================================  ================
Reset              Clears                                                              Minimum length
=================  ==================================================================  ================
rst_n              Everything; the SPI logic is held in reset while rst_n is low        100 ns
CTRL.RX_RST        Receiver on both clocks, its FIFO, lengths and counters              held by you
CTRL.SOLVER_RST    Sequencer, lanes, reciprocal, map unit, solution registers,          held by you
                   modelled lengths, prediction history and the held frame
CTRL.PO_RST        Position link; a frame being sent is cut off. PO_DELAY and the       held by you
                   delay select keep their values
spi_cs_n high      SPI bit counter and shift register only                              half a period
=================  ==================================================================  ================

Asserting rst_n sets the delay select back to 2 at once. With a setting below 2, a po_clk edge that is still in the
line can then reach the pin a second time, so one short extra po_clk pulse, no longer than the delay of tap 2, can
follow the assertion while the frame being sent is cut.

rst_n is asserted asynchronously and released through synchronisers on clk and ph_clk, so ph_clk must run for the
receiver to leave reset. While RX_RST is set, or ph_clk is stopped after it was set, STATUS.RX_IN_RESET is 1 and the
receiver accepts no frame. Every frame whose ph_frame rises after RX_IN_RESET has cleared is received, and a frame
that starts earlier may or may not be. A soft
reset bit holds its logic in reset from the clk edge after its write takes effect, for as long as it is 1, so the
minimum length is one register write. A memory
command made while SOLVER_RST is 1 waits until it is cleared, because the map unit and the sequencer serve the
memories. The memories
keep their contents through every reset.

After rst_n the solver is disabled. Load the profiles and the calibration memory, then set CTRL.SOLVE_EN. The first
frame accepted after that starts a map lookup from the solution registers (zero-order prediction) and then the first
solution, which has status bit 9 set. When SOLVER_RST clears with SOLVE_EN set, the solver starts as after setting
SOLVE_EN: the first frame accepted runs the lookup from the cleared registers, and its solution has status bit 9 set.
Clearing SOLVE_EN lets a running solution finish and send its frame, and drops a held frame. A frame accepted while
SOLVE_EN is low within the first 23 cycles of a solution, while the lengths are still loading, ends that solution:
no position frame comes from it or from the new frame, and OVERRUNS does not count it.

Set SOLVE_EN only while the stage lies within the solver's offset limits of the solution registers, which after rst_n
and SOLVER_RST hold the zero pose. The solver chapter gives the limits under "Limits". Beyond them the iteration can
diverge while every solution is marked valid.

A receiver reset sets the lengths back to zero at the next accepted frame, while the solution registers keep their
values. Reset the solver together with the receiver, so that the position restarts from zero.

Synchronisation and interrupt
-----------------------------

A rising edge on sync sets EVENTS.SYNC, captures the cycle counter into SYNC_TIME and restarts the sequence number of
the position frames at 0. irq is high while any bit of EVENTS is set whose IRQ_MASK bit is set.
