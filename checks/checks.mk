# PROJECT CHECKS
# Run from the project root, included by the top Makefile or with -f.
CHECK_ODB     ?= $(CURDIR)/build/orfs/results/ihp-sg13g2/enza_vox/base/3_place.odb
CHECK_STAGE   ?= place
CHECK_THREADS ?= 2
OPENROAD_RUN  := openroad -no_init -no_splash -exit -threads $(CHECK_THREADS)

.PHONY: checks xcheck scan-shift requirement9 utilization clock-skew

checks: xcheck scan-shift requirement9 utilization clock-skew

# Icarus four-state run of the RTL: no control output unknown after rst_n or cfg_rst_n
xcheck:
	python3 checks/xcheck.py

# Shift through all eight chains of the netlist written from CHECK_ODB, lengths read from it
scan-shift:
	python3 checks/scan_shift.py --odb $(CHECK_ODB)

# Requirement 9: slow-corner slack of the one-cycle merge and bank forward, update file span
requirement9:
	CHECK_ODB=$(CHECK_ODB) CHECK_STAGE=$(CHECK_STAGE) CHECK_SDC=flow/enza_vox.sdc \
		$(OPENROAD_RUN) checks/requirement9.tcl

# Utilization as (cell + macro area) / core area, and placed cells by kind
utilization:
	CHECK_ODB=$(CHECK_ODB) $(OPENROAD_RUN) checks/utilization.tcl

# Insertion delay, skew and port registers against the mean arrival, one corner a session
clock-skew:
	for corner in slow fast; do \
		CHECK_CORNER=$$corner CHECK_ODB=$(CHECK_ODB) CHECK_STAGE=$(CHECK_STAGE) CHECK_SDC=flow/enza_vox.sdc \
			$(OPENROAD_RUN) flow/clock_report.tcl || exit 1; \
	done
