# saxifrage-slc build

SHELL := /bin/bash
.DEFAULT_GOAL := all

export NUM_CORES ?= 4
BUILD := build

.PHONY: all test ci bench model signoff signoff-slc_bank signoff-slc_hub signoff-slc_slice \
  signoff-eco signoff-slc_bank_eco signoff-slc_slice_eco clean

# Route every level to GDS and write the partitions' hand-off views
all: final-slc_bank final-slc_hub abstract-slc_bank abstract-slc_hub final-slc_slice handoff

# Run what CI runs
test ci:
	bash .ci/run

# Check the bench and the design description at every level
bench:
	signoff run signoff/slc_slice.toml --only lock,design,bench --out $(BUILD)/signoff/bench-slc_slice

# Run each level's sign-off, partitions first, then the project's own checks. Each
# level's run goes to build/signoff/LEVEL, where flat timing reads its netlist and SPEF.
signoff: signoff-slc_bank signoff-slc_hub signoff-slc_slice
	$(MAKE) scan-shift-slc_bank scan-shift-slc_hub scan-shift-slc_slice four-state flat-timing targets

signoff-slc_bank: final-slc_bank
	signoff run signoff/slc_bank.toml -j $(NUM_CORES) --out $(BUILD)/signoff/slc_bank

signoff-slc_hub: final-slc_hub
	signoff run signoff/slc_hub.toml -j $(NUM_CORES) --out $(BUILD)/signoff/slc_hub

signoff-slc_slice: signoff-slc_bank signoff-slc_hub final-slc_slice
	signoff run signoff/slc_slice.toml -j $(NUM_CORES) --out $(BUILD)/signoff/slc_slice

# Sign-off after the late change: the changed bank, then the slice with it. The top's run
# before the change (signoff-slc_slice) stays the reference for what the top itself holds.
signoff-eco: signoff-slc_bank_eco signoff-slc_slice_eco

signoff-slc_bank_eco: final-slc_bank_eco
	signoff run signoff/slc_bank_eco.toml -j $(NUM_CORES) --out $(BUILD)/signoff/slc_bank_eco

signoff-slc_slice_eco: signoff-slc_bank_eco signoff-slc_hub final-slc_slice final-slc_slice_eco
	signoff run signoff/slc_slice_eco.toml -j $(NUM_CORES) --out $(BUILD)/signoff/slc_slice_eco

clean:
	rm -rf $(BUILD)/*

-include flow/partition.mk
-include flow/top.mk
-include flow/checks.mk
-include flow/measure.mk
-include model/model.mk
-include flow/hold_buffers.mk
-include flow/handoff.mk
-include flow/eco.mk
-include flow/bank_eco.mk
