Map unit
========

The map unit corrects every measurement axis for the flatness of its mirror. For each axis it reads two neighbouring
points of the axis's profile around the beam spot that the sequencer predicted, and evaluates the cubic Hermite
segment between them. It returns the height of the mirror at the spot and the tangent of the same cubic. The eight
axes share one pipelined 18x18 signed multiplier, which takes a new product in every cycle. A lookup takes 90 cycles
from map_start to map_done when the register file's load port is granted at once.

The unit is the module map_unit (instance u_map of spc_core). It runs on the map clock branch together with the
eight profile memories u_prof[0..7], and it is the only master of those memories. The host reaches them through the
unit whenever no lookup is reading.

Profiles and spots
------------------

Each profile memory holds 512 points of one axis, one word per point:

=======  ==========================================================================
Bits     Content
=======  ==========================================================================
31:16    Height p of the mirror at point k, signed, in u (2^-4 count)
15:0     Tangent m = dp/dk at point k, signed, in u per point
=======  ==========================================================================

A spot is a signed 32-bit position in units of 2^-16 point. Bits 31:16 hold the point index and bits 15:0 the
fraction. The unit clamps each spot as it is written:

- A negative spot becomes point 0.0.
- A spot of 511.0 or more becomes 510 + 65535/65536.
- Any other spot is kept as it is.

The index k therefore lies in 0 to 510, and the second point k + 1 never passes 511.

Arithmetic
----------

In what follows, f is the 16-bit fraction of the clamped spot (t = f / 2^16), p0 and m0 are the height and tangent of
point k, p1 and m1 those of point k + 1, and r = p1 - p0 is the rise (17 bits, signed). The cubic is::

    p(t) = h00 p0 + h10 m0 + h01 p1 + h11 m1

with h00 = 2t^3 - 3t^2 + 1, h10 = t^3 - 2t^2 + t, h01 = -2t^3 + 3t^2 and h11 = t^3 - t^2. Because h00 = 1 - h01, the
unit computes p0 + h01 r + h10 m0 + h11 m1, and likewise the tangent as d01 r + d10 m0 + d11 m1 with
d01 = 6t - 6t^2, d10 = 3t^2 - 4t + 1 and d11 = 3t^2 - 2t. That takes eight products for each axis: two for the
powers of t and six for the sums.

The powers are taken from the multiplier and truncated (floor) to 17 fraction bits:

- t2 = floor(f^2 / 2^15), which is t^2 in units of 2^-17
- t3 = floor(t2 f / 2^16), which is t^3 in units of 2^-17

The six basis values are then formed exactly from f, t2 and t3 by shifts and adds, except for the saturation of h01
and the halving of d10 and d11, which round down. Every one fits an 18-bit signed multiplier operand:

======  ==================================  ========  ===================
Basis   Integer value                       Unit      Range
======  ==================================  ========  ===================
h01     min(3 t2 - 2 t3, 131071)            2^-17     0 to 131,071
h10     t3 - 2 t2 + 2 f                     2^-17     0 to 19,419
h11     t3 - t2                             2^-17     -19,419 to 0
d01     6 f - 3 t2                          2^-16     0 to 98,304
d10     floor((3 t2 - 8 f + 2^17) / 2)      2^-16     -21,847 to 65,536
d11     floor((3 t2 - 4 f) / 2)             2^-16     -21,847 to 65,532
======  ==================================  ========  ===================

h01 needs its saturation because the truncated powers give exactly 2^17 at f = 65535, which does not fit the
operand. The other operand of each product is r, m0 or m1, sign-extended to 18 bits.

The products are summed at full width in a 36-bit accumulator, which cannot overflow for any profile words:

- H = p0 2^17 + 2^16 + h10 m0 + h01 r + h11 m1
- G = 2^15 + d01 r + d10 m0 + d11 m1

The height is h = floor(H / 2^17) and the tangent is g = floor(G / 2^16), so both are rounded to nearest with halves
rounded up. Over all profile words, ``abs(h)`` stays below 42,478 and ``abs(g)`` below 163,840, so the unit keeps h
in 17 bits and g in 19 bits and writes both sign-extended to 32 bits. At f = 0 the results are p0 and m0 exactly.

The reference model is model/spc/map_interp.py. Call ``lookup(profile_words, spot_word)`` with the 512 words of a
profile and a spot word (signed or unsigned), and it returns the register-file words (h, g) as unsigned 32-bit
integers. ``clamp_spot(spot_word)`` returns the clamped spot word. The model is bit-exact to the RTL.

Accuracy
--------

Against the exact cubic at t = f / 2^16, the truncations of t2, t3 and the bases and the final rounding give these
bounds, where ``w = 3 abs(r) + 2 abs(m0) + 2 abs(m1)``:

