Integration
===========

The chip is delivered as one GDS with its seal ring and fill, together with the netlist, the parasitics and the
constraints of the routed design. ``make signoff`` rebuilds all of them from a clean checkout into ``build/flow``:
the GDS as ``spc_chip.gds`` and the routed views under ``results/ihp-sg13g2/spc/base`` (``6_final.v``, ``6_final.def``,
``6_final.spef``, ``6_final.sdc``). The die is 2,505 um square with 56 pads, 14 on each side.

Release 1.2, the layout to manufacture, is release 1.1's chip with 1,200 pF of decap between VDD and VSS in place
of fill cells; its function, netlist, pins and timing are release 1.1's. ``make signoff`` writes its GDS to
``build/eco2/flow/spc_chip.gds`` and its routed views to ``build/eco2/flow/results/ihp-sg13g2/spc/base``, and
``make eco2-views`` collects its hand-off views into ``build/eco2/views`` (release 1.1's are under ``build/eco1``).

Pad list
--------

The pad list (``pads``) is generated from the routed layout by ``make pads``. It gives each of the 56 pads with
its side, place and bond-pad centre, and each signal's board timing at its pin with the mode, corner and edge
that bound it, followed by the board rules. Inputs use sg13g2_IOPadIn. The south and north outputs use
sg13g2_IOPadOut16mA and the ten position-link outputs sg13g2_IOPadOut30mA. Supply pads are VDD and VSS (core,
five each) and IOVDD and IOVSS (I/O, five each). The corner cells and I/O fill are placed by the layout flow.

Board rules
-----------

The position link's window holds when po_clk and the data pins carry equal loads anywhere up to 10 pF. A load
difference between po_clk and a data pin moves that data edge against the clock, by 0.128 ns per pF for the 30 mA
pad at the slow corner. There, with 5% OCV, no fixed launch can meet both 1 pF on po_clk with 10 pF on the data and
the reverse: the load spread takes 2.30 ns of the 3 ns window, OCV 0.81 ns and uncertainty 0.31 ns
(``scripts/po_link_budget.py``).

PO_DELAY therefore moves po_clk against the data in steps of one delay cell. The datasheet's table under "Board loads and
PO_DELAY" gives a setting for any loads from 1 to 10 pF on po_clk and on each data pin, and the rule for the reset
setting, which serves boards whose loads lie within 4 pF of each other. Write the setting for your board once after
rst_n, before you rely on the link.

Clocking and resets
-------------------

Run clk whenever the chip is in use. ph_clk may stop while the receiver is in reset. The SPI logic needs spi_cs_n
to fall at least half an spi_sclk period before the first rising edge. The interface chapter gives the registers,
link frames and the resets.

Hand-off views
--------------

``make views`` collects the views that you need to place the chip on a board or to time it as part of a larger
design. It writes them into ``build/views`` (set ``VIEWS_DIR`` for another folder) from two files of the finished
layout: the flow's routed DEF ``6_final.def`` and the chip GDS ``build/flow/spc_chip.gds``. The target never starts
the layout flow, and it stops if either file is missing. It runs one layout session at a time on two threads
(``VIEWS_THREADS``). ``make check-views`` then reads every view back.

===============================  =====================================================  ========================
File                             Use                                                    Corner and constraints
===============================  =====================================================  ========================
``spc_chip.gds``                 Layout for manufacture, with seal ring and fill. It    none
                                 is a copy of the file that sign-off judged.
``spc_chip.lef``                 Abstract with the 2,505 um outline. Its 40 pins (36    none
                                 signals, and four supplies of five pads each) have
                                 the 56 bond pads as ports on TopMetal2. Every routing
                                 layer is blocked over the whole die.
``spc_chip.v``                   Netlist without supply pins, for simulation and        none
                                 timing; fill, decap, pad fillers and corners left out
``spc_chip_pg.v``                Netlist with the supply pins IOVDD, IOVSS, VDD and     none
                                 VSS, for LVS and power-aware simulation. From release
                                 1.2 it holds the 36,138 decap cells, which carry
                                 devices between VDD and VSS; fill, pad fillers and
                                 corners are left out.
``spc_chip_<corner>.spef``       Parasitics of the routed nets                          each corner
``spc_chip_<corner>.lib``        Timing model of the chip as one cell                   each corner, functional
                                                                                        mode
``func.sdc``, ``shift.sdc``      Constraints of both modes as sign-off reads them at    variables resolved
                                 115 MHz
``func_125mhz.sdc``              Functional constraints at 125 MHz                      variables resolved
``bondpad_70x70.lib``, ``.v``    Timing and simulation views of the bond pad, which     none
                                 both netlists contain
``sources.txt``                  The DEF and GDS that the views were made from, with    none
                                 their dates and SHA-256 checksums, and the commit
===============================  =====================================================  ========================

Both netlists leave out the fill cells, pad fillers and corner cells (LEF classes CORE SPACER and PAD SPACER),
which hold no logic. They keep the bond pads, supply pads and antenna diodes, so that every net in the
parasitics has all of its pins in the netlist.

Corners
~~~~~~~

The corners are those of sign-off. Standard cells come from the flow's platform, pads and memories from the kit,
as ``flow/config.mk`` and ``signoff/spc.toml`` list them. The memories have no view at -40 C, so the fast corner
takes their -55 C view.

===================  ==================================  ===================================  ==================
Corner               Standard cells                      Pads                                 Memories
===================  ==================================  ===================================  ==================
``slow_1p08V_125C``  ``sg13g2_stdcell_slow_1p08V_125C``  ``sg13g2_io_slow_1p08V_3p0V_125C``   ``slow_1p08V_125C``
``typ_1p20V_25C``    ``sg13g2_stdcell_typ_1p20V_25C``    ``sg13g2_io_typ_1p2V_3p3V_25C``      ``typ_1p20V_25C``
``fast_1p32V_m40C``  ``sg13g2_stdcell_fast_1p32V_m40C``  ``sg13g2_io_fast_1p32V_3p6V_m40C``   ``fast_1p32V_m55C``
===================  ==================================  ===================================  ==================

The platform's extraction rules (``rcx_patterns.rules``) hold one RC model, so one extraction is written out for
every corner and the three SPEF files are the same. The slow and fast models therefore differ only by their
libraries. Sign-off extracts its own parasitics and moves RC away from nominal at the slow and fast corners, so
its slow and fast figures will not match the models exactly. The kit's min, nominal and max rule files for
OpenRCX are not used. On the routed DEF that the sign-off run of 23 December 03:00 read, they gave 2.35, 2.66 and
2.96 times the total net capacitance of the platform's rules (1,939, 2,195 and 2,448 pF against 826 pF).

The layout is read from the DEF with the kit's technology LEF, whose via resistance (20 ohm a cut on Via1 to
Via4) sign-off also uses. The flow's database and its own ``6_final.spef`` carry the 2 ohm of the platform's
``setRC.tcl`` instead, so do not combine that SPEF with these views. Made from the flow's database of the same run
instead of the DEF, the typical model had a clk latency 62 ps shorter and a clk minimum period 0.105 ns shorter.

