# Placement and routing with laypnr

LAYOUT_TOOL    ?= /usr/local/bin/laypnr
LAYOUT_THREADS ?= 4
