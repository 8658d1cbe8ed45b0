SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

PROJECT   := $(CURDIR)
FLOW_WORK ?= $(PROJECT)/build/flow
STAMPS    ?= $(FLOW_WORK)/stamps

# The stages below build one flow variant from rtl/: lp, with flow/lp.mk, and lp_eco, which
# repairs it, make the signed-off database. FLOW_VARIANT=base builds the same sources with
# flow/config.mk alone, the settings of the 1.0.1 layout, without spare cells.
export FLOW_VARIANT ?= lp
LP          = $(filter lp,$(FLOW_VARIANT))
FLOW_CONFIG = $(if $(LP),flow/lp.mk,flow/config.mk)
STAGE       = $(STAMPS)/$(if $(LP),lp_)
ECO_VARIANT = $(if $(LP),lp_eco,eco)
RESULTS     = $(FLOW_WORK)/results/ihp-sg13g2/pct_evr/$(FLOW_VARIANT)

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT)/$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK)

OPENROAD = openroad -no_init -no_splash -threads 8 -exit

CONFIG = signoff/pct_evr$(if $(LP),_lp).toml
RTL    = $(sort $(wildcard rtl/*.sv))
SDC    = constraints/pct_evr_hi.sdc
PLACED = $(RESULTS)/3_place.odb

# The database that is signed off and handed over: the ECO variant (make eco), which repairs
# the last hold and slew misses of the routed database against sign-off's extraction
# (runs/closure.rst). FINAL_VARIANT=lp judges the routed database itself.
export FINAL_VARIANT ?= lp_eco
FINAL = $(FLOW_WORK)/results/ihp-sg13g2/pct_evr/$(FINAL_VARIANT)
FINAL_DONE = $(STAMPS)/$(if $(filter base,$(FINAL_VARIANT)),final,$(if $(filter lp,$(FINAL_VARIANT)),lp_final,$(FINAL_VARIANT))).done
export FINAL_RESULTS = $(FINAL)

# Where the own scripts write what they find on that database
CHECKS ?= build

.PHONY: all lp spare-picture synth floorplan place cts grt route final eco ci-flow ci-flow-test early check-floorplan check-floorplan-test switch-sim switch-sim-test \
  report-place ci clean-flow scan-shift scan-shift-test check-clocks check-clocks-test \
  check-outline check-outline-test check-antenna check-antenna-test antenna-instances \
  unit-cells cell-kinds xcheck xcheck-test switch-sim-netlist csr-race csr-race-test \
  mux-race mux-race-test unit-picture mutant-proofs mutant-proofs-test \
  picture signoff views views-check views-check-test pin-order pin-order-check pin-order-check-test FORCE

all: place

# STAMPS

# A stage runs again only when the hash of its inputs changes. The .sum file is rewritten
# only then, so its date moves with the content and make compares dates as usual. The
# scratch file carries the shell's process id, so that makes run side by side do not race.
update_sum = mkdir -p $(@D); sha256sum $(1) > $@.$$$$.new; if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
# The same, with settings that are not in a file (the second argument) hashed as well.
update_sum_with = mkdir -p $(@D); { sha256sum $(1); echo '$(2)'; } > $@.$$$$.new; \
  if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi

# SYNTHESIS

FLOW_CONFIGS = $(sort flow/config.mk $(FLOW_CONFIG))

$(STAGE)synth.sum: FORCE
	@$(call update_sum,$(RTL) $(FLOW_CONFIGS) $(SDC))

$(STAGE)synth.done: $(STAGE)synth.sum
	$(ORFS) VERILOG_FILES="$(addprefix $(PROJECT)/,$(RTL))" do-yosys-canonicalize do-yosys do-1_synth
	touch $@

synth: $(STAGE)synth.done

# FLOORPLAN

FLOORPLAN_SCRIPTS = flow/setup.tcl flow/tracks.tcl flow/routing.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl

$(STAGE)floorplan.sum: $(STAGE)synth.done FORCE
	@$(call update_sum,$(RESULTS)/1_2_yosys.v $(FLOW_CONFIGS) $(SDC) $(FLOORPLAN_SCRIPTS))

$(STAGE)floorplan.done: $(STAGE)floorplan.sum
	$(ORFS) do-floorplan
	touch $@

floorplan: $(STAGE)floorplan.done

# PLACEMENT

# Global placement, then the stock resize and detailed placement (under a minute), so
# that the checks see a legal placement.

PLACE_SCRIPTS = flow/place.tcl flow/scan.tcl flow/connect.tcl flow/pre_resize.tcl flow/post_resize.tcl \
  flow/repair_common.tcl flow/rc.tcl $(if $(LP),flow/lp_place.tcl flow/spares.tcl flow/spare_plan.txt)

$(STAGE)place.sum: $(STAGE)floorplan.done FORCE
	@$(call update_sum,$(STAGE)floorplan.sum $(PLACE_SCRIPTS))

$(STAGE)place.done: $(STAGE)place.sum
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
	  do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	touch $@

place: $(STAGE)place.done

# CLOCK TREE

$(STAGE)cts.sum: $(STAGE)place.done FORCE
	@$(call update_sum,$(STAGE)place.sum flow/pre_cts.tcl flow/clock_trunk.tcl flow/gate_clone.tcl flow/clock_leaves.tcl flow/core_tree.tcl flow/clock_balance.tcl flow/repair_common.tcl flow/cts.tcl flow/scan_clock_pads.tcl constraints/pct_evr_hi.sdc)

$(STAGE)cts.done: $(STAGE)cts.sum
	$(ORFS) do-4_1_cts do-4_cts
	touch $@

cts: $(STAGE)cts.done

# GLOBAL ROUTE

# Then hold in shift, in a session of its own with the shift SDC (flow/hold_shift.tcl),
# which also gives the SRAM pins their antenna diodes (flow/macro_diodes.tcl).
HOLD_SHIFT_SETTINGS = HOLD_SHIFT_SDC=$(PROJECT)/constraints/pct_evr_shift.sdc HOLD_SHIFT_MARGIN=0.05

$(STAGE)grt.sum: $(STAGE)cts.done FORCE
	@$(call update_sum_with,$(STAGE)cts.sum flow/routing.tcl flow/pre_grt.tcl flow/hold_shift.tcl \
	  flow/macro_diodes.tcl flow/eco_common.tcl constraints/pct_evr_shift.sdc,$(HOLD_SHIFT_SETTINGS))

$(STAGE)grt.done: $(STAGE)grt.sum
	$(ORFS) do-5_1_grt
	$(ORFS) RUN_LOG_NAME_STEM=5_1_hold_shift $(HOLD_SHIFT_SETTINGS) run RUN_SCRIPT=$(PROJECT)/flow/hold_shift.tcl
	touch $@

grt: $(STAGE)grt.done

# DETAILED ROUTE

# Passes stop at 30, where flow-run7 and flow-run8 had long reached their last few
# violations. Antennas are repaired at global route, and again after detailed routing
# (at most two rounds, flow/config.mk), since routing changed the wires of 29 nets after
# the first repair in flow-run12. flow-run9's round after routing (217 nets, 781 diodes,
# an hour) had come with scan_en unbuffered. The settings go into the stage's hash.
ROUTE_SETTINGS = PRE_DETAIL_ROUTE_TCL=$(PROJECT)/flow/pre_drt.tcl DETAILED_ROUTE_END_ITERATION=30

$(STAGE)route.sum: $(STAGE)grt.done FORCE
	@$(call update_sum_with,$(STAGE)grt.sum flow/pre_drt.tcl,$(ROUTE_SETTINGS))

$(STAGE)route.done: $(STAGE)route.sum
	$(ROUTE_SETTINGS) $(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $@

route: $(STAGE)route.done

# FINAL DATABASE AND GDS

$(STAGE)final.sum: $(STAGE)route.done FORCE
	@$(call update_sum,$(STAGE)route.sum flow/final.tcl flow/cut_resistances.tcl)

$(STAGE)final.done: $(STAGE)final.sum
	$(ORFS) do-finish
	$(ORFS) do-gds
	touch $@

final: $(STAGE)final.done

# ECO ON THE ROUTED DATABASE

# Three sessions on the routed database: flow/eco_extract.tcl extracts it as sign-off
# extracts at the slow corner, flow/eco.tcl repairs ports, clock fanout, slew, capacitance
# and hold in hi; flow/eco_route.tcl repairs hold in shift and routes the changed
# nets again. In lp, flow/lp_extract.tcl and flow/lp_fix.tcl then make a setup and hold
# repair round against the repaired database's own extraction, ahead of which
# flow/lp_hold_slack.tcl writes the hold slack of every delay cell in lo and in shift for
# the round's trim of hold cells. The repaired database is then extracted again, and
# flow/lp_electrical.tcl repairs what its extraction shows over a slew or capacitance
# limit and adds a diode at each SRAM pin that a repair moved onto a new net. Then the variant's final reports and GDS. The settings go into the stage's hash with its scripts.
ECO_RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/pct_evr/$(ECO_VARIANT)
ECO_SETTINGS = ECO_INPUT=$(FLOW_VARIANT) ECO_RC_SCALE=1.12 ECO_HOLD_MARGIN=0.1 LP_FIX_HOLD_MARGIN=0.15 \
  LP_FIX_PAD_SWAPS=u_ts_root_scan_pad_4:sg13g2_buf_4 LP_FIX_TRIM_MARGIN=0.3 \
  LP_FIX_CLOCK_TARGET=2.05 LP_FIX_CLOCK_LIMIT=2.45 \
  ECO_SHIFT_SDC=$(PROJECT)/constraints/pct_evr_shift.sdc
ECO_SCRIPTS = flow/eco_extract.tcl flow/eco.tcl flow/eco_route.tcl flow/eco_common.tcl flow/eco_rework.tcl \
  flow/repair_common.tcl flow/cut_resistances.tcl flow/routing.tcl constraints/pct_evr_shift.sdc \
  $(if $(LP),flow/lp_extract.tcl flow/lp_fix.tcl flow/lp_electrical.tcl flow/macro_diodes.tcl flow/tie_share.tcl flow/lp_hold_slack.tcl flow/hold_trim.tcl \
  flow/clock_pad.tcl constraints/pct_evr_lo.sdc)

$(STAGE)eco.sum: $(STAGE)final.done FORCE
	@$(call update_sum_with,$(STAGE)route.sum $(ECO_SCRIPTS),$(ECO_SETTINGS))

$(STAGE)eco.done: $(STAGE)eco.sum
	mkdir -p $(ECO_RESULTS) $(FLOW_WORK)/logs/ihp-sg13g2/pct_evr/$(ECO_VARIANT) $(FLOW_WORK)/reports/ihp-sg13g2/pct_evr/$(ECO_VARIANT)
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) RUN_LOG_NAME_STEM=6_0_eco_extract $(ECO_SETTINGS) run RUN_SCRIPT=$(PROJECT)/flow/eco_extract.tcl
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) RUN_LOG_NAME_STEM=6_0_eco $(ECO_SETTINGS) run RUN_SCRIPT=$(PROJECT)/flow/eco.tcl
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) RUN_LOG_NAME_STEM=6_0_eco_route $(ECO_SETTINGS) run RUN_SCRIPT=$(PROJECT)/flow/eco_route.tcl
	$(if $(LP),$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) RUN_LOG_NAME_STEM=6_0_lp_extract $(ECO_SETTINGS) run RUN_SCRIPT=$(PROJECT)/flow/lp_extract.tcl)
	$(if $(LP),$(foreach mode,lo shift,$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) RUN_LOG_NAME_STEM=6_0_lp_hold_slack_$(mode) $(ECO_SETTINGS) \
	  HOLD_SLACK_SDC=$(PROJECT)/constraints/pct_evr_$(mode).sdc HOLD_SLACK_FILE=$(ECO_RESULTS)/hold_slack_$(mode).txt \
	  run RUN_SCRIPT=$(PROJECT)/flow/lp_hold_slack.tcl;))
	$(if $(LP),$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) RUN_LOG_NAME_STEM=6_0_lp_fix $(ECO_SETTINGS) run RUN_SCRIPT=$(PROJECT)/flow/lp_fix.tcl)
	$(if $(LP),$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) RUN_LOG_NAME_STEM=6_0_lp_extract_fixed $(ECO_SETTINGS) run RUN_SCRIPT=$(PROJECT)/flow/lp_extract.tcl)
	$(if $(LP),$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) RUN_LOG_NAME_STEM=6_0_lp_electrical $(ECO_SETTINGS) run RUN_SCRIPT=$(PROJECT)/flow/lp_electrical.tcl)
	$(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_final.sdc do-6_report do-gds
	touch $@

eco: $(STAGE)eco.done

# LP VARIANT

# The stages in the lp variant, to the repaired database lp_eco
lp:
	$(MAKE) --no-print-directory eco FLOW_VARIANT=lp

# The spare cells, highlighted over the repaired database
spare-picture: $(STAMPS)/lp_eco.done
	ECO_PICTURE_DB=$(FLOW_WORK)/results/ihp-sg13g2/pct_evr/lp_eco/6_final.odb ECO_PICTURE_PATTERN='spare_*' \
	  ECO_PICTURE=runs/pct_evr_lp_spares.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui -threads 1 -exit scripts/eco_picture.tcl

# SCAN

SCAN_CHAINS = $(FLOW_WORK)/reports/ihp-sg13g2/pct_evr/$(FLOW_VARIANT)/scan_chains.rpt
SCAN_DIR    = build/scan$(if $(LP),/lp)

$(SCAN_DIR)/pct_evr_place.v: $(STAGE)place.done
	mkdir -p $(@D)
	SCAN_DB=$(PLACED) SCAN_NETLIST=$@ $(OPENROAD) tests/scan/write_netlist.tcl

scan-shift: $(SCAN_DIR)/pct_evr_place.v
	SCAN_WORK=$(SCAN_DIR) scripts/scan_shift.sh $< $(SCAN_CHAINS)

# The scan shift simulation must fail on a chain that lost its last link.
scan-shift-test: $(SCAN_DIR)/pct_evr_place.v
	tclsh tests/cases/scan_bad_link.tcl $< $(SCAN_DIR)/pct_evr_bad.v
	@if SCAN_WORK=$(SCAN_DIR)/bad scripts/scan_shift.sh $(SCAN_DIR)/pct_evr_bad.v $(SCAN_CHAINS) \
	    > $(SCAN_DIR)/bad.log 2>&1; then \
	  echo "scan shift passed a broken chain"; exit 1; \
	fi
	@grep -m 3 'expected\|SCAN FAIL' $(SCAN_DIR)/bad.log
	@echo "scan shift rejected the broken chain"

# CELLS BY UNIT

# A hierarchical synthesis of its own, for the count by unit only: the flow synthesizes
# flat, and flat synthesis leaves no unit's name on its logic cells.
UNIT_WORK = $(PROJECT)/build/unit_synth

unit-cells:
	$(MAKE) --no-print-directory synth FLOW_WORK=$(UNIT_WORK) SYNTH_HIERARCHICAL=1
	python3 scripts/unit_cells.py $(UNIT_WORK)/results/ihp-sg13g2/pct_evr/$(FLOW_VARIANT)/1_2_yosys.v pct_evr \
	  | tee build/unit_cells.txt

# Placed cells by kind on the signed-off database
cell-kinds: $(FINAL_DONE)
	KINDS_DB=$(FINAL)/6_final.odb $(OPENROAD) scripts/cell_kinds.tcl | tee build/cell_kinds.log

# CLOCK TREE AND OUTLINE FIGURES

check-clocks: $(FINAL_DONE)
	mkdir -p $(CHECKS)
	$(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $(CHECKS)/clock_report.log

# The clock report must fail on a late sink, on a late CLK_OSC leg and on a loaded driver
# without parasitics.
check-clocks-test: $(FINAL_DONE)
	mkdir -p $(CHECKS)
	@for edit in sink osc spef; do \
	  if CLOCK_EDIT=tests/cases/clock_bad_$$edit.tcl $(OPENROAD) scripts/clock_report.tcl \
	      > $(CHECKS)/clock_bad_$$edit.log 2>&1; then \
	    echo "clock_report passed the $$edit case"; exit 1; \
	  fi; \
	done
	@grep '^FIGURE skew_hi_ns .* FAIL' $(CHECKS)/clock_bad_sink.log
	@grep '^FIGURE interface_difference_ns .* FAIL' $(CHECKS)/clock_bad_osc.log
	@grep '^ERROR .*parasitics' $(CHECKS)/clock_bad_spef.log
	@echo "clock_report rejected both bad clock trees and the unannotated driver"

check-outline: $(FINAL_DONE)
	mkdir -p $(CHECKS)
	$(OPENROAD) scripts/check_outline.tcl 2>&1 | tee $(CHECKS)/check_outline.log

# The outline check must fail on a notched, short outline.
check-outline-test: $(FINAL_DONE)
	mkdir -p $(CHECKS)
	@if OUTLINE_EDIT=tests/cases/outline_bad.tcl $(OPENROAD) scripts/check_outline.tcl \
	    > $(CHECKS)/check_outline_bad.log 2>&1; then \
	  echo "check_outline passed a bad outline"; exit 1; \
	fi
	@grep '^FAIL' $(CHECKS)/check_outline_bad.log
	@echo "check_outline rejected the bad outline"

# ANTENNA RATIOS ON THE GDS

# The kit's antenna deck, made strict at run time, on the final GDS. A GDS given on the
# command line (ANTENNA_GDS=...) is checked without building this layout.
ANTENNA_GDS ?= $(FINAL)/6_final.gds
ANTENNA_TOP ?= pct_evr
ANTENNA_CASES = $(CHECKS)/antenna_cases
PYTHON_EXE ?= python3

check-antenna: $(if $(filter command line,$(origin ANTENNA_GDS)),,$(FINAL_DONE))
	mkdir -p $(CHECKS)/antenna
	$(PYTHON_EXE) scripts/antenna_check.py $(ANTENNA_GDS) $(ANTENNA_TOP) $(CHECKS)/antenna \
	  2>&1 | tee $(CHECKS)/antenna/antenna_check.log

# Instance and input nets under each marker, for the run record
antenna-instances: $(FINAL_DONE)
	ANTENNA_TSV=$(CHECKS)/antenna/antenna.tsv $(OPENROAD) scripts/antenna_instances.tcl \
	  2>&1 | tee $(CHECKS)/antenna/antenna_instances.log

# The check must fail on a gate with long Metal2 and Metal3 wires, and on the same gate
# with a diode that only the Metal3 wire joins, and pass it with the diode on Metal1.
check-antenna-test:
	rm -rf $(ANTENNA_CASES) && mkdir -p $(ANTENNA_CASES)
	$(PYTHON_EXE) tests/cases/antenna_cases.py $(ANTENNA_CASES)
	@for case in antenna_bad antenna_diode_metal3; do \
	  if $(PYTHON_EXE) scripts/antenna_check.py $(ANTENNA_CASES)/$$case.gds antenna_case $(ANTENNA_CASES)/$$case \
	      > $(ANTENNA_CASES)/$$case.log 2>&1; then \
	    echo "antenna check passed $$case"; exit 1; \
	  fi; \
	  grep -P '^marker\tAnt\.b_Metal2\t' $(ANTENNA_CASES)/$$case.log; \
	  grep '^ANTENNA FAIL: [1-9][0-9]* markers over 220' $(ANTENNA_CASES)/$$case.log; \
	done
	@if ! $(PYTHON_EXE) scripts/antenna_check.py $(ANTENNA_CASES)/antenna_diode_metal1.gds antenna_case \
	    $(ANTENNA_CASES)/antenna_diode_metal1 > $(ANTENNA_CASES)/antenna_diode_metal1.log 2>&1; then \
	  tail -n 5 $(ANTENNA_CASES)/antenna_diode_metal1.log; \
	  echo "antenna check rejected the diode on Metal1"; exit 1; \
	fi
	@grep '^ANTENNA PASS: 0 markers' $(ANTENNA_CASES)/antenna_diode_metal1.log
	@echo "antenna check rejected the bare gate and the diode on Metal3, and passed the diode on Metal1"

# FOUR-STATE SIMULATION

NETLIST ?= $(FINAL)/6_final.v

# ID register value, for the four-state check and the switch simulation
export XCHECK_ID = 50C7E011

xcheck:
	scripts/xcheck.sh $(NETLIST) $(CHECKS)/xcheck

# The four-state check must fail on a netlist in which one control flop has no reset.
xcheck-test:
	rm -rf $(CHECKS)/xcheck_bad && mkdir -p $(CHECKS)/xcheck_bad
	sed -f tests/cases/xcheck_bad.sed $(NETLIST) > $(CHECKS)/xcheck_bad/netlist.v
	@if cmp -s $(NETLIST) $(CHECKS)/xcheck_bad/netlist.v; then echo "xcheck_bad.sed changed nothing"; exit 1; fi
	@if scripts/xcheck.sh $(CHECKS)/xcheck_bad/netlist.v $(CHECKS)/xcheck_bad > $(CHECKS)/xcheck_bad/result.log 2>&1; then \
	  echo "four-state check passed a flop without reset"; exit 1; \
	fi
	@grep -q 'XCHECK FAIL: apb_pready' $(CHECKS)/xcheck_bad/result.log
	@echo "four-state check rejected the flop without reset"

# CLOCK SWITCH ON THE ROUTED NETLIST

# One SDF per corner from the routed database, with the wires extracted in the same session.
# The RC scale is the one the ECO measured for the slow corner, mirrored for the fast one.
# The simulation takes the SDF's max delays at the slow corner and its min at the fast one.
SWITCH_RC_SCALE_slow = 1.12
SWITCH_RC_SCALE_fast = 0.88
SWITCH_DELAY_slow    = max
SWITCH_DELAY_fast    = min

$(CHECKS)/switch_netlist/%.sdf: $(FINAL_DONE) scripts/write_sdf.tcl constraints/pct_evr_hi.sdc
	mkdir -p $(@D)
	SDF_DB=$(FINAL)/6_final.odb SDF_CORNER=$* SDF_RC_SCALE=$(SWITCH_RC_SCALE_$*) SDF_SDC=constraints/pct_evr_hi.sdc \
	  SDF_OUT=$@ $(OPENROAD) scripts/write_sdf.tcl 2>&1 | tee $(CHECKS)/switch_netlist/$*_sdf.log

# Both corners run, and the target fails if either does.
switch-sim-netlist: $(CHECKS)/switch_netlist/slow.sdf $(CHECKS)/switch_netlist/fast.sdf
	status=0; \
	SWITCH_WORK=$(CHECKS)/switch_netlist/slow SWITCH_CORNER=slow scripts/switch_sim.sh $(FINAL)/6_final.v \
	  $(CHECKS)/switch_netlist/slow.sdf $(SWITCH_DELAY_slow) || status=1; \
	SWITCH_WORK=$(CHECKS)/switch_netlist/fast SWITCH_CORNER=fast scripts/switch_sim.sh $(FINAL)/6_final.v \
	  $(CHECKS)/switch_netlist/fast.sdf $(SWITCH_DELAY_fast) || status=1; \
	exit $$status

# Picture of the routed layout, for runs/; save_image needs the GUI, offscreen.
picture: $(FINAL_DONE)
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -exit scripts/layout_picture.tcl

# UNIT PICTURE

# Every placed cell of the signed-off database by unit (scripts/unit_picture.tcl), drawn
# in one colour per unit with its table by region; save_image needs the GUI, offscreen.
unit-picture: $(FINAL_DONE)
	mkdir -p build/units
	UNITS_DB=$(FINAL)/6_final.odb UNITS_PICTURE=runs/pct_evr_units.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -gui -threads 1 -exit scripts/unit_picture.tcl | tee build/units/unit_table.txt

# HAND-OFF VIEWS

# From the signed-off database: GDS, abstract, netlists, each corner's extraction and a
# timing model for each mode at each corner, each in an openroad session of its own.
VIEWS = $(CHECKS)/views
VIEW_MODES = hi lo shift
VIEW_CORNERS = slow fast
VIEW_SETTINGS = VIEWS_DB=$(FINAL)/6_final.odb VIEWS_DIR=$(VIEWS) \
  TECH_LEF=$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

views: $(FINAL_DONE)
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)
	cp $(FINAL)/6_final.gds $(VIEWS)/pct_evr.gds
	cp $(foreach mode,$(VIEW_MODES),constraints/pct_evr_$(mode).sdc) $(VIEWS)/
	$(VIEW_SETTINGS) $(OPENROAD) scripts/views_abstract.tcl 2>&1 | tee $(VIEWS)/abstract.log
	for corner in $(VIEW_CORNERS); do \
	  VIEWS_CORNER=$$corner $(VIEW_SETTINGS) $(OPENROAD) scripts/views_extract.tcl > $(VIEWS)/extract_$$corner.log 2>&1; \
	  for mode in $(VIEW_MODES); do \
	    VIEWS_MODE=$$mode VIEWS_CORNER=$$corner $(VIEW_SETTINGS) $(OPENROAD) scripts/views_timing.tcl \
	      > $(VIEWS)/timing_$${mode}_$$corner.log 2>&1; \
	    grep '^views:' $(VIEWS)/timing_$${mode}_$$corner.log; \
	  done; \
	done
	$(MAKE) --no-print-directory views-check

views-check:
	$(VIEW_SETTINGS) VIEWS_GDS=$(FINAL)/6_final.gds $(OPENROAD) scripts/check_views.tcl 2>&1 | tee $(CHECKS)/check_views.log

# The views check must fail on a Liberty model that lost a port and on an abstract with
# a TopMetal2 shape.
views-check-test:
	rm -rf $(CHECKS)/views_bad && mkdir -p $(CHECKS)/views_bad
	for file in $(VIEWS)/*; do ln -s $(abspath $$file) $(CHECKS)/views_bad/; done
	rm $(CHECKS)/views_bad/pct_evr.lef $(CHECKS)/views_bad/pct_evr_lo_fast.lib
	sed -f tests/cases/views_bad_lef.sed $(VIEWS)/pct_evr.lef > $(CHECKS)/views_bad/pct_evr.lef
	sed -f tests/cases/views_bad_lib.sed $(VIEWS)/pct_evr_lo_fast.lib > $(CHECKS)/views_bad/pct_evr_lo_fast.lib
	@if VIEWS_DIR=$(CHECKS)/views_bad VIEWS_DB=$(FINAL)/6_final.odb VIEWS_GDS=$(FINAL)/6_final.gds \
	    $(OPENROAD) scripts/check_views.tcl > $(CHECKS)/views_bad.log 2>&1; then \
	  echo "views check passed broken views"; exit 1; \
	fi
	@grep '^FAIL' $(CHECKS)/views_bad.log
	@grep -q '^FAIL .*TopMetal2' $(CHECKS)/views_bad.log
	@grep -q '^FAIL pct_evr_lo_fast.lib .*hist_ready' $(CHECKS)/views_bad.log
	@echo "views check rejected both broken views"

# PIN ORDER

# doc/pin_order.rst is written from the signed-off database and committed; the check
# writes it again and compares.
PIN_ORDER_WRITE = PIN_ORDER_DB=$(FINAL)/6_final.odb $(OPENROAD) scripts/pin_order.tcl

pin-order: $(FINAL_DONE)
	PIN_ORDER_OUT=doc/pin_order.rst $(PIN_ORDER_WRITE)

pin-order-check: $(FINAL_DONE)
	mkdir -p $(CHECKS)
	PIN_ORDER_OUT=$(CHECKS)/pin_order.rst $(PIN_ORDER_WRITE)
	diff -u doc/pin_order.rst $(CHECKS)/pin_order.rst

# The same comparison must fail on a pin order with one pin moved.
pin-order-check-test: $(FINAL_DONE)
	mkdir -p $(CHECKS)
	sed -f tests/cases/pin_order_moved.sed doc/pin_order.rst > $(CHECKS)/pin_order_moved.rst
	@if cmp -s doc/pin_order.rst $(CHECKS)/pin_order_moved.rst; then echo "pin_order_moved.sed changed nothing"; exit 1; fi
	PIN_ORDER_OUT=$(CHECKS)/pin_order.rst $(PIN_ORDER_WRITE)
	@if diff -u $(CHECKS)/pin_order_moved.rst $(CHECKS)/pin_order.rst > $(CHECKS)/pin_order_moved.log; then \
	  echo "pin order check passed a moved pin"; exit 1; \
	fi
	@grep '^[-+][a-z]' $(CHECKS)/pin_order_moved.log
	@echo "pin order check rejected the moved pin"

# SIGN-OFF

# The database from a clean checkout, the sign-off command and the own scripts.
signoff: lp
	scripts/signoff.sh

# CHECKS

# Synthesis through global placement, then the constraints, the macros and the supplies
# on the placed database.
ci-flow: place
	$(OPENROAD) scripts/check_flow.tcl 2>&1 | tee build/check_flow.log

# The flow check must fail on the clock mux's loop when the SDC does not cut it.
ci-flow-test: place
	sed '/^set_disable_timing -from B -to Y/d' $(SDC) > build/check_flow_uncut.sdc
	@if FLOW_SDC=build/check_flow_uncut.sdc $(OPENROAD) scripts/check_flow.tcl > build/check_flow_bad.log 2>&1; then \
	  echo "check_flow passed an uncut loop"; exit 1; \
	fi
	@grep '^FAIL.*combinational loop' build/check_flow_bad.log
	@echo "check_flow rejected the uncut loop"

early: place
	signoff run $(CONFIG) --early $(PLACED) --out build/signoff/$(basename $(notdir $(CONFIG))).early

check-floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee build/check_floorplan.log

# The checker must fail on a floorplan that misses its targets.
check-floorplan-test: place
	@if FLOORPLAN_EDIT=tests/cases/floorplan_bad.tcl $(OPENROAD) scripts/check_floorplan.tcl \
	    > build/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; \
	fi
	@grep '^FAIL' build/check_floorplan_bad.log
	@echo "check_floorplan rejected the bad floorplan"

# Figures, congestion and a picture of the placement; save_image needs the GUI, offscreen.
report-place: place
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui -threads 8 -exit scripts/report_place.tcl \
	  2>&1 | tee build/report_place.log

ci:
	scripts/ci.sh

clean-flow:
	rm -rf $(FLOW_WORK) $(STAMPS)

# CLOCK SWITCH

switch-sim:
	scripts/switch_sim.sh rtl

# The mux alone with kit cell delays, a CLK_TS restart swept in 10 ps steps across force_lo.
mux-race:
	scripts/mux_race.sh rtl

# The sweep must find a runt on the earlier forced clear, which u_low_clear started.
mux-race-test:
	rm -rf build/mux_race_bad && mkdir -p build/mux_race_bad
	cp -r rtl build/mux_race_bad/rtl
	patch -s -d build/mux_race_bad -p1 < tests/cases/clock_mux_level_clear.patch
	@if MUX_RACE_WORK=build/mux_race_bad scripts/mux_race.sh build/mux_race_bad/rtl > build/mux_race_bad/result.log 2>&1; then \
	  echo "mux race sweep passed the earlier forced clear"; exit 1; \
	fi
	@grep -m 3 '^RUNT' build/mux_race_bad/result.log
	@grep '^MUX RACE FAIL' build/mux_race_bad/result.log
	@echo "mux race sweep rejected the earlier forced clear"

# The switch simulation must fail on a mux whose forced disable ignores the CLK_TS level.
switch-sim-test:
	rm -rf build/switch_bad && mkdir -p build/switch_bad
	cp -r rtl build/switch_bad/rtl
	patch -s -d build/switch_bad -p1 < tests/cases/clock_mux_unsafe_clear.patch
	@if scripts/switch_sim.sh build/switch_bad/rtl > build/switch_bad/result.log 2>&1; then \
	  echo "switch simulation passed an unsafe clock mux"; exit 1; \
	fi
	@grep -m 3 FAIL build/switch_bad/result.log
	@echo "switch simulation rejected the unsafe clock mux"

# MUTANT PROOFS

# The two survivors of the mutant draw that no port sequence can observe, proved equivalent.
mutant-proofs:
	scripts/mutant_proof.sh

# The same proofs must fail, with a counterexample, on mutants of the same units that the bench catches.
mutant-proofs-test:
	mkdir -p build/mutant_proofs
	@if MUTANT_PROOF_WORK=build/mutant_proofs/observable scripts/mutant_proof.sh \
	    pair_former:tests/mutants/product_index_stuck_0.patch control:tests/mutants/sample_tag_stuck_0.patch \
	    > build/mutant_proofs/observable.log 2>&1; then \
	  cat build/mutant_proofs/observable.log; \
	  echo "mutant proofs passed an observable mutant"; exit 1; \
	fi
	@cat build/mutant_proofs/observable.log
	@if [ $$(grep -c '^PROOF .*: FAIL' build/mutant_proofs/observable.log) -ne 2 ]; then \
	  echo "mutant proofs gave no counterexample for an observable mutant"; exit 1; \
	fi
	@echo "mutant proofs found a counterexample for both observable mutants"

# APB RESET RACE

csr-race:
	scripts/csr_race.sh rtl

# The sweep must fail on a csr whose decisions on request_sync change more than one flop.
csr-race-test:
	rm -rf build/csr_race_bad && mkdir -p build/csr_race_bad
	cp -r rtl build/csr_race_bad/rtl
	patch -s -d build/csr_race_bad -p1 < tests/cases/csr_state_register.patch
	@if CSR_RACE_WORK=build/csr_race_bad scripts/csr_race.sh build/csr_race_bad/rtl > build/csr_race_bad/result.log 2>&1; then \
	  echo "race sweep passed a csr that locks the APB port"; exit 1; \
	fi
	@grep -m 3 LOCKUP build/csr_race_bad/result.log
	@grep '^CSR RACE FAIL' build/csr_race_bad/result.log
	@echo "race sweep rejected the csr with a separate state register"