Constraints
~~~~~~~~~~~

``func.sdc`` and ``shift.sdc`` are the files that ``signoff/spc.toml`` lists for each mode, at the 115 MHz grade.
``func_125mhz.sdc`` is the functional mode as ``signoff/spc_fast.toml`` sets it, at the 125 MHz grade; shift mode
is the same at both grades. The variables that the mode sets (``input_edge_ns``, ``board_load_pf`` and
``clk_period_ns``, and the output loads taken from ``board_load_pf``) are
written in as numbers, and the expressions that use them are evaluated, so that the files need no variables
from you. A comment at the top of each file gives the values. ``flow/views_sdc.tcl`` writes the copies and inlines
any file that a constraints file sources. Sign-off also runs each mode with ``input_edge_ns`` at 0.12 ns. For
that case, set ``set_input_transition`` to 0.09 ns, which is 0.75 times the board edge.

Timing models
~~~~~~~~~~~~~

Each model is written in a layout session of its own that loads only its corner's libraries, because a session
with several corners gives the fast model the slow clock-to-output times. The session reads the routed DEF, the
corner's SPEF and ``func.sdc`` with propagated clocks, so the models describe functional mode with ``test_mode``
and ``scan_en`` held low. ``set_driving_cell`` lines are left out of a run-time copy of the constraints
(``run/func_model_<corner>.sdc``), because the model would count a clock port's driving cell into every arc.
``func.sdc`` has none at present.

