# Setup repair before the clock tree

# The forwarded po_clk and the phase-link inputs are judged against ideal clocks here, so their groups keep a
# miss until the tree gives their clocks a latency. Repair works on the rest.
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
