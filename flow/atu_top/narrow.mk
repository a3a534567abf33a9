include $(FLOW_ROOT)/flow/atu_top/config.mk

# bank views and GDS of the narrowed bank
BANK_VIEWS = $(FLOW_ROOT)/build/narrow/atu_top/bank
export ADDITIONAL_GDS = $(FLOW_ROOT)/build/narrow/atu_bank/6_final.gds

# floorplan
# The east strip is BANK_NARROW_UM from each bank column and 6 um from the spine, and the west column
# stays in place. narrow.tcl keeps the bus pins and stages where the full-width die has them.
export TOP_FULL_SPINE := $(TOP_SPINE)
export TOP_SPINE = 74.0
export PRE_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/atu_top/narrow.tcl
export PRE_MACRO_PLACE_TCL = $(FLOW_ROOT)/flow/atu_top/narrow.tcl
