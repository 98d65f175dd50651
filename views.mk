# HAND-OFF VIEWS
# Run from the project root, included by the top Makefile or with -f.
VIEWS_ODB        ?= $(CURDIR)/build/orfs/results/ihp-sg13g2/enza_vox/base/6_final.odb
VIEWS_GDS        ?= $(dir $(VIEWS_ODB))6_final.gds
VIEWS_DIR        ?= $(CURDIR)/build/views
VIEWS_THREADS    ?= 4
VIEWS_PARASITICS ?= extract
VIEWS_CORNERS    ?= slow typ fast
VIEWS_RUN := VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) VIEWS_PARASITICS=$(VIEWS_PARASITICS) \
	openroad -no_init -no_splash -exit -threads $(VIEWS_THREADS)
VIEWS_CHECK := VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNERS="$(VIEWS_CORNERS)" sta -no_init -no_splash -exit flow/views_check.tcl

.PHONY: views views-check views-compare views-figures

# GDS, LEF, netlist, SPEF and the SDC of each mode, then a Liberty model for
# each corner, each from a session of its own. The models are written from the
# functional SDC without set_load. A port load stays in the reduced parasitics
# when write_timing_model sets it aside, so the clock-to-output tables counted
# the 15 fF twice. The driving cells stay, so that the clock pins' slew and the
# port nets' RC are as in flat timing, and model_checks.tcl takes the driver's
# delay into the pin capacitance off every arc.
views:
	@test -s $(VIEWS_ODB) || { echo "views: no database $(VIEWS_ODB)"; exit 1; }
	@test -s $(VIEWS_GDS) || { echo "views: no GDS $(VIEWS_GDS)"; exit 1; }
	mkdir -p $(VIEWS_DIR)
	rm -f $(VIEWS_DIR)/enza_vox* $(VIEWS_DIR)/timing_model.sdc
	cp $(VIEWS_GDS) $(VIEWS_DIR)/enza_vox.gds
	VIEWS_VIEW=design VIEWS_SDC=flow/enza_vox.sdc \
		$(VIEWS_RUN) flow/write_views.tcl
	VIEWS_VIEW=shift VIEWS_SDC=flow/enza_vox_shift.sdc \
		$(VIEWS_RUN) flow/write_views.tcl
	sed '/^[[:space:]]*set_load/d' flow/enza_vox.sdc > $(VIEWS_DIR)/timing_model.sdc
	! grep -q set_load $(VIEWS_DIR)/timing_model.sdc
	grep -q '^set_driving_cell' $(VIEWS_DIR)/timing_model.sdc
	for corner in $(VIEWS_CORNERS); do \
		VIEWS_VIEW=$$corner VIEWS_SDC=$(VIEWS_DIR)/timing_model.sdc \
			$(VIEWS_RUN) flow/write_views.tcl || exit 1; \
	done
	$(VIEWS_CHECK)

# Every view present and not empty, both models read back with the expected
# cell, clock and arcs, and the slow model slower than the fast one
views-check:
	$(VIEWS_CHECK)

# Each model's port slack against flat timing of the database at the same
# corner, the model in a wrapper and the block with the flow's extraction at
# sign-off's factor. Every corner runs, and the target fails after them if any
# found a port more than 20 ps optimistic or 0.1 ns pessimistic, had no model
# or could not compare a port.
views-compare:
	@test -s $(VIEWS_ODB) || { echo "views-compare: no database $(VIEWS_ODB)"; exit 1; }
	status=0; \
	for corner in $(VIEWS_CORNERS); do \
		VIEWS_SIDE=model VIEWS_CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) \
			sta -no_init -no_splash -exit -threads $(VIEWS_THREADS) flow/views_compare.tcl \
		&& VIEWS_SIDE=flat VIEWS_CORNER=$$corner $(VIEWS_RUN) flow/views_compare.tcl \
		|| status=1; \
	done; \
	exit $$status

# The figures of the integration notes from the views and the final DEF of
# the same build: the clock pins' slews in flat timing at each corner, then
# the outline, pins, straps, Liberty arcs and model accuracy, into
# $(VIEWS_DIR)/figures.txt. Needs make views and make views-compare first.
views-figures:
	@test -s $(VIEWS_ODB) || { echo "views-figures: no database $(VIEWS_ODB)"; exit 1; }
	for corner in $(VIEWS_CORNERS); do \
		VIEWS_CORNER=$$corner $(VIEWS_RUN) flow/views_clock_slews.tcl || exit 1; \
	done
	python3 flow/views_figures.py $(VIEWS_DIR) $(dir $(VIEWS_ODB))6_final.def $(VIEWS_DIR)/figures.txt