The timer leaves out exceptions with ``-through`` or ``-to`` when it writes a model, and warns of it. A design
that uses the models must therefore give the chip's outputs their exceptions itself: the multicycle between
po_clk and the position-link data, the bound on irq, and the cut on scan_out.

Each model has a pin for each of the 36 signal ports and the four supplies as pg_pins. clk, ph_clk and spi_sclk
carry clock latency, pulse width and the checks and output arcs that they clock. po_clk is an output with arcs
from clk.

Checking the views
~~~~~~~~~~~~~~~~~~

``make check-views`` reads the views in ``VIEWS_DIR`` and fails if any step fails. Every step runs even after
an earlier one has failed, and the last line names the failed steps.

====================  ==================================================  ======================================
Step                  Reads                                               Fails when
====================  ==================================================  ======================================
``files``             every file of the table above                       a file is missing or empty
``lef``               ``spc_chip.lef`` with the kit's LEF, and            a pin or port is missing on either
                      ``spc_chip_pg.v`` linked                            side, a pin's use differs from its
                                                                          net's, a signal pin has more than one
                                                                          port, or the ports are not one for
                                                                          each bond pad (56)
``netlist``           ``spc_chip.v`` linked                               it does not link
each corner           the corner's libraries, ``spc_chip.v``, the         a driver lacks parasitics in whole or
                      corner's SPEF, ``func.sdc`` and the corner's        in part, the model does not read, its
                      model                                               pins differ from the ports, a clock
                                                                          input has no latency or no arc that
                                                                          it clocks, or a clock output has no
                                                                          arc into it
``ports``             the ports of both netlists and the models'          the ports of ``spc_chip.v`` are not
                      pg_pins                                             the signal ports of ``spc_chip_pg.v``,
                                                                          or a model's pg_pins are not its
                                                                          supply ports
``sdc``               each mode's handed-off file, and the committed      the timer holds other constraints
                      files with the variables of ``spc.toml``, each      from the two (by ``write_sdc``,
                      in a session of its own                             comments aside), or either read fails
``gds``               ``spc_chip.gds``                                    its checksum differs from the one
                                                                          recorded at the copy, its top cell is
                                                                          not spc_chip, or a master of either
                                                                          netlist is not a cell of the GDS or
                                                                          is placed in the top cell a different
                                                                          number of times than the netlist uses
                                                                          it
====================  ==================================================  ======================================

``tests/views/run.sh VIEWS_DIR`` runs the check on the views, and then on copies beside them
(``VIEWS_DIR_cases``), each with one view broken. The test passes only if the views pass and every copy fails in
the expected step with the expected finding.

==========================  ===================================================  ======================
Case                        Broken view                                          Step that must fail
==========================  ===================================================  ======================
``truncated_liberty``       slow model cut off halfway                           ``slow_1p08V_125C``
``spef_net_removed``        typical SPEF without its first net                   ``typ_1p20V_25C``
``clock_arcs_removed``      fast model without the arcs related to spi_sclk      ``fast_1p32V_m40C``
``foreign_master``          one flop of ``spc_chip.v`` given a master that the   ``gds``
                            GDS does not hold
``lef_pin_removed``         abstract without the pin irq                         ``lef``
``sdc_edge_changed``        ``func.sdc`` with another input transition           ``sdc``
``sdc_empty``               empty ``shift.sdc``                                  ``files``
``gds_replaced``            ``sources.txt`` with another checksum for the GDS    ``gds``
==========================  ===================================================  ======================

The views of the DEF and GDS that the sign-off run of 23 December 03:00 read (their checksums match those of its
report) took these times on two threads:

======================  ======
Command                 Time
======================  ======
``make views``          22 s
``make check-views``    8 s
``tests/views/run.sh``  83 s
======================  ======

The check does not cover the following. Nets or pins of a SPEF that the netlist lacks only raise warnings of the
timer and are not counted. The models' delays are not compared with flat timing of the netlist. The abstract's
obstructions are not compared with the GDS, and the GDS is not checked for DRC or LVS, which sign-off does. The
``ports`` step and the pin-use comparison of the ``lef`` step have no broken case in the test.
