# Placement and routing with laypnr

LAYOUT_TOOL    ?= /usr/local/bin/laypnr
LAYOUT_THREADS ?= 8

# Clock tree options. They replace the flow's own set, so the cluster size of 8 that IHP's fanout limit needs is
# repeated here. Without a bound on skew, laypnr spends skew on data paths.
LAYOUT_CTS_ARGS ?= -sink_clustering_enable -sink_clustering_size 8 -repair_clock_nets -max_skew 0.15
