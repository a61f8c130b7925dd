# Flat timing and the targets outside sign-off

MEASURE_BUILD := build/dev_measure
FLAT_TIMING_ARGS ?=
TARGETS_ARGS ?=

.PHONY: flat-timing flat-timing-bad targets targets-bad eco-figures

# Flat timing of the slice from every level's sign-off netlist and SPEF
flat-timing:
	python3 scripts/flat_timing/run.py --out $(MEASURE_BUILD)/flat_timing $(FLAT_TIMING_ARGS)

# Development inputs: the bank's routed copy, its netlist and a two-bank top
$(MEASURE_BUILD)/bank_old/final.v: $(MEASURE_BUILD)/bank_old/final.odb scripts/flat_timing/write_netlist.tcl
	env NETLIST_DB=$< NETLIST_OUT=$@ openroad -no_init -no_splash -threads 4 -exit scripts/flat_timing/write_netlist.tcl

$(MEASURE_BUILD)/pair/bank_pair.v: $(MEASURE_BUILD)/bank_old/final.v tests/cases/flat_timing/bank_pair.py
	python3 tests/cases/flat_timing/bank_pair.py $< $(MEASURE_BUILD)/pair

# Each bad case must stop with status 2 and its expected message
flat-timing-bad: $(MEASURE_BUILD)/pair/bank_pair.v
	@failures=0; \
	for case in tests/cases/flat_timing/*.args; do \
	  name=$$(basename $$case .args); \
	  expect=$$(sed -n 's/^# Expect: //p' $$case); \
	  echo "flat-timing-bad: $$name"; \
	  python3 scripts/flat_timing/run.py $$(grep -v '^#' $$case) --out $(MEASURE_BUILD)/flat_timing_bad/$$name \
	    > $(MEASURE_BUILD)/flat_timing_bad_$$name.log 2>&1; \
	  status=$$?; \
	  grep -E 'FAIL|^  ' $(MEASURE_BUILD)/flat_timing_bad_$$name.log | head -4 | sed 's/^/  /'; \
	  if [ $$status -eq 2 ] && grep -qE "$$expect" $(MEASURE_BUILD)/flat_timing_bad_$$name.log; then \
	    echo "flat-timing-bad: $$name failed with status 2 and '$$expect', as it must"; \
	  else \
	    echo "flat-timing-bad: $$name gave status $$status without '$$expect'"; failures=$$((failures + 1)); \
	  fi; \
	done; \
	test $$failures -eq 0

# Utilization, channels, SLVT share, clock and IR drop of every level
targets:
	python3 scripts/targets/targets.py --out $(MEASURE_BUILD)/targets levels $(TARGETS_ARGS)

# A channel limit of 5 um, a truncated IR report, an IR report whose percentage is not
# its drop, and a moved ECO must each fail
$(MEASURE_BUILD)/slice/3_place.odb:
	mkdir -p $(@D) && cp build/slc_slice/3_place.odb $@

$(MEASURE_BUILD)/bank/2_floorplan.odb:
	mkdir -p $(@D) && cp build/slc_bank/2_floorplan.odb $@

$(MEASURE_BUILD)/eco/moved.odb: $(MEASURE_BUILD)/bank_old/final.odb tests/cases/targets/eco_moved.tcl
	mkdir -p $(@D)
	env ECO_GOOD=$< ECO_BAD=$@ openroad -no_init -no_splash -threads 4 -exit tests/cases/targets/eco_moved.tcl

TARGETS_BAD_CHANNEL := levels --settings tests/cases/targets/channel_5um.toml --levels slc_slice
TARGETS_BAD_IR := levels --settings tests/cases/targets/truncated_ir.toml --levels slc_bank
TARGETS_BAD_IR_PCT := levels --settings tests/cases/targets/inconsistent_ir.toml --levels slc_bank
TARGETS_BAD_ECO := eco $(MEASURE_BUILD)/bank_old/final.odb $(MEASURE_BUILD)/eco/moved.odb

define targets_bad_case
	@echo "targets-bad: $(1)"
	@python3 scripts/targets/targets.py --out $(MEASURE_BUILD)/targets_bad/$(1) $(2) \
	  > $(MEASURE_BUILD)/targets_bad_$(1).log 2>&1; status=$$?; \
	grep -E '$(3)' $(MEASURE_BUILD)/targets_bad_$(1).log | head -4 | sed 's/^/  /'; \
	if [ $$status -ne 0 ] && grep -qE '$(3)' $(MEASURE_BUILD)/targets_bad_$(1).log; then \
	  echo "targets-bad: $(1) failed with status $$status, as it must"; \
	else \
	  echo "targets-bad: $(1) gave status $$status without '$(3)'"; exit 1; \
	fi
endef

targets-bad: $(MEASURE_BUILD)/slice/3_place.odb $(MEASURE_BUILD)/bank/2_floorplan.odb $(MEASURE_BUILD)/eco/moved.odb
	$(call targets_bad_case,channel_5um,$(TARGETS_BAD_CHANNEL),FIGURE slc_slice.channel_.* 0.0..5.0 FAIL)
	$(call targets_bad_case,truncated_ir,$(TARGETS_BAD_IR),FIGURE slc_bank.ir_drop_VDD_pct - .* MISSING)
	$(call targets_bad_case,inconsistent_ir,$(TARGETS_BAD_IR_PCT),FIGURE slc_bank.ir_drop_VDD_pct - .* MISSING)
	$(call targets_bad_case,eco_moved,$(TARGETS_BAD_ECO),FIGURE eco.unmoved_pct .* FAIL)

# ECO figures between two databases: make eco-figures ECO_BEFORE=a.odb ECO_AFTER=b.odb
eco-figures:
	@test -n "$(ECO_BEFORE)" -a -n "$(ECO_AFTER)" || { echo "eco-figures: set ECO_BEFORE and ECO_AFTER"; exit 2; }
	python3 scripts/targets/targets.py --out $(MEASURE_BUILD)/eco eco $(ECO_BEFORE) $(ECO_AFTER)
