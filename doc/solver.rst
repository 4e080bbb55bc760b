Solver
======

The solver turns each accepted frame into a pose. It is the sequencer (seq_ctrl), LANES multiply-accumulate lanes
(mac_lane), the working register file (work_rf), the reciprocal unit (recip_unit) and the calibration memory
(u_cal, sram_64x64), all on the gated clock clk_solver. The sequencer is a step machine with loop counters. Each
step issues rounds of dot products, one per lane, and every lane in a round gets the same operand B. The lanes work
on 32-bit differences. The 40-bit lengths and the 48-bit solution registers stay in the sequencer, which forms the
starting residuals at full width and adds the final steps to the solution.

The reference model is ``model/spc/solver.py`` (``from spc.solver import Solver``). It runs the same dot products
term by term, with the same rounding and saturation, so every solution word and status bit matches the RTL exactly.
Its results do not depend on LANES, because the order of the terms of each dot product is fixed and only the timing
changes with the lane count.

Measurement model
-----------------

Lengths are in u = 2^-4 count, and rotations in r = 2^-32 rad. The pose q holds x, y and z in u and rx, ry and rz
(written theta) in r. The model length of axis i is::

    m_i(q) = sum_j G_ij q_j + sum_k C_ik theta_k^2 + H_i(s_i(q)) - h0_i
    s_i(q) = c_i + P_ix x + P_iy y + a_i rz

G holds the sensitivities (the rotation columns are the Abbe arms), C the cosine coefficients, H_i the mirror profile
of axis i as the map unit interpolates it, s_i the beam spot in points and h0_i the profile height at the spot of the
zero pose. The receiver's first frame must be taken at the zero pose and at the reference air index.

The index factor is held as its deviation from one. With T the tracker's optical length in counts at the reference
index and eps = L_8 / T, the geometric change of axis i is ``L_i + (L_i + A_i) delta`` with
``delta = -eps + eps^2``, where A_i is the axis's optical length at the zero pose. The second-order term is kept
because at eps = 1e-4 the first-order form is off by eps^2 (L_i + A_i), which is 77 counts on an axis of 7.7e9
counts (model self-test, index case). The remaining third-order error is below 0.01 count.

Numbers
-------

The lanes take operand A as a 32-bit signed word and operand B as a 24-bit signed word. Each term is
``round(A * B / 2^s)`` with s of 0, 8, 16 or 24, rounded half up, then negated if the step asks for it, and added to
the 56-bit accumulator with saturation. The result goes back saturated to 32 bits, and the sequencer can take it
saturated to 48 bits. Operand B comes from one of these sources:

=========  ==========================================================================================
Source     Value
=========  ==========================================================================================
one        1
S(word)    broadcast register-file word saturated to 24 bits
H(word)    bits 31:8 of the broadcast word
L(word)    bits 7:0 of the broadcast word, as a positive number, so word = 256 H + L exactly
recip      reciprocal mantissa
piece      a piece of a solution register from the sequencer (below)
=========  ==========================================================================================

The pieces split a 48-bit register X so that the products stay exact. HIGH(X) is X[47:24] + X[23] (saturated to 24
bits) and LOW(X) is X[23:0] as a signed number, so X = 2^24 HIGH + LOW. LOW8(X) is LOW(X) shifted right by 8. TH(k)
and TH2(k) are rotation k of the solution, shifted right by 8 and by 7 and saturated to 24 bits. The predicted pose
is 2S - S_prev (48 bits, wrapping) once two solutions after the enable have been committed (a solution already
running when SOLVE_EN rises does not count), and S before that.

