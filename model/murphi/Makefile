# MURPHI MODELS

RUMUR ?= rumur
CC ?= cc
THREADS ?= 4
BUILD := $(abspath $(CURDIR)/../../build/murphi)

RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection stuck --set-capacity 1000000000
CFLAGS := -O2 -mcx16

MODELS := vpu_fix vpu_seq_lanes1 vpu_seq_lanes2

.PHONY: model clean
.SECONDARY:

model: $(addprefix $(BUILD)/,$(MODELS))
	@for name in $(MODELS); do \
	  echo "== $$name"; \
	  start=$$(date +%s); \
	  $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  end=$$(date +%s); \
	  grep -A2 "error trace for" $(BUILD)/$$name.log; \
	  sed -n '/^Status:/,$$p' $(BUILD)/$$name.log | grep -v '^$$'; \
	  echo "wall time $$((end - start)) s"; \
	  if [ $$status -ne 0 ]; then exit $$status; fi; \
	done

# MODEL SOURCES

$(BUILD)/vpu_fix.m: vpu_fix.m
	mkdir -p $(BUILD)
	cp $< $@

$(BUILD)/vpu_seq_lanes1.m: vpu_seq.m
	mkdir -p $(BUILD)
	sed 's/^  LANES : [12];/  LANES : 1;/' $< > $@

$(BUILD)/vpu_seq_lanes2.m: vpu_seq.m
	mkdir -p $(BUILD)
	sed 's/^  LANES : [12];/  LANES : 2;/' $< > $@

# VERIFIERS

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

clean:
	rm -rf $(BUILD)
