# Late change on the signed-off bank

BANK_ECO := build/slc_bank_eco
BANK_ECO_THREADS := 4
# The detailed route of the patch, as the partition's detailed route
BANK_ECO_ROUTE_THREADS := 8
BANK_ECO_SCRIPTS := flow/slc_bank_eco
BANK_ECO_PYTHON := /opt/eda/bin/python3
# The signed-off bank database that the ECO starts from
BANK_ECO_START := build/slc_bank/final.odb
# Its fingerprint (flow/slc_bank_eco/fingerprint.tcl): the sha256 of its DEF without comment
# lines. A database file's own bytes differ between builds of the same design in other
# folders or on other machines; the DEF's cells, places, nets and wires do not. This one
# is the bank's third layout on the RTL of 1dd3d09 after its two touch-up rounds, signed
# off at 02b5ffe (SIGNOFF PASS, 27 checks). The partitions' tree stage is not repeatable
# byte for byte, so a bank rebuilt by make has another fingerprint, which stops the ECO.
BANK_ECO_START_FINGERPRINT := 3b60ac88667d229ece6fdc63670d47c1cdb4c92a4b8947c4d28b92ec7e5ce296
# Patched bank RTL: the bank's own file list, taken from the patched copy
BANK_ECO_RTL_NAMES = $(notdir $(slc_bank_RTL))
BANK_ECO_SOURCES := $(ECO_BUILD)/rtl
# A spare cell or a gate that the patch frees serves a gate of the patch only within this
# distance of the gate's place, in um; farther away a new cell is placed. At 30 um the
# plan on the bank's global-route database left 706 freed gates unused (removed), at
# 60 um 258 and at 100 um 46; 60 um keeps the detour of a reused gate under a third of
# the bank's width.
BANK_ECO_SPARE_REACH := 60
# Nets routed again from scratch besides those whose pins change (names, INSTANCE/PIN, or
# MASTER:PIN for the nets on every such pin of cells whose master matches). The route of
# the answer behind the decoders stopped in its third iteration on a scan data pin that
# the patch had not touched ([ERROR DRT-1231] Pin u_fill.g_slot\[1\].g_half\[1\].data\[175\]
# $_DFF_P_/SI does not have access point), as the hub's own ECO had on its scan enable and
# scan data pins, so the nets on every scan flop's SI and SE pins are routed again, as on
# the hub (flow/slc_hub/eco_free.tcl).
# With those routed again, the next route (commit 9fffa61) stopped in its third iteration
# on a data pin that the patch had not touched either ([ERROR DRT-1231] Pin
# u_ages.g_set\[43\].ages\[3\]$_DFF_P_/D does not have access point). Both stops have one
# cause, a wire's truncated end on the pin's shape across a gcell line from the pin's
# access points (flow/common/off_access.tcl); the route stage takes such nets' wires off
# itself, so no net of this list is named for it.
BANK_ECO_FREE := SDF*:SI SDF*:SE
# The global placer's settings for the patch's new cells, every cell of the start fixed.
# The placer counts a fixed cell's area scaled by the target density, so new cells may fill
# a bin up to the target's share of the area that the start leaves free. At 0.8 the patch
# put 108 to 138 new cells into the 10 um squares of the channel between the data arrays of
# group 1 (x 110 to 130 um, y 70 to 100 um), which took those squares from 27 to 49% of
# their free area in the signed-off bank to 54 to 62%, and the patch's global route left
# 223 congested edges, 197 of them there, where the detailed route's last markers stood. At 0.35
# the same squares hold 54 to 101 new cells and 44 to 57%, and the global route leaves none.
BANK_ECO_PLACE := -density 0.35 -pad_left 1 -pad_right 1
# The partition's timing ECO on the patched database (flow/common/eco.tcl) runs only when
# set: it routes again the nets of the markers that the route leaves at its bound, and
# repairs hold and setup on the routed wires; then clock buffer flavour swaps
# (flow/common/swaps.tcl)
BANK_ECO_TIMING_ECO := 1
BANK_ECO_SWAPS := 1

.PHONY: synth-slc_bank_eco plan-slc_bank_eco patch-slc_bank_eco patch-route-slc_bank_eco eco-slc_bank_eco final-slc_bank_eco abstract-slc_bank_eco \
  bank-eco-bad bank-eco-plan-checks bank-eco-always
