# scan shift and own target checks on each level's databases and netlists
SCAN_BANK_NETLIST ?= $(BUILD)/atu_bank/6_final.v
SCAN_TOP_NETLIST ?= $(BUILD)/atu_top/6_final.v
TARGETS_BANK_START ?= $(BUILD)/atu_bank/2_floorplan.odb
TARGETS_BANK_FINAL ?= $(BUILD)/atu_bank/6_final.odb
TARGETS_TOP_FINAL ?= $(BUILD)/atu_top/6_final.odb
TARGETS_BENCH_LOG ?= $(BUILD)/ci/top/bench/run.test=latency.log
TARGETS_BANK_ARGS ?= $(if $(filter narrow,$(REVISION)),--narrowed)
CASES := $(BUILD)/cases

# A failing case must fail for the reason on its first line ("# expect: REGEX"), not for any other.
# case name, case file, command
define must_fail
	@mkdir -p $(CASES)
	@if $(3) > $(CASES)/$(1).log 2>&1 ; then \
	  echo "$(1): passed, but it must fail" ; exit 1 ; \
	elif grep -Eq "$$(sed -n '1s/^# expect: //p' $(2))" $(CASES)/$(1).log ; then \
	  echo "$(1): failed as it must" ; \
	else \
	  echo "$(1): failed, but not for its reason" ; tail -5 $(CASES)/$(1).log ; exit 1 ; \
	fi
endef

.PHONY: scan-shift-bank scan-shift-top test-scan-shift check-targets-bank check-targets-top test-targets

# scan shift
scan-shift-bank:
	$(PYTHON) scripts/scan_shift.py bank $(SCAN_BANK_NETLIST) --jobs $(NUM_CORES)

scan-shift-top:
	$(PYTHON) scripts/scan_shift.py top $(SCAN_TOP_NETLIST) --lower $(SCAN_BANK_NETLIST) --jobs $(NUM_CORES)

# each case is a sed script that breaks the bank's netlist
test-scan-shift:
	@mkdir -p $(CASES)
	@for case in tests/cases/scan_shift_*.sed ; do \
	  sed -f $$case $(SCAN_BANK_NETLIST) > $(CASES)/$$(basename $$case .sed).v || exit 1 ; \
	  if cmp -s $(SCAN_BANK_NETLIST) $(CASES)/$$(basename $$case .sed).v ; then \
	    echo "$$case: leaves the netlist unchanged" ; exit 1 ; \
	  fi ; \
	done
	$(call must_fail,scan_shift_broken_link,tests/cases/scan_shift_broken_link.sed,\
	  $(PYTHON) scripts/scan_shift.py bank $(CASES)/scan_shift_broken_link.v --work $(CASES)/scan_shift_broken_link --jobs $(NUM_CORES))
	$(call must_fail,scan_shift_enable_low,tests/cases/scan_shift_enable_low.sed,\
	  $(PYTHON) scripts/scan_shift.py bank $(CASES)/scan_shift_enable_low.v --work $(CASES)/scan_shift_enable_low --jobs $(NUM_CORES))

# own targets
check-targets-bank:
	$(OPENROAD) -python -exit -no_splash scripts/check_targets.py bank $(TARGETS_BANK_START) $(TARGETS_BANK_FINAL) $(TARGETS_BANK_ARGS)

check-targets-top:
	@status=0 ; \
	$(OPENROAD) -python -exit -no_splash scripts/check_targets.py top $(TARGETS_TOP_FINAL) || status=1 ; \
	$(OPENROAD) -python -exit -no_splash scripts/check_targets.py latency '$(TARGETS_BENCH_LOG)' || status=1 ; \
	exit $$status

# each database case is a script that spoils a copy of the level's database
test-targets:
	@mkdir -p $(CASES)
	CASE_INPUT=$(TARGETS_BANK_FINAL) CASE_OUTPUT=$(CASES)/targets_bank_slvt.odb \
	  $(OPENROAD) -exit -no_splash tests/cases/targets_bank_slvt.tcl > $(CASES)/targets_bank_slvt.tcl.log 2>&1
	CASE_INPUT=$(TARGETS_TOP_FINAL) CASE_OUTPUT=$(CASES)/targets_top_pin_side.odb \
	  $(OPENROAD) -exit -no_splash tests/cases/targets_top_pin_side.tcl > $(CASES)/targets_top_pin_side.tcl.log 2>&1
	$(call must_fail,targets_bank_slvt,tests/cases/targets_bank_slvt.tcl,\
	  $(OPENROAD) -python -exit -no_splash scripts/check_targets.py bank $(TARGETS_BANK_START) $(CASES)/targets_bank_slvt.odb)
	$(call must_fail,targets_top_pin_side,tests/cases/targets_top_pin_side.tcl,\
	  $(OPENROAD) -python -exit -no_splash scripts/check_targets.py top $(CASES)/targets_top_pin_side.odb)
	$(call must_fail,targets_latency_ten,tests/cases/targets_latency_ten.log,\
	  $(OPENROAD) -python -exit -no_splash scripts/check_targets.py latency tests/cases/targets_latency_ten.log)

# pins of the two revisions' tops, compared at one stage
PINS_STAGE ?= 3_place
PINS_FULL ?= build/atu_top/$(PINS_STAGE).odb
PINS_NARROW ?= build/narrow/atu_top/$(PINS_STAGE).odb

.PHONY: check-pins test-pins
check-pins:
	$(OPENROAD) -python -exit -no_splash scripts/check_pins.py $(PINS_FULL) $(PINS_NARROW)

# each case is a script that spoils a copy of the narrowed top
test-pins:
	@mkdir -p $(CASES)
	@for case in pins_bus_pin_moved pins_east_swapped ; do \
	  CASE_INPUT=$(PINS_NARROW) CASE_OUTPUT=$(CASES)/$$case.odb \
	    $(OPENROAD) -exit -no_splash tests/cases/$$case.tcl > $(CASES)/$$case.tcl.log 2>&1 || exit 1 ; \
	done
	$(call must_fail,pins_bus_pin_moved,tests/cases/pins_bus_pin_moved.tcl,\
	  $(OPENROAD) -python -exit -no_splash scripts/check_pins.py $(PINS_FULL) $(CASES)/pins_bus_pin_moved.odb)
	$(call must_fail,pins_east_swapped,tests/cases/pins_east_swapped.tcl,\
	  $(OPENROAD) -python -exit -no_splash scripts/check_pins.py $(PINS_FULL) $(CASES)/pins_east_swapped.odb)
