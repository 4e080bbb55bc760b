# Placement and routing with laypnr

LAYOUT_TOOL    ?= /usr/local/bin/laypnr
LAYOUT_THREADS ?= 8

# The routed ECO places and routes its edits with the router's own command, and prices setup repair's area
export ECO_ROUTING_TCL = $(SPC_ROOT)/tools/eco_routing.tcl
export ECO_REPAIR_TCL  = $(SPC_ROOT)/tools/eco_repair.tcl

# Clock tree options. They replace the flow's own set, so the cluster size of 8 that IHP's fanout limit needs is
# repeated here. Without a bound on skew, laypnr spends skew on data paths. The slew aim is eased by 1/0.6 and the
# tree is built from buffers up to sg13g2_buf_8, which took 0.57 mW off full load and 0.28 mW off idle for 0.09 ns
# more skew (runs/11-release-2.0-base.rst).
LAYOUT_CTS_ARGS ?= -sink_clustering_enable -sink_clustering_size 8 -repair_clock_nets -max_skew 0.15 -load_ratio 1.0 \
                   -buf_list {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
