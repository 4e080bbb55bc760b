Position link at unequal board loads
====================================

The position link must put every po_data and po_frame edge within 1.5 ns of the rising edge of po_clk at the
pins, with any load from 1 to 10 pF on each pin. The own board check (``flow/board_timing.tcl``) times the two
unequal cases, 1 pF on po_clk with 10 pF on the data and the reverse, and both missed at the slow corner. This
record gives the budget of the window from the pad library and two layout attempts. The attempts ran on copies of
the flow's placement of 04:30 (two lanes), through the flow's own clock tree, global route, detailed route and
routed ECO stages at two threads, in a build folder outside the repository.

Cause
-----

In the flow's layout the po_clk register sat 300 um from its pad and drove the wire alone, so the pad's input
edge was 0.8 to 1.2 ns long and po_clk left late. Hold repair at the equal 10 pF loads of the constraints then
put delay cells between the data registers and their pads, which cost setup in the case with the light po_clk.
The setup path of the clock tree stage shows both::

    0.589   20.588 ^ hold31657/X (sg13g2_dlygate4sd3_1)
    0.870   21.458 ^ hold31658/X (sg13g2_dlygate4sd3_1)
    4.511   25.969 ^ u_pads.u_pad_e_po_data4/pad (sg13g2_IOPadOut30mA)
   -1.010   slack (VIOLATED)

Budget of the window
--------------------

``scripts/po_link_budget.py`` reads the pads' and the launch register's delay and transition tables at each
corner, takes the derates, the uncertainty and the output delays from ``constraints/func.sdc``, and adds up what
the two unequal cases take of the window together. A fixed skew between the data and po_clk registers moves
slack from one case to the other and cancels in the sum, so the sum decides whether any launch closes both. The
launch is ideal: sg13g2_sdfrbpq_2 registers on one clock leaf, each beside its pad. Run it with
``python3 scripts/po_link_budget.py --out FILE``. For sg13g2_IOPadOut30mA, in ns:

================================================================  =======  =======  =======
Item                                                              slow     typ      fast
================================================================  =======  =======  =======
Available window (both sides of the edge)                          3.000    3.000    3.000
Clock uncertainty (setup 0.26, hold 0.05)                         -0.310   -0.310   -0.310
Load spread, data pad at one load against po_clk's at the other   -2.297   -1.719   -1.357
Clock-to-output spread of the launch registers                     0.000    0.004    0.000
Core skew (OCV on unshared clock branches, none on one leaf)       0.000    0.000    0.000
OCV, 5% on the register and pad delays                            -0.809   -0.486   -0.340
Margin for both cases together                                    -0.415   +0.489   +0.993
Setup, 1 pF on po_clk and 10 pF on the data, matched launch       -0.313   +0.223   +0.504
Hold, 10 pF on po_clk and 1 pF on the data, matched launch        -0.103   +0.266   +0.489
Each case at the best launch offset                               -0.208   +0.245   +0.497
Load difference that one launch tolerates, pF                      7.10     9.00     9.00
================================================================  =======  =======  =======

At the slow corner the load spread alone takes 2.297 ns of the 3 ns window, and with OCV and uncertainty the two
cases are short by 0.415 ns together, so no launch arrangement closes both. Neither a delay in the clock path nor
a launch on the other clock edge helps, because both only move the offset. A weaker pad is worse, because its
delay grows faster with load: the margin is -1.489 ns with sg13g2_IOPadOut16mA and -10.537 ns with
sg13g2_IOPadOut4mA at the slow corner. Both cases close at the typical and fast corners with the 30 mA pad.

Attempts in the layout
----------------------

The second attempt is ``flow/po_launch.tcl``, a hook for the clock tree stage that runs after detailed placement
and before ``clock_tree_synthesis`` (after ``flow/clock_root.tcl`` in the pre-tree hook). It finds each pad's
register by tracing back from its ``c2p`` pin, takes out the 17 buffers that placement repair had put on the way,
gives all ten registers sg13g2_sdfrbpq_2, and places each at the east edge of the core level with its pad. Every
pad is driven through its own sg13g2_buf_8 beside the register, and the scan connections move to a sg13g2_buf_1,
so that each register carries the same load. The two clock gates of the data registers and a third, always
enabled gate for the po_clk register are fed from one new leaf buffer, and each gate drives its registers through
one sg13g2_buf_16. The cells are fixed and marked dont_touch, with their output nets, so that repair and the tree
builder leave them alone; the tree builder says so for three nets (CTS-9354). The two profile memories at the east
edge face six of the pads, whose registers stand at the nearest free row, with 90 to 232 um of wire to the pad
against 47 um for the others.

