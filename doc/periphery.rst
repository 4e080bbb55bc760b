Periphery
=========

The periphery is everything between the pins and the solver: the pad ring (spc_pads), the clock and reset block
(clk_rst), the phase receiver (ph_rx), the position link transmitter (po_tx), the SPI slave (spi_if) and the
register block (csr). Only ph_rx and spi_if run partly on a clock other than clk, and each of them crosses into clk
in one place. The register block also issues the host's memory accesses to the map unit and the sequencer. What you
see at the pins and registers is in :doc:`interface`.

spc_chip is the top level. It holds the pad ring u_pads and the core u_core (spc_core, parameter LANES), and its 18
ports are the chip's 36 signal pins. spc_core has the same 18 ports with the same names and widths, which carry the
core-side values.

Units
-----

Clocks and resets (clk_rst)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

clk_rst passes clk straight through as clk_aon. The clock tree and its root buffer are built in layout. The solver
and map branches start at root gates (icg, SCE = test_mode). Two clock muxes (clk_mux) replace ph_clk and spi_sclk by
clk in test mode. The block also holds the reset synchronisers, the flops that turn the soft reset bits into reset
trees, and the one-in-three phase of the position link.

The gate enables are ORs of the units' requests:

=============  ================================================================================================
Gate           Enable
=============  ================================================================================================
clk_solver     seq_clk_req | map_load_req | cal_access_pending
clk_map        map_clk_req | prof_access_pending
=============  ================================================================================================

A request must be a level from a flop on clk_aon, or on the gated branch itself if it stays stable while that branch
is stopped. The gate cell latches its enable while clk is low, so a request seen in a cycle opens the branch at the
clk edge that ends that cycle.

=====================  ===  =====  =========  ===========================================================================
Port                   Dir  Width  Domain     Function
=====================  ===  =====  =========  ===========================================================================
clk                    in   1                 Core clock from the pad
rst_n                  in   1      async      Chip reset from the pad
ph_clk                 in   1                 Phase link clock from the pad
spi_sclk               in   1                 SPI clock from the pad
spi_cs_n               in   1      async      SPI select from the pad
test_mode              in   1      static     Test mode from the pad
rx_soft_rst            in   1      clk        CTRL.RX_RST
solver_soft_rst        in   1      clk        CTRL.SOLVER_RST
po_soft_rst            in   1      clk        CTRL.PO_RST
seq_clk_req            in   1      clk        Sequencer needs the solver branch
map_load_req           in   1      clk        Map results wait for the load port
cal_access_pending     in   1      clk        Host access to the calibration memory pending
map_clk_req            in   1      clk        Map unit needs the map branch
prof_access_pending    in   1      clk        Host access to a profile memory pending
clk_aon                out  1                 Always-on branch
clk_solver             out  1                 Gated solver branch
clk_map                out  1                 Gated map branch
ph_clk_int             out  1                 ph_clk, or clk in test mode
spi_clk_int            out  1                 spi_sclk, or clk in test mode
rst_clk_n              out  1      clk        Chip reset, released on clk
rst_ph_n               out  1      ph_clk     Receiver reset, ph_clk side
rst_rx_n               out  1      clk        Receiver reset, clk side
rst_solver_n           out  1      clk        Solver reset (rst_n or SOLVER_RST)
rst_po_n               out  1      clk        Position link framing reset (rst_n or PO_RST)
rst_spi_n              out  1      async      SPI transaction reset: rst_n low or spi_cs_n high
rst_spi_cs_n           out  1      async      SPI select flags: spi_cs_n high
rst_spi_hold_n         out  1      async      SPI request and acknowledge: rst_n
rx_in_reset            out  1      clk        STATUS.RX_IN_RESET
solver_in_reset        out  1      clk        STATUS.SOLVER_IN_RESET
po_tick                out  1      clk        High one cycle in three: the position link registers load at its end
=====================  ===  =====  =========  ===========================================================================

