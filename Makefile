SHELL := /bin/bash
JOBS ?= 4

.PHONY: all bench bench-line bench-top mutants early ci model signoff clean

all: bench

# FUNCTION
bench: bench-line bench-top

bench-line:
	signoff run signoff/vpu_line.toml --only lock,design,bench --out build/signoff/vpu_line.bench

bench-top:
	signoff run signoff/vpu.toml --only lock,design,bench --out build/signoff/vpu.bench

mutants:
	signoff run signoff/vpu.toml --only mutants --out build/signoff/vpu.mutants

# PROTOCOL MODELS
model:
	$(MAKE) -C model/murphi model

clean:
	rm -rf build/*
