export PLATFORM = asap7
export DESIGN_NAME = atu_bank
export DESIGN_NICKNAME = atu_bank

export VERILOG_FILES = $(addprefix $(FLOW_ROOT)/,$(BANK_RTL))
export SDC_FILE = $(FLOW_ROOT)/constraints/atu_bank.func.sdc

export BANK_MACROS = fakeram7_256x34 fakeram_256x64 fakeram7_128x64
export ADDITIONAL_LEFS = $(foreach m,$(BANK_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(BANK_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export SYNTH_HDL_FRONTEND = slang
# Flat, because only the flat script passes SYNTH_ARGS to every synth call, and FSM extraction
# must stay off: on the 32-entry round-robin pickers it runs without end.
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc -nofsm
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 909
export POST_SYNTH_TCL = $(FLOW_ROOT)/flow/scan_swap.tcl

# floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/atu_bank/outline.tcl
# the frozen outline: 108.432 by 140.4 um, 15,224 um2
export BANK_WIDTH = 108.432
export BANK_HEIGHT = 140.4
export MACRO_PLACEMENT_TCL = $(FLOW_ROOT)/flow/atu_bank/floorplan.tcl
export MACRO_PLACE_HALO = 2.0 2.0
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.16
export BANK_TAG_CHANNEL = 4.32
export BANK_DATA_CHANNEL = 6.48
export BANK_PORT_STRIP = 8.64
export BANK_PIN_EDGE = east
export BANK_PIN_LAYERS = M4 M6
export PDN_TCL = $(FLOW_ROOT)/flow/atu_bank/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
# At 0.62 the miss queue packed to 70 to 82% in 10 um bins, with over 20 pins per um2, and
# detailed routing stalled there while a third of the core stood empty.
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/scan_stitch.tcl
export SCAN_CHAINS = 2
export TNS_END_PERCENT = 100
export POST_DETAIL_PLACE_TCL = $(FLOW_ROOT)/flow/repair_place.tcl
export PLACE_REPAIR_ITERATIONS = 1000

# cts
export PRE_CTS_TCL = $(FLOW_ROOT)/flow/atu_bank/clock.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
# Leaves of up to 16 flops within 30 um. Leaves of 40 within 60 um saved a level under most clock
# gates, but the routed leaf wires then gave 89 ps of clock slew at TT against the 60 ps limit,
# 1.46 times the placement estimate, and leaves of 24 within 40 um were estimated at 42 ps.
export CTS_CLUSTER_SIZE = 16
export CTS_CLUSTER_DIAMETER = 30
# Gated nets stay below the tree builder's 200 sinks for clustering, so their leaves follow the
# H-tree's regions. Their registers are grouped again after the tree (clock_leaves.tcl): in the
# narrowed bank a leaf of 15 request registers over 17.6 x 30 um gave 64.2 ps of clock slew at TT
# once routed, against 34.6 ps estimated.
export CLOCK_LEAF_SIZE = 8
export CLOCK_LEAF_SPAN = 30
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_ROOT)/flow/atu_bank/clock_repair.tcl
export BANK_SDC_FILE = $(FLOW_ROOT)/constraints/atu_bank.func.sdc
# Leaving the miss queue's result gate enables 45 ps here instead of 20 did not survive routing: the
# worst of them lost 78 ps between the placement estimate and the extracted wires (-25.6 ps against
# -11.9 ps), so the last misses are for a repair on the routed database.
export GATE_SKEW_TARGET = 20
export GATE_SKEW_RESERVE = 100
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
# Hold is repaired to 10 ps, because hold inside the bank reads 4 to 6 ps worse in flat timing of
# the chip than in the bank alone.
export HOLD_SLACK_MARGIN = 10

# eco
# Slew and capacitance misses on the routed wires are repaired first, and their nets routed again
# (flow/eco_stage.tcl); with none, the routed database goes to the Vt swaps unchanged. Hold is left to
# the clock stage's repair, which aims 10 ps over the limit.
export RUN_SCRIPT = $(FLOW_ROOT)/flow/eco_stage.tcl
export RUN_LOG_NAME_STEM = 5_4_eco
export ECO_SDC_FILE = $(FLOW_ROOT)/constraints/atu_bank.func.sdc
# The flow's extraction read the same worst setup slack as sign-off's on the routed bank (-11.9 ps),
# and the margin leaves room for flat timing across the levels.
export ECO_SETUP_MARGIN = 15