==============================  ==============================  ===============================================
Quantity                        Unit                            Word
==============================  ==============================  ===============================================
solution register S_j           u or r                          48 bits, output word j is S_j[35:4]
residual e_i, r_i               u                               32 bits
length high part Lh_i           2^8 counts                      L_i[39:8]
eps36, eps32, delta             2^-36, 2^-32, 2^-36             32 bits
Jacobian J_ij                   2^-24 u per u or per r          32 bits
normal matrix, factor W, pivot  2^-16 of J units squared        32 bits
right-hand side b, y            u times J units                 32 bits
z, step                         u or r                          32 bits
unit factor L_ij                2^-24                           32 bits
spot, spot shift w_i            2^-16 point                     32 bits, the map takes points 0 to 510
flatness F_i, height h_i        u                               32 bits
tangent g_i                     u per point                     32 bits
rotation square Q_k             2^24 r^2                        32 bits
modelled length M_i             u                               48 bits, two words in the register file
==============================  ==============================  ===============================================

Calibration memory
------------------

A pair word holds axis 2p in bits 31:0 and axis 2p + 1 in bits 63:32, because lane k takes half k mod 2. The solver
never reads words 62 and 63. ``make_cal`` in the model converts a stage description in counts, points and radians
into these words, and ``decode_cal`` gives back the values that the words hold.

=======  =======================================  ===================  ================================================
Words    Content                                  Word                 Value of a stage in counts, points, radians
=======  =======================================  ===================  ================================================
0-11     G of x, y, z: word 3p + c                2^-24                gain (counts per count)
12-23    G of rx, ry, rz: word 12 + 3p + k        2^-24 u per r        gain (counts per rad) x 16 / 2^32
24-35    C of rx, ry, rz: word 24 + 3p + k        2^-48 u per r^2      cosine (counts per rad^2) x 16 / 2^64
36-43    P of x, y: word 36 + 2p + c              2^-32 (2^-16 point   points per count x 2^16 / 16
                                                  per u)
44-47    spot arm a_i of rz: word 44 + p          2^-32 (2^-16 point   points per rad x 2^16 / 2^32
                                                  per r)
48-51    spot c_i at the zero pose: word 48 + p   2^-16 point          points
52-55    optical length A_i: word 52 + p          256 counts           counts / 256
56       bits 31:0 R60, bits 63:32 R56            integers             2^60 / 16T and 2^56 / 16T, rounded
57       bits 31:0 pivot threshold, signed        2^-16                pivots at or below it are flagged
58-61    home height h0_i: word 58 + p            u                    map lookup at spot c_i
=======  =======================================  ===================  ================================================

Register file
-------------

Words 0 to 32 have fixed meanings that the map unit shares. A word is written only while no
reader still needs the earlier content, so the whole sample fits 96 words. The peak is in the normal-matrix step of
the second iteration, with 89 words live (r 8, normal matrix 27, steps 6, Jacobian 48).

=========  ==================================================  =========================================================
Words      Content                                             Live
=========  ==================================================  =========================================================
0-7        e_i, then r_i in place                              load to the normal-matrix step of iteration 2
8          e_8 = sat32(16 L_8)                                 load to the index step
9-16       Lh_i                                                load to the start step
17-32      h_i, g_i from the map unit                          end of lookup to the flatness step
8-34       normal matrix rows 0 to 6 (row 6 is the             normal-matrix step to back substitution
           right-hand side), lower triangle, then W in place
35-40      steps of iteration 1 (zeroed at load)               load to output
41-88      Jacobian J_ij at 41 + 6i + j                        Jacobian step to normal-matrix step
41-55      unit factor rows 1 to 5                             factorisation to back substitution
56-74      eps36, eps32, delta (56-58), w_i (59-66),           index step
           F_i (67-74)
89-94      steps of iteration 2                                factorisation of iteration 2 to output
41-54      rotations (41-43), Q_k (44-46), raw spots (47-54)   after the output
75-90      M_i low word at 75 + 2i, high word at 76 + 2i       model step to the next load
95         unused
=========  ==================================================  =========================================================

Steps
-----

