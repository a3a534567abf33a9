export PLATFORM = asap7
export DESIGN_NAME = atu_top
export DESIGN_NICKNAME = atu_top

export VERILOG_FILES = $(addprefix $(FLOW_ROOT)/,$(TOP_RTL))
export SDC_FILE = $(FLOW_ROOT)/constraints/atu_top.func.sdc

# bank views, written from the bank's own database into build/atu_top/bank
BANK_VIEWS = $(FLOW_ROOT)/build/atu_top/bank
BANK_SLOW_LIB = $(wildcard $(BANK_VIEWS)/atu_bank_slow.lib)
BANK_FAST_LIB = $(wildcard $(BANK_VIEWS)/atu_bank_fast.lib)
export ADDITIONAL_LEFS = $(BANK_VIEWS)/atu_bank.lef
# the clock insertion inside the bank at SS, which the placement constraints lead the bank pins by
export TOP_BANK_LATENCY = $(shell cat $(BANK_VIEWS)/atu_bank_slow.latency 2>/dev/null || echo 0)

# synthesis
# The bank is a black box from its RTL ports. Its timing view is left to the later stages, because
# Yosys refuses the RTL's default MISS_DEPTH on a Liberty cell. The SRAM libraries are read only so
# that the bank RTL parses.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = atu_bank
export SYNTH_CANONICALIZE_TCL = $(FLOW_ROOT)/flow/atu_top/synth_canonicalize.tcl
export ADDITIONAL_LIBS = $(foreach m,fakeram7_256x34 fakeram_256x64 fakeram7_128x64,$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export SYNTH_ARGS = -noabc -nofsm
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 909
export POST_SYNTH_TCL = $(FLOW_ROOT)/flow/scan_swap.tcl

# corners after synthesis
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(BANK_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(BANK_FAST_LIB)

# floorplan
# The die is two port strips, two bank columns with a pin-access gap on their spine side, and the
# spine. Its height is four bank rows and five channels.
BANK_SIZE = $(shell awk '$$1 == "SIZE" { print $$2, $$4; exit }' $(ADDITIONAL_LEFS))
export TOP_PORT_STRIP = 8.0
export TOP_PIN_GAP = 6.0
export TOP_SPINE = 80.0
export TOP_CHANNEL = 10.8
export TOP_MARGIN = 1.08
DIE_SIZE = $(shell echo $(BANK_SIZE) | awk '{ \
  w = 2 * ($(TOP_PORT_STRIP) + $$1 + $(TOP_PIN_GAP)) + $(TOP_SPINE) ; \
  h = 4 * $$2 + 5 * $(TOP_CHANNEL) + 0.6 ; \
  printf "%.3f %.3f", int(w / 0.054 + 0.999) * 0.054, int(h / 0.27 + 0.999) * 0.27 }')
export DIE_AREA = 0 0 $(DIE_SIZE)
export CORE_AREA = $(TOP_MARGIN) $(TOP_MARGIN) $(shell echo $(DIE_SIZE) | awk '{ printf "%.3f %.3f", $$1 - $(TOP_MARGIN), $$2 - $(TOP_MARGIN) }')
export FOOTPRINT_TCL = $(FLOW_ROOT)/flow/atu_top/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/flow/atu_top/floorplan.tcl
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_ROOT)/flow/atu_top/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# bus stages, each a fenced band over the bus pins at this distance from its edge of the die
export TOP_BUS_STAGE_DISTANCE = 150
export TOP_BUS_STAGE_BAND = 13.5
export TOP_BUS_STAGE_WIDTH = 48

# east port registers, each mouth's fenced at the spine's east edge level with the mouth
export TOP_PORT_FENCE_WIDTH = 14

# placement
export ATU_SCAN_FREE = 1
export PLACE_DENSITY = 0.45
# The banks own M1 to M6, so the placer's congestion estimate fills every tile over a bank with
# the nets whose boxes merely span it, and inflates cells for nothing. Global routing judges instead.
export GPL_ROUTABILITY_DRIVEN = 0
# Nesterov steps of at most 1.03 times the last (1.05 by default): run 23's global placement diverged in
# one fence region and reverted with the main region at 0.72 overflow.
export MAX_PLACE_STEP_COEF = 1.03
export TNS_END_PERCENT = 100
# Run 11's sign-off markers lay in the spine's middle rows, where 10 um bins reached 63% of cell area and about
# 20 pins per um2, and half of every first routing pass since has been M2 end-of-line keep-outs between
# abutting cells' pins. Two sites of padding a side in global placement and one in every legalization keep
# a gap of at least two sites between cells.
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 2
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
# The detailed placement optimizer breaks the padding (DPL-0011 on 46 cells of the bus stages and the walker).
export ENABLE_DPO = 0
export SKIP_REPORT_METRICS = 1
export POST_DETAIL_PLACE_TCL = $(FLOW_ROOT)/flow/atu_top/repair.tcl
export PLACE_REPAIR_ITERATIONS = 1000
# No gate cloning in any later repair either (repair_timing_helper), for the clock gates' sake
# (flow/atu_top/repair.tcl).
export SKIP_GATE_CLONING = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/atu_top/scan_stitch.tcl

# cts
export PRE_CTS_TCL = $(FLOW_ROOT)/flow/atu_top/clock.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
# Leaves of at most 16 registers within 30 um, as in the bank: on run 11's placement they took setup
# at SS from -299.8 to -251.8 ps and hold at FF from -214.3 to -184.0 ps against the defaults.
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 30
# Regrouped after the tree (flow/clock_leaves.tcl): gated nets into leaves of at most 16 registers within
# 30 um, and any leaf whose clock pins span over 40 um or lie over 40 um from their buffer into groups
# within 30 um. On run 24's tree this took the worst estimated register clock slew at TT from 115.0 to
# 27.9 ps and the pins over 40 ps from 233 to none, with 197 leaf buffers.
export CLOCK_LEAF_SIZE = 16
export CLOCK_LEAF_SPAN = 30
export CLOCK_LEAF_SPREAD = 40
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_ROOT)/flow/atu_top/clock_repair.tcl
export TOP_SDC_FILE = $(FLOW_ROOT)/constraints/atu_top.func.sdc
export TOP_SHIFT_SDC_FILE = $(FLOW_ROOT)/constraints/atu_top.shift.sdc
# Register leaves are delayed to the arrival that 90% of the registers reach, a buffer (about 17 ps at
# SS) at a time (clock_balance.tcl).
export TOP_CLOCK_BALANCE_PERCENTILE = 90
# Ahead of the balance, leaves over two balance steps later than its target are hung on an earlier buffer
# of their chain through tree buffers every 60 um, about 40 ps each at SS (clock_pull.tcl). On run 28's
# balanced tree this took the walker's beat registers and the merge's pull sequence from 606 ps to 461 to
# 514 ps at SS.
export TOP_CLOCK_PULL_LATE = 34
export TOP_CLOCK_PULL_HOP = 60
export TOP_CLOCK_PULL_HOP_DELAY = 40
export TOP_CLOCK_BALANCE_STEP = 17
export GATE_SKEW_TARGET = 45
export GATE_SKEW_RESERVE = 100
# The walker's slot gates took 18 to 20 buffers (about 300 ps) to meet their enables, and hold
# repair then stalled on every path into their registers, scan chains included. Three buffers at most.
export GATE_SKEW_LIMIT = 3
export CTS_REPAIR_ITERATIONS = 300
export HOLD_SLACK_MARGIN = 10

