# HAND-OFF VIEWS
# The views are written from the final databases and the sign-off runs that
# read them. Nothing here starts a flow step, so a missing input stops the target.
# The runs named by default are L34 and T39, the layout of this RTL and flow.
# Name others with VIEWS_RUN_LINE and VIEWS_RUN_TOP.
VIEWS_RUN_LINE ?= L34
VIEWS_RUN_TOP ?= T39
VIEWS_SIGNOFF_LINE ?= $(PROJECT_ROOT)/build/signoff/vpu_line
VIEWS_SIGNOFF_TOP ?= $(PROJECT_ROOT)/build/signoff/vpu

VIEWS = $(PROJECT_ROOT)/build/views
VIEWS_WORK = $(PROJECT_ROOT)/build/views-work
VIEWS_SCRIPTS = $(PROJECT_ROOT)/scripts/views
VIEWS_MODES = func shift mbist
VIEWS_OPENROAD = openroad -no_init -no_splash -exit -threads 4
VIEWS_SRAM_GDS = $(FLOW_HOME)/platforms/ihp-sg13g2/gds/$(SRAM).gds
VIEWS_READER = $(VIEWS_SCRIPTS)/read_final.tcl

# Liberty by corner
VIEWS_STDCELL = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell
VIEWS_LIBS_slow = $(VIEWS_STDCELL)_slow_1p08V_125C.lib $(KIT_VIEWS)/$(SRAM)_slow_1p08V_125C.lib
VIEWS_LIBS_typ = $(VIEWS_STDCELL)_typ_1p20V_25C.lib $(KIT_VIEWS)/$(SRAM)_typ_1p20V_25C.lib
VIEWS_LIBS_fast = $(VIEWS_STDCELL)_fast_1p32V_m40C.lib $(KIT_VIEWS)/$(SRAM)_fast_1p32V_m55C.lib

VIEWS_LINE_DIR = $(VIEWS)/vpu_line
VIEWS_TOP_DIR = $(VIEWS)/vpu
VIEWS_LINE_FILES = $(addprefix $(VIEWS_LINE_DIR)/vpu_line,.gds .lef .v .pg.v \
    $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(VIEWS_MODES),_$(mode).sdc))