A solution runs the steps below in order. Width is the number of lanes in a round: 2 where operand A comes from the
calibration memory, 1 where operand B differs per item, and LANES otherwise. Terms are listed in the order in which
they are accumulated, as A x B (shift), with a minus sign where the term is subtracted.

=========  =============================  ===================================================================  ==========
Step       Items (width)                  Terms                                                                Result
=========  =============================  ===================================================================  ==========
load       by the sequencer               e_i = sat32(16 L_i - M_i), e_8, Lh_i, steps of iteration 1 set to 0  0-16, 35-40
eps        eps36, eps32 (2)               word 56 x S(e_8) (24)                                                56, 57
arm        w_i (2)                        a_i x TH(2) (24)                                                     59-66
delta      delta (1)                      -eps36 x one, eps36 x H(eps32) (24)                                  58
flat       F_i (1)                        h_i x one, w_i x S(g_i) (16)                                         67-74
start      r_i (2)                        e_i x one, Lh_i x S(delta) (24), A_i x S(delta) (24), h0_i x one,    0-7
                                          -F_i x one
=========  =============================  ===================================================================  ==========

Each Newton iteration then runs these steps. In iteration 1 the steps are zero, so the Jacobian is taken at the
last solution, and the residual step is left out because r_i is already the residual. In iteration 2 the Jacobian
is taken at the midpoint between the last solution and iteration 1's result, which makes ``r - J step`` the exact
change of the quadratic model, and the iteration solves for the remaining step.

=========  =============================  ===================================================================  ==========
Step       Items (width)                  Terms                                                                Result
=========  =============================  ===================================================================  ==========
jt         J of x, y, z (2)               G_ij x one                                                           41 + 6i + j
jr         J of rx, ry, rz (2)            G_ij x one, C_ik x TH2(k) (16), C_ik x S(step_k) (24)                41 + 6i + j
rr         r_i, iteration 2 (LANES)       r_i x one, then for each j: -J_ij x H(step_j) (16),                  0-7
                                          -J_ij x L(step_j) (24)
nn         normal matrix, by column l     rows m < 6 take J_im x H(J_il) (24) over the 8 axes, row 6 takes     8-34
           (LANES)                        r_i x H(J_il) (16)
lw         W_mj, rows j to 6 (LANES)      N_mj x one, then -W_mk x H(L_jk) (16) for k < j. Row j is the        in place
                                          pivot and starts the reciprocal (column 0 has the pivot alone)
ll         L_mj, rows j+1 to 6 (LANES)    W_mj x recip (8, or 16 on row 6, plus 8 in window 1)                 41-55, or
                                                                                                               the step
back       step_j, j = 4 to 0 (LANES)     z_j x one, then for k = 5 to j+1: -L_kj x H(step_k) (16),            in place
                                          -L_kj x L(step_k) (24)
=========  =============================  ===================================================================  ==========

Row 6 of the factorisation carries the right-hand side, so its unscaled column is the forward substitution y and
its scaled column is z = D^-1 y, which lands in the step words. After iteration 2 the sequencer reads both sets of
steps through the broadcast port and adds them to the solution registers. Then it sends the solution.

After the output, off the latency path, come the prediction and the modelled lengths. These steps also run ahead of
the first solution after the solver is enabled.

=========  =============================  ===================================================================  ==========
Step       Items (width)                  Terms                                                                Result
=========  =============================  ===================================================================  ==========
theta      by the sequencer               sat32 of the three rotations                                         41-43
square     Q_k (1)                        theta_k x H(theta_k) (16), theta_k x L(theta_k) (24)                 44-46
spot       raw spot (2)                   c_i x one, P_ix x HIGH(x) (8), P_ix x LOW8(x) (24), the same for y   47-54
                                          (of the predicted pose)
send       by the sequencer               clamp to points 0 to 510, write the 8 spots, start the lookup        map unit
model      M_i (2)                        G_ij x HIGH(S_j) (0), G_ij x LOW(S_j) (24) for the 6 coordinates,    75-90
                                          C_ik x H(Q_k) (16), C_ik x L(Q_k) (24)
