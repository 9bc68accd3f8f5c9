# Azolla-PCU flow settings

export DESIGN_NAME     = azolla_pcu
export DESIGN_NICKNAME = azolla_pcu
export PLATFORM        = asap7

export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))..)
export FLOW_DIR     = $(PROJECT_DIR)/flow

# Synthesis
export VERILOG_FILES      = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export VERILOG_TOP_PARAMS = POINT_BUFFER_PATCHES 3
export SYNTH_HDL_FRONTEND = slang
export FLOW_SDC_FILE      = $(PROJECT_DIR)/constraints/azolla_pcu_flow.sdc
export SDC_FILE           = $(FLOW_SDC_FILE)
export CORNER             = WC
export ASAP7_USE_VT       = LVT RVT SLVT
export SYNTH_HIERARCHICAL = 0

# The flow SDC sources the functional one, so give ABC the clk period directly
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Map adders and multipliers through ABC rather than the FAx1/HAxp5 map,
# and let only the ORFS ABC pass run, because both are faster at this size
export ADDER_MAP_FILE :=
export SYNTH_ARGS      = -noabc

# SRAM views, typical only
SRAM_MACROS = fakeram7_64x256 fakeram7_256x34 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# Analysis and repair corners
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
export FLOORPLAN_UTILIZATION = 53
export FLOORPLAN_ASPECT      = 1.2
export FLOORPLAN_MARGIN      = 2.16

# Outline fixed at RTL freeze: 53% of the frozen netlist at 1.2:1
export FROZEN_DIE_SIZE = 207.36 172.80
export PRE_FLOORPLAN_TCL     = $(FLOW_DIR)/die_area.tcl
export POST_FLOORPLAN_TCL    = $(FLOW_DIR)/post_floorplan.tcl

# Macros, taps and power grid
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACE_HALO    = 1.08 1.08
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/post_pdn.tcl

# Pins
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export IO_PLACER_H          = M4 M6
export IO_PLACER_V          = M5 M7

# Placement
export PLACE_DENSITY         = 0.55
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/report_timing.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Clock tree
export PRE_CTS_TCL            = $(FLOW_DIR)/cts.tcl
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl

# Timing repair after the tree and at global route. The hold margin covers
# the few ps by which the flow's parasitics read hold better than extraction.
export HOLD_SLACK_MARGIN = 10

# Global route
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl

# Detailed route
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail_route.tcl

# Final database and GDS
export PRE_FINAL_REPORT_TCL  = $(FLOW_DIR)/final.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/final_report.tcl