The third attempt adds one sg13g2_buf_1 between the po_clk register and its pad buffer. With matched launches setup
misses by more than hold, mostly because setup carries 0.21 ns more uncertainty, and the buffer centres the two.
A sg13g2_dlygate4sd1_1 in its place centred them at the clock tree stage (-0.341 and -0.312 ns) but overshot after
routing, and a delay in the register's clock would have set it apart from the others' latency.

Slack in ns of the two cases, from ``flow/board_timing.tcl`` (placement estimate at the clock tree stage,
extraction of the run on the routed database):

=======================  ===========  ==============  ==============  ==============  ==============
Layout                   Stage        Slow setup      Slow hold       Fast setup      Fast hold
                                      po_clk 1 pF     po_clk 10 pF    po_clk 1 pF     po_clk 10 pF
=======================  ===========  ==============  ==============  ==============  ==============
Flow, before             clock tree   -1.077          -0.011          +0.161          +0.523
Second attempt           clock tree   -0.541          -0.091          +0.342          +0.515
Third attempt            clock tree   -0.441          -0.202          +0.384          +0.469
Flow, before (04:31)     routed       -0.549          -0.320          +0.398          +0.407
Second attempt           routed       -0.378          -0.064          +0.475          +0.494
Third attempt            routed       -0.269          -0.182          +0.519          +0.445
=======================  ===========  ==============  ==============  ==============  ==============

The other check of each case passes by at least 1.22 ns. After routing the third attempt's two cases add up to
-0.451 ns against the budget's -0.415 ns. Its ten register clocks arrive within 38 ps of each other, the nine data and
frame pad inputs within 23 ps, and the pad input edges take 66 to 88 ps.

Load difference
---------------

Because no launch closes the 1 and 10 pF cases, the board must keep the loads close. A scan of each routed layout
at the slow corner took every pair of loads from 1 to 10 pF, in 0.5 pF steps, at each whole difference, with
po_clk the lighter and then the heavier pin. Worst slack in ns:

==========  ================  ================  ================
Difference  Flow, before      Second attempt    Third attempt
==========  ================  ================  ================
0 pF        +0.483            +0.654            +0.650
4 pF        +0.007            +0.178            +0.287
5 pF        -0.104            +0.067            +0.176
6 pF        -0.215            -0.044            +0.065
7 pF        -0.327            -0.156            -0.047
9 pF        -0.549            -0.378            -0.269
==========  ================  ================  ================

The flow's layout holds for a difference of up to 4 pF and the third attempt for up to 6 pF. The fast corner
holds at every difference in all three layouts, by at least 0.398 ns.

Side effects and what was not checked
-------------------------------------

The hook adds 27 cells and removes 17. The own clock report at the clock tree stage gave 0.545 ns of skew at the
slow corner against the flow's 0.567 ns. The number of hold buffers that the clock tree stage inserts varied from
582 to 951 over these runs against 762 in the flow's, nearly all at the profile memories' inputs, which follow
the tree as a whole. The scan shift and four-state reset simulations (``tools/scan_shift.sh``, ``tools/reset4.sh``)
passed on the third attempt's routed netlist, and an electrical report at the typical corner found the same 30 pad
pins over their limits as on the flow's.

The routed ECO of the repository placed a memory clock delay buffer far from its pin in three of the four routed
runs with the hook, which left a memory clock at 3.2 to 3.4 ns and 190 to 224 tracks of overflow. The routed
figures above come from the same ECO with each memory delay buffer placed at its pin, which left no overflow, and
the link's slacks moved by at most 3 ps with it. Not run on the hook's layout: sign-off, equivalence, the fill,
the chip GDS and its DRC.

Conclusion
----------

At the slow corner with 5% OCV the position link cannot meet its window with 1 pF on po_clk and 10 pF on a data
pin and with the reverse, whatever the launch, and no output pad of the kit changes that. The third attempt's
layout comes within 0.04 ns of the budget's limit and holds for load differences of up to 6 pF. The requirement's
case of any loads up to 10 pF stays unmet, and the board rule of matched loads is the remaining step.
