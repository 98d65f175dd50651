NUM_CORES ?= 8
FLOW_VARIANT ?= base
SHELL := bash
.SHELLFLAGS := -o pipefail -c

WORK_HOME := $(CURDIR)/build/orfs
RESULTS := $(WORK_HOME)/results/ihp-sg13g2/enza_vox/$(FLOW_VARIANT)
REPORTS := $(WORK_HOME)/reports/ihp-sg13g2/enza_vox/$(FLOW_VARIANT)

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(WORK_HOME) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES)

.PHONY: synth floorplan place place-report cts cts-report grt grt-report route route-report eco ir-report final ci-flow

# FLOW
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

# Placed timing at the slow corner by unit, and the layout picture in runs/
place-report:
	CHECK_ODB=$(RESULTS)/3_place.odb CHECK_SDC=flow/enza_vox.sdc \
		openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/timing_by_unit.tcl \
		| tee $(REPORTS)/timing_by_unit.txt
	IMAGE_ODB=$(RESULTS)/3_place.odb IMAGE_PNG=runs/placement.png QT_QPA_PLATFORM=offscreen \
		openroad -no_init -no_splash -gui -exit flow/layout_image.tcl

cts:
	$(ORFS) cts

# Tree latency, skew and port registers at each corner, one corner a session,
# then timing by unit with propagated clocks
cts-report:
	for corner in slow typ fast; do \
		CHECK_CORNER=$$corner CHECK_ODB=$(RESULTS)/4_cts.odb CHECK_SDC=flow/enza_vox.sdc \
			openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/clock_report.tcl; \
	done | tee $(REPORTS)/clock_report_cts.txt
	CHECK_STAGE=cts CHECK_ODB=$(RESULTS)/4_cts.odb CHECK_SDC=flow/enza_vox.sdc \
		openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/timing_by_unit.tcl \
		| tee $(REPORTS)/timing_by_unit_cts.txt

grt:
	$(ORFS) grt

grt-report:
	CHECK_STAGE=grt CHECK_ODB=$(RESULTS)/5_1_grt.odb CHECK_SDC=flow/enza_vox.sdc \
		openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/timing_by_unit.tcl \
		| tee $(REPORTS)/timing_by_unit_grt.txt
	CHECK_ODB=$(RESULTS)/5_1_grt.odb CHECK_GUIDE=$(RESULTS)/route.guide \
		openroad -no_init -no_splash -exit -python flow/guide_detours.py \
		| tee $(REPORTS)/guide_detours.txt

route:
	$(ORFS) route

# Timing by unit on extracted parasitics, and the picture of the routed block in runs/
route-report:
	CHECK_STAGE=route CHECK_ODB=$(RESULTS)/5_route.odb CHECK_SDC=flow/enza_vox.sdc \
		openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/timing_by_unit.tcl \
		| tee $(REPORTS)/timing_by_unit_route.txt
	IMAGE_ODB=$(RESULTS)/6_final.odb IMAGE_PNG=runs/routed.png QT_QPA_PLATFORM=offscreen \
		IMAGE_LAYERS="Metal2 Metal3 Metal4 Metal5 TopMetal1" \
		openroad -no_init -no_splash -gui -exit flow/layout_image.tcl

# Setup by sizing and buffering and hold on extracted parasitics, then routed
# again, in two rounds: the second starts from the first one's routed and
# extracted result, since the first round's buffering repairs on estimated
# wires, which read the drain-select loop optimistic. The first round keeps
# ECO_SETUP_MARGIN in its buffering step too, as FP5 ran it; the second keeps
# 0.35 ns there, FP5's 0.12 ns and the 0.231 ns by which the estimate read its
# worst path better than extraction (flow/eco.tcl, REPAIR BY BUFFERING).
ECO_ROUND1 := $(RESULTS)/5_4_eco.odb
ECO_ODB := $(RESULTS)/5_5_eco.odb
ECO_RUN = $(ORFS) run ECO_INPUT=$(1) ECO_STEM=$(2) ECO_ESTIMATE_MARGIN=$(3) \
		RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=$(2)_extract && \
	$(ORFS) run ECO_INPUT=$(1) ECO_STEM=$(2) ECO_ESTIMATE_MARGIN=$(3) \
		RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=$(2)

PORT_NETS_ODB := $(RESULTS)/5_6_port_nets.odb

eco: $(PORT_NETS_ODB)

$(ECO_ROUND1): $(RESULTS)/5_3_fillcell.odb flow/eco_extract.tcl flow/eco.tcl
	rm -f $@
	$(call ECO_RUN,5_3_fillcell.odb,5_4_eco,0.12)
	test -s $@

$(ECO_ODB): $(ECO_ROUND1)
	rm -f $@
	$(call ECO_RUN,5_4_eco.odb,5_5_eco,0.35)
	test -s $@

# Nets left with a port's name by the ECO's port buffers are renamed
# (flow/port_nets.tcl).
$(PORT_NETS_ODB): $(ECO_ODB) flow/port_nets.tcl
	rm -f $@
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/port_nets.tcl RUN_LOG_NAME_STEM=5_6_port_nets
	test -s $@
	cp $@ $(RESULTS)/5_route.odb

# Static IR drop on the final database, fed along the TopMetal1 pin straps at
# the kit's layer resistances
ir-report:
	CHECK_ODB=$(RESULTS)/6_final.odb CHECK_SDC=$(RESULTS)/6_final.sdc CHECK_SPEF=$(RESULTS)/6_final.spef \
		openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/ir_report.tcl \
		| tee $(REPORTS)/ir_report.txt

final:
	$(ORFS) route
	$(MAKE) eco
	$(ORFS) finish

# CI
# The flow through global placement, its own checks on the placed database in
# both sign-off modes, sign-off's early run and the floorplan targets.
PLACED := $(RESULTS)/3_3_place_gp.odb

ci-flow:
	$(ORFS) 3_3_place_gp
	CHECK_ODB=$(PLACED) CHECK_SDC=flow/enza_vox.sdc \
		openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/check_flow.tcl
	CHECK_ODB=$(PLACED) CHECK_SDC=flow/enza_vox_shift.sdc \
		openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/check_flow.tcl
	signoff run signoff/enza_vox.toml --early $(PLACED)
	openroad -no_init -no_splash -exit -threads $(NUM_CORES) -python flow/check_floorplan.py \
		--odb $(PLACED) --floorplan $(RESULTS)/2_floorplan.odb --config flow/config.mk

# VERIFICATION AND PROJECT CHECKS
include verify.mk
include checks/checks.mk
include views.mk
