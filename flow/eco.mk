# Late change on the bank

ECO_BUILD := $(BUILD)/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.v))

.PHONY: eco-sources eco-bad bench-eco coverage-eco mutants-eco eco-always
eco-always:

# Rewrite the key only when a patch or a frozen source changes in content, so that the
# copy is made again for a changed line and never for a new time stamp alone
$(ECO_BUILD)/sources.key: eco-always
	@mkdir -p $(@D)
	@sha256sum $(ECO_PATCHES) $(ECO_SOURCES) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi

# Copy rtl/ and tb/ and apply the patches in order. A hunk that does not apply exactly,
# with no fuzz, stops the copy.
$(ECO_BUILD)/patched: $(ECO_BUILD)/sources.key
	@test -n "$(ECO_PATCHES)" || { echo "eco: no patch in eco/"; exit 1; }
	@rm -rf $(ECO_BUILD)/copy $(ECO_BUILD)/rtl $(ECO_BUILD)/tb $@
	@mkdir -p $(ECO_BUILD)/copy
	@cp -r rtl tb $(ECO_BUILD)/copy/
	@for patch in $(ECO_PATCHES); do \
	  echo "eco: applying $$patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    -d $(ECO_BUILD)/copy -i $(CURDIR)/$$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@mv $(ECO_BUILD)/copy/rtl $(ECO_BUILD)/copy/tb $(ECO_BUILD)/
	@rmdir $(ECO_BUILD)/copy
	@touch $@

eco-sources: $(ECO_BUILD)/patched

# A patch whose context no longer matches the frozen sources must stop the copy
eco-bad:
	@mkdir -p $(ECO_BUILD)
	@if $(MAKE) --no-print-directory ECO_BUILD=$(ECO_BUILD)/bad ECO_PATCHES=tests/cases/eco/stale_context.patch \
	  eco-sources > $(ECO_BUILD)/bad.log 2>&1; then \
	  tail -5 $(ECO_BUILD)/bad.log; echo "eco-bad: a stale patch applied, so the copy is blind to it"; exit 1; fi
	@grep -E 'FAILED|does not apply' $(ECO_BUILD)/bad.log
	@if ! grep -qF 'stale_context.patch does not apply' $(ECO_BUILD)/bad.log; then \
	  echo "eco-bad: the stale patch failed, but not at its apply step"; exit 1; fi
	@echo "eco-bad: the stale patch stopped the copy, as it must"

# Bench, coverage and mutants of the bank on the patched copy
bench-eco: $(ECO_BUILD)/patched
	signoff run signoff/slc_bank_eco.toml --only lock,design,bench --out $(BUILD)/signoff/bench-eco

coverage-eco: $(ECO_BUILD)/patched
	signoff run signoff/slc_bank_eco.toml --only lock,design,coverage -j $(NUM_CORES) --out $(BUILD)/signoff/coverage-eco

mutants-eco: $(ECO_BUILD)/patched
	signoff run signoff/slc_bank_eco.toml --only lock,design,mutants -j $(NUM_CORES) --out $(BUILD)/signoff/mutants-eco