=========  =============================  ===================================================================  ==========

The flatness term uses the map results at the predicted spot, which leaves out the yaw. The arm step puts the yaw
back as the slope times the spot shift at the last solution, g_i a_i rz, which is the Abbe term of the profile. The
residual error is the slope times the spot prediction error.

Reciprocal unit
---------------

The pivot comes from lane 0's write-back. A pivot at or below the threshold, or below 512 (2^-7), is flagged, and its
reciprocal is saturated to mantissa 2^23 - 1 in window 0. Otherwise the unit counts the leading zeros z of the
32-bit pivot and takes m as bits 31:8 of the shifted pivot, then runs two Newton-Raphson steps on its own 25 x 17
multiplier::

    seed = round(2^17 / (129 + 2 m[22:17]))          64-entry table
    p0 = (m seed) >> 17            x1 = (seed (2^17 - 1 - p0)) >> 9
    p1 = (m x1) >> 16              x2 = (x1 (2^25 - 1 - p1)) >> 16
    q  = min((x2 + 1) >> 1, 2^24 - 1)

q is within one of floor(2^47 / m) for every m, which the model self-test checks over all 2^23 mantissas. Window
1 is taken for pivots of 2.0 and above (z at most 14) and gives mantissa = q >> (15 - z) in units of 2^-24. Window 0
gives q >> (23 - z) in units of 2^-16. The mantissa is valid 6 cycles after the pivot's write-back. The window and the
flag are valid from the cycle after it. The sequencer adds 8 to the shift of terms that use a reciprocal in window 1.

Sequencer
---------

The sequencer issues one term per lane per cycle, in order. Before a term reads a register-file word, it checks
that word against each lane's open dot product and against the results still in the multiply, accumulate and
write-back stages, and it stalls until the word is written. Terms that use the reciprocal wait for it in the same way.
Steps that read the calibration memory start only when the lanes are empty. Their reads go out two cycles ahead of
the terms, because the memory answers in three, and they never stall. The unit bench checks that no hazard ever
occurs in such a step.

The sequencer holds one frame. A frame accepted while it is idle starts the solution at once if the map results are
in, else when they arrive. A frame accepted while a solution or its lookup runs is held, and a newer frame replaces
it and pulses seq_overrun. The lengths are read from the receiver during the 23 cycles of the load step. A frame
accepted then restarts the load with the newer lengths and also counts as an overrun, because the lengths of the
frame being loaded are already gone. While solve_en is low, such a frame ends the load instead and the sequencer
goes idle: neither frame is solved, nothing is sent and seq_overrun does not pulse.

A solution with no flagged pivot in either iteration is valid. Its status word holds the flags of iteration 2 in bits
5:0, valid in bit 8 and first in bit 9. Bits 31:10 are zero from the solver. When a valid solution is committed,
the previous solution takes the old solution registers and the prediction history counts up to two. An invalid solution
is added to the registers for output and then taken off again, so the registers, the history and the modelled
lengths keep the last valid pose. sol_pose_flat is valid only in the cycle of sol_valid.

After a reset, or while solve_en is low, the solver takes no frame. The first frame after solve_en rises runs the
prediction, the model step and a lookup from the solution registers with zero-order prediction. The second solution
is also predicted to zero order, because the previous registers predate the enable. The first solution has status
bit 9 set. Clearing SOLVE_EN lets a running solution finish and send its frame, and drops a held frame. If solve_en
is still low when that solution ends, the post-solution steps are left out.

The host reaches the calibration memory through mem_req only while the sequencer is idle. mem_ack comes 2 cycles
after the idle sequencer sees a write request and 4 cycles after it sees a read, with the word on mem_rdata. The
load port is the sequencer's during the load, theta and model steps, and the map unit gets load_grant while it asks
and the sequencer is idle or in its post-solution steps.

