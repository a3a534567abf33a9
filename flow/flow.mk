FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
OPENROAD ?= openroad
NUM_CORES ?= 4

# The narrowed revision gives up the east strip and builds under build/narrow, so that both revisions
# can stand in one checkout. Its ORFS arguments carry the revision, and a block with a narrow.mk is
# configured by that file, which includes config.mk and sets what differs. The full-width revision
# passes neither, so its stage keys are those of a build made before the revisions existed.
REVISION ?= full
ifeq ($(REVISION),full)
BUILD := build
REVISION_ARGS :=
else ifeq ($(REVISION),narrow)
BUILD := build/narrow
# Each bank gives up half of what 6 um of spine leave of 5% of the full-width die (324.864 um), on
# the 0.432 um grid of the bank's width: 12 steps.
BANK_NARROW_UM := 5.184
REVISION_ARGS := REVISION=narrow BANK_NARROW_UM=$(BANK_NARROW_UM)
SIGNOFF_REVISION := -D revision=narrow
else
$(error REVISION is full or narrow, not $(REVISION))
endif

# Orfs stages are rerun only when the content of their inputs changes, never for a newer date. A stage
# reads its own section of the block's config.mk, the lines under a one-word label such as "# floorplan",
# with the lines above the first label, and the whole of the revision's narrow.mk where there is one.
define stage_key
{ cat $(1) ; awk -v stage=$(5) '/^# [a-z]+$$/ { section = $$2 } section == "" || section == stage' flow/$(3)/config.mk ; \
  $(if $(wildcard flow/$(3)/$(REVISION).mk),cat flow/$(3)/$(REVISION).mk ;) \
  $(if $(2),cat $(BUILD)/$(3)/$(2).key ;) echo '$(4)' ; } | sha256sum | cut -c1-16
endef

# block, stage, inputs, upstream stage, orfs arguments, result, command ahead of orfs, config section
define run_stage
	@mkdir -p $(BUILD)/$(1)
	@key=$$($(call stage_key,$(3),$(4),$(1),$(5),$(8))) ; \
	if [ -f $(BUILD)/$(1)/$(2).key ] && [ "$$(cat $(BUILD)/$(1)/$(2).key)" = "$$key" ] && [ -f $(BUILD)/$(1)/$(6) ] ; then \
	  echo "$(1) $(2): inputs unchanged ($$key)" ; \
	else \
	  rm -f $(BUILD)/$(1)/$(2).key && $(if $(7),$(7) &&) \
	  $(MAKE) --no-print-directory -C $(FLOW_HOME) $(call orfs_dirs,$(1)) $(5) && \
	  echo $$key > $(BUILD)/$(1)/$(2).key ; \
	fi
endef

# Detailed routing runs with jemalloc (Debian package libjemalloc2) in place of the C library's allocator.
# The router keeps every worker of a batch until the batch ends, which on the top's spine holds up to 38 GB.
# The C library's arenas kept that memory after each batch, so the top's second pass reached 45.5 GB of the
# machine's 47, where jemalloc gives it back between batches.
ROUTE_MALLOC := /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
route_malloc = { test -f $(ROUTE_MALLOC) || { echo "$(ROUTE_MALLOC) missing: apt-get install libjemalloc2" ; exit 1 ; } ; } && \
  export LD_PRELOAD=$(ROUTE_MALLOC)

orfs_dirs = DESIGN_CONFIG=$(CURDIR)/$(firstword $(wildcard flow/$(1)/$(REVISION).mk) flow/$(1)/config.mk) FLOW_ROOT=$(CURDIR) NUM_CORES=$(NUM_CORES) \
  RESULTS_DIR=$(CURDIR)/$(BUILD)/$(1) LOG_DIR=$(CURDIR)/$(BUILD)/$(1)/logs \
  REPORTS_DIR=$(CURDIR)/$(BUILD)/$(1)/reports OBJECTS_DIR=$(CURDIR)/$(BUILD)/$(1)/objects

