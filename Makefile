.DEFAULT_GOAL := help

include flow/flow.mk
include flow/top.mk
include flow/checks.mk
-include model/murphi/model.mk

.PHONY: help
help:
	@echo "bank-synth bank-floorplan bank-place   ORFS stages of atu_bank, each saved in build/atu_bank"
	@echo "bank-cts bank-route bank-final         clock tree, routing, GDS of atu_bank"
	@echo "bank-views                             the bank's LEF and one timing model a corner"
	@echo "bank-timing bank-image bank-early      placed timing, picture and signoff --early of the bank"
	@echo "bank-leaves                            clock slew and spread of each leaf (BANK_LEAVES=4_cts or 6_final)"
	@echo "check-floorplan test-floorplan         floorplan and scan targets, and the check's failing case"
	@echo "top-synth ... top-final                the same stages of atu_top, on the bank's views"
	@echo "top-timing top-early                   placed timing and signoff --early of the top"
	@echo "top-grt-timing top-clock-tail          timing after global routing, and the clock tree's late leaves"
	@echo "flat-timing                            the whole block flat in sta, both modes and corners"
	@echo "scan-shift-bank scan-shift-top         shift through every chain of a level's final netlist"
	@echo "check-targets-bank check-targets-top   own targets: utilization, channels, SLVT share, pins, latency"
	@echo "test-scan-shift test-targets           the failing cases of those checks"
	@echo "reset-xcheck test-reset-xcheck         four-state reset simulation and its failing case"
	@echo "model model-faults                     Murphi models and their seeded faults"
	@echo "check-pins test-pins                   pins of the two revisions' tops compared, and the failing cases"
	@echo "signoff                                every level to GDS, the sign-off command and the own checks"
	@echo "handoff                                every level to GDS and the views for the chip top in build/handoff"
	@echo "REVISION=narrow                        any of these for the narrowed revision, built under build/narrow"

# four-state reset check, and its failing case
.PHONY: reset-xcheck test-reset-xcheck
reset-xcheck:
	scripts/reset_xcheck.sh

test-reset-xcheck:
	@if scripts/reset_xcheck.sh tests/cases/xcheck_bus_stage_no_reset.sv > build/xcheck_bad.log 2>&1 ; then \
	  echo "xcheck_bus_stage_no_reset: passed, but it must fail" ; exit 1 ; \
	else echo "xcheck_bus_stage_no_reset: failed as it must" ; fi

# every level to GDS, the sign-off command on each, and the project's own checks; every step runs
# and the target fails if any of them failed
# The narrowed revision's pins are compared with the full-width top's final database, which must
# have been built in the same checkout.
.PHONY: signoff
signoff:
	@status=0 ; \
	$(MAKE) --no-print-directory bank-views NUM_CORES=$(NUM_CORES) || status=1 ; \
	$(MAKE) --no-print-directory top-final NUM_CORES=$(NUM_CORES) || status=1 ; \
	signoff run signoff/atu_bank.toml $(SIGNOFF_REVISION) -j $(NUM_CORES) --out $(BUILD)/signoff/atu_bank || status=1 ; \
	signoff run signoff/atu_top.toml $(SIGNOFF_REVISION) -j $(NUM_CORES) --out $(BUILD)/signoff/atu_top || status=1 ; \
	for check in flat-timing scan-shift-bank scan-shift-top check-targets-bank reset-xcheck ; do \
	  $(MAKE) --no-print-directory $$check NUM_CORES=$(NUM_CORES) || status=1 ; \
	done ; \
	$(MAKE) --no-print-directory check-targets-top TARGETS_BENCH_LOG='$(BUILD)/signoff/atu_top/bench/run.test=latency.log' || status=1 ; \
	$(if $(filter narrow,$(REVISION)),$(MAKE) --no-print-directory check-pins PINS_STAGE=6_final || status=1 ;) \
	exit $$status