In test mode every reset output is rst_n, so that scan controls the resets.

Phase receiver (ph_rx)
~~~~~~~~~~~~~~~~~~~~~~

The receiver captures ph_data and ph_frame on the rising edge of ph_clk and, in separate flops, on the falling edge.
At each rising edge it takes one byte pair: the byte of the previous rising edge and the byte of the falling edge
after it. A frame starts at a rising edge whose ph_frame is high when the falling-edge sample before it was low. Every
second pair completes a word. Words 0 to 8 go into the FIFO as they complete, with word 0 tagged as a frame's first
word. Word 9, the check word, is held until the rising-edge sample of byte 40 shows that ph_frame has fallen, and the
frame then ends with an entry that says whether it is good. A frame whose ph_frame falls early ends at once with a bad
entry, and so does a frame still high at byte 40. After a bad end, the receiver waits for a whole ph_clk cycle with
ph_frame low before it looks for the next start.

The FIFO holds eight entries of 34 bits (a 2-bit kind and a word) in ph_clk flops. Its write and read pointers are
4-bit Gray codes, each passed through a sync2 to the other side. The clk side reads one entry a cycle and counts the
words of the frame. A good end after exactly nine words commits the frame: every length is updated in the same clk
edge, and rx_frame_ok is high in the cycle after. Any other end gives rx_frame_err instead and changes no length.

The first frame accepted after a receiver reset sets every length to zero. Each later one adds the 32-bit wrapped
difference of its phase and the last accepted phase, sign-extended to 40 bits. The receiver does not store the last
phase. Each axis keeps instead an offset, minus its first phase, which makes the low 32 bits of the length equal to
the phase plus the offset for every later frame. As each word arrives, one shared adder forms the axis's candidate
length: the low half is the phase plus the offset, and the high byte steps by one where the low half wrapped in the
direction of the step. The commit only copies the nine candidates. For the first frame the candidate is minus the
phase, which the commit stores as the offset. The FIFO hands over at most one word a cycle, so one adder serves
all nine axes.

At the specified clock rates the FIFO holds at most two entries (the peak in the ph_rx_tb vectors run). If ph_clk
outruns clk, an entry that finds the FIFO full is dropped, and its frame can then only end bad or go unreported. The
first-word tag restarts the word count, so a frame is accepted only when all ten of its entries arrived in order. The
overflow run of the unit testbench checks this.

===============  ===  =======  ========  ======================================================================
Port             Dir  Width    Domain    Function
===============  ===  =======  ========  ======================================================================
ph_clk           in   1                  ph_clk_int
ph_rst_n         in   1        ph_clk    rst_ph_n
ph_data          in   8        ph_clk    Link data, both edges
ph_frame         in   1        ph_clk    Frame marker, both edges
clk              in   1                  clk_aon
rst_n            in   1        clk       rst_rx_n
rx_len_flat      out  360      clk       Lengths L_i, axis i at [40*i +: 40], signed
rx_frame_ok      out  1        clk       One-cycle pulse after a commit
rx_frame_err     out  1        clk       One-cycle pulse for a rejected frame
===============  ===  =======  ========  ======================================================================

FRAMES and FRAME_ERRORS count the two pulses in csr. The receiver needs no clock request, because it is always on.

Position link (po_tx)
~~~~~~~~~~~~~~~~~~~~~

po_tx takes a solution into a one-deep queue when sol_valid is high. At the next tick with the link idle, it moves
the queued solution into the frame register, stamps the sequence number and pulses po_sent. The frame register then
feeds a byte multiplexer that sends the six pose words and the status word, most significant byte first, one byte per
tick. po_clk, po_data and po_frame are flops on clk that all load at the end of a tick cycle, so data, frame and clock
change on the same clk edge and leave from registers that can share one leaf buffer. po_clk is high for the cycle
after each tick and low for the next two. One idle byte, with po_frame low and po_data zero, follows every frame.

