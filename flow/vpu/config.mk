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
# The tree builder takes only the unit's own sinks; the partitions' pins get a
# trunk of their own (clock_trunk.tcl). Dummy loads drive nothing and switch on
# every edge, and they count against the fanout limit on their leaf nets.
export CTS_ARGS += -dont_use_dummy_load
# Clock gates are the tree builder's macro sinks. With no diameter set it
# clustered them four to a buffer across up to 2.15 mm of the die (release 1.0's
# tree); 300 um is the size of a gate's own region.
export CTS_ARGS += -macro_clustering_max_diameter 300
# The branches route on Metal5 and TopMetal1 (pre_cts.tcl), so buffers stand
# further apart than in the partition. On release 1.0's placement this took the
# path to the unit's registers from 10 or 11 buffers to 4 or 5, and the tree's
# delay stages from 86 to 50.
export CTS_ARGS += -distance_between_buffers 600
export PRE_CTS_TCL = $(LEVEL_DIR)/pre_cts.tcl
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
# The antenna repair after global routing re-routes the nets around its diodes
# in the same incremental mode, and with the clock nets on their own layers
# (pre_cts.tcl) it stopped with GRT-0183 on clknet_0_collect_clock. The top's
# antennas are repaired after detailed routing and by the ECO instead.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
# In the ECO and the patch, which route every signal net again, the repair runs
# on the global route ahead of the detailed route (flow/guide_antennas.tcl). On
# T35's second route it took 62 nets to none there without a router fault, and
# the detailed route then left 4 nets to repair, against 44 to 118 after the
# detailed route alone.
export ECO_ANTENNAS_ON_GUIDES = 3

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
