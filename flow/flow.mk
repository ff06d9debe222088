# SETTINGS
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(PROJECT_ROOT)/build/flow
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile

LINE_ORFS = $(ORFS) WORK_HOME=$(FLOW_BUILD)/vpu_line DESIGN_CONFIG=$(PROJECT_ROOT)/flow/vpu_line/config.mk
LINE_RESULTS = $(FLOW_BUILD)/vpu_line/results/ihp-sg13g2/vpu_line/base
TOP_ORFS = $(ORFS) WORK_HOME=$(FLOW_BUILD)/vpu DESIGN_CONFIG=$(PROJECT_ROOT)/flow/vpu/config.mk
TOP_RESULTS = $(FLOW_BUILD)/vpu/results/ihp-sg13g2/vpu/base
VIEW_CORNERS = slow typ fast

# CONTENT KEYS
# The project's own stages (the hooks' restart at the floorplan, the ECO and the
# patch) depend on a key of their scripts' content (flow/content_key.sh), which
# is rewritten only when that content changes. The flow's stages from synthesis
# on follow the flow's own rules, by date, on the RTL and the constraints.
# The key's rule runs under make -n as well, so that a dry run shows what a run
# would redo.
CONTENT_KEY = $(PROJECT_ROOT)/flow/content_key.sh $(PROJECT_ROOT)
.PHONY: content-keys
content-keys:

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
.PHONY: line-cts line-grt line-route line-final
.PHONY: line-image vpu-synth vpu-floorplan vpu-place vpu-check vpu-image
.PHONY: vpu-cts vpu-grt vpu-route vpu-final line-check-final vpu-check-final line-eco vpu-eco
.PHONY: line-image-final vpu-image-final spare-lists

# SYNTHESIS
# The flow's rule for 1_2_yosys.v and 1_2_yosys.sdc names two targets without
# grouping them, so under a parallel make both run Yosys at once and one reads the
# other's half-written mem.json (a JSONDecodeError in mem_dump.py stopped a CI run).
# The netlist is made first by name, alone, and synthesis then finds it up to date.
LINE_SYNTH = $(LINE_ORFS) $(LINE_RESULTS)/1_2_yosys.v && $(LINE_ORFS) synth
TOP_SYNTH_STEP = $(TOP_ORFS) $(TOP_RESULTS)/1_2_yosys.v && $(TOP_ORFS) synth

# PARTITION
line-synth: $(SRAM_LIBS)
	$(LINE_SYNTH)

# The flow has no rule for 2_1_floorplan.sdc, so from an empty folder the
# floorplan steps are run by name once synthesis is there.
line-floorplan: $(SRAM_LIBS) $(LINE_RESULTS)/hooks.stamp
	$(LINE_SYNTH)
	test -f $(LINE_RESULTS)/2_1_floorplan.sdc || $(LINE_ORFS) do-floorplan
	$(LINE_ORFS) floorplan

line-gp: line-floorplan
	$(LINE_ORFS) $(LINE_RESULTS)/3_3_place_gp.odb