The status word carries:

* bits 31:24, the sequence number. It is stamped when the frame is loaded and counts frames since the last sync
  edge. A sync edge in the loading cycle gives that frame 0.
* bit 10, set when rx_frame_err or seq_overrun pulsed after the previous sol_valid, up to and including the cycle of
  this one.
* bits 9:0, from sol_status[9:0]. Bits 31:10 of sol_status are not used.

A solution that arrives while one frame is being sent waits in the queue. A third one, arriving while the queue is
still full, replaces the queued solution, which is never sent or counted. The replacement keeps the error flag of the
solution it replaces. One frame with its idle byte takes 87 clk cycles, against about 1,150 between solutions, so the
queue is only used when the sequencer sends two solutions close together.

The first byte of a frame leaves 1 to 3 clk cycles after the edge that takes sol_valid, with the link idle. The last
byte of word 0 leaves 9 cycles after that.

===============  ===  =======  ========  ======================================================================
Port             Dir  Width    Domain    Function
===============  ===  =======  ========  ======================================================================
clk              in   1                  clk_aon
rst_n            in   1        clk       rst_clk_n: po_clk, the output registers and the frame register
po_rst_n         in   1        clk       rst_po_n: queue, framing state, sequence number, error flag
po_tick          in   1        clk       From clk_rst
sync_pulse       in   1        clk       From csr, one cycle per sync rising edge
sol_valid        in   1        clk       One-cycle pulse with a solution
sol_pose_flat    in   192      clk       Pose words 0 to 5, word k at [32*k +: 32]
sol_status       in   32       clk       Solver status, bits 9:0 used
rx_frame_err     in   1        clk       From ph_rx
seq_overrun      in   1        clk       From seq_ctrl
po_clk           out  1        clk       To the pad
po_data          out  8        clk       To the pads
po_frame         out  1        clk       To the pad
po_sent          out  1        clk       One-cycle pulse when a frame starts
po_words_flat    out  224      clk       The last frame started: pose words 0 to 5, then the status word at [223:192]
===============  ===  =======  ========  ======================================================================

SPI slave (spi_if)
~~~~~~~~~~~~~~~~~~

spi_if counts bits and shifts spi_mosi in on the rising edge of spi_clk_int. After the 8th rising edge of a read it
posts a request with the address. After the 48th rising edge of a write it posts a request with the address and the
data. A request is a toggle of req_toggle, with the command, address and data held in spi_clk flops beside it. clk
synchronises the toggle, performs the access in the cycle it sees the change, keeps the read word and returns the
toggle as ack_toggle. spi_clk synchronises that, and the 16th rising edge loads the read word into the shift
register if the acknowledge has arrived (zero otherwise). spi_miso is a falling-edge flop that sends bits 31 to 0
after the 16th to the 47th rising edges, and is zero at every other time.

The transaction logic (bit counter, command, shift register, spi_miso) is reset while spi_cs_n is high or rst_n is
low. The request toggle, the held command, address and data and the acknowledge synchroniser are reset by rst_n
alone. spi_cs_n rising straight after the last edge therefore cannot cut a write that clk is still taking, and a
toggle is never returned to a value that looks like a new request.

A transaction that rst_n cuts is discarded until spi_cs_n rises. Two flops make this work without a clock while
spi_cs_n is high. started (reset by spi_cs_n high) is set by the first rising edge of a transaction, and hold_alive
(reset by rst_n) by the first rising edge after rst_n. A rising edge that finds started set and hold_alive clear
belongs to a transaction that rst_n cut. It does no work and sets discarding, which holds the logic until spi_cs_n
rises. A transaction whose first rising edge comes after rst_n has risen is served, even if spi_cs_n fell while rst_n
was low.