design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# atu_bank
BANK_RTL ?= $(call design_files,designs/atu_bank.json)
BANK_SDC := constraints/atu_bank.func.sdc
BANK_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# synthesis maps to LVT alone, and floorplan repair swaps in SLVT only on paths that need it
BANK_SYNTH_ARGS := BANK_RTL='$(BANK_RTL)' DONT_USE_CELLS='$(BANK_DONT_USE) *_ASAP7_75t_SL'$(if $(REVISION_ARGS), $(REVISION_ARGS))
BANK_ARGS := BANK_RTL='$(BANK_RTL)' DONT_USE_CELLS='$(BANK_DONT_USE)'$(if $(REVISION_ARGS), $(REVISION_ARGS))

BANK_SYNTH_INPUTS := $(BANK_RTL)
BANK_NETLIST_INPUTS := $(BANK_SDC) flow/scan_swap.tcl
BANK_FLOORPLAN_INPUTS := flow/atu_bank/outline.tcl flow/atu_bank/floorplan.tcl flow/atu_bank/pdn.tcl
BANK_PLACE_INPUTS := flow/scan_stitch.tcl flow/repair_place.tcl

.PHONY: bank-synth bank-floorplan bank-place bank-timing bank-image bank-early bank-leaves

# a change of constraints alone reloads the netlist without running yosys again
bank-synth:
	$(call run_stage,atu_bank,synth,$(BANK_SYNTH_INPUTS),,$(BANK_SYNTH_ARGS) do-yosys-canonicalize do-yosys,1_2_yosys.v,,synthesis)
	$(call run_stage,atu_bank,netlist,$(BANK_NETLIST_INPUTS),synth,$(BANK_ARGS) do-1_synth,1_synth.odb,cp $(BANK_SDC) $(BUILD)/atu_bank/1_2_yosys.sdc,synthesis)
	@grep -E "Chip area|cells$$" $(BUILD)/atu_bank/reports/synth_stat.txt | tail -3
	@DB=$(BUILD)/atu_bank/1_synth.odb $(OPENROAD) -exit -no_splash -threads $(NUM_CORES) flow/count_cells.tcl | tee $(BUILD)/atu_bank/cells.txt

bank-floorplan: bank-synth
	$(call run_stage,atu_bank,floorplan,$(BANK_FLOORPLAN_INPUTS),netlist,$(BANK_ARGS) do-floorplan,2_floorplan.odb,,floorplan)

bank-place: bank-floorplan
	$(call run_stage,atu_bank,place,$(BANK_PLACE_INPUTS),floorplan,$(BANK_ARGS) do-place,3_place.odb,,placement)

# From the clock tree on, the flow times the slow and the fast corner together, so that hold repair
# sees both. Synthesis, floorplan and placement keep the slow corner alone.
BANK_BACK_ARGS := $(BANK_ARGS) CORNERS='slow fast'
BANK_CTS_INPUTS := flow/scan_enable.tcl flow/atu_bank/clock.tcl flow/atu_bank/clock_repair.tcl flow/atu_bank/gate_skew.tcl \
  flow/clock_leaves.tcl flow/scan_reorder.tcl
BANK_VIEWS := $(BUILD)/atu_bank/views

.PHONY: bank-cts bank-route bank-eco bank-final bank-views

bank-cts: bank-place
	$(call run_stage,atu_bank,cts,$(BANK_CTS_INPUTS),place,$(BANK_BACK_ARGS) do-cts,4_cts.odb,,cts)

