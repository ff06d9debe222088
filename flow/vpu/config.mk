PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LEVEL_DIR = $(PROJECT_ROOT)/flow/vpu
include $(PROJECT_ROOT)/flow/common.mk

# DESIGN
export DESIGN_NAME = vpu
export DESIGN_NICKNAME = vpu
# The partition is a macro here: its RTL stays out, and its Liberty view defines it.
export VERILOG_FILES ?= $(filter-out $(PROJECT_ROOT)/rtl/vpu_line%,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/vpu.sdc
# ORFS clears SDC_FILE after synthesis; the hooks read the constraints under this name.
export CONSTRAINTS = $(SDC_FILE)

# LIBRARIES
# The partition enters as a macro from its abstract and its timing views, one per
# corner; the SRAM's Liberty is read from the run-time copy that flow.mk makes.
LINE_VIEWS ?= $(PROJECT_ROOT)/build/flow/vpu_line/results/ihp-sg13g2/vpu_line/base
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(SRAM).lef \
                         $(LINE_VIEWS)/vpu_line.lef
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/$(SRAM).gds \
                        $(LINE_VIEWS)/6_final.gds
export ADDITIONAL_LIBS = $(SRAM_VIEWS)/$(SRAM)_typ_1p20V_25C.lib \
                         $(LINE_VIEWS)/vpu_line_typ.lib
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_VIEWS)/$(SRAM)_slow_1p08V_125C.lib \
                        $(LINE_VIEWS)/vpu_line_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_VIEWS)/$(SRAM)_fast_1p32V_m55C.lib \
                        $(LINE_VIEWS)/vpu_line_fast.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(ADDITIONAL_LIBS)

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(LEVEL_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(LEVEL_DIR)/registers.tcl
export TAPCELL_TCL = $(LEVEL_DIR)/rows.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl
export POST_PDN_TCL = $(LEVEL_DIR)/taps.tcl

# PLACEMENT
export PLACE_DENSITY = 0.55
# The routability-driven placer diverged here (GPL-0305) at densities of 0.55 and
# 0.35; congestion is judged at global routing instead.
export GPL_ROUTABILITY_DRIVEN = 0
export SCAN_FIRST = 8
export SCAN_GATE = 1
export SCAN_SKIP = u_tap[./]*
export POST_GLOBAL_PLACE_TCL = $(LEVEL_DIR)/global_place.tcl
export POST_RESIZE_TCL = $(LEVEL_DIR)/resize.tcl

# CLOCK TREE
export POST_CTS_TCL = $(LEVEL_DIR)/post_cts.tcl
# The partition's registers' mean clock arrival after its clock pin at the slow
# corner, which the partition's view session writes; the top's registers are
# balanced to it (flow/balance_registers.tcl).
export PARTITION_LATENCY_FILE = $(LINE_VIEWS)/vpu_line_slow.latency

# ECO
export ECO_UNBUFFERED_INPUTS = east_ready
# Setup is judged and repaired with the test controls held as the sign-off
# modes hold them (flow/eco.tcl, functional_case).
export ECO_FUNCTIONAL_CASE = test_mode 0 scan_en 0
# The ports whose registers sign-off holds to the mean clock arrival (port skew).
export ECO_PORT_SKEW_PORTS = west_* east_* rx_* scan_in* scan_out*

# ROUTING
export MAX_ROUTING_LAYER = TopMetal1
export PRE_GLOBAL_ROUTE_TCL = $(LEVEL_DIR)/diodes.tcl

# The repair after global routing re-routes each net it changes in the global
# router's incremental mode, which stopped on a gated clock net of the row bus with
# "heap underflow during 3D maze routing" (GRT-0183, run T20). The ECO
# repairs the routed design with its extraction, so that repair is left out.
export SKIP_INCREMENTAL_REPAIR = 1

# The patch (flow/patch.tcl) repairs setup and hold only where they miss. With
# its default margins (0.05 and 0.03 ns) the setup repair after the port-skew
# edits stopped OpenROAD with a segmentation fault in the global router's
# dirty-net update (GlobalRouter::addDirtyNet under SwapPinsMove), on T25's
# chosen route, where the edits had already taken setup from -0.116 to
# +0.045 ns.
# The patch now repairs without pin swaps, so margins are safe again. With none,
# the route after the repair left a hold path 0.009 ns short at sign-off (run
# T30). The setup margin is wider than the patch's own 0.05 ns: the flow, which
# picks its port budgets' reference register over both corners at once, read
# scan_in[0] into u_line0 at +0.056 ns on T30's chosen route, where sign-off,
# one corner at a time, read -0.086 ns.
export PATCH_SETUP_MARGIN = 0.2
export PATCH_HOLD_MARGIN = 0.03
# Clock gates whose registers come this far before the mean get delay
# (flow/patch.tcl): sign-off's port-skew limit in shift mode is 1.2 ns.
export PATCH_EARLY_GATE_LIMIT = 0.9
# Registers on clock nets with at least this many buffer loads move to the
# nearest leaf (flow/patch.tcl): T31's one clock-pin slew miss was such a
# register.
export PATCH_BRANCH_BUFFERS = 3
# Scan inputs under this hold slack take a hold cell of their own: on T31 the
# full route after the repair took 0.048 ns from u_east.east_data[22]/SCD.
export PATCH_SCAN_HOLD_MARGIN = 0.1
export PATCH_SCAN_HOLD_CELL = sg13g2_dlygate4sd3_1
# A hold miss or a pin over its limit after the patched route gets one more
# round of repair and route.
export PATCH_ROUNDS = 2