=================  ===  =====  ========  =====================================================================
Port               Dir  Width  Domain    Function
=================  ===  =====  ========  =====================================================================
spi_clk            in   1                spi_clk_int
rst_spi_n          in   1      async     Transaction reset, from clk_rst
rst_spi_cs_n       in   1      async     Select flags reset, from clk_rst
rst_spi_hold_n     in   1      async     Request and acknowledge reset, from clk_rst
spi_mosi           in   1      spi_clk   From the pad
spi_miso           out  1      spi_clk   To the pad, changes on the falling edge
clk                in   1                clk_aon
rst_n              in   1      clk       rst_clk_n
reg_wr             out  1      clk       One-cycle register write strobe
reg_addr           out  7      held      Register address, valid with reg_wr and for a read
reg_wdata          out  32     held      Write data, valid with reg_wr
reg_rdata          in   32     clk       Read word of reg_addr, from csr, combinational
=================  ===  =====  ========  =====================================================================

reg_addr and reg_wdata come straight from spi_clk flops. clk uses them only in the cycle that the synchronised toggle
qualifies.

Register block (csr)
~~~~~~~~~~~~~~~~~~~~

csr holds the registers of :doc:`interface`, counts events and issues the host's memory accesses. Events are set by
one-cycle pulses and cleared by writing 1. A pulse in the cycle of the clearing write leaves the bit set. irq is a flop
that follows the OR of EVENTS and IRQ_MASK one cycle later. sync passes through a sync2 that resets high, so a sync pin
held high through reset gives no edge. The edge pulses sync_pulse two to three cycles after the pin rises, and
SYNC_TIME takes the free-running cycle counter in that cycle. The counter is zero in reset and counts every clk edge
after.

A write to MEM_CMD with 1 or 2 copies MEM_ADDR and the write data into the request registers and raises mem_req, unless
mem_req is already high or the target is refused. The memory request interface runs on clk, because the gated branches
are the same clock:

* mem_req rises at a clk edge with mem_sel, mem_addr, mem_we and mem_wdata, which stay stable until it falls.
* The responder answers with mem_ack high for exactly one cycle, and with mem_rdata in that cycle for a read.
* mem_req falls at the edge that ends the ack cycle. The responder must not take mem_req in its ack cycle as a new
  request.
* prof_access_pending is mem_req for memories 0 to 7 and cal_access_pending is mem_req for memory 8. They keep the
  responder's branch running, including the edge that clears its ack.

map_unit serves memories 0 to 7 with the profile word in mem_rdata[31:0], and seq_ctrl serves memory 8. csr writes
MEM_RDATA1 as zero after a profile read, whatever mem_rdata[63:32] holds. While SOLVER_RST is set seq_ctrl does not
answer, so a calibration access waits with MEM_BUSY set until the reset ends.

=====================  ===  =====  ======  ====================================================================
Port                   Dir  Width  Domain  Function
=====================  ===  =====  ======  ====================================================================
clk                    in   1              clk_aon
rst_n                  in   1      clk     rst_clk_n
reg_wr                 in   1      clk     From spi_if
reg_addr               in   7      held    From spi_if
reg_wdata              in   32     held    From spi_if
reg_rdata              out  32     clk     Read word of reg_addr
solve_en               out  1      clk     CTRL.SOLVE_EN
rx_soft_rst            out  1      clk     CTRL.RX_RST
solver_soft_rst        out  1      clk     CTRL.SOLVER_RST
po_soft_rst            out  1      clk     CTRL.PO_RST
rx_in_reset            in   1      clk     From clk_rst
solver_busy            in   1      clk     From seq_ctrl
solver_in_reset        in   1      clk     From clk_rst
rx_frame_ok            in   1      clk     Pulse, counted in FRAMES
rx_frame_err           in   1      clk     Pulse, counted in FRAME_ERRORS, sets FRAME_ERROR
seq_overrun            in   1      clk     Pulse, counted in OVERRUNS, sets OVERRUN
po_sent                in   1      clk     Pulse, counted in SOLUTIONS, sets SOLUTION, and INVALID when
                                           status bit 8 is clear