bank-eco-always:

synth-slc_bank_eco: $(BANK_ECO)/1_synth.v
plan-slc_bank_eco: $(BANK_ECO)/patch/plan.tcl
patch-slc_bank_eco: $(BANK_ECO)/9_patch.odb
patch-route-slc_bank_eco: $(BANK_ECO)/9_route.odb
eco-slc_bank_eco: $(BANK_ECO)/9_eco.odb
final-slc_bank_eco: $(BANK_ECO)/final.odb $(BANK_ECO)/final.gds $(BANK_ECO)/final.v $(BANK_ECO)/reports/eco_counts.txt \
  $(BANK_ECO)/abstract/slow.done $(BANK_ECO)/abstract/typical.done $(BANK_ECO)/abstract/fast.done
	@cat $(BANK_ECO)/reports/eco_counts.txt

# Rewrite a key only when the hash of its inputs changes; a missing input fails
define bank_eco_key
	@mkdir -p $(@D)
	@for file in $(1); do test -s $$file || { echo "$@: $$file is missing or empty"; exit 1; }; done
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# Run one openroad session on the ECO's folder, log it and record its time; the fifth
# argument, where given, is the thread count
define bank_eco_stage
	@mkdir -p $(BANK_ECO)/logs $(BANK_ECO)/reports
	@echo "$(1)-slc_bank_eco: $(2)"
	@start=$$(date +%s); \
	env DESIGN=slc_bank PROJECT_ROOT=$(CURDIR) BUILD_DIR=$(CURDIR)/$(BANK_ECO) FLOW_HOME=$(FLOW_HOME) \
	  PARTITION_THREADS=$(or $(5),$(BANK_ECO_THREADS)) $(4) openroad -no_init -no_splash -threads $(or $(5),$(BANK_ECO_THREADS)) -exit $(3) \
	  > $(BANK_ECO)/logs/$(1).log 2>&1 \
	  || { tail -40 $(BANK_ECO)/logs/$(1).log; echo "$(1)-slc_bank_eco: failed, see $(BANK_ECO)/logs/$(1).log"; exit 1; }; \
	echo "$(1)-slc_bank_eco: $$(( $$(date +%s) - start )) s" | tee -a $(BANK_ECO)/reports/runtime.txt
	@if grep -E '\[(WARNING|ERROR) STA-' $(BANK_ECO)/logs/$(1).log; then \
	  echo "$(1)-slc_bank_eco: constraint warnings"; exit 1; fi
endef