- ``abs(h - p(t)) <= 0.5 + w / 2^17`` in u
- ``abs(g - p'(t)) <= 0.5 + w / 2^16`` in u per point

At full-scale points the bounds are 3 u and 5.5 u per point. On smooth profiles the rounding dominates. The model
self-test measured these worst errors over 4,000 random spots on each kind of profile (run.sh, model self-test):

==========================================  ===================  ============================
Profile                                     Height error (u)     Tangent error (u per point)
==========================================  ===================  ============================
Smooth, steps up to 300 u                   0.501                0.508
Negative heights, random tangents           0.895                1.821
Random words                                1.866                4.212
Full-scale heights and tangents             2.212                5.391
==========================================  ===================  ============================

Schedule
--------

The lookup is a fixed schedule of windows of eight cycles. In window w the multiplier works on axis w - 1, finishes
axis w - 2, and the memory of axis w is read. One product is issued in every slot, and its result leaves the
multiplier's own register stage two slots later:

====  ==============================  ===================================================
Slot  Product issued                  Use of the product issued two slots earlier
====  ==============================  ===================================================
0     f f of axis w - 1               Start H of axis w - 2 and store its g
1     h11 m1 of axis w - 2            Add to H
2     t2 f of axis w - 1              Store t2
3     d01 r of axis w - 1             Add to H
4     d10 m0 of axis w - 1            Store t3 and store h of axis w - 2
5     d11 m1 of axis w - 1            Start G
6     h10 m0 of axis w - 1            Add to G
7     h01 r of axis w - 1             Add to G
====  ==============================  ===================================================

The operand of slot 2 is taken from the product register, so t2 reaches the multiplier without waiting to be
stored. The memory of axis w is read at point k in slot 6 and at point k + 1 in slot 7, and the two words are
captured in slots 1 and 2 of the next window. The lookup starts in slot 5 of window 0 and ends in slot 4 of window 9,
which is 72 cycles.

=======================================  ===========================
Step                                     Cycles
=======================================  ===========================
map_start seen                           1
Wait state                               1 (longer during a host access)
Reads and products for 8 axes            72
Register-file writes                     16 (more without grant)
Total, map_start to map_done             90
=======================================  ===========================

Handshake and clock request
---------------------------

The sequencer writes the eight spots (spot_we, spot_axis, spot_data) and then raises map_start. The unit takes
map_start at the first rising edge of the map clock while map_busy is low, and shows map_busy high and map_done low
from the next cycle on. map_start can be a single-cycle pulse or a level held until map_busy is seen. Lower it no
later than the cycle after map_busy rises, because a map_start that is still high when map_busy falls starts another
lookup.

A spot write is taken while map_busy is low, including the cycle of map_start. Spot writes while map_busy is high
are ignored, so the spots stay fixed for the whole lookup.

The sequencer runs on its own gated clock, so map_clk_req must open the map clock for every input that needs it.
It is high while any of these holds:

- map_start or spot_we is high (both are used directly, so the gate opens for the edge that ends their cycle)
- map_busy is high
- a host access is in flight, from its acceptance until mem_ack
- mem_ack is high, so that the edge which clears it is given

Every term is an input or a register of the unit, so map_clk_req is valid while the map clock is stopped. The
always-on logic ORs it with the pending profile access of the host.

Register-file writes
--------------------

When the last product is summed, load_req rises and stays high until all 16 words are written. The unit writes one
word in every cycle in which load_grant is high (load_we = load_req and load_grant) in this order:

============  ==============  ==========================================
RF words      Result          Format
============  ==============  ==========================================
17 to 24      h of axis 0..7  Height at the spot, u, 32-bit signed
25 to 32      g of axis 0..7  Tangent at the spot, u per point, 32-bit signed
============  ==============  ==========================================

load_req is meant for the solver's clock gate as well as for the grant, because the results wait in the unit until
the load port is granted. map_done rises in the cycle after the last write, together with the fall of map_busy and
load_req, and stays high until the next lookup is taken.

Host access
-----------

The CSR raises mem_req and holds mem_sel, mem_addr, mem_we and mem_wdata until mem_ack. The unit answers requests
with mem_sel 0 to 7 and leaves all others alone. It accepts a request while it is idle or writing results, and
never while a lookup is reading. An accepted access takes five cycles: with mem_req raised in cycle c, mem_ack is
high for one cycle in cycle c + 5. For a read, mem_rdata[31:0] holds the word in the mem_ack cycle. At all other
times mem_rdata is zero, so the two memory answers can be ORed. A write is acknowledged only when it has reached
the memory, so the map clock can stop straight after mem_ack.

=================================================  ========================================================
Request                                            Outcome
=================================================  ========================================================
Raised before map_start, unit idle                 Served first. The lookup waits for its mem_ack and reads
                                                   the memory after a write.
Raised in the same cycle as map_start              The lookup goes first. The access is accepted in the
                                                   first cycle of load_req, after every read.
Raised later, while the lookup reads               Accepted in the first cycle of load_req.
Raised while results are written                   Served at once, in five cycles.
=================================================  ========================================================

Ports
-----

=================  =====  =====  ================================================================
Port               Dir    Bits   Function
=================  =====  =====  ================================================================
clk                in     1      Map clock branch
rst_n              in     1      Reset, asynchronous, active low, synchronous release
spot_we            in     1      Spot write
spot_axis          in     3      Axis of the spot write
spot_data          in     32     Spot word, before clamping
map_start          in     1      Start a lookup
map_busy           out    1      Lookup taken and not yet finished
map_done           out    1      Last lookup finished, until the next is taken
map_clk_req        out    1      Map clock needed
load_req           out    1      Results waiting for the load port
load_grant         in     1      Load port granted in this cycle
load_we            out    1      Register-file write
load_addr          out    7      Register-file word, 17 to 32
load_data          out    32     Result word
mem_req            in     1      Host request, held until mem_ack
mem_sel            in     4      Memory: 0 to 7 are the profiles
mem_addr           in     9      Word address
mem_we             in     1      Write
mem_wdata          in     64     Write data, profile word in bits 31:0
mem_ack            out    1      Access done, one cycle
mem_rdata          out    64     Read word in bits 31:0 with mem_ack, zero otherwise
prof_req           out    8      Request to profile memory i (bit i)
prof_we            out    8      Write to profile memory i, only with its request
prof_addr          out    9      Address, shared by all eight memories
prof_wdata         out    32     Write data, shared, taken straight from mem_wdata[31:0]
prof_rdata_flat    in     256    Read data of memory i in bits 32 i + 31 to 32 i
=================  =====  =====  ================================================================

In spc_core, prof_req[i], prof_we[i], prof_addr and prof_wdata drive req, we, addr and wdata of g_prof[i].u_prof,
and its rdata drives prof_rdata_flat[32 i +: 32]. The memory wrappers register their inputs, so a read requested in
cycle t is in the capture register from cycle t + 3 on.

Reset
-----

rst_n clears the unit at once. After reset the unit is idle with map_busy, map_done, load_req, mem_ack and
map_clk_req low, every result is zero and every spot is point 0.0. A reset during a lookup abandons it, and no word
is written. The profile memories keep their contents.

Verification
------------

Run tests/unit/map/run.sh from the repository. It runs these steps and prints a closing pass or fail line:

- tests/unit/map/model_selftest.py checks the model against a floating-point Hermite evaluation within the bounds
  above, on random and full-scale profiles and every seventh fraction of two full-scale segments. It also checks
  known values, exact results at the points, clamping at both ends, negative heights and signed spot words.
- tests/unit/map/gen_vectors.py is run again, and its output must equal tests/cases/map/lookups.txt.
- The testbench tests/unit/map/map_tb.sv is built with Verilator and run with three seeds.

The testbench clocks the unit and the eight memory wrappers, with the kit's SRAM models, through the project's clock
gate, enabled by map_clk_req or a pending host request, while the stimulus runs on the ungated clock. It loads all
eight profiles through the host port, writes spots and runs the lookups of the vector file. The generator and the
model give the expected words. The testbench compares every register-file write with them and checks the following:

- load_we only with load_grant, under three grant patterns (always, random, held off for 40 cycles)
- exactly 90 cycles from map_start to map_done when the grant is always given
- two reads of each memory per lookup, at points k and k + 1 of the clamped spot, on consecutive cycles
- host reads, the five-cycle host latency on a free unit, and mem_rdata being zero outside a read's mem_ack
- host reads and writes raised from six cycles before map_start to 75 cycles after it, with the outcome above
- no host access served while a lookup reads, and map_clk_req high from acceptance to mem_ack
- spot writes while busy ignored, and calibration requests (mem_sel 8) left alone
- resets at ten points of a lookup, with idle outputs and zero results after each

The vector file holds 73 lookups. With seeds 1 to 3 every run passed, both in Verilator and in the four-state
simulator, which also passed two runs from a random start state of the unit and one run of a synthesized netlist.
With one expected word changed, the testbench reported the mismatch and failed. Of 51 hand-made changes to the RTL,
the testbench caught 47. The other four change no output, as far as inspection shows: a result word stored early
for an axis whose result is stored again later, the capture of the first point outside a lookup, the window
counter stepping one slot early, and the multiplier registers clocked outside a lookup. No proof was run on them.

Implementation
--------------

The multiplier has a register stage of its own, between the operand registers and the product register, and the
accumulator adds one product per cycle. A trial synthesis of the unit alone at the slow corner (1.08 V, 125 C) and
8.696 ns gave 4,182 cells, 738 of them flip-flops, with clock gates inferred for the enables, and 5,474 cells
without them. The worst path ran from the slot counter through the accumulator's adder, with -0.25 ns of slack
before any repair and 0.15 ns by the synthesis estimate of the layout. Synthesis had built the adders for area,
because a build for speed would leave about 2.6 ns. These figures are estimates from the unit alone, without
placement. They exceed the planned 2,500 cells mainly because of the 288 result flip-flops, the 200 spot flip-flops
and the 8-to-1 selection of profile words and spots.

The read path from the memories' capture registers through the 8-to-1 selection into the point registers crosses
the core from the corners, and its timing is known only after placement.
