# VERIFICATION TARGETS
SIGNOFF_CONFIG := signoff/enza_vox.toml

.PHONY: model model-test bench function signoff ci

# Murphi models of the bank and the update file, outside CI
model:
	$(MAKE) -C model/murphi

# Reference model unit tests and the committed workload against its generator
model-test:
	python3 -m unittest discover -s model -p 'test_*.py'
	python3 model/workload.py --check

bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

# The function checks that CI runs at every landing
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants,coverage

# Full sign-off: the flow to GDS with its ECO, the hand-off views and their
# comparison with flat timing, every check of the command, then the project's
# own checks on the routed database. A failing step fails the target after the
# rest have run. SIGNOFF_FLAGS=--release adds the release bars, under which no
# item may be open. A release of over 10,000 cells leaves the kit's extra DRC
# rules out, so the drc check runs a second time beside it without the bars,
# with the main and the extra rules (about 100 minutes).
FINAL_ODB := build/orfs/results/ihp-sg13g2/enza_vox/base/6_final.odb
SIGNOFF_FLAGS ?=

signoff:
	$(MAKE) final
	$(MAKE) views
	@status=0; \
	$(MAKE) views-compare || status=1; \
	signoff run $(SIGNOFF_CONFIG) --only drc --out $(CURDIR)/build/signoff_drc > $(CURDIR)/build/signoff_drc.log 2>&1 & \
	deck=$$!; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k checks CHECK_ODB=$(CURDIR)/$(FINAL_ODB) CHECK_STAGE=route || status=1; \
	wait $$deck || status=1; \
	cat $(CURDIR)/build/signoff_drc.log; \
	exit $$status

# CI: every step runs, and the tally line closes the log
CI_STEPS := model-test function xcheck ci-flow

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