seq_clk_req is high while a step runs or sol_valid is high, in the cycle of an accepted frame, while a held frame
can start, while solve_en differs from its last value and while the host asks for the calibration memory. Without
sol_valid in the request, a solution that ends the sequence with solve_en low would stop the branch with the pulse
still high. The request comes from
registers of the sequencer, which stay stable while the branch is stopped, and from rx_frame_ok, solve_en and
map_done, which are registers on running branches. solver_busy is high while a step runs or a frame is held.

Schedule and cycle budget
-------------------------

The table gives the cycles of each step in the unit bench's basic run (``tests/unit/solver/run.sh``) in a steady-state
sample, from the cycle after rx_frame_ok. A step includes waiting for the lanes to drain before it. The map lookup of
the bench's stand-in takes 100 cycles, as the map unit's does.

=====================================  =========  =========  =========
Step                                   LANES = 2  LANES = 3  LANES = 4
=====================================  =========  =========  =========
load, eps, arm, delta, flat, start     81         81         81
iteration 1: jt, jr                    60         60         60
iteration 1: nn                        120        88         72
iteration 1: lw, ll (6 pivots)         77         73         72
iteration 1: back                      33         29         31
iteration 2: jt, jr, rr                112        99         86
iteration 2: nn, lw, ll, back          230        190        175
output                                 17         17         17
=====================================  =========  =========  =========

=====================================================  =========  =========  =========  ==========================
Figure (basic run)                                     LANES = 2  LANES = 3  LANES = 4  Limit
=====================================================  =========  =========  =========  ==========================
rx_frame_ok to sol_valid                               732        639        596        1,200 / 950 / 950
rx_frame_ok to solver and map idle                     883        790        747        1,100 at LANES = 3
first solution after enable, lookup ahead of it        884        791        748
=====================================================  =========  =========  =========  ==========================

The solution always takes the same number of cycles. Frames 1,150 cycles apart were never held at any lane count.

Review fixes
------------

=====================================  ================================================================  =====================
Fix                                    Behaviour                                                         Unit-bench script
=====================================  ================================================================  =====================
Index correction of the full length    start step adds (L_i + A_i) delta, delta to second order          index
No running sums                        e_i = 16 L_i - M_i(S) at 48 bits, with M recomputed from the      random, travel, reset
                                       registers after every solution
Invalid solution not committed         with a flagged pivot the solution is sent, then taken off the     invalid, singular
                                       registers again
Nothing before solve_en, first         frames ignored while disabled, a held frame dropped when it       basic, reset, clamp,
solution flagged, spot clamped         clears, a load ended by a frame accepted while it is low,          toggle, loadstop
                                       zero-order prediction, status bit 9, spots clamped to points 0
                                       to 510
Lengths and solution outside lanes     40-bit lengths and 48-bit registers in the sequencer, products    travel
                                       shifted by 0 to 24 bits
=====================================  ================================================================  =====================

Limits
------

- The number formats bound how far the stage may lie from the solution registers. Each residual 16 L_i - M_i and
  each step must stay within 32 bits (2^31 u, 2^27 counts), and so must each word of the right-hand side, b_l =
  sum_i r_i J_il in row 6 of the normal matrix, in u times the Jacobian's unit. For an offset d of coordinate j
  alone, r_i is about G_ij d and b_l about sum_i G_il G_ij d, so d must stay below 2^31 over the largest G_ij and
  over the largest sum_i G_il G_ij, both by magnitude (G in u per u or u per r). The right-hand side is the tighter
  bound. With the gains of the model's ``example_geometry(1)`` it allows about 1.7e7 counts in x and y, 8.4e6
  counts in z and 2.9 to 5.9 mrad in the rotations, where the residuals alone would allow 6.7e7 counts and 70 to
  94 mrad. Beyond these limits the iteration can diverge while every solution is marked valid. Enable the solver
  only with the stage within them of the solution registers, which after SOLVER_RST hold the zero pose.