bank-route: bank-cts
	$(call run_stage,atu_bank,grt,/dev/null,cts,$(BANK_BACK_ARGS) do-5_1_grt,5_1_grt.odb,,grt)
	$(call run_stage,atu_bank,route,/dev/null,grt,$(BANK_BACK_ARGS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,5_route.odb,,route)

# repair on the routed database: design rules with wires of their own, then Vt swaps on its extracted wires
ECO_INPUTS := flow/eco_stage.tcl flow/eco_route.tcl flow/eco.tcl flow/eco_extract.tcl flow/eco_apply.tcl
bank-eco: bank-route
	$(call run_stage,atu_bank,eco,$(ECO_INPUTS),route,$(BANK_BACK_ARGS) run,5_4_eco.odb,rm -f $(BUILD)/atu_bank/5_4_eco.odb,eco)

# the final stage takes the repaired database in place of the flow's density fill, which the
# platform leaves out
bank-final: bank-eco
	$(call run_stage,atu_bank,final,/dev/null,eco,$(BANK_BACK_ARGS) do-6_final.sdc do-6_report do-gds,6_final.gds,cp $(BUILD)/atu_bank/5_4_eco.odb $(BUILD)/atu_bank/6_1_fill.odb && cp $(BUILD)/atu_bank/5_route.sdc $(BUILD)/atu_bank/6_1_fill.sdc,final)

# abstract and timing models for the top, each timing model in a session of its own corner
bank-views: bank-final
	@mkdir -p $(BANK_VIEWS)
	@key=$$($(call stage_key,flow/atu_bank/views.tcl flow/model_constraints.tcl $(BANK_SDC),final,atu_bank,views,views)) ; \
	if [ -f $(BUILD)/atu_bank/views.key ] && [ "$$(cat $(BUILD)/atu_bank/views.key)" = "$$key" ] ; then \
	  echo "atu_bank views: inputs unchanged ($$key)" ; \
	else \
	  rm -f $(BUILD)/atu_bank/views.key $(BANK_VIEWS)/atu_bank* ; \
	  for view in lef slow typical fast ; do \
	    BANK_VIEW=$$view RESULTS=$(BUILD)/atu_bank VIEWS=$(BANK_VIEWS) BANK_SDC=$(BANK_SDC) \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    $(OPENROAD) -exit -no_splash -threads $(NUM_CORES) flow/atu_bank/views.tcl > $(BANK_VIEWS)/$$view.log 2>&1 \
	      || { tail -20 $(BANK_VIEWS)/$$view.log ; exit 1 ; } ; \
	  done ; \
	  echo $$key > $(BUILD)/atu_bank/views.key ; ls $(BANK_VIEWS)/atu_bank* ; \
	fi

SLOW_LIBERTY := $(wildcard $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(foreach m,fakeram7_256x34 fakeram_256x64 fakeram7_128x64,$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(m).lib)

bank-timing: bank-place
	DB=$(BUILD)/atu_bank/3_place.odb SDC=$(BANK_SDC) LIBERTY='$(SLOW_LIBERTY)' FLOW_HOME=$(FLOW_HOME) PATHS=20 \
	  $(OPENROAD) -exit -no_splash -threads $(NUM_CORES) flow/report_timing.tcl > $(BUILD)/atu_bank/timing.txt
	@sed -n '/== summary/,/== worst setup/p' $(BUILD)/atu_bank/timing.txt

# register clock slew and spread of each leaf, on the database's own parasitics where it has a SPEF
BANK_LEAVES ?= 4_cts
bank-leaves:
	DB=$(BUILD)/atu_bank/$(BANK_LEAVES).odb SPEF=$(BUILD)/atu_bank/$(BANK_LEAVES).spef SDC=$(BANK_SDC) FLOW_HOME=$(FLOW_HOME) \
	  $(OPENROAD) -exit -no_splash -threads $(NUM_CORES) flow/report_leaves.tcl | sed -n '/^ *slew/,$$p'

# BANK_IMAGE=6_final draws the routed bank
BANK_IMAGE ?= 3_place
bank-image: bank-place
	DB=$(BUILD)/atu_bank/$(BANK_IMAGE).odb SHAPES=$(BUILD)/atu_bank/$(BANK_IMAGE).shapes $(OPENROAD) -exit -no_splash flow/layout_shapes.tcl
	$(KLAYOUT_PYTHON) flow/layout_image.py $(BUILD)/atu_bank/$(BANK_IMAGE).shapes $(BUILD)/atu_bank/$(BANK_IMAGE).png 440

bank-early: bank-place
	signoff run signoff/atu_bank.toml $(SIGNOFF_REVISION) --early $(BUILD)/atu_bank/3_place.odb --out $(BUILD)/signoff/atu_bank.early

# floorplan and scan targets
.PHONY: check-floorplan test-floorplan
check-floorplan: bank-place
	$(OPENROAD) -python -exit -no_splash scripts/check_floorplan.py $(BUILD)/atu_bank/3_place.odb flow/atu_bank/config.mk $(REVISION_ARGS)

test-floorplan: bank-place
	@for case in tests/cases/floorplan_*.mk ; do \
	  if $(OPENROAD) -python -exit -no_splash scripts/check_floorplan.py $(BUILD)/atu_bank/3_place.odb $$case $(REVISION_ARGS) ; then \
	    echo "$$case: passed, but it must fail" ; exit 1 ; \
	  else echo "$$case: failed as it must" ; fi ; \
	done
