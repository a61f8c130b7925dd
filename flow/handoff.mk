# Hand-off views

# Folder of the views, and the build folder that each level's views come from. A
# partition built again elsewhere is handed off by naming its folder, for example
# make handoff HANDOFF_BANK=build/slc_bank_eco
HANDOFF ?= build/handoff
HANDOFF_TOP ?= build/slc_slice
HANDOFF_BANK ?= build/slc_bank
HANDOFF_HUB ?= build/slc_hub
HANDOFF_THREADS := 4
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_PARTITIONS := slc_bank slc_hub
HANDOFF_LEVELS := slc_slice $(HANDOFF_PARTITIONS)
handoff_source_slc_slice = $(HANDOFF_TOP)
handoff_source_slc_bank = $(HANDOFF_BANK)
handoff_source_slc_hub = $(HANDOFF_HUB)
HANDOFF_SDC_HELPER := /opt/signoff/sdc.tcl

# Partitions' timing views of one corner, as the top reads them
handoff_block_libs = $(HANDOFF_BANK)/slc_bank_$(1).lib $(HANDOFF_HUB)/slc_hub_$(1).lib

# Views of each level
handoff_level_views = $(1).gds $(1).v $(1).spef $(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(1)_$(corner).lib) \
  $(foreach mode,$(HANDOFF_MODES),$(1).$(mode).sdc)
HANDOFF_VIEWS := $(addprefix $(HANDOFF)/,$(foreach level,$(HANDOFF_LEVELS),$(call handoff_level_views,$(level))) \
  $(foreach partition,$(HANDOFF_PARTITIONS),$(partition).sdc) \
  $(foreach corner,$(HANDOFF_CORNERS),slc_slice_$(corner)_clocks.txt))
HANDOFF_CHECKS := $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/logs/check_$(level).txt)

# Under the default goal, package the views only once every level is built
ifeq ($(filter-out all,$(or $(MAKECMDGOALS),all)),)
HANDOFF_AFTER := final-slc_bank final-slc_hub abstract-slc_bank abstract-slc_hub final-slc_slice
endif

# Rewrite a key only when the hash of its inputs changes, and list the inputs beside it,
# so that the manifest can hash them again at the end
define handoff_key
	@mkdir -p $(@D)
	@for file in $(1); do test -s $$file || { echo "$@: $$file is missing or empty"; exit 1; }; done
	@{ echo '$(2)'; for file in $(1); do echo $$file; done; } > $@.inputs
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# Run one openroad session, log it and fail on a constraint warning
# $(1) log name, $(2) environment, $(3) script
define handoff_session
	@mkdir -p $(HANDOFF)/logs
	@start=$$(date +%s); \
	env PROJECT_ROOT=$(CURDIR) HANDOFF_THREADS=$(HANDOFF_THREADS) $(2) \
	  openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit $(3) > $(HANDOFF)/logs/$(1).log 2>&1 \
	  || { tail -30 $(HANDOFF)/logs/$(1).log; echo "handoff: $(1) failed, see $(HANDOFF)/logs/$(1).log"; exit 1; }; \
	echo "handoff: $(1) $$(( $$(date +%s) - start )) s"
	@if grep -E '\[(WARNING|ERROR) STA-' $(HANDOFF)/logs/$(1).log | grep -v -E 'STA-1212'; then \
	  echo "handoff: $(1) has constraint warnings"; exit 1; fi
endef

.PHONY: handoff handoff-always handoff-check-bad-inputs
handoff-always:

handoff: $(HANDOFF)/MANIFEST.txt

# Copy a file into the hand-off folder
# $(1) view, $(2) source file
define handoff_copy
$(HANDOFF)/keys/$(1): handoff-always | $(HANDOFF_AFTER)
	$$(call handoff_key,$(2),copy)

$(HANDOFF)/$(1): $(HANDOFF)/keys/$(1)
	@echo "handoff: $(1) from $(2)"
	@cp $(2) $$@.tmp && mv $$@.tmp $$@
endef

# Layout and parasitics of every level
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_copy,$(level).gds,$(handoff_source_$(level))/final.gds)))
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_copy,$(level).spef,$(handoff_source_$(level))/final.spef)))

# Partitions' abstracts, timing views and their constraints as the project keeps them
$(foreach partition,$(HANDOFF_PARTITIONS),$(eval $(call handoff_copy,$(partition).lef,$(handoff_source_$(partition))/$(partition).lef)))
$(foreach partition,$(HANDOFF_PARTITIONS),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_copy,$(partition)_$(corner).lib,$(handoff_source_$(partition))/$(partition)_$(corner).lib))))
$(foreach partition,$(HANDOFF_PARTITIONS),$(eval $(call handoff_copy,$(partition).sdc,constraints/$(partition).sdc)))