po_words_flat          in   224    clk     POSE0 to POSE5 and POSE_STATUS
sync                   in   1      async   From the pad
sync_pulse             out  1      clk     One cycle per sync rising edge
irq                    out  1      clk     To the pad
mem_req                out  1      clk     Memory request, level until mem_ack
mem_sel                out  4      clk     0 to 7 profile of that axis, 8 calibration
mem_addr               out  9      clk     Word
mem_we                 out  1      clk     1 for a write
mem_wdata              out  64     clk     Write data, a profile word in [31:0]
mem_ack                in   1      clk     One cycle
mem_rdata              in   64     clk     Read data in the ack cycle
prof_access_pending    out  1      clk     To clk_rst
cal_access_pending     out  1      clk     To clk_rst
=====================  ===  =====  ======  ====================================================================

Pad ring (spc_pads)
~~~~~~~~~~~~~~~~~~~

spc_pads has the chip's 18 ports and, for each, a core-side port of the same name with the prefix core\_ (core_clk,
core_ph_data[7:0], core_spi_miso and so on). Inputs use sg13g2_IOPadIn (pad to p2c). The south and north outputs use
sg13g2_IOPadOut16mA and the ten position link outputs use sg13g2_IOPadOut30mA (c2p to pad). The supply pins of every
pad are left for the flow to connect. The supply pads carry (* keep *).

Instance names are u_pad_SIDE_NAME, with the side as w, e, s or n and a bus bit or a count as the last digit, so
that the pad placement can find them by query. The four corner cells and the I/O fill are placed by the layout
flow, since they carry no signal.

======  ================================================================  =============================================
Side    Signal pads                                                       Supply pads
======  ================================================================  =============================================
w       u_pad_w_ph_data0 to 7, u_pad_w_ph_clk, u_pad_w_ph_frame           u_pad_w_vdd0, _vss0, _iovdd0, _iovss0
e       u_pad_e_po_data0 to 7, u_pad_e_po_clk, u_pad_e_po_frame           u_pad_e_vdd0, _vss0, _iovdd0, _iovss0
s       u_pad_s_clk, _rst_n, _sync, _spi_sclk, _spi_cs_n, _spi_mosi,      u_pad_s_vdd0, _vdd1, _vss0, _vss1, _iovdd0,
        _spi_miso, _irq                                                   _iovss0
n       u_pad_n_test_mode, _scan_en, _scan_in0 to 2, _scan_out0 to 2      u_pad_n_vdd0, _vss0, _iovdd0, _iovdd1,
                                                                          _iovss0, _iovss1
======  ================================================================  =============================================

Clocking
--------

=============  ==============  =================================  =====================================================
Clock          Source          Flops                              Notes
=============  ==============  =================================  =====================================================
clk_aon        clk             clk_rst, ph_rx clk side, po_tx,    Always on
                               spi_if clk side, csr
ph_clk_int     ph_clk          ph_rx capture, word assembly,      Both edges. Falling edge only for the capture flops
                               FIFO, u_sync_rd, u_sync_rst_ph     of ph_data and ph_frame
spi_clk_int    spi_sclk        spi_if transaction and request     Runs only during a transaction. Falling edge only for
                               flops, u_sync_ack                  spi_miso
clk_solver     clk, gated      seq_ctrl, lanes, work_rf,          Root gate
                               recip_unit, u_cal
clk_map        clk, gated      map_unit, u_prof                   Root gate
=============  ==============  =================================  =====================================================

po_clk is not a clock inside the chip. It is the output of a flop on clk_aon.

Resets
------

=================  ===============================================  =======================================  ======================
Reset              Clears                                           Other domains meanwhile                  Minimum length
=================  ===============================================  =======================================  ======================
rst_n              Every control flop of every domain, at once and  Nothing runs                             About 5 ns
                   without a clock                                                                           (estimate), 100 ns
                                                                                                             given