- The Jacobian of iteration 2 is exact for rotation steps below 2^23 r (about 2 mrad) per sample. Beyond that the
  cosine term saturates and only the convergence suffers.
- delta must stay below 2^23 x 2^-36 (1.2e-4), and the tracker's change below 2^19 counts.
- The cosine model holds for rotations up to 2^27 r (about 30 mrad).
- Pivots are resolved from 2^-7 to 2^15. Window 1 keeps at least 9 significant bits of the reciprocal, and 16 up to
  pivots of 256.

Ports
-----

mac_lane:

=============  ===  =====  ====================================================================
Port           Dir  Width  Function
=============  ===  =====  ====================================================================
clk            in   1      clk_solver
rst_n          in   1      Solver reset
issue_valid    in   1      A term is issued in this cycle (register-read stage)
issue_first    in   1      First term of a dot product
issue_last     in   1      Last term of a dot product
issue_write    in   1      Write the result back
issue_negate   in   1      Subtract the term
issue_shift    in   2      Product shift: 0, 8, 16 or 24 bits
issue_cal      in   1      Operand A from the calibration half, else from the private port
issue_dest     in   7      Register-file word of the result
rf_a_data      in   32     Private read port, one cycle after its address
cal_half       in   32     Half k mod 2 of the calibration read register
b_operand      in   24     Operand B, one cycle after the issue
wb_we          out  1      Write enable of the lane's register-file port
wb_addr        out  7      Write address
wb_data        out  32     Result saturated to 32 bits
wb_full        out  48     Result saturated to 48 bits
=============  ===  =====  ====================================================================

work_rf (parameter LANES):

=============  ===  ==========  ===============================================================
Port           Dir  Width       Function
=============  ===  ==========  ===============================================================
clk            in   1           clk_solver
test_en        in   1           test_mode, to the word clock gates
a_addr         in   LANES x 7   Private read addresses
a_data         out  LANES x 32  Private read data, registered
b_addr         in   7           Broadcast read address
b_data         out  32          Broadcast read data, registered
w_en           in   LANES       Lane write enables
w_addr         in   LANES x 7   Lane write addresses
w_data         in   LANES x 32  Lane write data
ld_en          in   1           Load port write enable
ld_addr        in   7           Load port address
ld_data        in   32          Load port data
=============  ===  ==========  ===============================================================

A read in the cycle of a write to the same word returns the old value. The read trees and the write selects use
sg13g2_mux4_1 cells through solver_mux4 (parameter WIDTH; ports d0 to d3, sel, y), so a simulation needs a model
of that cell.

recip_unit:

=============  ===  =====  ====================================================================
Port           Dir  Width  Function
=============  ===  =====  ====================================================================
clk            in   1      clk_solver
rst_n          in   1      Solver reset
start          in   1      The pivot is on ``pivot`` in this cycle
pivot          in   32     Lane 0's write-back data
threshold      in   32     Pivot threshold from the sequencer
mantissa       out  24     Reciprocal mantissa
window         out  1      0: units of 2^-16, 1: units of 2^-24
flag           out  1      Pivot at or below the threshold
done_next      out  1      The mantissa is valid from the next cycle
busy           out  1      A reciprocal is in progress
=============  ===  =====  ====================================================================

seq_ctrl (parameter LANES):