# Netlist of every level, written from its final database
define handoff_netlist
$(HANDOFF)/keys/$(1).v: handoff-always | $(HANDOFF_AFTER)
	$$(call handoff_key,$(handoff_source_$(1))/final.odb flow/common/handoff.tcl,netlist)

$(HANDOFF)/$(1).v: $(HANDOFF)/keys/$(1).v
	@echo "handoff: $(1).v from $(handoff_source_$(1))/final.odb"
	$$(call handoff_session,$(1)_netlist,DESIGN=$(1) HANDOFF_SOURCE=$(handoff_source_$(1)) HANDOFF_VIEW=netlist \
	  HANDOFF_OUT=$$@,flow/common/handoff.tcl)
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_netlist,$(level))))

# Constraints of every level, one file for each mode, resolved on the final database
# $(1) level, $(2) mode
define handoff_sdc
handoff_sdc_inputs_$(1)_$(2) := $(handoff_source_$(1))/final.odb $(handoff_source_$(1))/final.spef constraints/$(1).sdc \
  $(HANDOFF_SDC_HELPER) flow/$(1)/settings.tcl flow/common/handoff.tcl $(if $(filter slc_slice,$(1)),$(call handoff_block_libs,slow))

$(HANDOFF)/keys/$(1).$(2).sdc: handoff-always | $(HANDOFF_AFTER)
	$$(call handoff_key,$$(handoff_sdc_inputs_$(1)_$(2)),$(2))

$(HANDOFF)/$(1).$(2).sdc: $(HANDOFF)/keys/$(1).$(2).sdc
	@echo "handoff: $(1).$(2).sdc from constraints/$(1).sdc"
	$$(call handoff_session,$(1)_sdc_$(2),DESIGN=$(1) HANDOFF_SOURCE=$(handoff_source_$(1)) HANDOFF_VIEW=$(2) \
	  HANDOFF_OUT=$$@ HANDOFF_BLOCK_LIBS="$(if $(filter slc_slice,$(1)),$(call handoff_block_libs,slow))",flow/common/handoff.tcl)
endef
$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(level),$(mode)))))

# Slice abstract
$(HANDOFF)/keys/slc_slice.lef: handoff-always | $(HANDOFF_AFTER)
	$(call handoff_key,$(HANDOFF_TOP)/final.odb flow/slc_slice/abstract.tcl,lef)

$(HANDOFF)/slc_slice.lef: $(HANDOFF)/keys/slc_slice.lef
	@echo "handoff: slc_slice.lef from $(HANDOFF_TOP)/final.odb"
	$(call handoff_session,slc_slice_lef,HANDOFF_SOURCE=$(HANDOFF_TOP) HANDOFF_DIR=$(HANDOFF) ABSTRACT_VIEW=lef,\
	  flow/slc_slice/abstract.tcl)
	@grep -E '^(wrote|supply)' $(HANDOFF)/logs/slc_slice_lef.log

# Slice timing views and clock arrival, one session for each corner
define handoff_slice_corner
$(HANDOFF)/keys/slc_slice_$(1).lib: handoff-always | $(HANDOFF_AFTER)
	$$(call handoff_key,$(HANDOFF_TOP)/final.odb $(HANDOFF_TOP)/final.spef constraints/slc_slice.sdc \
	  $(HANDOFF_SDC_HELPER) flow/slc_slice/abstract.tcl $(call handoff_block_libs,$(1)),$(1))

$(HANDOFF)/slc_slice_$(1).lib $(HANDOFF)/slc_slice_$(1)_clocks.txt &: $(HANDOFF)/keys/slc_slice_$(1).lib
	@echo "handoff: slc_slice_$(1).lib from $(HANDOFF_TOP)/final.odb"
	$$(call handoff_session,slc_slice_$(1),HANDOFF_SOURCE=$(HANDOFF_TOP) HANDOFF_DIR=$(HANDOFF) ABSTRACT_VIEW=$(1) \
	  HANDOFF_BLOCK_LIBS="$(call handoff_block_libs,$(1))",flow/slc_slice/abstract.tcl)
	@grep -E '^(abstract|clk|ring_clk)' $(HANDOFF)/logs/slc_slice_$(1).log
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_slice_corner,$(corner))))

# Load every LEF in openroad and every Liberty file in sta, with one pin count per level
define handoff_check
$(HANDOFF)/keys/check_$(1): handoff-always $(HANDOFF)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)_$(corner).lib)
	$$(call handoff_key,$(HANDOFF)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)_$(corner).lib) \
	  flow/common/handoff_check.sh flow/common/handoff_check.tcl,check)

$(HANDOFF)/logs/check_$(1).txt: $(HANDOFF)/keys/check_$(1)
	@bash flow/common/handoff_check.sh $(1) $(HANDOFF)/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)_$(corner).lib) \
	  > $$@.tmp || { cat $$@.tmp; exit 1; }
	@mv $$@.tmp $$@ && tail -1 $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_check,$(level))))

