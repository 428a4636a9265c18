# Flow settings for mob

MOB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export MOB_FLOW := $(MOB_ROOT)/flow

# Design
export DESIGN_NAME = mob
export DESIGN_NICKNAME = mob
export PLATFORM = asap7
MOB_RTL ?= $(sort $(wildcard $(MOB_ROOT)/rtl/*.sv))
export VERILOG_FILES = $(MOB_RTL)
export SDC_FILE = $(MOB_ROOT)/constraints/func.sdc

# The flow drops SDC_FILE after placement, so the clock tree step reads the constraints under this name.
export MOB_FUNC_SDC = $(MOB_ROOT)/constraints/func.sdc

# Libraries and corners
# Synthesis maps at the slow corner, and timing repair sees both corners.
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Macros
MOB_MACROS = fakeram7_128x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach m,$(MOB_MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MOB_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# Synthesis
export SYNTH_HDL_FRONTEND = slang
# Trial synthesis at another store-buffer size than the RTL default
ifneq ($(MOB_SB_ENTRIES),)
export VERILOG_TOP_PARAMS = SB_ENTRIES $(MOB_SB_ENTRIES)
endif
export SYNTH_SCRIPT = $(MOB_FLOW)/synth.tcl
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export ADDER_MAP_FILE =
export SYNTH_CLOCK_GATE_MIN_FLOPS = 8
export POST_SYNTH_TCL = $(MOB_FLOW)/synth_write.tcl

# Floorplan
# Every step sees every setting, so the pin placement of the floorplan survives the placement stage.
export KEEP_VARS = 1
export MOB_UTILIZATION = 0.52
export MOB_ASPECT = 1.6

# Margin and macro origins sit on 2.16 um, a multiple of both the row height and the M4 track pitch.
export MOB_CORE_MARGIN = 2.16
export MOB_HALO = 2.0
export MOB_CHANNEL = 20.0
export MOB_CORRIDOR = 12.0
export MOB_MIN_ROW = 14.0
export MOB_TAP_PITCH = 25.0
export MOB_FILL_PIN_PITCH = 0.13
export MOB_CORNER_PIN_PITCH = 0.3
export PRE_FLOORPLAN_TCL = $(MOB_FLOW)/floorplan.tcl
export FOOTPRINT_TCL = $(MOB_FLOW)/io_placement.tcl
export POST_FLOORPLAN_TCL = $(MOB_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(MOB_FLOW)/macro_place.tcl
export MACRO_ROWS_HALO_X = $(MOB_HALO)
export MACRO_ROWS_HALO_Y = $(MOB_HALO)
export TAPCELL_TCL = $(MOB_FLOW)/tapcell.tcl
export PDN_TCL = $(MOB_FLOW)/pdn.tcl
export POST_PDN_TCL = $(MOB_FLOW)/pdn_check.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(MOB_FLOW)/place_guides.tcl
export MOB_FILL_DENSITY = 0.5
export MOB_STATE_DENSITY = 0.5
export POST_GLOBAL_PLACE_TCL = $(MOB_FLOW)/scan_stitch.tcl
export MOB_CHAINS_CLK = 8
export MOB_CHAINS_PCLK = 1

# Timing repair
export HOLD_SLACK_MARGIN = 20
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(MOB_FLOW)/post_cts.tcl
