# atu_top, with the eight banks as hardened blocks
TOP_RTL ?= $(sort $(call design_files,designs/atu_top.json) $(BANK_RTL))
TOP_SDC := constraints/atu_top.func.sdc
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
TOP_VIEWS := $(BUILD)/atu_top/bank

# synthesis maps to LVT alone, and later repair swaps in SLVT only on paths that need it
TOP_SYNTH_ARGS := TOP_RTL='$(TOP_RTL)' DONT_USE_CELLS='$(TOP_DONT_USE) *_ASAP7_75t_SL'$(if $(REVISION_ARGS), $(REVISION_ARGS))
TOP_ARGS := TOP_RTL='$(TOP_RTL)' DONT_USE_CELLS='$(TOP_DONT_USE)'$(if $(REVISION_ARGS), $(REVISION_ARGS))

TOP_VIEW_INPUTS := flow/atu_top/bank_views.tcl constraints/atu_bank.func.sdc
TOP_YOSYS_INPUTS = $(TOP_RTL) flow/atu_top/synth_canonicalize.tcl
TOP_NETLIST_INPUTS = $(TOP_SDC) flow/scan_swap.tcl $(wildcard $(TOP_VIEWS)/atu_bank*.l*)
TOP_FLOORPLAN_INPUTS := flow/atu_top/outline.tcl flow/atu_top/pins.tcl flow/atu_top/floorplan.tcl flow/atu_top/pdn.tcl \
  $(if $(filter narrow,$(REVISION)),flow/atu_top/narrow.tcl)

.PHONY: top-views top-synth top-floorplan top-place top-timing top-early

# Bank views come from the routed bank once its own views exist, else from the bank with its clock
# tree, else from the placed bank, or only a LEF from its floorplan until that exists.
# Each timing view is written in a session of its own corner.
top-views:
	@mkdir -p $(TOP_VIEWS)
	@if [ -f $(BUILD)/atu_bank/views.key ] ; then \
	  key=$$(cat $(BUILD)/atu_bank/views.key) ; \
	  if [ -f $(TOP_VIEWS)/views.key ] && [ "$$(cat $(TOP_VIEWS)/views.key)" = "$$key" ] ; then \
	    echo "atu_top views: routed bank views unchanged ($$key)" ; \
	  else \
	    rm -f $(TOP_VIEWS)/views.key $(TOP_VIEWS)/atu_bank* ; \
	    cp $(BANK_VIEWS)/atu_bank.lef $(BANK_VIEWS)/atu_bank_*.lib $(BANK_VIEWS)/atu_bank_*.latency $(TOP_VIEWS)/ && \
	    echo $$key > $(TOP_VIEWS)/views.key && echo "atu_top views: the routed bank's views" ; \
	  fi ; \
	  exit 0 ; \
	fi ; \
	source=$(BUILD)/atu_bank/4_cts.odb ; \
	[ -f $$source ] || source=$(BUILD)/atu_bank/3_place.odb ; \
	[ -f $$source ] || source=$(BUILD)/atu_bank/2_floorplan.odb ; \
	if [ ! -f $$source ] ; then echo "top-views: no bank database under $(BUILD)/atu_bank" ; exit 1 ; fi ; \
	key=$$($(call stage_key,$(TOP_VIEW_INPUTS) $$source,,atu_top,views,views)) ; \
	if [ -f $(TOP_VIEWS)/views.key ] && [ "$$(cat $(TOP_VIEWS)/views.key)" = "$$key" ] ; then \
	  echo "atu_top views: inputs unchanged ($$key)" ; \
	else \
	  rm -f $(TOP_VIEWS)/views.key $(TOP_VIEWS)/atu_bank*.lib $(TOP_VIEWS)/atu_bank*.latency ; \
	  views=lef ; case $$source in *3_place.odb|*4_cts.odb) views="lef slow typical fast" ;; esac ; \
	  for view in $$views ; do \
	    BANK_ODB=$$source BANK_VIEW=$$view BANK_SDC=constraints/atu_bank.func.sdc VIEWS=$(TOP_VIEWS) \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    $(OPENROAD) -exit -no_splash -threads $(NUM_CORES) flow/atu_top/bank_views.tcl > $(TOP_VIEWS)/$$view.log 2>&1 \
	      || { tail -20 $(TOP_VIEWS)/$$view.log ; exit 1 ; } ; \
	  done ; \
	  echo $$key > $(TOP_VIEWS)/views.key ; echo "atu_top views: $$views from $$source" ; \
	fi