VIEWS_TOP_FILES = $(addprefix $(VIEWS_TOP_DIR)/vpu,.gds .lef .v .pg.v _east_pins.txt \
    $(foreach corner,$(VIEW_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(VIEWS_MODES),_$(mode).sdc))
VIEWS_FILES = $(VIEWS_LINE_FILES) $(VIEWS_TOP_FILES)
VIEWS_NOTES = $(VIEWS_WORK)/vpu_line.gds.txt $(VIEWS_WORK)/vpu.gds.txt

# Each view leaves its run, the commit and the script that made it for the manifest.
VIEWS_COMMIT = $$(git -C $(PROJECT_ROOT) rev-parse HEAD)$$(test -z "$$(git -C $(PROJECT_ROOT) status --porcelain)" || echo -dirty)
views_made = mkdir -p $(VIEWS_WORK)/made && $(foreach file,$(1),echo "$(2) $(VIEWS_COMMIT) $(3)" >$(VIEWS_WORK)/made/$(notdir $(file)) &&) true
views_logged = set -o pipefail; $(2) 2>&1 | tee $(VIEWS_WORK)/$(1).log || { rm -f $@; exit 1; }

.PHONY: views view-files

# The files are made one session at a time, each on four threads. A failed run
# leaves no manifest. Files without a record of what made them are made again,
# and files of an earlier set that are no views are removed.
views:
	rm -f $(VIEWS)/MANIFEST.txt
	for file in $(VIEWS_FILES); do [ -f $(VIEWS_WORK)/made/$${file##*/} ] || rm -f $$file; done
	$(MAKE) --no-print-directory -j1 view-files
	rm -f $(filter-out $(VIEWS_FILES),$(wildcard $(VIEWS)/*/*))
	python3 $(VIEWS_SCRIPTS)/manifest.py $(VIEWS) $(VIEWS_WORK)/made $(addprefix --note ,$(VIEWS_NOTES)) $(VIEWS_FILES)

view-files: $(VIEWS_FILES) $(VIEWS_NOTES)

$(VIEWS_SIGNOFF_LINE)/report.json $(VIEWS_SIGNOFF_TOP)/report.json:
	@echo "FAIL: $@ is missing; VIEWS_SIGNOFF_LINE and VIEWS_SIGNOFF_TOP name the sign-off runs"
	@exit 1

# CONSTRAINTS AS SIGN-OFF READ THEM
$(VIEWS_WORK)/%.sdc: $(PROJECT_ROOT)/constraints/%.sdc
	mkdir -p $(@D)
	python3 $(VIEWS_SCRIPTS)/signoff_files.py sdc $(if $(filter vpu,$*),$(VIEWS_SIGNOFF_TOP),$(VIEWS_SIGNOFF_LINE)) $* $< $@

$(VIEWS_WORK)/vpu_line.sdc: $(VIEWS_SIGNOFF_LINE)/report.json
$(VIEWS_WORK)/vpu.sdc: $(VIEWS_SIGNOFF_TOP)/report.json

# PARTITION
$(VIEWS_LINE_DIR)/vpu_line.gds: $(LINE_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@
	$(call views_made,$@,$(VIEWS_RUN_LINE),copy of 6_final.gds)

$(VIEWS_WORK)/vpu_line.gds.txt: $(VIEWS_LINE_DIR)/vpu_line.gds $(VIEWS_SRAM_GDS) $(VIEWS_SCRIPTS)/gds.py
	$(PYTHON_EXE) $(VIEWS_SCRIPTS)/gds.py $< vpu_line --sram $(SRAM) --sram-gds $(VIEWS_SRAM_GDS) --report $@

$(addprefix $(VIEWS_LINE_DIR)/vpu_line,.lef .v .pg.v) &: $(LINE_RESULTS)/6_final.odb $(VIEWS_SCRIPTS)/database.tcl $(VIEWS_READER)
	mkdir -p $(@D) $(VIEWS_WORK)
	$(call views_logged,vpu_line,VIEW_ODB=$< VIEW_NAME=vpu_line VIEW_DIR=$(@D) VIEW_RUN=$(VIEWS_RUN_LINE) \
	    VIEW_SUPPLY_LAYER=TopMetal1 $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/database.tcl)
	$(call views_made,$(addprefix $(VIEWS_LINE_DIR)/vpu_line,.lef .v .pg.v),$(VIEWS_RUN_LINE),scripts/views/database.tcl)

$(VIEWS_LINE_DIR)/vpu_line_%.spef: $(LINE_RESULTS)/6_final.odb $(VIEWS_SIGNOFF_LINE)/report.json
	mkdir -p $(@D)
	python3 $(VIEWS_SCRIPTS)/signoff_files.py spef $(VIEWS_SIGNOFF_LINE) vpu_line $< $@ --corner $*
	$(call views_made,$@,$(VIEWS_RUN_LINE),copy of signoff/$(notdir $(VIEWS_SIGNOFF_LINE))/parasitics by scripts/views/signoff_files.py)

$(VIEWS_LINE_DIR)/vpu_line_%.lib: $(LINE_RESULTS)/6_final.odb $(VIEWS_LINE_DIR)/vpu_line_%.spef $(VIEWS_WORK)/vpu_line.sdc \
                              $(VIEWS_SCRIPTS)/liberty.tcl $(PROJECT_ROOT)/flow/check_arcs.tcl $(VIEWS_READER)
	$(call views_logged,vpu_line_$*,VIEW_ODB=$< VIEW_NAME=vpu_line VIEW_CORNER=$* VIEW_LIBS="$(VIEWS_LIBS_$*)" \
	    VIEW_SPEF=$(word 2,$^) VIEW_SDC=$(word 3,$^) VIEW_LIB=$@ VIEW_WORK=$(VIEWS_WORK) VIEW_RUN=$(VIEWS_RUN_LINE) \
	    $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/liberty.tcl)
	$(call views_made,$@,$(VIEWS_RUN_LINE),scripts/views/liberty.tcl)

$(VIEWS_LINE_DIR)/vpu_line_%.sdc: $(LINE_RESULTS)/6_final.odb $(VIEWS_WORK)/vpu_line.sdc \
                              $(foreach corner,$(VIEW_CORNERS),$(VIEWS_LINE_DIR)/vpu_line_$(corner).spef) \
                              $(VIEWS_SCRIPTS)/sdc.tcl $(VIEWS_READER)
	$(call views_logged,vpu_line_$*,VIEW_ODB=$< VIEW_NAME=vpu_line VIEW_MODE=$* VIEW_SDC=$(word 2,$^) VIEW_SDC_OUT=$@ \
	    VIEW_CORNERS="$(foreach corner,$(VIEW_CORNERS),$(corner) {$(VIEWS_LINE_DIR)/vpu_line_$(corner).spef $(VIEWS_LIBS_$(corner))})" \
	    VIEW_RUN=$(VIEWS_RUN_LINE) $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/sdc.tcl)
	$(call views_made,$@,$(VIEWS_RUN_LINE),scripts/views/sdc.tcl)

# UNIT
# The unit's timing views and SDC are written on the partition's own views.
$(VIEWS_TOP_DIR)/vpu.gds: $(TOP_RESULTS)/6_final.gds
	mkdir -p $(@D)
	cp $< $@
	$(call views_made,$@,$(VIEWS_RUN_TOP),copy of 6_final.gds)

$(VIEWS_WORK)/vpu.gds.txt: $(VIEWS_TOP_DIR)/vpu.gds $(VIEWS_LINE_DIR)/vpu_line.gds $(VIEWS_SRAM_GDS) $(VIEWS_SCRIPTS)/gds.py
	$(PYTHON_EXE) $(VIEWS_SCRIPTS)/gds.py $< vpu --sram $(SRAM) --sram-gds $(VIEWS_SRAM_GDS) \
	    --partition vpu_line --partition-gds $(VIEWS_LINE_DIR)/vpu_line.gds --report $@

$(addprefix $(VIEWS_TOP_DIR)/vpu,.lef .v .pg.v _east_pins.txt) &: $(TOP_RESULTS)/6_final.odb $(VIEWS_SCRIPTS)/database.tcl $(VIEWS_READER)
	mkdir -p $(@D) $(VIEWS_WORK)
	$(call views_logged,vpu,VIEW_ODB=$< VIEW_NAME=vpu VIEW_DIR=$(@D) VIEW_RUN=$(VIEWS_RUN_TOP) \
	    VIEW_SUPPLY_LAYER=TopMetal2 VIEW_EAST_PINS=$(VIEWS_TOP_DIR)/vpu_east_pins.txt \
	    $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/database.tcl)
	$(call views_made,$(addprefix $(VIEWS_TOP_DIR)/vpu,.lef .v .pg.v _east_pins.txt),$(VIEWS_RUN_TOP),scripts/views/database.tcl)

$(VIEWS_TOP_DIR)/vpu_%.spef: $(TOP_RESULTS)/6_final.odb $(VIEWS_SIGNOFF_TOP)/report.json
	mkdir -p $(@D)
	python3 $(VIEWS_SCRIPTS)/signoff_files.py spef $(VIEWS_SIGNOFF_TOP) vpu $< $@ --corner $*
	$(call views_made,$@,$(VIEWS_RUN_TOP),copy of signoff/$(notdir $(VIEWS_SIGNOFF_TOP))/parasitics by scripts/views/signoff_files.py)

$(VIEWS_TOP_DIR)/vpu_%.lib: $(TOP_RESULTS)/6_final.odb $(VIEWS_TOP_DIR)/vpu_%.spef $(VIEWS_WORK)/vpu.sdc \
                        $(VIEWS_LINE_DIR)/vpu_line_%.lib $(VIEWS_SCRIPTS)/liberty.tcl $(VIEWS_READER)
	$(call views_logged,vpu_$*,VIEW_ODB=$< VIEW_NAME=vpu VIEW_CORNER=$* VIEW_LIBS="$(VIEWS_LIBS_$*) $(word 4,$^)" \
	    VIEW_SPEF=$(word 2,$^) VIEW_SDC=$(word 3,$^) VIEW_LIB=$@ VIEW_WORK=$(VIEWS_WORK) VIEW_RUN=$(VIEWS_RUN_TOP) \
	    $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/liberty.tcl)
	$(call views_made,$@,$(VIEWS_RUN_TOP),scripts/views/liberty.tcl)

$(VIEWS_TOP_DIR)/vpu_%.sdc: $(TOP_RESULTS)/6_final.odb $(VIEWS_WORK)/vpu.sdc \
                        $(foreach corner,$(VIEW_CORNERS),$(VIEWS_TOP_DIR)/vpu_$(corner).spef $(VIEWS_LINE_DIR)/vpu_line_$(corner).lib) \
                        $(VIEWS_SCRIPTS)/sdc.tcl $(VIEWS_READER)
	$(call views_logged,vpu_$*,VIEW_ODB=$< VIEW_NAME=vpu VIEW_MODE=$* VIEW_SDC=$(word 2,$^) VIEW_SDC_OUT=$@ \
	    VIEW_CORNERS="$(foreach corner,$(VIEW_CORNERS),$(corner) {$(VIEWS_TOP_DIR)/vpu_$(corner).spef $(VIEWS_LIBS_$(corner)) $(VIEWS_LINE_DIR)/vpu_line_$(corner).lib})" \
	    VIEW_RUN=$(VIEWS_RUN_TOP) $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/sdc.tcl)
	$(call views_made,$@,$(VIEWS_RUN_TOP),scripts/views/sdc.tcl)