# Manifest of the views, written once every key still matches its sources
HANDOFF_KEYS = $(addprefix $(HANDOFF)/keys/,$(notdir $(filter-out %_clocks.txt,$(HANDOFF_VIEWS))))

$(HANDOFF)/MANIFEST.txt: handoff-always $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)
	@env HANDOFF_KEYS="$(HANDOFF_KEYS)" HANDOFF_VIEWS="$(HANDOFF_VIEWS)" \
	  HANDOFF_SOURCES="top $(HANDOFF_TOP), bank $(HANDOFF_BANK), hub $(HANDOFF_HUB)" \
	  bash flow/common/handoff_manifest.sh $@

# Each broken view fails the load check, and a key whose sources changed fails the manifest
HANDOFF_CASES := tests/cases/handoff
HANDOFF_BAD := build/handoff-test/bad

define handoff_expect_failure
	@echo "handoff-check-bad-inputs: $(1)"
	@mkdir -p $(HANDOFF_BAD)
	@if $(2) > $(HANDOFF_BAD)/$(3).log 2>&1; then \
	  tail -5 $(HANDOFF_BAD)/$(3).log; echo "handoff-check-bad-inputs: $(1) passed, so the check is blind to it"; exit 1; fi
	@if ! grep -qF '$(4)' $(HANDOFF_BAD)/$(3).log; then \
	  tail -5 $(HANDOFF_BAD)/$(3).log; echo "handoff-check-bad-inputs: $(1) failed, but not with '$(4)'"; exit 1; fi
	@grep -F '$(4)' $(HANDOFF_BAD)/$(3).log | head -1
	@echo "handoff-check-bad-inputs: $(1) failed, as it must"
endef

handoff-check-bad-inputs:
	@mkdir -p $(HANDOFF_BAD)
	@echo "handoff-check-bad-inputs: sound test views"
	@bash flow/common/handoff_check.sh slc_test $(HANDOFF_CASES)/slc_test.lef $(HANDOFF_CASES)/slc_test.lib \
	  > $(HANDOFF_BAD)/sound.log 2>&1 || { cat $(HANDOFF_BAD)/sound.log; echo "handoff-check-bad-inputs: the sound views failed"; exit 1; }
	@tail -1 $(HANDOFF_BAD)/sound.log
	$(call handoff_expect_failure,LEF cut short,\
	  bash flow/common/handoff_check.sh slc_test $(HANDOFF_CASES)/slc_test_cut.lef $(HANDOFF_CASES)/slc_test.lib,cut_lef,\
	  FAIL $(HANDOFF_CASES)/slc_test_cut.lef does not load)
	$(call handoff_expect_failure,LEF without supply pins,\
	  bash flow/common/handoff_check.sh slc_test $(HANDOFF_CASES)/slc_test_no_supply.lef $(HANDOFF_CASES)/slc_test.lib,supply_lef,\
	  0 supply pins)
	$(call handoff_expect_failure,Liberty cut short,\
	  bash flow/common/handoff_check.sh slc_test $(HANDOFF_CASES)/slc_test.lef $(HANDOFF_CASES)/slc_test_cut.lib,cut_lib,\
	  FAIL $(HANDOFF_CASES)/slc_test_cut.lib does not load)
	$(call handoff_expect_failure,Liberty of another cell,\
	  bash flow/common/handoff_check.sh slc_test $(HANDOFF_CASES)/slc_test.lef $(HANDOFF_CASES)/slc_other.lib,other_lib,\
	  has no cell slc_test)
	$(call handoff_expect_failure,Liberty with one pin fewer than the LEF,\
	  bash flow/common/handoff_check.sh slc_test $(HANDOFF_CASES)/slc_test.lef $(HANDOFF_CASES)/slc_test_short.lib,short_lib,\
	  pin counts differ)
	@cp $(HANDOFF_CASES)/slc_test.lib $(HANDOFF_BAD)/source.lib
	@printf 'copy\n%s\n' $(HANDOFF_BAD)/source.lib > $(HANDOFF_BAD)/stale.key.inputs
	@{ echo copy; sha256sum $(HANDOFF_BAD)/source.lib; } | sha256sum > $(HANDOFF_BAD)/stale.key
	@cp $(HANDOFF_CASES)/slc_test_short.lib $(HANDOFF_BAD)/source.lib
	$(call handoff_expect_failure,source changed after its key,\
	  env HANDOFF_KEYS=$(HANDOFF_BAD)/stale.key HANDOFF_VIEWS=$(HANDOFF_BAD)/source.lib HANDOFF_SOURCES=test \
	  bash flow/common/handoff_manifest.sh $(HANDOFF_BAD)/MANIFEST.txt,stale_key,changed while the views were built)
