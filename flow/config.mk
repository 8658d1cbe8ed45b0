PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# DESIGN

export DESIGN_NAME     = pct_evr
export DESIGN_NICKNAME = pct_evr
export PLATFORM        = ihp-sg13g2

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE      = $(PROJECT_DIR)/constraints/pct_evr_hi.sdc

export NUM_CORES = 8
export OR_SEED   = 1

# SRAM VIEWS

SRAM_DIR    = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_256x32_c2_bm_bist \
              RM_IHPSG13_1P_1024x32_c2_bm_bist \
              RM_IHPSG13_1P_1024x64_c2_bm_bist

export ADDITIONAL_LEFS      = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS       = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# Also makes the slang front end treat every Liberty cell, kit cells and SRAMs alike, as a black box.
export ADDITIONAL_LIBS = $(ADDITIONAL_TYP_LIBS)

# Timing is repaired at the slow and the fast corner, macros included.
export CORNERS = slow fast

# Wire and via RC of the estimates, calibrated against sign-off's extraction.
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/rc.tcl

# SYNTHESIS

export SYNTH_HDL_FRONTEND = slang
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1

# Mapping against the slow corner, where the block is signed off.
export LIB_FILES              = $(SLOW_LIB_FILES)
export ABC_CLOCK_PERIOD_IN_PS = 10000

# FLOORPLAN

# The outline comes from the synthesized area in setup.tcl, not from CORE_UTILIZATION.
export FLOORPLAN_UTILIZATION = 0.52
export FLOORPLAN_ASPECT      = 1.4

# Routed standard-cell area over synthesized area, without ABC's buffers, in the trial runs
export FLOORPLAN_CELL_GROWTH = 1.25

# Outline fixed at RTL freeze: the core that setup.tcl derived from the frozen RTL's
# synthesis, 2,523.84 x 1,803.06 um, in a die of 1.4:1. The margins (21.60 um east and
# west, 15.12 um north and south) hold the 14 um supply ring and keep the core on the
# 0.48 x 0.42 um track grid.
export CORE_AREA = 21.60 15.12 2545.44 1818.18
export DIE_AREA  = 0 0 2567.04 1833.30
export CORE_MARGIN           = 17.5

export PRE_FLOORPLAN_TCL   = $(PROJECT_DIR)/flow/setup.tcl
export MAKE_TRACKS         = $(PROJECT_DIR)/flow/tracks.tcl
export FASTROUTE_TCL       = $(PROJECT_DIR)/flow/routing.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/pins.tcl
export PDN_TCL             = $(PROJECT_DIR)/flow/pdn.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# Two planes' ingest logic takes about 47,000 um2 of cells in the trial placements, which
# needs 160 um of rows between the pin halos of a FIFO channel at the placement density.
export MACRO_HALO_PIN_EDGE   = 20
export MACRO_HALO_OTHER_EDGE = 10
export FIFO_CHANNEL          = 200
export BANK_CHANNEL          = 160
export BANK_GAP              = 10
export CORRIDOR              = 80

# PLACEMENT

export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/place.tcl
# Port buffers and the scan-enable and test-mode trees, ahead of the electrical repair.
export PRE_RESIZE_TCL               = $(PROJECT_DIR)/flow/pre_resize.tcl
export POST_RESIZE_TCL              = $(PROJECT_DIR)/flow/post_resize.tcl
# Scan chains are stitched by location once the cells have their global places.
export POST_GLOBAL_PLACE_TCL        = $(PROJECT_DIR)/flow/scan.tcl
export POST_DETAIL_PLACE_TCL        = $(PROJECT_DIR)/flow/connect.tcl

export PLACE_DENSITY          = 0.55
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS    = 1

# CLOCK TREE

# The kit's Liberty limits fanout to 8, clock nets included, so leaves take at most 8 sinks.
# Every register sits behind one leaf stage, a clock gate clone or a buffer, built before
# the tree (flow/gate_clone.tcl, flow/clock_leaves.tcl). Above CORE's leaves the flow
# builds a tree of fanout eight itself (flow/core_tree.tcl); the tree builder takes the
# other clocks' nets above their leaves. A buffer every 200 um along its wires took the
# skew of a trial CORE tree on flow-run10's placement from 1.156 to 0.833 ns; 100 um gave
# 0.849 ns with 0.33 ns more insertion delay (runs/clock-tree.rst).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 \
  -sink_clustering_max_diameter 60 -no_insertion_delay -distance_between_buffers 200

# Port budgets count from the built tree, so timing is repaired after the SDC is read again.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(PROJECT_DIR)/flow/pre_cts.tcl
export POST_CTS_TCL           = $(PROJECT_DIR)/flow/cts.tcl
export BLOCK_SDC              = $(SDC_FILE)

# Delay cells ahead of the scan input of each test mux (flow/scan_clock_pads.tcl). CLK_PT's
# own tree spans the core's height and arrives last, about 3.0 ns after scan_clk on the
# release run's routed database, where the roots padded with three sd3 cells arrive 2.9 to
# 3.3 ns after it. CORE's tree of fanout eight reads 2.0 to 2.5 ns in hi with global-route
# parasitics (trial coretree1, runs/clock-tree.rst), about 0.9 ns faster than the tree
# before it, so CORE's scan input now takes an sd3 and an sd1 cell, about 0.85 ns.
export SCAN_CLOCK_PADS = u_core_root {sd3 sd1} u_ts_root {sd3 sd3 sd3} u_osc_root {sd3 sd3 sd3} \
  u_pclk_root {sd3 sd3 sd3} u_clk_pt_root {}

export HOLD_SLACK_MARGIN  = 0.1
export SETUP_SLACK_MARGIN = 0.05

# The SRAMs' read data pins allow 64 fF at the fast corner, and flow-run10 routed one to
# 76 fF after repair had seen it under the limit.
export CAP_MARGIN  = 20
export SLEW_MARGIN = 10

# ROUTING

export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/pre_grt.tcl

# Decap cells break the kit's Metal1 rules next to some cells, so only fill is placed.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Antennas are repaired at global route, where diodes still find sites and detailed
# routing takes them in its first passes.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 3
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2

# The final extraction takes the LEF's via resistances, as sign-off's does.
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final.tcl
