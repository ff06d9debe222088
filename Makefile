SHELL := /bin/bash
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

include flow/flow.mk
include flow/netsim.mk
include flow/report.mk
include flow/views.mk

LINE_EARLY_ODB = $(LINE_RESULTS)/3_3_place_gp.odb
TOP_SYNTH = $(TOP_RESULTS)/1_2_yosys.v

SIGNOFF_JOBS = 8

.PHONY: signoff signoff-line signoff-top signoff-scripts
.PHONY: all bench bench-line bench-top mutants mutants-line mutants-top coverage coverage-line coverage-top early early-line early-top ci ci-flow test-check-arcs model clean

all: bench

# FUNCTION
bench: bench-line bench-top

bench-line:
	signoff run signoff/vpu_line.toml --only lock,design,bench -j 4 --out build/signoff/vpu_line.bench

bench-top:
	signoff run signoff/vpu.toml --only lock,design,bench -j 4 --out build/signoff/vpu.bench

mutants: mutants-line mutants-top

mutants-line:
	signoff run signoff/vpu_line.toml --only mutants -j 3 --out build/signoff/vpu_line.mutants

mutants-top:
	signoff run signoff/vpu.toml --only mutants -j 4 --out build/signoff/vpu.mutants

coverage: coverage-line coverage-top

coverage-line:
	signoff run signoff/vpu_line.toml --only coverage -j 2 --out build/signoff/vpu_line.coverage

coverage-top:
	signoff run signoff/vpu.toml --only coverage -j 2 --out build/signoff/vpu.coverage

# EARLY TIMING CHECKS
early: early-line early-top

early-line: line-gp
	signoff run signoff/vpu_line.toml --early $(LINE_EARLY_ODB) -j 4 --out build/signoff/vpu_line.early

early-top: vpu-synth
	signoff run signoff/vpu.toml --early $(TOP_SYNTH) -j 4 --out build/signoff/vpu.early

# CI
# The benches run beside the flow. The flow runs the partition through global
# placement with its checks, then through placement for its views and the
# floorplan check, then the top through synthesis for its early check and
# through placement for its floorplan check. The top reads views of the placed
# partition there.
ci-flow: line-ci
	$(MAKE) early-line
	$(MAKE) line-check
	$(MAKE) early-top VIEW_SOURCE=3_6_place_repair_timing
	$(MAKE) vpu-check VIEW_SOURCE=3_6_place_repair_timing

# The unit's mutation test stands open at 25 of 30 on its pending row. The
# tool sets the sequencer mutant roles_set_next after quiet_ok aside only when
# its analysis ends within 17 s of CPU, and on this RTL the analysis takes
# 20.3 s alone on this machine, so the test gives the same verdict every run.
ci:
	$(MAKE) -j 4 --output-sync=target bench-line bench-top mutants-line mutants-top coverage test-check-arcs ci-flow

# The timing views' check arcs with the derates (flow/check_arcs.tcl)
test-check-arcs:
	openroad -no_init -no_splash -exit $(PROJECT_ROOT)/tests/cases/check_arcs_test.tcl

# PROTOCOL MODELS
model:
	$(MAKE) -C model/murphi model

clean:
	rm -rf build/*

# SIGN-OFF
# Rebuilds both levels to GDS, the top on the routed partition's views, runs the
# command on each level, then the project's own checks on the final netlists and
# databases. It takes hours and runs outside CI; make -k goes on past a level that
# fails.
signoff: signoff-scripts

signoff-line: line-eco
	signoff run signoff/vpu_line.toml -j $(SIGNOFF_JOBS)

signoff-top: signoff-line vpu-eco
	signoff run signoff/vpu.toml -j $(SIGNOFF_JOBS)

signoff-scripts: signoff-top
	$(MAKE) -k scan-shift xsim flat-timing power ir-drop isolation line-check-final vpu-check-final
