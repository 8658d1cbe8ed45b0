# Release 1.2: the released settings, with spare cells placed ahead of global placement
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# SPARE CELLS

# 36 clusters of twelve gates and three tie cells, about 1% of release 1.1's placed logic cells,
# at the centres that flow/spare_plan.txt gives (make spare-plan).
export SPARE_PLAN = $(PROJECT_DIR)/flow/spare_plan.txt
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/lp_place.tcl

# CLOCK TREE

# Ungated leaves take up to eight sinks within 80 um, in place of four within 40 um
# (flow/clock_leaves.tcl). Clock-gate clones keep four within 40 um: in lp-run1, clones of
# eight clocked their flops 0.21 ns later on average than clones of two, and CORE's skew
# read 0.666 ns.
export CLOCK_LEAF_FANOUT = 8
export CLOCK_LEAF_SPAN   = 80
