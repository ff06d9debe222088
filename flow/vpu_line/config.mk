PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_DIR = $(PROJECT_ROOT)/flow
LEVEL_DIR = $(FLOW_DIR)/vpu_line

# DESIGN
export PLATFORM = ihp-sg13g2
export DESIGN_NAME = vpu_line
export DESIGN_NICKNAME = vpu_line
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/vpu_line*.sv)) \
                        $(PROJECT_ROOT)/rtl/vpu_collar.sv \
                        $(PROJECT_ROOT)/rtl/vpu_sram.sv \
                        $(PROJECT_ROOT)/rtl/vpu_icg.sv
export SDC_FILE = $(PROJECT_ROOT)/constraints/vpu_line.sdc
# ORFS clears SDC_FILE after synthesis; the hooks read the constraints under this name.
export CONSTRAINTS = $(SDC_FILE)
export NUM_CORES = 4

# LIBRARIES
# The SRAM's Liberty is read from a run-time copy that flow.mk makes.
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_VIEWS = $(PROJECT_ROOT)/build/flow/kit
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/$(SRAM)_typ_1p20V_25C.lib
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_VIEWS)/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_VIEWS)/$(SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(ADDITIONAL_LIBS)
export CORNERS = slow fast

# Synthesis maps against the slow corner, where the clock is specified.
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 2000
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8510

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export MACRO_PLACE_HALO = 10 10
export POST_MACRO_PLACE_TCL = $(LEVEL_DIR)/registers.tcl
export TAPCELL_TCL = $(LEVEL_DIR)/rows.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# PLACEMENT
# IHP's scan flops stop the timing-driven placer.
export GPL_TIMING_DRIVEN = 0
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/stitch.tcl
export SCAN_CHAINS = 2
export TNS_END_PERCENT = 100

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