CTRL.RX_RST        Receiver on both clocks: capture and frame       Solver sees no rx_frame_ok and lengths   One register write
                   state, FIFO and both pointer synchronisers,      of zero. FRAMES, FRAME_ERRORS and
                   lengths and the first-frame flag. The counters   OVERRUNS read 0. STATUS.RX_IN_RESET is
                   in csr are held at zero                          1 until both sides are out of reset
CTRL.SOLVER_RST    rst_solver_n for the solver. SOLUTIONS is held   po_tx sends what it holds. A             One register write
                   at zero                                          calibration access waits
CTRL.PO_RST        Queue, framing state, sequence number and        po_clk keeps running. Solutions that     One register write
                   error flag. The frame is cut at the next po_clk  arrive are dropped, not counted and not
                   rising edge                                      shown in POSE
spi_cs_n high      SPI bit counter, command, shift register,        A posted request is still served, and    Half an spi_sclk
                   spi_miso and the select flags                    its acknowledge still returns            period
=================  ===============================================  =======================================  ======================

Registers that only hold data (the FIFO words, the receiver's candidates and offsets, the position link queue, the
memory request's address and data) have no reset. None of them is read before it is written.

rst_n asserts every reset asynchronously. In clk it clears both stages of u_sync_rst, whose output rst_clk_n clears
the soft reset flops, and ph_run clears the ph_clk synchroniser u_sync_rst_ph. The SPI flops see rst_n directly. The
longest chain is therefore three asynchronous clears and two reset trees. That is about 5 ns by estimate, since no
timing run has measured it yet. No clock has to run while rst_n is low, and the 100 ns of the interface leaves a wide
margin. After rst_n rises, rst_clk_n is released at the second clk edge, the soft reset flops and po_tick at the
third, the ph_clk side of the receiver at the second ph_clk rising edge after that, and the clk side of the receiver
two to three clk edges later.

A soft reset bit asserts its reset at the first clk edge after the register write and releases it at the first edge
after the clearing write. One cycle would clear all its logic, and the bit cannot be cleared sooner than one SPI
transaction later (48 spi_sclk periods, 1.92 us at 25 MHz). So the minimum is one register write.

For the receiver, the flop ph_run clears the ph_clk synchroniser u_sync_rst_ph asynchronously, so the ph_clk side and
its write pointer are reset without a ph_clk edge. The flop rx_run, which loads from the same soft reset bit at the
same clk edge, clears u_sync_ph_ready, whose output is rst_rx_n. ph_run is a flop of its own because its path into
ph_clk is a crossing. The
clk side is released only when that synchroniser has seen the ph_clk side out of reset, which needs two ph_clk rising
edges and then two to three clk edges. With ph_clk stopped, both sides stay in reset, so the clk side can never read
an old write pointer. Word assembly restarts at the next rising edge of ph_frame, because the falling-edge frame
sample resets high.

spi_cs_n high clears the transaction logic asynchronously. The only condition on its length is recovery before the
next rising edge of spi_sclk, which half a period covers. rst_n must also rise half a period before the first rising
edge of a transaction.

Crossings
---------

Every synchroniser is a sync2. The receiver's clk side and the SPI clk side read data from the other domain only
under a synchronised qualifier.

========  ========  ===================================  =====================  =========================================
From      To        Signal                               Scheme                 Receiving flops
========  ========  ===================================  =====================  =========================================
ph_clk    clk       u_ph_rx.wr_gray                      Gray synchroniser      u_ph_rx.u_sync_wr
ph_clk    clk       u_ph_rx.fifo                         Qualified by           u_ph_rx candidates, word count,
                                                         u_sync_wr              lengths, outcome pulses
clk       ph_clk    u_ph_rx.rd_gray                      Gray synchroniser      u_ph_rx.u_sync_rd
clk       ph_clk    u_clk_rst.ph_run                     Reset, released by     u_clk_rst.u_sync_rst_ph
                                                         ph_clk
ph_clk    clk       u_clk_rst.ph_ready                   Synchroniser, cleared  u_clk_rst.u_sync_ph_ready
                                                         by rx_run
spi_clk   clk       u_spi.req_toggle                     Toggle synchroniser    u_spi.u_sync_req
spi_clk   clk       u_spi.req_write, req_addr,           Qualified by           csr registers, u_spi.read_data
                    req_wdata                            u_sync_req
clk       spi_clk   u_spi.ack_toggle                     Toggle synchroniser    u_spi.u_sync_ack
clk       spi_clk   u_spi.read_data                      Qualified by           u_spi.shift
                                                         u_sync_ack
pad       clk       rst_n                                Reset synchroniser     u_clk_rst.u_sync_rst
pad       clk       sync                                 Synchroniser           u_csr.u_sync_sync
pad       spi_clk   rst_n, spi_cs_n                      Asynchronous reset     SPI flops, see the resets above
========  ========  ===================================  =====================  =========================================

u_sync_ph_ready is cleared by rx_run and not by the chip reset, and u_sync_rst_ph is cleared by the clk flop
ph_run. The crossing check lists ph_run as the clear of u_sync_rst_ph. Note that ph_data and ph_frame are not
crossings. They are source-synchronous with ph_clk and are timed against it.

Board timing
------------

The units rely on the following at the pins. The constraints carry them as input and output delays.

=============  ============================================================================================
Interface      What the design relies on
=============  ============================================================================================
Phase link     ph_data and ph_frame centre-aligned, valid from 3 ns before to 3 ns after each ph_clk edge
               (input delay 3 ns minimum and 7 ns maximum from each edge). The data into the falling-edge
               capture flops gets about 1 ns of added delay in layout. The input pad's falling delay is up
               to 2.6 ns with 3.5 ns board edges, and without the added delay those flops miss hold.
Position link  po_data and po_frame change within 1.5 ns of the rising edge of po_clk at the pins. The ten
               outputs leave from flops on one leaf buffer through the same pad type.
SPI            spi_mosi is sampled on the rising edge of spi_sclk. spi_cs_n is an asynchronous reset of the
               transaction logic: it falls, and rst_n rises, at least half a period before the first rising
               edge. spi_miso is valid 18 ns after spi_sclk falls (an output delay of 2 ns before the next
               rising edge at 25 MHz).
sync, rst_n    Asynchronous. Each gets a maximum delay to its synchroniser (u_csr.u_sync_sync and
               u_clk_rst.u_sync_rst).
=============  ============================================================================================

Receiver latency
----------------

The receiver accepts a frame only after its check word and the rising-edge sample of byte 40, so its latency counts
from the falling edge that carries the last byte of word 8. The word pairs that follow take 3.5 ph_clk periods (70 ns),
the pointer synchroniser two to three clk edges, and the commit one more. In the ph_rx_tb vectors and drift runs the
commit, and the rise of rx_frame_ok, came 10.1 to 11.1 clk cycles after that edge. These runs are RTL simulations
without pad or clock-tree delays.

Verification
------------

The unit testbenches are in tests/unit/periph and run with Verilator. tests/unit/periph/run.sh builds and runs them
under build/periph, prints each result and ends with a count of passes and failures. You run it from anywhere in the
repository. It also runs the model tests, regenerates the vectors to check that the committed ones in
tests/cases/periph match their generator, checks the pad ring's structure and lints the five units.

=====================  ======  ==========================================================================================
Run                    Result  What it covers
=====================  ======  ==========================================================================================
reference models       pass    Packing, check word, acceptance, unwrap with wraps and the 40-bit wrap, position frames and
                               SPI bits, against values worked out from the interface specification (24 checks)
vectors                pass    The committed vectors equal what gen_periph_vectors.py writes from the models
pad ring structure     pass    56 pads and no corner cell, cell type and pins of every signal pad, supply pads per side and
                               type (67 checks)
lint                   pass    Verilator lint of clk_rst, ph_rx, po_tx, spi_if and csr, all warnings but unused signals
clk_rst_tb default     pass    Reset release counts, soft resets, the receiver held with ph_clk stopped, each request
                               opening only its gate, po_tick, the SPI reset truth table, test mode
ph_rx_tb vectors       pass    365 frames from the model at 50 MHz DDR against 115 MHz: short, long and bad-check frames,
                               phase wraps, the 40-bit wrap, receiver resets between frames and mid-frame, with ph_clk
                               stopped in the reset and restarted mid-frame, chip resets mid-frame, and a receiver reset
                               in each clk cycle from 0 to 23 after a frame's last byte (17 commits before the reset,
                               7 cut by it)
