# Release 1.2: the released settings, with spare cells placed ahead of global placement
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# SPARE CELLS

# 36 clusters of twelve gates and three tie cells, about 1% of release 1.1's placed logic cells,
# at the centres that flow/spare_plan.txt gives (make spare-plan).
export SPARE_PLAN = $(PROJECT_DIR)/flow/spare_plan.txt
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/lp_place.tcl

# CLOCK TREE

# CORE's ungated leaves take up to eight sinks within 80 um, in place of four within 40 um
# (flow/clock_leaves.tcl). Clock-gate clones and the other roots' leaves keep four within
# 40 um: in lp-run1, clones of eight clocked their flops 0.21 ns later on average than clones
# of two, CORE's skew read 0.666 ns in hi, and CLK_PT's leaves of eight spread its sinks over
# 0.265 ns against 0.044 in 1.1.
export CORE_LEAF_FANOUT = 8
export CORE_LEAF_SPAN   = 80

# In shift, the CLK_TS and CLK_OSC roots' first sinks came 0.15 ns ahead of CORE's in 1.0.1,
# 1.1 and lp-run1 alike (2.89 and 2.90 ns against 3.04 in 1.1), and set the shift skew. One
# sd1 cell more on each of their scan inputs, about 0.2 ns at the slow corner, moves them
# inside CORE's window.
export SCAN_CLOCK_PADS = u_core_root {sd3 sd1} u_ts_root {sd3 sd3 sd3 sd1} u_osc_root {sd3 sd3 sd3 sd1} \
  u_pclk_root {sd3 sd3 sd3} u_clk_pt_root {}

# Each driver of CORE's tree stands where its longest path down to a leaf is shortest, not at
# the mean of its loads (flow/core_tree.tcl). In lp-run2 two level-3 drivers stood in or beside
# a bank, away from the sparse side of their groups, and the tree builder's long-wire repair
# put four buffers on their branches alone: skew 1.345 ns. On lp-run2's placement, with
# placement estimates, the tree then reads 0.780 ns of skew against 1.372, where 1.0.1's
# tree reads 0.832.
export CORE_TREE_CENTRE = reach

# CORE's tree is balanced after the long-wire repair (flow/clock_balance.tcl): the latest
# branch is made faster, and then delay cells go ahead of the tree drivers whose subtrees
# arrive early, until every CORE sink arrives within 0.45 ns of the latest by the platform's
# estimate. On lp-run6's placement a window of 0.3 ns (37 delay cells) read 0.580 ns of skew
# after routing, but the padded branches became the latest and the insertion delay 2.872 ns;
# 0.45 ns (12 cells, lp-run6b) read 0.591 ns and 2.612 ns.
export CORE_BALANCE_WINDOW = 0.45