top-synth: top-views
	$(call run_stage,atu_top,yosys,$(TOP_YOSYS_INPUTS),,$(TOP_SYNTH_ARGS) do-yosys-canonicalize do-yosys,1_2_yosys.v,,synthesis)
	$(call run_stage,atu_top,synth,$(TOP_NETLIST_INPUTS),yosys,$(TOP_SYNTH_ARGS) do-1_synth,1_synth.odb,,synthesis)
	@grep -E "Chip area|cells$$" $(BUILD)/atu_top/reports/synth_stat.txt | tail -2

top-floorplan: top-synth
	$(call run_stage,atu_top,floorplan,$(TOP_FLOORPLAN_INPUTS),synth,$(TOP_ARGS) do-floorplan,2_floorplan.odb,,floorplan)

top-place: top-floorplan
	$(call run_stage,atu_top,place,flow/atu_top/repair.tcl flow/atu_top/scan_stitch.tcl,floorplan,$(TOP_ARGS) do-place,3_place.odb,,placement)

.PHONY: top-cts top-hold top-grt top-route top-eco top-final

top-cts: top-place
	$(call run_stage,atu_top,cts,flow/clock_leaves.tcl flow/atu_top/gate_clones.tcl flow/atu_top/clock.tcl flow/atu_top/clock_repair.tcl flow/atu_top/clock_pull.tcl flow/atu_top/clock_balance.tcl flow/atu_top/scan_reorder.tcl flow/atu_top/bank_trunk.tcl flow/atu_bank/gate_skew.tcl,place,$(TOP_ARGS) do-cts,4_cts.odb,,cts)

# hold at the fast corner alone, rewriting 4_cts.odb from the clock stage's 4_1_cts.odb
top-hold: top-cts
	$(call run_stage,atu_top,hold,flow/atu_top/hold.tcl flow/atu_top/hold_shift.tcl,cts,$(TOP_ARGS) RUN_SCRIPT=$(CURDIR)/flow/atu_top/hold.tcl RUN_LOG_NAME_STEM=4_2_hold run,4_cts.odb,,hold)

top-grt: top-hold
	$(call run_stage,atu_top,grt,flow/atu_top/grt_repair.tcl,hold,$(TOP_ARGS) do-5_1_grt,5_1_grt.odb,,grt)

