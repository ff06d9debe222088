# PHYSICAL FLOW
# OpenROAD-flow-scripts for the partition and the top, with results under build/flow.
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(PROJECT_ROOT)/build/flow
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile

LINE_ORFS = $(ORFS) WORK_HOME=$(FLOW_BUILD)/vpu_line DESIGN_CONFIG=$(PROJECT_ROOT)/flow/vpu_line/config.mk
LINE_RESULTS = $(FLOW_BUILD)/vpu_line/results/ihp-sg13g2/vpu_line/base
TOP_ORFS = $(ORFS) WORK_HOME=$(FLOW_BUILD)/vpu DESIGN_CONFIG=$(PROJECT_ROOT)/flow/vpu/config.mk
TOP_RESULTS = $(FLOW_BUILD)/vpu/results/ihp-sg13g2/vpu/base
VIEW_CORNERS = slow typ fast

# SRAM VIEWS
# The kit's SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 in pF, where its
# own tables reach 0.064 pF, and the resizer stops on it (RSZ-0169). The flow reads
# copies with 0.064 pF.
SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
KIT_VIEWS = $(PROJECT_ROOT)/build/flow/kit
SRAM_LIBS = $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C,$(KIT_VIEWS)/$(SRAM)_$(corner).lib)

$(KIT_VIEWS)/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	mkdir -p $(KIT_VIEWS)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : "0.064"/' $< >$@

.PHONY: line-synth line-floorplan line-gp line-place line-ci line-check line-views
.PHONY: vpu-synth vpu-floorplan vpu-place vpu-check

# PARTITION
line-synth: $(SRAM_LIBS)
	$(LINE_ORFS) synth

line-floorplan: $(SRAM_LIBS)
	$(LINE_ORFS) floorplan

line-gp: $(SRAM_LIBS)
	$(LINE_ORFS) $(LINE_RESULTS)/3_3_place_gp.odb

line-place: $(SRAM_LIBS)
	$(LINE_ORFS) place

# Fails on an unconstrained endpoint, an SDC error, an illegal macro or an open supply.
line-ci: line-gp
	$(LINE_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/ci_check.tcl CHECK_ODB=3_3_place_gp.odb RUN_LOG_NAME_STEM=ci_check

line-check: line-place
	$(LINE_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_floorplan.tcl CHECK_ODB=3_place.odb RUN_LOG_NAME_STEM=check_floorplan

# Timing views, one corner a session
line-views: line-place
	for corner in $(VIEW_CORNERS); do \
	    $(LINE_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/abstract.tcl VIEW_CORNER=$$corner \
	        RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; \
	done
