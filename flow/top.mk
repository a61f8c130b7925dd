# Slice top flow

SLICE_BUILD ?= build/slc_slice
SLICE_FLOW := flow/slc_slice
SLICE_THREADS := 4
SLICE_ORFS := $(SLICE_BUILD)/orfs
SLICE_ORFS_RESULTS := $(SLICE_ORFS)/results/asap7/slc_slice/base
SLICE_ORFS_REPORTS := $(SLICE_ORFS)/reports/asap7/slc_slice/base
SLICE_SDC := constraints/slc_slice.sdc
SLICE_RTL_FILES ?= rtl/slc_pkg.sv $(filter-out rtl/slc_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Partition abstracts, made by the partition flow from each partition's final database:
# the top is placed, routed and signed off with the same views. The LEF's obstructions
# are the block's outline, so the LEF does not move with the block's late routing.
SLICE_BLOCK_LEFS ?= build/slc_bank/slc_bank.lef build/slc_hub/slc_hub.lef
SLICE_BLOCK_LIBS ?= build/slc_bank/slc_bank_slow.lib build/slc_hub/slc_hub_slow.lib
SLICE_BLOCK_FAST_LIBS ?= build/slc_bank/slc_bank_fast.lib build/slc_hub/slc_hub_fast.lib
SLICE_BLOCK_LATENCIES ?= $(foreach block,slc_bank slc_hub,$(foreach corner,slow fast,build/$(block)/$(block)_$(corner).latency))
SLICE_BLOCK_GDS ?= build/slc_bank/final.gds build/slc_hub/final.gds
SLICE_BLOCK_VIEWS ?= $(foreach block,slc_bank slc_hub,build/$(block)/abstract/lef.done build/$(block)/abstract/slow.done)
SLICE_BLOCK_TREE_VIEWS ?= $(foreach block,slc_bank slc_hub,build/$(block)/abstract/fast.done)

# Views that the top is implemented with, from its floorplan through its detailed route:
# each partition's views of its routed tree, written from its global-route database, one
# session a corner (flow/partition.mk, tree-views-*). The top can then be placed and
# routed while the partitions are still in detailed routing and their ECO. The LEF's
# pins are placed at the partition's floorplan and its obstructions are the outline, so
# it is the final LEF; the repair stage checks that byte for byte, and from that stage on
# the top is timed with the final views above.
SLICE_IMPL_LEFS ?= build/slc_bank/tree/slc_bank.lef build/slc_hub/tree/slc_hub.lef
SLICE_IMPL_LIBS ?= build/slc_bank/tree/slc_bank_slow.lib build/slc_hub/tree/slc_hub_slow.lib
SLICE_IMPL_FAST_LIBS ?= build/slc_bank/tree/slc_bank_fast.lib build/slc_hub/tree/slc_hub_fast.lib
SLICE_IMPL_LATENCIES ?= $(foreach block,slc_bank slc_hub,$(foreach corner,slow fast,build/$(block)/tree/$(block)_$(corner).latency))
SLICE_IMPL_VIEWS ?= $(foreach block,slc_bank slc_hub,$(foreach view,lef slow fast,build/$(block)/tree/$(view).done))

# Platform views
SLICE_PLATFORM := $(FLOW_HOME)/platforms/asap7
SLICE_TECH_LEF := $(SLICE_PLATFORM)/lef/asap7_tech_1x_201209.lef
SLICE_CELL_LEFS := $(foreach vt,L R SL,$(SLICE_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SLICE_CELL_LIBS := $(foreach vt,LVT RVT SLVT,\
  $(foreach group,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
    SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz,$(SLICE_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)))

# Run ORFS in a clean environment, so that settings of other levels never reach it.
# DFFHQx4 has no scan twin, and the platform overwrites DONT_USE_CELLS unless it is given here.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
SLICE_ORFS_MAKE := env -i PATH="$$PATH" HOME="$$HOME" FLOW_HOME=$(FLOW_HOME) PYTHON_EXE=$(PYTHON_EXE) \
  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(SLICE_FLOW)/config.mk WORK_HOME=$(CURDIR)/$(SLICE_ORFS) \
  NUM_CORES=$(SLICE_THREADS) DONT_USE_CELLS="$(SLICE_DONT_USE)" \
  SLICE_RTL_FILES="$(addprefix $(CURDIR)/,$(SLICE_RTL_FILES))"

# Stage environment, with the blocks' LEFs, slow and fast Liberty and latencies given
slice_openroad = env SLICE_BUILD=$(SLICE_BUILD) SLICE_SDC=$(SLICE_SDC) SLICE_THREADS=$(SLICE_THREADS) \
  SLICE_TECH_LEF="$(SLICE_TECH_LEF)" SLICE_CELL_LEFS="$(SLICE_CELL_LEFS)" SLICE_CELL_LIBS="$(SLICE_CELL_LIBS)" \
  SLICE_BLOCK_LEFS="$(1)" SLICE_BLOCK_LIBS="$(2)" SLICE_BLOCK_FAST_LIBS="$(3)" SLICE_BLOCK_LATENCIES="$(4)" \
  DESIGN=slc_slice PROJECT_ROOT=$(CURDIR) BUILD_DIR=$(CURDIR)/$(SLICE_BUILD) PARTITION_THREADS=$(SLICE_THREADS) \
  openroad -no_init -no_splash -threads $(SLICE_THREADS) -exit
# Implementation stages (floorplan to detailed route) and final stages (repair, final)
SLICE_OPENROAD_IMPL = $(call slice_openroad,$(SLICE_IMPL_LEFS),$(SLICE_IMPL_LIBS),$(SLICE_IMPL_FAST_LIBS),$(SLICE_IMPL_LATENCIES))
SLICE_OPENROAD = $(call slice_openroad,$(SLICE_BLOCK_LEFS),$(SLICE_BLOCK_LIBS),$(SLICE_BLOCK_FAST_LIBS),$(SLICE_BLOCK_LATENCIES))

# Rewrite a stamp only when the hash of its inputs changes, so that a stage runs again
# when the content of an input changes and never for a new time stamp alone.
define slice_stamp
	@mkdir -p $(@D)
	@for file in $(1); do test -f $$file || { echo "$@: $$file is missing"; exit 1; }; done
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp $@: inputs changed"; fi
endef

# Fail on a constraint warning, such as a name that matches nothing
define slice_log_check
	@if grep -E '\[(WARNING|ERROR) STA-' $(1) | grep -v -E 'STA-1212'; then \
	  echo "$(1): constraint warnings"; rm -f $@; exit 1; fi
endef

.PHONY: synth-slc_slice floorplan-slc_slice place-slc_slice cts-slc_slice route-slc_slice eco-slc_slice final-slc_slice \
  check-slc_slice clean-slc_slice slice-always
slice-always:

synth-slc_slice: $(SLICE_BUILD)/1_synth.v
floorplan-slc_slice: $(SLICE_BUILD)/2_floorplan.odb
place-slc_slice: $(SLICE_BUILD)/3_place.odb
cts-slc_slice: $(SLICE_BUILD)/4_cts.odb
route-slc_slice: $(SLICE_BUILD)/6_route.odb
eco-slc_slice: $(SLICE_BUILD)/7_eco.odb
final-slc_slice: $(SLICE_BUILD)/final.odb $(SLICE_BUILD)/final.gds

# Synthesis
$(SLICE_BUILD)/synth.stamp: slice-always
	$(call slice_stamp,$(SLICE_RTL_FILES) $(SLICE_FLOW)/config.mk $(SLICE_FLOW)/blackboxes.tcl $(SLICE_SDC),$(SLICE_DONT_USE))

$(SLICE_BUILD)/1_synth.v: $(SLICE_BUILD)/synth.stamp
	@echo "synth-slc_slice: ORFS synthesis, hub and bank as black boxes"
	rm -rf $(SLICE_ORFS) && mkdir -p $(SLICE_BUILD)/logs
	@start=$$(date +%s); \
	$(SLICE_ORFS_MAKE) do-yosys-canonicalize do-yosys > $(SLICE_BUILD)/logs/synth.log 2>&1 \
	  || { tail -30 $(SLICE_BUILD)/logs/synth.log; exit 1; }; \
	echo "synth-slc_slice: $$(( $$(date +%s) - start )) s" | tee -a $(SLICE_BUILD)/runtime.txt
	cp $(SLICE_ORFS_REPORTS)/synth_stat.txt $(SLICE_BUILD)/synth_stat.txt
	awk -f $(SLICE_FLOW)/count_cells.awk $(SLICE_BUILD)/synth_stat.txt | tee $(SLICE_BUILD)/synth_cells.txt
	cp $(SLICE_ORFS_RESULTS)/1_2_yosys.v $@

# Floorplan, blocks, pins, taps and power grid
$(SLICE_BUILD)/floorplan.stamp: slice-always $(SLICE_BUILD)/1_synth.v $(SLICE_IMPL_VIEWS)
	$(call slice_stamp,$(SLICE_BUILD)/1_synth.v $(SLICE_SDC) $(SLICE_IMPL_LEFS) $(SLICE_IMPL_LIBS) \
	  $(addprefix $(SLICE_FLOW)/,settings.tcl setup.tcl pins.tcl scan.tcl floorplan.tcl pdn.tcl bumps.tcl),)

$(SLICE_BUILD)/2_floorplan.odb: $(SLICE_BUILD)/floorplan.stamp
	@echo "floorplan-slc_slice: die, blocks, pins and grid"
	@start=$$(date +%s); \
	$(SLICE_OPENROAD_IMPL) $(SLICE_FLOW)/floorplan.tcl > $(SLICE_BUILD)/logs/floorplan.log 2>&1 \
	  || { tail -30 $(SLICE_BUILD)/logs/floorplan.log; exit 1; }; \
	echo "floorplan-slc_slice: $$(( $$(date +%s) - start )) s" | tee -a $(SLICE_BUILD)/runtime.txt
	$(call slice_log_check,$(SLICE_BUILD)/logs/floorplan.log)
	@grep -E '^(die|channel|aspect|pins|grid|bumps)' $(SLICE_BUILD)/logs/floorplan.log

# Placement through detailed placement
$(SLICE_BUILD)/place.stamp: slice-always $(SLICE_BUILD)/2_floorplan.odb
	$(call slice_stamp,$(SLICE_BUILD)/2_floorplan.odb $(SLICE_SDC) $(SLICE_IMPL_LIBS) \
	  $(addprefix $(SLICE_FLOW)/,settings.tcl setup.tcl pins.tcl scan.tcl place.tcl),)

$(SLICE_BUILD)/3_place.odb: $(SLICE_BUILD)/place.stamp
	@echo "place-slc_slice: global placement, repair and detailed placement"
	@start=$$(date +%s); \
	$(SLICE_OPENROAD_IMPL) $(SLICE_FLOW)/place.tcl > $(SLICE_BUILD)/logs/place.log 2>&1 \
	  || { tail -30 $(SLICE_BUILD)/logs/place.log; exit 1; }; \
	echo "place-slc_slice: $$(( $$(date +%s) - start )) s" | tee -a $(SLICE_BUILD)/runtime.txt
	$(call slice_log_check,$(SLICE_BUILD)/logs/place.log)
	@grep -E '^(placed|slack|utilization)' $(SLICE_BUILD)/logs/place.log

# Detailed routing runs at a fixed eight threads, as in the partitions; every other
# stage at four
SLICE_ROUTE_THREADS := 8
# Bound on the detailed router's iterations, counted from 0 and including the one named.
# The route at density 0.55 settled at 194 markers by its eleventh iteration and made no
# progress after it, and the repair stage routes every net that a marker names again
# from scratch, so the route ends at its twentieth.
SLICE_ROUTE_END_ITER := 19
# Bound on the repair stage's router iterations
SLICE_ECO_END_ITER := 64

# Run one stage after placement in its own session, log it and record its time. A
# fourth argument gives the stage its own thread count, a fifth its own environment; a
# sixth, final, times it with the blocks' final views in place of the implementation
# views.
define slice_stage
	@mkdir -p $(SLICE_BUILD)/logs $(SLICE_BUILD)/reports
	@echo "$(1)-slc_slice: $(2)"
	@start=$$(date +%s); \
	$(if $(5),env $(5)) $(subst -threads $(SLICE_THREADS),-threads $(or $(4),$(SLICE_THREADS)),$(if $(filter final,$(6)),$(SLICE_OPENROAD),$(SLICE_OPENROAD_IMPL))) \
	  $(SLICE_FLOW)/$(3) > $(SLICE_BUILD)/logs/$(1).log 2>&1 \
	  || { tail -40 $(SLICE_BUILD)/logs/$(1).log; echo "$(1)-slc_slice: failed"; exit 1; }; \
	echo "$(1)-slc_slice: $$(( $$(date +%s) - start )) s" | tee -a $(SLICE_BUILD)/runtime.txt
	$(call slice_log_check,$(SLICE_BUILD)/logs/$(1).log)
endef

SLICE_SETUP_FILES = $(SLICE_SDC) flow/common/setup.tcl flow/common/corners.tcl \
  $(addprefix $(SLICE_FLOW)/,settings.tcl setup.tcl corners.tcl)
SLICE_STAGE_SETUP = $(SLICE_SETUP_FILES) $(SLICE_IMPL_LIBS) $(SLICE_IMPL_FAST_LIBS)
SLICE_FINAL_SETUP = $(SLICE_SETUP_FILES) $(SLICE_BLOCK_LIBS) $(SLICE_BLOCK_FAST_LIBS)

# Clock trees of both clocks, aligned with the blocks' trees, and repair
$(SLICE_BUILD)/cts.stamp: slice-always $(SLICE_BUILD)/3_place.odb $(SLICE_IMPL_VIEWS)
	$(call slice_stamp,$(SLICE_BUILD)/3_place.odb $(SLICE_STAGE_SETUP) $(SLICE_IMPL_LATENCIES) $(SLICE_FLOW)/cts.tcl,)

$(SLICE_BUILD)/4_cts.odb: $(SLICE_BUILD)/cts.stamp
	$(call slice_stage,cts,clock trees and repair,cts.tcl)
	@cat $(SLICE_BUILD)/reports/4_cts_summary.txt

# Global route and repair on routed wires
$(SLICE_BUILD)/groute.stamp: slice-always $(SLICE_BUILD)/4_cts.odb
	$(call slice_stamp,$(SLICE_BUILD)/4_cts.odb $(SLICE_STAGE_SETUP) $(SLICE_FLOW)/global_route.tcl,)

$(SLICE_BUILD)/5_groute.odb: $(SLICE_BUILD)/groute.stamp
	$(call slice_stage,groute,global route and repair,global_route.tcl)
	@cat $(SLICE_BUILD)/reports/5_groute_summary.txt

# Decap and detailed route
$(SLICE_BUILD)/route.stamp: slice-always $(SLICE_BUILD)/5_groute.odb
	$(call slice_stamp,$(SLICE_BUILD)/5_groute.odb $(SLICE_STAGE_SETUP) $(SLICE_FLOW)/route.tcl,end_iter=$(SLICE_ROUTE_END_ITER))

$(SLICE_BUILD)/6_route.odb: $(SLICE_BUILD)/route.stamp
	$(call slice_stage,route,decap and detailed route,route.tcl,$(SLICE_ROUTE_THREADS),ROUTE_END_ITER=$(SLICE_ROUTE_END_ITER))
	@cat $(SLICE_BUILD)/reports/6_route_summary.txt

# Repair on the routed wires and routing of what changed, timed with the blocks' final
# views. The database holds the blocks' masters from the implementation LEFs, so the
# final LEFs must be the same files byte for byte.
$(SLICE_BUILD)/eco.stamp: slice-always $(SLICE_BUILD)/6_route.odb $(SLICE_BLOCK_VIEWS) $(SLICE_BLOCK_TREE_VIEWS)
	@set -- $(SLICE_BLOCK_LEFS); for lef in $(SLICE_IMPL_LEFS); do \
	  cmp -s $$lef $$1 || { echo "eco-slc_slice: $$lef, which the top was implemented with, is not $$1"; exit 1; }; \
	  shift; done
	$(call slice_stamp,$(SLICE_BUILD)/6_route.odb $(SLICE_BUILD)/6_route.spef $(SLICE_BUILD)/reports/6_route_summary.txt \
	  $(SLICE_FINAL_SETUP) $(SLICE_BLOCK_LEFS) $(SLICE_BLOCK_LATENCIES) $(SLICE_FLOW)/eco.tcl,end_iter=$(SLICE_ECO_END_ITER))

$(SLICE_BUILD)/7_eco.odb: $(SLICE_BUILD)/eco.stamp
	$(call slice_stage,eco,repair on routed wires,eco.tcl,$(SLICE_ROUTE_THREADS),ECO_END_ITER=$(SLICE_ECO_END_ITER),final)
	@cat $(SLICE_BUILD)/reports/7_eco_summary.txt

# Final database, DEF and SPEF
$(SLICE_BUILD)/final.stamp: slice-always $(SLICE_BUILD)/7_eco.odb
	$(call slice_stamp,$(SLICE_BUILD)/7_eco.odb $(SLICE_FINAL_SETUP) $(SLICE_BLOCK_LEFS) $(SLICE_FLOW)/finish.tcl flow/common/port_names.tcl,)

$(SLICE_BUILD)/final.odb: $(SLICE_BUILD)/final.stamp
	$(call slice_stage,final,final views,finish.tcl,,,final)
	@cat $(SLICE_BUILD)/reports/final_summary.txt

# GDS from the final DEF, the kit's cell layouts and the blocks' own GDS
SLICE_CELL_GDS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(SLICE_BUILD)/final.gds: $(SLICE_BUILD)/final.odb $(SLICE_BLOCK_GDS)
	@echo "gds-slc_slice: stream the final DEF with the blocks"
	@start=$$(date +%s); \
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=slc_slice -rd in_def=$(SLICE_BUILD)/final.def \
	  -rd in_files="$(SLICE_CELL_GDS) $(SLICE_BLOCK_GDS)" -rd seal_file= -rd out_file=$(SLICE_BUILD)/final.tmp.gds \
	  -rd tech_file=$(SLICE_BUILD)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  > $(SLICE_BUILD)/logs/gds.log 2>&1 || { tail -20 $(SLICE_BUILD)/logs/gds.log; echo "gds-slc_slice: failed"; exit 1; }; \
	echo "gds-slc_slice: $$(( $$(date +%s) - start )) s" | tee -a $(SLICE_BUILD)/runtime.txt
	@if grep -iE '^\[ERROR\]|^warning:.*via' $(SLICE_BUILD)/logs/gds.log; then \
	  echo "gds-slc_slice: stream errors or lost vias"; exit 1; fi
	mv $(SLICE_BUILD)/final.tmp.gds $@

# The slice after the late change: the top's own database with the changed bank. The bank
# keeps its outline and pins, so the top is not placed or routed again; its final DEF is
# streamed again with the changed bank's GDS in place of the signed-off bank's.
SLICE_ECO_BUILD := build/slc_slice_eco
SLICE_ECO_BLOCK_GDS = build/slc_bank_eco/final.gds build/slc_hub/final.gds
.PHONY: final-slc_slice_eco
final-slc_slice_eco: $(SLICE_ECO_BUILD)/final.gds

$(SLICE_ECO_BUILD)/final.gds: $(SLICE_BUILD)/final.odb $(SLICE_ECO_BLOCK_GDS)
	@echo "gds-slc_slice_eco: stream the top's final DEF with the changed bank"
	@mkdir -p $(SLICE_ECO_BUILD)/logs
	@start=$$(date +%s); \
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=slc_slice -rd in_def=$(SLICE_BUILD)/final.def \
	  -rd in_files="$(SLICE_CELL_GDS) $(SLICE_ECO_BLOCK_GDS)" -rd seal_file= -rd out_file=$(SLICE_ECO_BUILD)/final.tmp.gds \
	  -rd tech_file=$(SLICE_BUILD)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  > $(SLICE_ECO_BUILD)/logs/gds.log 2>&1 || { tail -20 $(SLICE_ECO_BUILD)/logs/gds.log; echo "gds-slc_slice_eco: failed"; exit 1; }; \
	echo "gds-slc_slice_eco: $$(( $$(date +%s) - start )) s" | tee -a $(SLICE_ECO_BUILD)/runtime.txt
	@if grep -iE '^\[ERROR\]|^warning:.*via' $(SLICE_ECO_BUILD)/logs/gds.log; then \
	  echo "gds-slc_slice_eco: stream errors or lost vias"; exit 1; fi
	mv $(SLICE_ECO_BUILD)/final.tmp.gds $@

# Floorplan targets on the placed database
check-slc_slice: $(SLICE_BUILD)/3_place.odb
	env CHECK_DATABASE=$< openroad -no_init -no_splash -threads $(SLICE_THREADS) -exit scripts/check_top_floorplan.tcl

clean-slc_slice:
	rm -rf $(SLICE_BUILD)

# Bump feed points for sign-off's drop analysis, written by the floorplan
.PHONY: power-sources-slc_slice
power-sources-slc_slice: $(SLICE_BUILD)/2_floorplan.odb
	cp $(SLICE_BUILD)/sources.toml signoff/slc_slice.power.toml