ph_rx_tb drift         pass    The same with ph_clk at 49.8 MHz, so the phase to clk drifts
ph_rx_tb overflow      pass    FIFO overrun with ph_clk at 100 MHz and clk at 25 MHz (34 of 60 frames accepted). Every
                               accepted frame is one of the frames sent, unwrapped against the previous accepted one,
                               and the receiver recovers
po_tx_tb scenario      pass    275 frames against the model: po_clk shape, data moving only with po_clk, zero outside
                               frames, idle byte between frames, latency at each po_clk phase (1, 2 and 3 cycles seen
                               93, 89 and 91 times), sequence number and its wrap, sync, error flag, the one-deep queue
                               and the replacing third solution, PO_RST mid-frame
spi_csr_tb sclk25      pass    Register sweep with the model's SPI bits, back-to-back transactions, spi_cs_n raised half
                               a period and 2 ns after the last edge of a write, short and long transactions, rst_n
                               cutting writes and reads at six places while the host clocks on into a second command,
                               transactions at the first moment after rst_n, memory access with stand-in responders on
                               the gated branches, refusals and collisions, events, interrupt, counters and soft resets,
                               sync, pose registers
spi_csr_tb sclk10      pass    The same at 10 MHz with another clk period
=====================  ======  ==========================================================================================