# Synthesis of the patched RTL with the bank's own settings. The patched files are copied
# first, so that a new copy made while ORFS runs cannot reach it.
$(BANK_ECO)/keys/synth: bank-eco-always $(ECO_BUILD)/patched
	@mkdir -p $(@D)
	@cd $(BANK_ECO_SOURCES) && for file in $(BANK_ECO_RTL_NAMES); do \
	  test -s $$file || { echo "$(BANK_ECO)/keys/synth: $(BANK_ECO_SOURCES)/$$file is missing"; exit 1; }; done
	@{ echo '$(PARTITION_DONT_USE)'; cd $(BANK_ECO_SOURCES) && sha256sum $(BANK_ECO_RTL_NAMES); cd $(CURDIR); \
	  sha256sum flow/slc_bank/config.mk flow/common/count_cells.awk constraints/slc_bank.sdc; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi

$(BANK_ECO)/1_synth.v: $(BANK_ECO)/keys/synth
	@mkdir -p $(BANK_ECO)/logs $(BANK_ECO)/reports
	rm -rf $(BANK_ECO)/orfs $(BANK_ECO)/rtl
	@mkdir -p $(BANK_ECO)/rtl
	@cd $(BANK_ECO_SOURCES) && cp $(BANK_ECO_RTL_NAMES) $(CURDIR)/$(BANK_ECO)/rtl/
	@{ echo '$(PARTITION_DONT_USE)'; cd $(BANK_ECO)/rtl && sha256sum $(BANK_ECO_RTL_NAMES); cd $(CURDIR); \
	  sha256sum flow/slc_bank/config.mk flow/common/count_cells.awk constraints/slc_bank.sdc; } | sha256sum \
	  | cmp -s - $(BANK_ECO)/keys/synth || { echo "synth-slc_bank_eco: the patched copy changed after its key"; exit 1; }
	@echo "synth-slc_bank_eco: ORFS synthesis of the patched RTL at the WC corner"
	@start=$$(date +%s); \
	env -i PATH="$$PATH" HOME="$$HOME" FLOW_HOME=$(FLOW_HOME) PYTHON_EXE=$(PYTHON_EXE) \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/slc_bank/config.mk WORK_HOME=$(CURDIR)/$(BANK_ECO)/orfs \
	  NUM_CORES=$(BANK_ECO_THREADS) DONT_USE_CELLS="$(PARTITION_DONT_USE)" \
	  PARTITION_RTL_FILES="$(addprefix $(CURDIR)/$(BANK_ECO)/rtl/,$(BANK_ECO_RTL_NAMES))" \
	  PARTITION_SDC=$(CURDIR)/constraints/slc_bank.sdc synth > $(BANK_ECO)/logs/synth.log 2>&1 \
	  || { tail -40 $(BANK_ECO)/logs/synth.log; echo "synth-slc_bank_eco: failed"; exit 1; }; \
	echo "synth-slc_bank_eco: $$(( $$(date +%s) - start )) s" | tee -a $(BANK_ECO)/reports/runtime.txt
	cp $(BANK_ECO)/orfs/reports/asap7/slc_bank/base/synth_stat.txt $(BANK_ECO)/reports/synth_stat.txt
	awk -f flow/common/count_cells.awk $(BANK_ECO)/reports/synth_stat.txt | tee $(BANK_ECO)/reports/synth_cells.txt
	cp $(BANK_ECO)/orfs/results/asap7/slc_bank/base/1_2_yosys.v $@

# Copy of the signed-off database, its SPEF and synthesis netlist, the start of the ECO
# and of sign-off's frozen check. Only the signed-off database is taken.
$(BANK_ECO)/keys/frozen: bank-eco-always
	$(call bank_eco_key,$(BANK_ECO_START) build/slc_bank/final.spef build/slc_bank/1_synth.v,)

$(BANK_ECO)/frozen/final.odb: $(BANK_ECO)/keys/frozen
	@mkdir -p $(@D)
	@FINGERPRINT_DB=$(BANK_ECO_START) FINGERPRINT_OUT=$(@D)/start_fingerprint openroad -no_init -no_splash -exit \
	  $(BANK_ECO_SCRIPTS)/fingerprint.tcl > $(@D)/fingerprint.log 2>&1 || { tail -5 $(@D)/fingerprint.log; exit 1; }
	@sum=$$(sha256sum < $(@D)/start_fingerprint.txt | cut -c1-64); rm -f $(@D)/start_fingerprint.txt; \
	if [ "$$sum" != "$(BANK_ECO_START_FINGERPRINT)" ]; then \
	  echo "frozen-slc_bank_eco: $(BANK_ECO_START) has fingerprint $$sum, not the signed-off $(BANK_ECO_START_FINGERPRINT)"; \
	  exit 1; fi
	cp build/slc_bank/final.spef build/slc_bank/1_synth.v $(@D)/
	cp $(BANK_ECO_START) $@.tmp && mv $@.tmp $@

# Netlist and cell places of the start
$(BANK_ECO)/keys/start: bank-eco-always $(BANK_ECO)/frozen/final.odb
	$(call bank_eco_key,$(BANK_ECO)/frozen/final.odb $(BANK_ECO_SCRIPTS)/start.tcl,)

$(BANK_ECO)/patch/start.v: $(BANK_ECO)/keys/start
	$(call bank_eco_stage,start,netlist and cell places of the signed-off bank,$(BANK_ECO_SCRIPTS)/start.tcl)

# Changed endpoints, the cones to build and the cells that build them
$(BANK_ECO)/keys/plan: bank-eco-always $(BANK_ECO)/patch/start.v $(BANK_ECO)/1_synth.v
	$(call bank_eco_key,$(BANK_ECO)/patch/start.v $(BANK_ECO)/patch/start_cells.txt $(BANK_ECO)/frozen/1_synth.v \
	  $(BANK_ECO)/1_synth.v $(BANK_ECO_SCRIPTS)/plan.py $(BANK_ECO_SCRIPTS)/cones.py,reach=$(BANK_ECO_SPARE_REACH))

$(BANK_ECO)/patch/plan.tcl: $(BANK_ECO)/keys/plan
	@mkdir -p $(BANK_ECO)/logs $(BANK_ECO)/reports
	@echo "plan-slc_bank_eco: changed cones and their cells"
	@start=$$(date +%s); \
	FLOW_HOME=$(FLOW_HOME) $(BANK_ECO_PYTHON) $(BANK_ECO_SCRIPTS)/plan.py --database $(BANK_ECO)/patch/start.v \
	  --old $(BANK_ECO)/frozen/1_synth.v --new $(BANK_ECO)/1_synth.v --cells $(BANK_ECO)/patch/start_cells.txt \
	  --work $(BANK_ECO)/patch --reach $(BANK_ECO_SPARE_REACH) > $(BANK_ECO)/logs/plan.log 2>&1 \
	  || { tail -20 $(BANK_ECO)/logs/plan.log; echo "plan-slc_bank_eco: failed, see $(BANK_ECO)/logs/plan.log"; exit 1; }; \
	echo "plan-slc_bank_eco: $$(( $$(date +%s) - start )) s" | tee -a $(BANK_ECO)/reports/runtime.txt
	@cp $(BANK_ECO)/patch/plan.txt $(BANK_ECO)/reports/plan.txt
	@cat $(BANK_ECO)/reports/plan.txt

# The patch on the database: cells freed, added and removed, new cells placed and legalized
# with every other cell held, and the changed nets' wires taken off (9_patch.odb). The
# route stage then writes 9_route.odb, so that the partition's own timing ECO and flavour
# swaps run on it as on a routed bank.
BANK_ECO_CORNERS = flow/common/setup.tcl flow/slc_bank/settings.tcl constraints/slc_bank.sdc flow/common/corners.tcl

$(BANK_ECO)/keys/patch: bank-eco-always $(BANK_ECO)/patch/plan.tcl
	$(call bank_eco_key,$(BANK_ECO)/frozen/final.odb $(BANK_ECO)/frozen/final.spef $(BANK_ECO)/patch/plan.tcl \
	  $(BANK_ECO_SCRIPTS)/eco.tcl $(BANK_ECO_CORNERS),free=$(BANK_ECO_FREE) place=$(BANK_ECO_PLACE))

$(BANK_ECO)/9_patch.odb: $(BANK_ECO)/keys/patch
	$(call bank_eco_stage,patch,functional ECO on the signed-off database,$(BANK_ECO_SCRIPTS)/eco.tcl,\
	  ECO_FREE="$(BANK_ECO_FREE)" ECO_PLACE_ARGS="$(BANK_ECO_PLACE)")
	@cat $(BANK_ECO)/reports/9_patch_summary.txt

# Global and detailed route of the changed nets; the global route's congestion iterations
# are bounded, and more congested edges than the limit left after them stop the stage.
# The patch of a17ee05 left 1,148 congested edges of the global route's 0.57 um grid
# (overflow of 1 to 4 tracks, 1,426 in all over M2 to M6) after 30 iterations, where the
# plan's own placement of the new cells had left 73,100: the limit lets the detailed
# router, which sees every track, take the first and stops the second.
BANK_ECO_GR_ITERATIONS := 30
BANK_ECO_GR_OVERFLOW_LIMIT := 2000
# The detailed route's last iteration (counted from 0); the markers left go to the timing
# ECO stage, which routes their nets again (flow/slc_bank_eco/route.tcl)
BANK_ECO_ROUTE_END_ITER := 20
$(BANK_ECO)/keys/patch_route: bank-eco-always $(BANK_ECO)/9_patch.odb
	$(call bank_eco_key,$(BANK_ECO)/9_patch.odb $(BANK_ECO)/reports/patch_place_counts.txt \
	  $(BANK_ECO_SCRIPTS)/route.tcl flow/common/off_access.tcl $(BANK_ECO_CORNERS),iterations=$(BANK_ECO_GR_ITERATIONS) limit=$(BANK_ECO_GR_OVERFLOW_LIMIT) end_iter=$(BANK_ECO_ROUTE_END_ITER) threads=$(BANK_ECO_ROUTE_THREADS))

$(BANK_ECO)/9_route.odb: $(BANK_ECO)/keys/patch_route
	$(call bank_eco_stage,patch_route,route of the changed nets,$(BANK_ECO_SCRIPTS)/route.tcl,\
	  ECO_GR_ITERATIONS=$(BANK_ECO_GR_ITERATIONS) ECO_GR_OVERFLOW_LIMIT=$(BANK_ECO_GR_OVERFLOW_LIMIT) \
	  ECO_ROUTE_END_ITER=$(BANK_ECO_ROUTE_END_ITER),$(BANK_ECO_ROUTE_THREADS))
	@cat $(BANK_ECO)/reports/9_route_summary.txt

# Timing ECO and flavour swaps of the partition flow, on the patched database
$(BANK_ECO)/keys/eco: bank-eco-always $(BANK_ECO)/9_route.odb
	$(call bank_eco_key,$(BANK_ECO)/9_route.odb $(BANK_ECO)/9_route.spef $(BANK_ECO)/reports/9_route_summary.txt \
	  $(BANK_ECO_CORNERS) flow/common/eco.tcl,$(if $(BANK_ECO_TIMING_ECO),timing_eco))

$(BANK_ECO)/9_eco.odb: $(BANK_ECO)/keys/eco
	$(call bank_eco_stage,eco,timing ECO on the patched database,flow/common/eco.tcl,\
	  ECO_END_ITER= ECO_SKIP=$(if $(BANK_ECO_TIMING_ECO),,1) ECO_FREE= ECO_VT_ONLY=)
	@cat $(BANK_ECO)/reports/9_eco_summary.txt

$(BANK_ECO)/keys/swaps: bank-eco-always $(BANK_ECO)/9_eco.odb
	$(call bank_eco_key,$(BANK_ECO)/9_eco.odb $(BANK_ECO)/9_eco.spef $(BANK_ECO_CORNERS) flow/common/swaps.tcl,\
	  $(if $(BANK_ECO_SWAPS),swaps))

$(BANK_ECO)/9_swaps.odb: $(BANK_ECO)/keys/swaps
	$(call bank_eco_stage,swaps,hold and setup repair by clock buffer flavour swaps,flow/common/swaps.tcl,\
	  SWAPS=$(BANK_ECO_SWAPS))
	@cat $(BANK_ECO)/reports/9_swaps_summary.txt

# Fill check, final database, DEF and SPEF
$(BANK_ECO)/keys/final: bank-eco-always $(BANK_ECO)/9_swaps.odb
	$(call bank_eco_key,$(BANK_ECO)/9_swaps.odb $(BANK_ECO_CORNERS) flow/common/finish.tcl flow/common/port_names.tcl,)

$(BANK_ECO)/final.odb: $(BANK_ECO)/keys/final
	$(call bank_eco_stage,final,fill and final views,flow/common/finish.tcl)
	@cat $(BANK_ECO)/reports/final_summary.txt

# GDS from the final DEF, streamed as the bank's
$(BANK_ECO)/final.gds: $(BANK_ECO)/final.odb
	@echo "gds-slc_bank_eco: stream the final DEF"
	@start=$$(date +%s); \
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=slc_bank -rd in_def=$(BANK_ECO)/final.def \
	  -rd in_files="$(PARTITION_CELL_GDS)" -rd seal_file= -rd out_file=$(BANK_ECO)/final.tmp.gds \
	  -rd tech_file=$(BANK_ECO)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  > $(BANK_ECO)/logs/gds.log 2>&1 || { tail -20 $(BANK_ECO)/logs/gds.log; echo "gds-slc_bank_eco: failed"; exit 1; }; \
	echo "gds-slc_bank_eco: $$(( $$(date +%s) - start )) s" | tee -a $(BANK_ECO)/reports/runtime.txt
	@if grep -iE '^\[ERROR\]|^warning:.*via' $(BANK_ECO)/logs/gds.log; then \
	  echo "gds-slc_bank_eco: stream errors or lost vias"; exit 1; fi
	mv $(BANK_ECO)/final.tmp.gds $@

# Hand-off views, one session for each, and the final netlist
$(BANK_ECO)/keys/abstract: bank-eco-always $(BANK_ECO)/final.odb
	$(call bank_eco_key,$(BANK_ECO)/final.odb $(BANK_ECO)/final.spef flow/common/setup.tcl flow/slc_bank/settings.tcl \
	  constraints/slc_bank.sdc flow/common/abstract.tcl,)

define bank_eco_abstract
$(BANK_ECO)/abstract/$(1).done: $(BANK_ECO)/keys/abstract
	$$(call bank_eco_stage,abstract_$(1),$(2),flow/common/abstract.tcl,ABSTRACT_VIEW=$(1) ABSTRACT_SOURCE=final.odb)
	@mkdir -p $$(@D) && touch $$@
endef
$(eval $(call bank_eco_abstract,lef,abstract LEF))
$(eval $(call bank_eco_abstract,slow,timing view at SS))
$(eval $(call bank_eco_abstract,typical,timing view at TT))
$(eval $(call bank_eco_abstract,fast,timing view at FF))

$(BANK_ECO)/final.v: $(BANK_ECO)/keys/abstract
	$(call bank_eco_stage,netlist,final netlist,$(BANK_ECO_SCRIPTS)/netlist.tcl)

# The final netlist proved against the new synthesis, and the abstract's pins and outline
# against the signed-off bank's
$(BANK_ECO)/reports/check.txt: $(BANK_ECO)/final.v $(BANK_ECO)/1_synth.v $(BANK_ECO_SCRIPTS)/check.py $(BANK_ECO_SCRIPTS)/cones.py
	@echo "check-slc_bank_eco: final netlist against the new synthesis"
	@FLOW_HOME=$(FLOW_HOME) $(BANK_ECO_PYTHON) $(BANK_ECO_SCRIPTS)/check.py --netlist $(BANK_ECO)/final.v \
	  --new $(BANK_ECO)/1_synth.v --work $(BANK_ECO)/check --report $@.tmp > $(BANK_ECO)/logs/check.log 2>&1 \
	  || { tail -20 $(BANK_ECO)/logs/check.log; echo "check-slc_bank_eco: failed, see $(BANK_ECO)/logs/check.log"; exit 1; }
	@mv $@.tmp $@ && tail -1 $@

$(BANK_ECO)/reports/lef_check.txt: $(BANK_ECO)/abstract/lef.done build/slc_bank/slc_bank.lef $(BANK_ECO_SCRIPTS)/lef_compare.py
	@$(BANK_ECO_PYTHON) $(BANK_ECO_SCRIPTS)/lef_compare.py --macro slc_bank --reference build/slc_bank/slc_bank.lef \
	  --abstract $(BANK_ECO)/slc_bank.lef > $@.tmp || { cat $@.tmp; rm $@.tmp; exit 1; }
	@mv $@.tmp $@ && tail -1 $@

# Counts of the whole ECO in one report
$(BANK_ECO)/reports/eco_counts.txt: $(BANK_ECO)/reports/check.txt $(BANK_ECO)/reports/lef_check.txt
	@{ echo "slc_bank_eco: functional ECO on build/slc_bank/final.odb (fingerprint $(BANK_ECO_START_FINGERPRINT))"; \
	  sed 's/^/plan: /' $(BANK_ECO)/reports/plan.txt; \
	  sed 's/^/patch: /' $(BANK_ECO)/reports/patch_counts.txt; \
	  grep -E '^(setup|hold)' $(BANK_ECO)/reports/9_patch_before_summary.txt | sed 's/^/signed off: /'; \
	  grep -E '^(setup|hold|cells added|nets rerouted|router markers)' $(BANK_ECO)/reports/9_route_summary.txt | sed 's/^/patched: /'; \
	  grep -E '^(setup|hold|cells added|nets rerouted|router markers)' $(BANK_ECO)/reports/9_eco_summary.txt | sed 's/^/timing ECO: /'; \
	  grep -E '^(setup|hold|clock buffer)' $(BANK_ECO)/reports/9_swaps_summary.txt | sed 's/^/swaps: /'; \
	  grep -E '^(setup|hold|cells)' $(BANK_ECO)/reports/final_summary.txt | sed 's/^/final: /'; \
	  tail -1 $(BANK_ECO)/reports/check.txt; tail -1 $(BANK_ECO)/reports/lef_check.txt; } > $@.tmp
	@mv $@.tmp $@

# Each check of the ECO fails on its bad inputs and passes on the sound ones
BANK_ECO_CASES := tests/cases/bank_eco
BANK_ECO_BAD := $(BANK_ECO)/bad

define bank_eco_expect_failure
	@echo "bank-eco-bad: $(1)"
	@if $(2) > $(BANK_ECO_BAD)/$(3).log 2>&1; then \
	  tail -5 $(BANK_ECO_BAD)/$(3).log; echo "bank-eco-bad: $(1) passed, so the check is blind to it"; exit 1; fi
	@if ! grep -qF '$(4)' $(BANK_ECO_BAD)/$(3).log; then \
	  tail -5 $(BANK_ECO_BAD)/$(3).log; echo "bank-eco-bad: $(1) failed, but not with '$(4)'"; exit 1; fi
	@grep -F '$(4)' $(BANK_ECO_BAD)/$(3).log | head -1
	@echo "bank-eco-bad: $(1) failed, as it must"
endef

bank_eco_check = FLOW_HOME=$(FLOW_HOME) $(BANK_ECO_PYTHON) $(BANK_ECO_SCRIPTS)/check.py --netlist $(BANK_ECO_CASES)/$(1).v \
  --new $(BANK_ECO_CASES)/new.v --work $(BANK_ECO_BAD)/$(1) --report $(BANK_ECO_BAD)/$(1).txt
bank_eco_lef = $(BANK_ECO_PYTHON) $(BANK_ECO_SCRIPTS)/lef_compare.py --macro slc_test \
  --reference $(BANK_ECO_CASES)/reference.lef --abstract $(BANK_ECO_CASES)/$(1).lef

bank-eco-bad:
	@mkdir -p $(BANK_ECO_BAD)
	@echo "bank-eco-bad: sound test netlist and abstract"
	@$(call bank_eco_check,patched_equal) > $(BANK_ECO_BAD)/equal.log 2>&1 \
	  || { tail -10 $(BANK_ECO_BAD)/equal.log; echo "bank-eco-bad: the sound test netlist failed"; exit 1; }
	@$(call bank_eco_lef,reference) > $(BANK_ECO_BAD)/reference.log 2>&1 \
	  || { cat $(BANK_ECO_BAD)/reference.log; echo "bank-eco-bad: the sound abstract failed"; exit 1; }
	@tclsh $(BANK_ECO_CASES)/off_access.tcl > $(BANK_ECO_BAD)/off_access.log 2>&1 \
	  || { cat $(BANK_ECO_BAD)/off_access.log; echo "bank-eco-bad: the off-access cases failed"; exit 1; }
	$(call bank_eco_expect_failure,an off-access test that never parts an end from its access points,\
	  tclsh $(BANK_ECO_CASES)/off_access.tcl blind,off_access_blind,not 1)
	$(call bank_eco_expect_failure,one gate of the wrong function,$(call bank_eco_check,patched_wrong_gate),wrong_gate,\
	  changed 1)
	$(call bank_eco_expect_failure,a register renamed with another next state,\
	  $(call bank_eco_check,patched_register_renamed),register_renamed,only in the new netlist 3)
	$(call bank_eco_expect_failure,a pin moved by one track,$(call bank_eco_lef,pin_moved),pin_moved,\
	  pin data_out differs)
	$(call bank_eco_expect_failure,an outline one row taller,$(call bank_eco_lef,outline_changed),outline_changed,\
	  outline differs)
	$(call bank_eco_expect_failure,a pin left out,$(call bank_eco_lef,pin_missing),pin_missing,pin data_out is missing)
	$(call bank_eco_expect_failure,a start database that is not the signed-off one,\
	  $(MAKE) --no-print-directory BANK_ECO=$(BANK_ECO_BAD)/start BANK_ECO_START=build/slc_bank/6_place.odb \
	  $(BANK_ECO_BAD)/start/frozen/final.odb,start,not the signed-off)

# Loop checks of the plan and of the patched-netlist check, on small cases with their
# bad inputs
bank-eco-plan-checks:
	FLOW_HOME=$(FLOW_HOME) $(BANK_ECO_PYTHON) tests/bank_eco_plan.py --work $(BANK_ECO_BAD)/plan_checks
