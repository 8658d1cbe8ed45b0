# Release 1.2: the released settings, with spare cells placed ahead of global placement
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# SPARE CELLS

# 36 clusters of twelve gates and three tie cells, about 1% of release 1.1's placed logic cells,
# at the centres that flow/spare_plan.txt gives (make spare-plan).
export SPARE_PLAN = $(PROJECT_DIR)/flow/spare_plan.txt
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/lp_place.tcl

# CLOCK TREE

# Clock-gate clones and ungated leaves take up to eight sinks within 80 um, in place of four
# within 40 um (flow/gate_clone.tcl, flow/clock_leaves.tcl).
export CLOCK_LEAF_FANOUT = 8
export CLOCK_LEAF_SPAN   = 80