Every check was seen to fail once on a deliberately wrong expectation, which was then taken out. Each condition
that leads to a failure message in the four testbenches (90 of them) was inverted alone, and so was each register
expectation of the SPI testbench (51 call sites). Every one of them failed its run with its own message. The model
tests and the pad check failed every check when their comparison was inverted, and one wrong expected value each
failed as well. A changed vector file failed the vector comparison, and the run script then ended with failures and a
non-zero exit. Three faults put into the receiver's unwrap by hand were each caught by the length comparison.

The same testbenches, each run once with its default arguments and once with the overflow test, were also run by
hand in a four-state simulator and passed, so no unknown value reached a check. run.sh does not repeat that.

These runs do not cover the paths between the units inside spc_core, the gate-level netlist, scan or timing. Those
are left to the top-level testbench and the flow.

Limitations
-----------

* The FIFO-full path and the dropped-entry flag of the receiver cannot be reached at the specified clock rates. Only
  the overflow run reaches them, and a coverage count from the top-level testbench will show them as unreached.
* A frame whose end entry is dropped in an overrun is not counted in FRAME_ERRORS. The next frame's first word then
  reports the unfinished frame as one error.
* The receiver's latency, 10 to 11 clk cycles from the last byte of word 8 to rx_frame_ok, comes before the
  sequencer's own loading of the lengths, and the plan's 12-cycle row for receiving has to cover both.
* A third solution that replaces a queued one is lost without a count. Only its error flag is carried on.
* The resets that cross domains (ph_run into ph_clk, rst_n and spi_cs_n into the SPI logic) are not judged by the
  crossing check. The unit testbenches cover them in simulation only.
* rst_n must rise at least half an spi_sclk period before the first rising edge of a transaction. This is a board
  rule, like the one for spi_cs_n.
