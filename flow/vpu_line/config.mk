PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LEVEL_DIR = $(PROJECT_ROOT)/flow/vpu_line
include $(PROJECT_ROOT)/flow/common.mk

# DESIGN
export DESIGN_NAME = vpu_line
export DESIGN_NICKNAME = vpu_line
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/vpu_line*.sv)) \
                        $(PROJECT_ROOT)/rtl/vpu_collar.sv \
                        $(PROJECT_ROOT)/rtl/vpu_sram.sv \
                        $(PROJECT_ROOT)/rtl/vpu_icg.sv
export SDC_FILE = $(PROJECT_ROOT)/constraints/vpu_line.sdc
# ORFS clears SDC_FILE after synthesis; the hooks read the constraints under this name.
export CONSTRAINTS = $(SDC_FILE)

# LIBRARIES
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/$(SRAM)_typ_1p20V_25C.lib
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_VIEWS)/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_VIEWS)/$(SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(ADDITIONAL_LIBS)

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(LEVEL_DIR)/registers.tcl
export TAPCELL_TCL = $(LEVEL_DIR)/rows.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(LEVEL_DIR)/grid_metal5.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/global_place.tcl

# CLOCK TREE
# The tree builder hangs dummy loads on light leaves to even out their delay. They
# drive nothing, count against the fanout limit on their leaf nets and switch
# with the clock, and sign-off's extraction check sees them as drivers of no load.
export CTS_ARGS += -dont_use_dummy_load
# Clock gates are the tree builder's macro sinks, clustered four to a buffer. With
# no diameter set it joined gates in the band north of the lower SRAM with gates
# south of it, and the routed leaf went round the SRAM with 0.21 pF and 0.36 ns of
# slew at a gate (trial global route). A buf_4 keeps four gates and 300 um of
# wire within the slew target, so a cluster spans 150 um at most.
export CTS_ARGS += -macro_clustering_max_diameter 150
export PRE_CTS_TCL = $(LEVEL_DIR)/pre_cts.tcl
# The MAC arrays switch on every tone beat and take decap with the clock cells.
export DECAP_INSTANCES = u_mac/*

# ROUTING
export MAX_ROUTING_LAYER = Metal5
# The side channels beside the SRAMs are the only vertical way between the band
# and the main logic, and with 65% of Metal2 kept free they overflowed by 552
# (run L14).
export ROUTING_ADJUSTMENTS = Metal2 0.45 Metal3 0.45 Metal4 0.1 Metal5 0.15

# PATCH
# Each full route again moves the loads of the long nets between the SRAM banks
# by up to a fifth (runs L30 and L31), so the patch sizes the drivers of pins
# over or near their limits and routes again, up to three routes (about 45
# minutes each with the Metal5 grid's stacks, run L33).
export PATCH_ROUNDS = 3
# The row bus's outputs moved by up to 0.5 ns of setup slack between the ECO's
# routes of L33 (-0.370 to +0.144 ns), and the patch's route again took the
# chosen route's +0.165 ns to -0.124 ns, so the patch repairs setup under
# 0.4 ns before it routes.
export PATCH_SETUP_MARGIN = 0.4
