# Hold buffers of the signed-off bank, by the path each one sits on

HOLD_BUFFERS_BUILD := build/hold-buffers
HOLD_BUFFERS_THREADS := 4
HOLD_BUFFERS_CASES := tests/cases/hold_buffers

.PHONY: hold-buffers-slc_bank hold-buffers-bad

# One session at FF on a database and its SPEF, outputs in the folder given
hold_buffers_run = env DESIGN=slc_bank PROJECT_ROOT=$(CURDIR) BUILD_DIR=$(CURDIR)/$(3) FLOW_HOME=$(FLOW_HOME) \
  PARTITION_THREADS=$(HOLD_BUFFERS_THREADS) HOLD_DB=$(1) HOLD_SPEF=$(2) openroad -no_init -no_splash \
  -threads $(HOLD_BUFFERS_THREADS) -exit scripts/hold_buffers/classify.tcl

# The final database is read as it stands. It has no prerequisite here, so that this
# analysis never starts a stage of the bank.
hold-buffers-slc_bank:
	@mkdir -p $(HOLD_BUFFERS_BUILD)/slc_bank
	@echo "hold-buffers-slc_bank: build/slc_bank/final.odb, md5 $$(md5sum < build/slc_bank/final.odb | cut -c1-32)"
	@$(call hold_buffers_run,build/slc_bank/final.odb,build/slc_bank/final.spef,$(HOLD_BUFFERS_BUILD)/slc_bank) \
	  > $(HOLD_BUFFERS_BUILD)/slc_bank.log 2>&1 || { tail -20 $(HOLD_BUFFERS_BUILD)/slc_bank.log; \
	  echo "hold-buffers-slc_bank: failed, see $(HOLD_BUFFERS_BUILD)/slc_bank.log"; exit 1; }
	@if grep -E '\[(WARNING|ERROR) (STA|ODB|ORD)-' $(HOLD_BUFFERS_BUILD)/slc_bank.log; then \
	  echo "hold-buffers-slc_bank: warnings in the session"; exit 1; fi
	@grep '^hold_buffers:' $(HOLD_BUFFERS_BUILD)/slc_bank.log

# Each case names a database and a SPEF (HOLD_DB, HOLD_SPEF) and the message it must
# stop with (# Expect:)
hold-buffers-bad:
	@mkdir -p $(HOLD_BUFFERS_BUILD)/bad
	@failures=0; \
	for case in $(HOLD_BUFFERS_CASES)/*.env; do \
	  name=$$(basename $$case .env); \
	  expect=$$(sed -n 's/^# Expect: //p' $$case); \
	  database=$$(sed -n 's/^HOLD_DB=//p' $$case); \
	  spef=$$(sed -n 's/^HOLD_SPEF=//p' $$case); \
	  echo "hold-buffers-bad: $$name"; \
	  if [ -z "$$expect" ] || [ -z "$$database" ] || [ -z "$$spef" ]; then \
	    echo "hold-buffers-bad: $$case lacks Expect, HOLD_DB or HOLD_SPEF"; failures=$$((failures + 1)); continue; fi; \
	  $(call hold_buffers_run,$$database,$$spef,$(HOLD_BUFFERS_BUILD)/bad/$$name) \
	    > $(HOLD_BUFFERS_BUILD)/bad/$$name.log 2>&1; status=$$?; \
	  grep -E '^hold_buffers:|^Error' $(HOLD_BUFFERS_BUILD)/bad/$$name.log | tail -3 | sed 's/^/  /'; \
	  if [ $$status -ne 0 ] && grep -qE "$$expect" $(HOLD_BUFFERS_BUILD)/bad/$$name.log; then \
	    echo "hold-buffers-bad: $$name failed with status $$status and '$$expect', as it must"; \
	  else \
	    echo "hold-buffers-bad: $$name gave status $$status without '$$expect'"; failures=$$((failures + 1)); fi; \
	done; \
	[ $$failures -eq 0 ]