# ORFS does not track the hook scripts: a changed hook restarts the level at the floorplan.
SHARED_HOOKS = $(addprefix $(PROJECT_ROOT)/flow/,tracks.tcl fastroute.tcl stitch.tcl share_ties.tcl spare_cells.tcl decap.tcl)
LINE_HOOKS = $(wildcard $(PROJECT_ROOT)/flow/vpu_line/*.tcl) $(SHARED_HOOKS) \
             $(addprefix $(PROJECT_ROOT)/flow/,sram_clock.tcl split_gates.tcl post_cts.tcl tree_repair.tcl delay_chains.tcl repair_after_tree.tcl)

$(LINE_RESULTS)/hooks.key: content-keys
	+@$(CONTENT_KEY) $@ $(LINE_HOOKS)

$(LINE_RESULTS)/hooks.stamp: $(LINE_RESULTS)/hooks.key
	mkdir -p $(LINE_RESULTS)
	rm -f $(LINE_RESULTS)/2_1_floorplan.odb
	touch $@

# Detailed placement, then setup and hold repair on the placed database
line-place: line-floorplan
	$(LINE_ORFS) place_repair_timing

# Clock tree, routing and GDS run on more threads than placement; the count is
# fixed, so that runs repeat.
ROUTE_CORES = 8

line-cts: line-place
	$(LINE_ORFS) NUM_CORES=$(ROUTE_CORES) cts

line-grt: line-cts
	$(LINE_ORFS) NUM_CORES=$(ROUTE_CORES) grt

line-route: line-grt
	$(LINE_ORFS) NUM_CORES=$(ROUTE_CORES) route

line-final: line-route
	$(LINE_ORFS) NUM_CORES=$(ROUTE_CORES) finish

# Fails on an unconstrained endpoint, an SDC error, an illegal macro or an open supply,
# in the flow's constraints and in each sign-off mode.
CI_MODES = flow func shift mbist

line-ci: line-gp
	for mode in $(CI_MODES); do \
	    SIGNOFF_MODE=$$mode $(LINE_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/ci_check.tcl \
	        CHECK_ODB=3_3_place_gp.odb RUN_LOG_NAME_STEM=ci_check_$$mode || exit 1; \
	done

line-check: line-place
	$(LINE_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_floorplan.tcl CHECK_ODB=3_6_place_repair_timing.odb RUN_LOG_NAME_STEM=check_floorplan

# ECO
# A scripted repair on the routed database, after which the flow's final report
# and GDS steps run again. It is redone when the routed database is newer than
# its stamp or the scripts' content changes.
ECO_SCRIPT = $(PROJECT_ROOT)/flow/eco.tcl
ECO_SCRIPTS = $(ECO_SCRIPT) $(addprefix $(PROJECT_ROOT)/flow/,eco_procs.tcl extraction.tcl routed_drivers.tcl)

# The patch makes the last repairs on the ECO's chosen route and routes it again
# in full (flow/patch.tcl).
PATCH_SCRIPT = $(PROJECT_ROOT)/flow/patch.tcl
PATCH_SCRIPTS = $(PATCH_SCRIPT) $(addprefix $(PROJECT_ROOT)/flow/,eco_procs.tcl extraction.tcl routed_drivers.tcl)

# The ECO reads sign-off's extraction at each corner (flow/extraction.tcl). With
# no setup margin on it, re-routing the repaired nets left the partition 0.025 ns
# short, and 0.15 ns left it 0.053 ns over; the slew and capacitance margins cost
# a few cells. The earlier margin of 0.6 ns stood in for the 12% of capacitance
# that the flow's own extraction left out (runs L17 and T12).
# The kit's setting keeps each resize within the cell's footprint, so that a
# routed design keeps its placement; the ECO places and routes every net again,
# and under that setting it could only add buffers, never strengthen one (run
# T19 kept a sg13g2_buf_1 on 488 fF), so the ECO resizes freely.
ECO_MARGINS = SETUP_SLACK_MARGIN=0.15 SLEW_MARGIN=20 CAP_MARGIN=20 MATCH_CELL_FOOTPRINT=0

# Stall guard
# The ECO and the patch end when their log has stood still for STALL_MINUTES
# (flow/stall_guard.sh): in the clean checkout's run T33 the detailed router sat
# 45 minutes in one worker of the ECO's fourth route, after three finished
# routes. An ECO so ended hands on the best of its finished routes by its own
# rule (flow/eco_fallback.sh) and says so in its log (FLW-0986); a patch so ended
# fails. The guard and the fallback change no result of a run that does not
# stall, and they are not in the stages' keys.
STALL_MINUTES = 20
STALL_GUARD = $(PROJECT_ROOT)/flow/stall_guard.sh
ECO_FALLBACK = $(PROJECT_ROOT)/flow/eco_fallback.sh
PATCH_FALLBACK = $(PROJECT_ROOT)/flow/patch_fallback.sh
LINE_LOGS = $(FLOW_BUILD)/vpu_line/logs/ihp-sg13g2/vpu_line/base
TOP_LOGS = $(FLOW_BUILD)/vpu/logs/ihp-sg13g2/vpu/base

# The ECO starts from the routed database, and the patch after it writes the
# final one. The
# flow's finish target is not run ahead of it, since it streams the GDS again on
# every call, and a new GDS (a new time stamp inside) no longer matches the
# sign-off run of the partition that the top's checks look for.
line-eco: line-route $(LINE_RESULTS)/patch.stamp

$(LINE_RESULTS)/eco.key: content-keys
	+@$(CONTENT_KEY) $@ $(ECO_SCRIPTS)

$(LINE_RESULTS)/patch.key: content-keys
	+@$(CONTENT_KEY) $@ $(PATCH_SCRIPTS)

$(LINE_RESULTS)/eco.stamp: $(LINE_RESULTS)/5_route.odb $(LINE_RESULTS)/eco.key
	status=0; $(STALL_GUARD) $(LINE_LOGS)/6_0_eco.log $(STALL_MINUTES) \
	    $(LINE_ORFS) NUM_CORES=$(ROUTE_CORES) $(ECO_MARGINS) run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_0_eco || status=$$?; \
	if [ $$status = 124 ]; then $(ECO_FALLBACK) $(LINE_LOGS)/6_0_eco.log $(LINE_RESULTS); else exit $$status; fi
	touch $@

$(LINE_RESULTS)/patch.stamp: $(LINE_RESULTS)/eco.stamp $(LINE_RESULTS)/patch.key
	$(STALL_GUARD) $(LINE_LOGS)/6_0_patch.log $(STALL_MINUTES) \
	    $(LINE_ORFS) NUM_CORES=$(ROUTE_CORES) $(ECO_MARGINS) run RUN_SCRIPT=$(PATCH_SCRIPT) RUN_LOG_NAME_STEM=6_0_patch
	$(LINE_ORFS) NUM_CORES=$(ROUTE_CORES) do-6_report do-gds
	touch $@

# The final checks run the placed database's as well, which judges utilization.
line-check-final: line-eco line-check
	$(LINE_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_floorplan.tcl CHECK_ODB=6_final.odb RUN_LOG_NAME_STEM=check_floorplan_final

# Timing views, one corner a session, written to a folder of their own and moved
# in only where their content changed (flow/move_changed.sh), since the top's
# stages follow the views' dates. A corner's views are renewed when its stamp
# names another source or is older than the source's database.
VIEW_SOURCE ?= 6_final
VIEW_STAGE = $(if $(filter 6_final,$(VIEW_SOURCE)),line-eco,$(if $(filter 4_%,$(VIEW_SOURCE)),line-cts,line-place))
NEW_VIEWS = $(LINE_RESULTS)/views.new

line-views: $(VIEW_STAGE)
	for corner in $(VIEW_CORNERS); do \
	    stamp=$(LINE_RESULTS)/vpu_line_$$corner.source; \
	    if [ -f $$stamp ] && [ "$$(cat $$stamp)" = $(VIEW_SOURCE) ] \
	        && [ $$stamp -nt $(LINE_RESULTS)/$(VIEW_SOURCE).odb ]; then continue; fi; \
	    rm -rf $(NEW_VIEWS); \
	    $(LINE_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/abstract.tcl VIEW_CORNER=$$corner \
	        VIEW_SOURCE=$(VIEW_SOURCE) VIEW_DIR=$(NEW_VIEWS) RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; \
	    $(PROJECT_ROOT)/flow/move_changed.sh $(NEW_VIEWS) $(LINE_RESULTS) || exit 1; \
	    echo $(VIEW_SOURCE) >$$stamp; \
	done

# Layout picture of the placed partition
PLATFORM_VIEWS = $(FLOW_HOME)/platforms/ihp-sg13g2
IMAGE_LEFS = $(PLATFORM_VIEWS)/lef/sg13g2_tech.lef,$(PLATFORM_VIEWS)/lef/sg13g2_stdcell.lef,$(PLATFORM_VIEWS)/lef/$(SRAM).lef
IMAGE = klayout -zz -r $(PROJECT_ROOT)/flow/image.py

line-image: line-place
	$(LINE_ORFS) 3_6_place_repair_timing.odb.def
	$(IMAGE) -rd lefs=$(IMAGE_LEFS) -rd def=$(LINE_RESULTS)/3_6_place_repair_timing.odb.def \
	    -rd png=$(FLOW_BUILD)/vpu_line_placed.png

# TOP
TOP_HOOKS = $(wildcard $(PROJECT_ROOT)/flow/vpu/*.tcl) $(SHARED_HOOKS) \
            $(addprefix $(PROJECT_ROOT)/flow/,delay_chains.tcl balance_registers.tcl sram_clock.tcl split_gates.tcl tree_repair.tcl repair_after_tree.tcl)

$(TOP_RESULTS)/hooks.key: content-keys
	+@$(CONTENT_KEY) $@ $(TOP_HOOKS)

$(TOP_RESULTS)/hooks.stamp: $(TOP_RESULTS)/hooks.key
	mkdir -p $(TOP_RESULTS)
	rm -f $(TOP_RESULTS)/2_1_floorplan.odb
	touch $@

vpu-synth: $(SRAM_LIBS) line-views
	$(TOP_SYNTH_STEP)

vpu-floorplan: $(SRAM_LIBS) line-views $(TOP_RESULTS)/hooks.stamp
	$(TOP_SYNTH_STEP)
	test -f $(TOP_RESULTS)/2_1_floorplan.sdc || $(TOP_ORFS) do-floorplan
	$(TOP_ORFS) floorplan

vpu-place: vpu-floorplan
	$(TOP_ORFS) place_repair_timing

vpu-cts: vpu-place
	$(TOP_ORFS) NUM_CORES=$(ROUTE_CORES) cts

vpu-grt: vpu-cts
	$(TOP_ORFS) NUM_CORES=$(ROUTE_CORES) grt

vpu-route: vpu-grt
	$(TOP_ORFS) NUM_CORES=$(ROUTE_CORES) route

vpu-final: vpu-route
	$(TOP_ORFS) NUM_CORES=$(ROUTE_CORES) finish

vpu-check: vpu-place
	$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_floorplan.tcl CHECK_ODB=3_6_place_repair_timing.odb RUN_LOG_NAME_STEM=check_floorplan

# Layout picture of the placed top, with the partitions as their abstracts
vpu-image: vpu-place
	$(TOP_ORFS) 3_6_place_repair_timing.odb.def
	$(IMAGE) -rd lefs=$(IMAGE_LEFS),$(LINE_RESULTS)/vpu_line.lef -rd def=$(TOP_RESULTS)/3_6_place_repair_timing.odb.def \
	    -rd png=$(FLOW_BUILD)/vpu_placed.png

vpu-check-final: vpu-eco vpu-check
	$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/scripts/check_floorplan.tcl CHECK_ODB=6_final.odb RUN_LOG_NAME_STEM=check_floorplan_final

vpu-eco: vpu-route $(TOP_RESULTS)/patch.stamp

# The top alone repairs antennas on the global route (flow/guide_antennas.tcl).
TOP_ROUTE_SCRIPTS = $(PROJECT_ROOT)/flow/guide_antennas.tcl

$(TOP_RESULTS)/eco.key: content-keys
	+@$(CONTENT_KEY) $@ $(ECO_SCRIPTS) $(TOP_ROUTE_SCRIPTS)

$(TOP_RESULTS)/patch.key: content-keys
	+@$(CONTENT_KEY) $@ $(PATCH_SCRIPTS) $(TOP_ROUTE_SCRIPTS)

# An ECO that ends on a stopped antenna repair (FLW-0927, flow/guide_antennas.tcl)
# hands on the best of its finished routes as a stalled one does.
$(TOP_RESULTS)/eco.stamp: $(TOP_RESULTS)/5_route.odb $(TOP_RESULTS)/eco.key
	status=0; $(STALL_GUARD) $(TOP_LOGS)/6_0_eco.log $(STALL_MINUTES) \
	    $(TOP_ORFS) NUM_CORES=$(ROUTE_CORES) $(ECO_MARGINS) run RUN_SCRIPT=$(ECO_SCRIPT) RUN_LOG_NAME_STEM=6_0_eco || status=$$?; \
	if [ $$status = 124 ]; then $(ECO_FALLBACK) $(TOP_LOGS)/6_0_eco.log $(TOP_RESULTS); \
	elif [ $$status != 0 ] && grep -q 'ERROR FLW-0927' $(TOP_LOGS)/6_0_eco.log; then \
	    $(ECO_FALLBACK) $(TOP_LOGS)/6_0_eco.log $(TOP_RESULTS) "after the global router stopped"; \
	else exit $$status; fi
	touch $@

# The patch at the top reads the partition's views, which it times the
# partition by. A patch that ends on a stopped antenna repair (FLW-0927) hands on
# the best of the routes that it measured (flow/patch_fallback.sh).
$(TOP_RESULTS)/patch.stamp: $(TOP_RESULTS)/eco.stamp $(TOP_RESULTS)/patch.key $(foreach corner,$(VIEW_CORNERS),$(LINE_RESULTS)/vpu_line_$(corner).lib)
	status=0; $(STALL_GUARD) $(TOP_LOGS)/6_0_patch.log $(STALL_MINUTES) \
	    $(TOP_ORFS) NUM_CORES=$(ROUTE_CORES) $(ECO_MARGINS) run RUN_SCRIPT=$(PATCH_SCRIPT) RUN_LOG_NAME_STEM=6_0_patch || status=$$?; \
	if [ $$status != 0 ] && [ $$status != 124 ] && grep -q 'ERROR FLW-0927' $(TOP_LOGS)/6_0_patch.log; then \
	    $(PATCH_FALLBACK) $(TOP_LOGS)/6_0_patch.log $(TOP_RESULTS); \
	elif [ $$status != 0 ]; then exit $$status; fi
	$(TOP_ORFS) NUM_CORES=$(ROUTE_CORES) do-6_report do-gds
	touch $@

# Spare cell tables of the final databases, for the integration notes
spare-lists: line-eco vpu-eco
	$(LINE_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/spare_list.tcl SPARE_ODB=6_final.odb \
	    SPARE_LIST=$(PROJECT_ROOT)/doc/spares_vpu_line.rst RUN_LOG_NAME_STEM=spare_list
	$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/spare_list.tcl SPARE_ODB=6_final.odb \
	    SPARE_LIST=$(PROJECT_ROOT)/doc/spares_vpu.rst RUN_LOG_NAME_STEM=spare_list

# Layout pictures of the final databases
line-image-final: line-eco
	$(IMAGE) -rd lefs=$(IMAGE_LEFS) -rd def=$(LINE_RESULTS)/6_final.def -rd png=$(FLOW_BUILD)/vpu_line_final.png

vpu-image-final: vpu-eco
	$(IMAGE) -rd lefs=$(IMAGE_LEFS),$(LINE_RESULTS)/vpu_line.lef -rd def=$(TOP_RESULTS)/6_final.def -rd png=$(FLOW_BUILD)/vpu_final.png