===============  ===  ==========  ==========================================================================
Port             Dir  Width       Function
===============  ===  ==========  ==========================================================================
clk              in   1           clk_solver
rst_n            in   1           Solver reset
solve_en         in   1           CTRL.SOLVE_EN
rx_len_flat      in   360         Receiver lengths, axis i at [40i +: 40]
rx_frame_ok      in   1           Accepted frame
seq_clk_req      out  1           Request for the solver branch
solver_busy      out  1           A step runs or a frame is held
seq_overrun      out  1           A held frame was replaced (combinational, one cycle)
sol_valid        out  1           Solution pulse
sol_pose_flat    out  192         Output words, word j at [32j +: 32], valid with sol_valid
sol_status       out  32          Status bits 9:0, upper bits zero
spot_we          out  1           Spot write to the map unit
spot_axis        out  3           Axis of the spot
spot_data        out  32          Spot, clamped
map_start        out  1           Start of a lookup, held until map_busy
map_busy         in   1           Lookup running
map_done         in   1           Lookup results written
map_load_req     in   1           Map unit asks for the load port
map_load_we      in   1           Map unit's load write
map_load_addr    in   7           Map unit's load address
map_load_data    in   32          Map unit's load data
map_load_grant   out  1           Load port granted to the map unit
rf_ld_we         out  1           Register-file load port
rf_ld_addr       out  7
rf_ld_data       out  32
rf_a_addr        out  LANES x 7   Private read addresses
rf_b_addr        out  7           Broadcast read address
rf_b_data        in   32          Broadcast read data
lane_valid       out  LANES       Term issue to the lanes, with the fields below
lane_first       out  LANES
lane_last        out  LANES
lane_write       out  LANES
lane_negate      out  LANES
lane_shift       out  LANES x 2
lane_cal         out  LANES
lane_dest        out  LANES x 7
b_operand        out  24          Operand B of all lanes
lane_wb_full     in   LANES x 48  The lanes' 48-bit results
recip_start      out  1           Start of a reciprocal
recip_threshold  out  32          Pivot threshold (calibration word 57)
recip_mantissa   in   24
recip_window     in   1
recip_flag       in   1
recip_done_next  in   1
mem_req          in   1           Host memory request, held until mem_ack
mem_sel          in   4           8 selects the calibration memory
mem_addr         in   9
mem_we           in   1
mem_wdata        in   64
mem_ack          out  1           One cycle, for calibration requests only
mem_rdata        out  64          The calibration read register
cal_req          out  1           Calibration memory wrapper
cal_we           out  1
cal_addr         out  6
cal_wdata        out  64
cal_rdata        in   64
===============  ===  ==========  ==========================================================================

In spc_core every solver unit and u_cal run on clk_solver with rst_solver_n. Lane k takes
``cal_rdata[32 (k mod 2) +: 32]``, its private port ``a_data[k]`` and the common b_operand, and its write port
drives ``w_en[k]``, ``w_addr[k]`` and ``w_data[k]``. The reciprocal unit's pivot is lane 0's wb_data. mem_ack and
mem_rdata of the sequencer and of the map unit are combined for the CSR.

Verification
------------

``tests/unit/solver/run.sh`` runs the model self-test, writes the bench scripts from the model, checks the
reciprocal unit against the model on 20,000 pivots and runs the solver group against the model at LANES 2, 3 and
4. The bench uses a stand-in for the map unit that checks each spot against the model and answers with the model's
results. It compares every solution word and status bit. A copy of one script with one flipped bit must fail. The
scripts cover a moving stage at idle-spaced and 1,150-cycle intervals, random motion and index drift, an index change
with a still stage, travel past 2^32 counts, an invalid solution and a singular geometry, spots beyond the profile's
ends, held and replaced frames and a frame during the load, a solver reset in mid-solution, solve_en cleared during
a solution and inside a held frame's load with a frame accepted then, and host accesses during solutions.

The model self-test (``tests/unit/solver/model_selftest.py``) follows a moving stage against the float model
``truth`` within 1 count and 1.5e-9 rad, with whole-count lengths. It also covers the review cases and the
reciprocal's error bound. For stimulus, ``example_geometry`` gives a stage, ``make_cal`` its calibration words,
``truth`` the lengths of the nine axes for a pose and an air index, and ``phase_words`` the phases of a frame.