top-route: top-grt
	$(call run_stage,atu_top,route,/dev/null,grt,$(TOP_ARGS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,5_route.odb,$(route_malloc),route)

top-eco: top-route
	$(call run_stage,atu_top,eco,$(ECO_INPUTS),route,$(TOP_ARGS) run,5_4_eco.odb,$(route_malloc) && rm -f $(BUILD)/atu_top/5_4_eco.odb,eco)

top-final: top-eco
	$(call run_stage,atu_top,final,/dev/null,eco,$(TOP_ARGS) do-6_final.sdc do-6_report do-gds,6_final.gds,cp $(BUILD)/atu_top/5_4_eco.odb $(BUILD)/atu_top/6_1_fill.odb && cp $(BUILD)/atu_top/5_route.sdc $(BUILD)/atu_top/6_1_fill.sdc,final)

# the final stage on the routed database, without the ECO, for a top whose ECO routing has not finished
.PHONY: top-final-route
top-final-route: top-route
	$(call run_stage,atu_top,final,/dev/null,route,$(TOP_ARGS) do-6_final.sdc do-6_report do-gds,6_final.gds,cp $(BUILD)/atu_top/5_route.odb $(BUILD)/atu_top/6_1_fill.odb && cp $(BUILD)/atu_top/5_route.sdc $(BUILD)/atu_top/6_1_fill.sdc,final)

top-timing: top-place
	VIEWS=$(TOP_VIEWS) RESULTS_DIR=$(BUILD)/atu_top PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(OPENROAD) -exit -no_splash -threads $(NUM_CORES) flow/atu_top/timing.tcl > $(BUILD)/atu_top/timing.txt
	@grep -A4 '^== summary' $(BUILD)/atu_top/timing.txt

# timing after global routing on parasitics from the global routes, one corner a session
.PHONY: top-grt-timing top-clock-tail
top-grt-timing:
	@status=0 ; for corner in slow fast ; do \
	  CORNER=$$corner VIEWS=$(TOP_VIEWS) RESULTS_DIR=$(BUILD)/atu_top PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(OPENROAD) -exit -no_splash -threads $(NUM_CORES) flow/atu_top/grt_timing.tcl > $(BUILD)/atu_top/grt_timing.$$corner.txt 2>&1 || status=1 ; \
	  grep -A3 '^== summary' $(BUILD)/atu_top/grt_timing.$$corner.txt || { tail -5 $(BUILD)/atu_top/grt_timing.$$corner.txt ; status=1 ; } ; \
	done ; exit $$status

# the clock tree's latest register leaves and the drivers above them (TOP_TAIL_DB=4_cts and so on)
TOP_TAIL_DB ?= 4_0_trees
top-clock-tail:
	DB=$(BUILD)/atu_top/$(TOP_TAIL_DB).odb VIEWS=$(TOP_VIEWS) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(OPENROAD) -exit -no_splash -threads $(NUM_CORES) flow/atu_top/clock_tail.tcl > $(BUILD)/atu_top/clock_tail.txt
	@grep -m1 '^registers' $(BUILD)/atu_top/clock_tail.txt

top-early: top-synth
	signoff run signoff/atu_top.toml $(SIGNOFF_REVISION) --early $(BUILD)/atu_top/1_2_yosys.v --out $(BUILD)/signoff/atu_top.early

# flat timing of the whole block, one corner and mode a session
.PHONY: flat-timing
flat-timing:
	@mkdir -p $(BUILD)/flat
	@status=0 ; \
	for mode in func shift ; do for corner in slow fast ; do \
	  rm -f $(BUILD)/flat/$$mode.$$corner.txt ; \
	  CORNER=$$corner MODE=$$mode BUILD=$(BUILD) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  REPORT=$(BUILD)/flat/$$mode.$$corner.txt timeout 1800 sta -no_init -threads $(NUM_CORES) -exit scripts/flat_timing.tcl \
	    > $(BUILD)/flat/$$mode.$$corner.log 2>&1 || status=1 ; \
	  grep '^FLAT TIMING' $(BUILD)/flat/$$mode.$$corner.log || { tail -5 $(BUILD)/flat/$$mode.$$corner.log ; status=1 ; } ; \
	  grep -s '^== ' $(BUILD)/flat/$$mode.$$corner.txt | sed "s/^/$$mode $$corner: /" ; \
	done ; done ; exit $$status

# TOP_IMAGE=6_final draws the routed top
TOP_IMAGE ?= 3_place
.PHONY: top-image
top-image:
	DB=$(BUILD)/atu_top/$(TOP_IMAGE).odb SHAPES=$(BUILD)/atu_top/$(TOP_IMAGE).shapes $(OPENROAD) -exit -no_splash flow/layout_shapes.tcl
	$(KLAYOUT_PYTHON) flow/layout_image.py $(BUILD)/atu_top/$(TOP_IMAGE).shapes $(BUILD)/atu_top/$(TOP_IMAGE).png 700

# hand-off views for the chip top, each timing model written in a session of its own corner
HANDOFF := $(BUILD)/handoff
.PHONY: handoff
handoff: top-final
	@mkdir -p $(HANDOFF)
	@for view in lef slow fast ; do \
	  TOP_VIEW=$$view RESULTS=$(BUILD)/atu_top BANK_VIEWS=$(TOP_VIEWS) HANDOFF=$(HANDOFF) TOP_SDC=$(TOP_SDC) \
	  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	  $(OPENROAD) -exit -no_splash -threads $(NUM_CORES) flow/atu_top/handoff.tcl > $(HANDOFF)/$$view.log 2>&1 \
	    || { tail -20 $(HANDOFF)/$$view.log ; exit 1 ; } ; \
	done
	@for level in atu_top atu_bank ; do \
	  TOP_VIEW=pins RESULTS=$(BUILD)/$$level HANDOFF=$(HANDOFF) \
	  $(OPENROAD) -exit -no_splash flow/atu_top/handoff.tcl > $(HANDOFF)/$$level.pins.log 2>&1 \
	    || { tail -20 $(HANDOFF)/$$level.pins.log ; exit 1 ; } ; \
	done
	@for level in atu_top atu_bank ; do \
	  for view in gds v spef odb ; do cp $(BUILD)/$$level/6_final.$$view $(HANDOFF)/$$level.$$view || exit 1 ; done ; \
	  cp constraints/$$level.func.sdc constraints/$$level.shift.sdc $(HANDOFF)/ || exit 1 ; \
	done
	cp $(BANK_VIEWS)/atu_bank.lef $(BANK_VIEWS)/atu_bank_slow.lib $(BANK_VIEWS)/atu_bank_fast.lib $(HANDOFF)/
	@ls $(HANDOFF)

# the first detailed-routing pass alone, with its markers binned by tile (build/atu_top/reports/route_probe*)
.PHONY: top-route-probe
top-route-probe:
	$(MAKE) --no-print-directory -C $(FLOW_HOME) $(call orfs_dirs,atu_top) $(TOP_ARGS) \
	  RUN_SCRIPT=$(CURDIR)/flow/atu_top/route_probe.tcl RUN_LOG_NAME_STEM=5_2_route_probe run
	@for report in $$(ls $(BUILD)/atu_top/reports/route_probe_drc.rpt* 2>/dev/null) ; do \
	  echo "== $$report" ; $(PYTHON) flow/route_markers.py $$report || exit 1 ; done