# hold
# The hold stage times placement estimates. Run 13's 546 endpoints that missed hold at FF once routed had
# lost 22 ps (median) and 46 ps (90th percentile) of the slack that the stage had left them, so the stage
# repairs to 30 ps.
export TOP_HOLD_MARGIN = 30
export TOP_HOLD_BUFFER_PERCENT = 1.2
# Hold buffers keep 50 ps of setup at SS on placement parasitics, and the shift-mode session leaves alone
# every net of a functional path within 60 ps of failing setup at SS (hold.tcl).
export TOP_HOLD_SETUP_MARGIN = 50
export TOP_HOLD_SETUP_GUARD = 60

# grt
# Design repair runs on global-route parasitics, while timing repair waits for the routed database
# (grt_repair.tcl).
export SKIP_INCREMENTAL_REPAIR = 0
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/atu_top/grt_repair.tcl
export TOP_GRT_LOWER_ADJUSTMENT = 0.3
# M2 keeps half its tracks for pin access (grt_repair.tcl)
export TOP_GRT_M2_ADJUSTMENT = 0.5

# route
# Detailed routing runs to the router's end, with no cap on its passes.
# Its markers are written after every pass (the router's default is every fifth), so that a run stopped for
# memory still shows where its violations lie.
export DETAILED_ROUTE_ARGS = -verbose 1 -drc_report_iter_step 1
export ADDITIONAL_GDS = $(FLOW_ROOT)/build/atu_bank/6_final.gds

# eco
# Design rules and hold are repaired on the routed wires, and the changes routed again, before the setup
# swaps (flow/eco_stage.tcl). Hold is repaired to 5 ps, for the difference between the flow's extraction
# and sign-off's.
export RUN_SCRIPT = $(FLOW_ROOT)/flow/eco_stage.tcl
export ECO_HOLD_MARGIN = 5
export ECO_HOLD_BUFFER_PERCENT = $(TOP_HOLD_BUFFER_PERCENT)
export ECO_GRT_LOWER_ADJUSTMENT = $(TOP_GRT_LOWER_ADJUSTMENT)
export RUN_LOG_NAME_STEM = 5_4_eco
export ECO_SDC_FILE = $(FLOW_ROOT)/constraints/atu_top.func.sdc
export ECO_SETUP_MARGIN = 0

# final
# The flow's own drop analysis would stop on M8 and M9, which the platform gives no resistance
# (PSM-0021), so it is left to sign-off, which measures the drop from the bump sites.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
