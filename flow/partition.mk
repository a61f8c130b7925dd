# Partition flow for slc_bank and slc_hub

PARTITIONS := slc_bank slc_hub
PARTITION_THREADS := 4
# Detailed routing runs at a fixed eight threads; every other stage at four
PARTITION_ROUTE_THREADS := 8
# Bounds on the detailed router's iterations in the route and ECO stages, for each
# partition. Empty runs the router to its own end, and any marker left fails the stage;
# with a bound the database goes on with its markers, for a first pass to GDS and
# sign-off. The bound is the last iteration run, counted from 0. The hub's router took
# 17 iterations and 5.5 hours to come down to 9 markers. The hub's ECO is bounded too,
# and its touch-up routes the nets of the markers that it leaves again from scratch.
slc_bank_ROUTE_END_ITER :=
slc_bank_ECO_END_ITER :=
slc_hub_ROUTE_END_ITER := 7
slc_hub_ECO_END_ITER := 15
# A partition whose ECO is skipped goes on with its routed database unchanged.
slc_bank_ECO_SKIP :=
slc_hub_ECO_SKIP :=
# A partition's list of nets that its ECO routes again from scratch (flow/common/eco.tcl)
slc_bank_ECO_FREE := flow/slc_bank/eco_free.tcl
slc_hub_ECO_FREE := flow/slc_hub/eco_free.tcl
# A partition whose ECO routes every net again in detail, on the global route's guides,
# in place of the changed nets alone (flow/common/eco.tcl)
slc_bank_ECO_REROUTE_ALL := 1
slc_hub_ECO_REROUTE_ALL :=
# A partition whose ECO only swaps cells between threshold-voltage flavours in place.
slc_bank_ECO_VT_ONLY :=
slc_hub_ECO_VT_ONLY :=
# A partition whose ECO also routes again from scratch every net whose kept wires end on
# a pin across a gcell line from the pin's access points (flow/common/off_access.tcl).
# The hub's full ECO router stopped on pins without access point (DRT-1231) that it had
# not touched, on u_response.g_slot[5].first_q[210] SE and, with that net routed again,
# on u_evict.g_buffer[5].first_q[252] SE; so did the bank's, until every net was routed
# again. The touch-up stage always takes these nets.
slc_bank_ECO_OFF_ACCESS :=
slc_hub_ECO_OFF_ACCESS := 1
# A partition whose hold misses after the ECO are repaired by swapping clock buffers
# between flavours (flow/common/swaps.tcl)
slc_bank_SWAPS := 1
slc_hub_SWAPS := 1
PARTITION_BUILDS := $(addprefix build/,$(PARTITIONS))

# RTL of each partition
PARTITION_COMMON_RTL := rtl/slc_pkg.sv rtl/slc_clock_gate.sv rtl/slc_sync.sv rtl/slc_reset_sync.sv
slc_bank_RTL = $(PARTITION_COMMON_RTL) $(sort $(wildcard rtl/slc_bank*.sv rtl/slc_sram_*.sv))
slc_hub_RTL = $(PARTITION_COMMON_RTL) $(sort $(wildcard rtl/slc_hub*.sv rtl/slc_sram_*.sv))

# Run ORFS in a clean environment, so that settings of other levels never reach it.
# DFFHQx4 has no scan twin, and the platform overwrites DONT_USE_CELLS unless it is given here.
PARTITION_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
partition_orfs = env -i PATH="$$PATH" HOME="$$HOME" FLOW_HOME=$(FLOW_HOME) PYTHON_EXE=$(PYTHON_EXE) \
  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1)/orfs \
  NUM_CORES=$(PARTITION_THREADS) DONT_USE_CELLS="$(PARTITION_DONT_USE)" \
  PARTITION_RTL_FILES="$(addprefix $(CURDIR)/,$($(1)_RTL))" PARTITION_SDC=$(CURDIR)/constraints/$(1).sdc

# Stage sessions
partition_openroad = env DESIGN=$(1) PROJECT_ROOT=$(CURDIR) BUILD_DIR=$(CURDIR)/build/$(1) FLOW_HOME=$(FLOW_HOME) \
  PARTITION_THREADS=$(or $(3),$(PARTITION_THREADS)) $(2) openroad -no_init -no_splash \
  -threads $(or $(3),$(PARTITION_THREADS)) -exit

# Rewrite a key only when the hash of its inputs changes, so that a stage runs again
# when the content of an input changes and never for a new time stamp alone.
define partition_key
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# Run one stage of partition $(1) in its own session, log it and record its time
define partition_stage
	@mkdir -p build/$(1)/logs build/$(1)/reports
	@echo "$(2)-$(1): $(3)"
	@start=$$(date +%s); \
	$(call partition_openroad,$(1),$(5),$(6)) $(4) > build/$(1)/logs/$(2).log 2>&1 \
	  || { tail -40 build/$(1)/logs/$(2).log; echo "$(2)-$(1): failed, see build/$(1)/logs/$(2).log"; exit 1; }; \
	echo "$(2)-$(1): $$(( $$(date +%s) - start )) s" | tee -a build/$(1)/reports/runtime.txt
	@if grep -E '\[(WARNING|ERROR) STA-' build/$(1)/logs/$(2).log; then \
	  echo "$(2)-$(1): constraint warnings"; exit 1; fi
endef

PARTITION_SETUP = flow/common/setup.tcl flow/$*/settings.tcl constraints/$*.sdc

.PHONY: partition-always
.PHONY: $(foreach p,$(PARTITIONS),synth-$(p) floorplan-$(p) gpl-$(p) place-$(p) cts-$(p) route-$(p) eco-$(p) final-$(p) \
  abstract-$(p) check-$(p) clean-$(p))
partition-always:

$(foreach p,$(PARTITIONS),$(eval synth-$(p): build/$(p)/1_synth.v))
$(foreach p,$(PARTITIONS),$(eval floorplan-$(p): build/$(p)/2_floorplan.odb))
$(foreach p,$(PARTITIONS),$(eval gpl-$(p): build/$(p)/5_gpl.odb))
$(foreach p,$(PARTITIONS),$(eval place-$(p): build/$(p)/6_place.odb build/$(p)/reports/6_place_timing.rpt))
$(foreach p,$(PARTITIONS),$(eval cts-$(p): build/$(p)/7_cts.odb))
$(foreach p,$(PARTITIONS),$(eval route-$(p): build/$(p)/9_route.odb))
$(foreach p,$(PARTITIONS),$(eval eco-$(p): build/$(p)/9_eco.odb))
$(foreach p,$(PARTITIONS),$(eval final-$(p): build/$(p)/final.odb build/$(p)/final.gds))
$(foreach p,$(PARTITIONS),$(eval abstract-$(p): build/$(p)/abstract/lef.done build/$(p)/abstract/slow.done \
  build/$(p)/abstract/typical.done build/$(p)/abstract/fast.done))
$(foreach p,$(PARTITIONS),$(eval clean-$(p): ; rm -rf build/$(p)))

# Synthesis
$(addsuffix /keys/synth,$(PARTITION_BUILDS)): build/%/keys/synth: partition-always
	$(call partition_key,$($*_RTL) flow/$*/config.mk flow/common/count_cells.awk constraints/$*.sdc,$(PARTITION_DONT_USE))

$(addsuffix /1_synth.v,$(PARTITION_BUILDS)): build/%/1_synth.v: build/%/keys/synth
	@mkdir -p build/$*/logs build/$*/reports
	rm -rf build/$*/orfs
	@echo "synth-$*: ORFS synthesis at the WC corner"
	@start=$$(date +%s); \
	$(call partition_orfs,$*) synth > build/$*/logs/synth.log 2>&1 \
	  || { tail -40 build/$*/logs/synth.log; exit 1; }; \
	echo "synth-$*: $$(( $$(date +%s) - start )) s" | tee -a build/$*/reports/runtime.txt
	cp build/$*/orfs/reports/asap7/$*/base/synth_stat.txt build/$*/reports/synth_stat.txt
	awk -f flow/common/count_cells.awk build/$*/reports/synth_stat.txt | tee build/$*/reports/synth_cells.txt
	cp build/$*/orfs/results/asap7/$*/base/1_2_yosys.v $@

# Floorplan: outline, macros, pins, taps and low-density regions
$(addsuffix /keys/floorplan,$(PARTITION_BUILDS)): build/%/keys/floorplan: partition-always build/%/1_synth.v
	$(call partition_key,build/$*/1_synth.v $(PARTITION_SETUP) flow/common/pins.tcl flow/$*/floorplan.tcl,)

$(addsuffix /2_floorplan.odb,$(PARTITION_BUILDS)): build/%/2_floorplan.odb: build/%/keys/floorplan
	$(call partition_stage,$*,floorplan,outline macros pins and taps,flow/$*/floorplan.tcl)

# Power grid
$(addsuffix /keys/pdn,$(PARTITION_BUILDS)): build/%/keys/pdn: partition-always build/%/2_floorplan.odb
	$(call partition_key,build/$*/2_floorplan.odb $(PARTITION_SETUP) flow/common/pdn.tcl,)

$(addsuffix /3_pdn.odb,$(PARTITION_BUILDS)): build/%/3_pdn.odb: build/%/keys/pdn
	$(call partition_stage,$*,pdn,power grid,flow/common/pdn.tcl)

# Scan flops
$(addsuffix /keys/scan,$(PARTITION_BUILDS)): build/%/keys/scan: partition-always build/%/3_pdn.odb
	$(call partition_key,build/$*/3_pdn.odb $(PARTITION_SETUP) flow/common/scan.tcl,)

$(addsuffix /4_scan.odb,$(PARTITION_BUILDS)): build/%/4_scan.odb: build/%/keys/scan
	$(call partition_stage,$*,scan,scan flops,flow/common/scan.tcl)

# Global placement and chain stitching
$(addsuffix /keys/gpl,$(PARTITION_BUILDS)): build/%/keys/gpl: partition-always build/%/4_scan.odb
	$(call partition_key,build/$*/4_scan.odb $(PARTITION_SETUP) flow/common/global_place.tcl \
	  flow/common/scan_chains.tcl,)

$(addsuffix /5_gpl.odb,$(PARTITION_BUILDS)): build/%/5_gpl.odb: build/%/keys/gpl
	$(call partition_stage,$*,gpl,timing-driven global placement and scan chains,flow/common/global_place.tcl)

# Spare cells, repair and detailed placement
$(addsuffix /keys/place,$(PARTITION_BUILDS)): build/%/keys/place: partition-always build/%/5_gpl.odb
	$(call partition_key,build/$*/5_gpl.odb $(PARTITION_SETUP) flow/common/detail_place.tcl \
	  $(wildcard flow/$*/spares.tcl),)

$(addsuffix /6_place.odb,$(PARTITION_BUILDS)): build/%/6_place.odb: build/%/keys/place
	$(call partition_stage,$*,place,spares repair and detailed placement,flow/common/detail_place.tcl)

# Placed timing, cell mix and picture
$(addsuffix /keys/report,$(PARTITION_BUILDS)): build/%/keys/report: partition-always build/%/6_place.odb
	$(call partition_key,build/$*/6_place.odb $(PARTITION_SETUP) flow/common/report.tcl,)

$(addsuffix /reports/6_place_timing.rpt,$(PARTITION_BUILDS)): build/%/reports/6_place_timing.rpt: build/%/keys/report
	$(call partition_stage,$*,report,placed timing and picture,flow/common/report.tcl,QT_QPA_PLATFORM=offscreen)
	@grep -E '^(worst|tns|cells|slvt|utilization|picture)' build/$*/logs/report.log

# Clock tree, SRAM clocks and repair at both corners
PARTITION_CORNERS = $(PARTITION_SETUP) flow/common/corners.tcl

$(addsuffix /keys/cts,$(PARTITION_BUILDS)): build/%/keys/cts: partition-always build/%/6_place.odb
	$(call partition_key,build/$*/6_place.odb $(PARTITION_CORNERS) flow/common/scan_chains.tcl \
	  flow/common/cts.tcl,)

$(addsuffix /7_cts.odb,$(PARTITION_BUILDS)): build/%/7_cts.odb: build/%/keys/cts
	$(call partition_stage,$*,cts,clock tree and repair,flow/common/cts.tcl)
	@cat build/$*/reports/7_cts_summary.txt

# Global route and repair on routed wires
$(addsuffix /keys/groute,$(PARTITION_BUILDS)): build/%/keys/groute: partition-always build/%/7_cts.odb
	$(call partition_key,build/$*/7_cts.odb $(PARTITION_CORNERS) flow/common/global_route.tcl,)

$(addsuffix /8_groute.odb,$(PARTITION_BUILDS)): build/%/8_groute.odb: build/%/keys/groute
	$(call partition_stage,$*,groute,global route and repair,flow/common/global_route.tcl)
	@cat build/$*/reports/8_groute_summary.txt

# Decap and detailed route
$(addsuffix /keys/route,$(PARTITION_BUILDS)): build/%/keys/route: partition-always build/%/8_groute.odb
	$(call partition_key,build/$*/8_groute.odb $(PARTITION_CORNERS) flow/common/route.tcl,$(if \
	  $($*_ROUTE_END_ITER),end_iter=$($*_ROUTE_END_ITER)))

$(addsuffix /9_route.odb,$(PARTITION_BUILDS)): build/%/9_route.odb: build/%/keys/route
	$(call partition_stage,$*,route,decap and detailed route,flow/common/route.tcl,ROUTE_END_ITER=$($*_ROUTE_END_ITER),$(PARTITION_ROUTE_THREADS))
	@cat build/$*/reports/9_route_summary.txt

# Timing ECO on the routed wires: hold and setup repair, legalization with every other
# cell held, and routing of the changed nets
$(addsuffix /keys/eco,$(PARTITION_BUILDS)): build/%/keys/eco: partition-always build/%/9_route.odb
	$(call partition_key,build/$*/9_route.odb build/$*/9_route.spef build/$*/reports/9_route_summary.txt \
	  $(PARTITION_CORNERS) flow/common/eco.tcl flow/common/off_access.tcl $($*_ECO_FREE),$(if $($*_ECO_END_ITER),end_iter=$($*_ECO_END_ITER))$(if \
	  $($*_ECO_SKIP), skip)$(if $($*_ECO_VT_ONLY), vt_only)$(if $($*_ECO_REROUTE_ALL), reroute_all)$(if $($*_ECO_OFF_ACCESS), off_access))

$(addsuffix /9_eco.odb,$(PARTITION_BUILDS)): build/%/9_eco.odb: build/%/keys/eco
	$(call partition_stage,$*,eco,timing ECO on the routed database,flow/common/eco.tcl,ECO_END_ITER=$($*_ECO_END_ITER) ECO_SKIP=$($*_ECO_SKIP) ECO_FREE=$(if $($*_ECO_FREE),$(CURDIR)/$($*_ECO_FREE)) ECO_VT_ONLY=$($*_ECO_VT_ONLY) ECO_REROUTE_ALL=$($*_ECO_REROUTE_ALL) ECO_OFF_ACCESS=$($*_ECO_OFF_ACCESS),$(PARTITION_ROUTE_THREADS))
	@cat build/$*/reports/9_eco_summary.txt

# A second round of repair on the ECO's extracted wires, for a partition with TOUCHUP set:
# slew, hold and setup, with the changed nets and the nets whose wires end off their
# pins' access points routed again (flow/common/eco.tcl, ECO_OFF_ACCESS)
# The hub's router iterations there are bounded as in its ECO: its ECO's router took 17
# to 20 minutes an iteration from its sixth on, at 30 to 50 markers.
slc_bank_TOUCHUP := 1
slc_hub_TOUCHUP := 1
# The hub's touch-up only swaps cells between flavours in place and routes no net again:
# a full touch-up on its ECO (0 markers, -17.6 ps setup) had 1,662 nets to route again,
# and the ECO's router, with 1,977, began at 39,087 markers and took 3 h 10 min.
slc_bank_TOUCHUP_END_ITER :=
slc_hub_TOUCHUP_END_ITER := 15
slc_bank_TOUCHUP_VT_ONLY :=
slc_hub_TOUCHUP_VT_ONLY := 1
$(addsuffix /keys/touchup,$(PARTITION_BUILDS)): build/%/keys/touchup: partition-always build/%/9_eco.odb
	$(call partition_key,build/$*/9_eco.odb build/$*/9_eco.spef build/$*/reports/9_eco_summary.txt \
	  $(PARTITION_CORNERS) flow/common/eco.tcl flow/common/off_access.tcl,off_access$(if $($*_TOUCHUP_END_ITER), end_iter=$($*_TOUCHUP_END_ITER))$(if \
	  $($*_TOUCHUP_VT_ONLY), vt_only))

$(addsuffix /9_touchup.odb,$(PARTITION_BUILDS)): build/%/9_touchup.odb: build/%/keys/touchup
	$(call partition_stage,$*,touchup,second repair on the ECO's wires,flow/common/eco.tcl,ECO_SOURCE=9_eco ECO_TARGET=9_touchup ECO_OFF_ACCESS=1 ECO_END_ITER=$($*_TOUCHUP_END_ITER) ECO_VT_ONLY=$($*_TOUCHUP_VT_ONLY),$(PARTITION_ROUTE_THREADS))
	@cat build/$*/reports/9_touchup_summary.txt

# A third round for a partition with TOUCHUP2 set, on the touch-up's extracted wires. The
# bank's touch-up repaired slew by buffering scan links, which left their drivers' nets
# with the route's longer parasitics in the repair's view; two hold checks into a data
# array then read -22.2 ps once routed. Four threads, beside the hub's route.
slc_bank_TOUCHUP2 := 1
slc_hub_TOUCHUP2 :=
$(addsuffix /keys/touchup2,$(PARTITION_BUILDS)): build/%/keys/touchup2: partition-always build/%/9_touchup.odb
	$(call partition_key,build/$*/9_touchup.odb build/$*/9_touchup.spef build/$*/reports/9_touchup_summary.txt \
	  $(PARTITION_CORNERS) flow/common/eco.tcl flow/common/off_access.tcl,off_access)

$(addsuffix /9_touchup2.odb,$(PARTITION_BUILDS)): build/%/9_touchup2.odb: build/%/keys/touchup2
	$(call partition_stage,$*,touchup2,third repair on the touch-up's wires,flow/common/eco.tcl,ECO_SOURCE=9_touchup ECO_TARGET=9_touchup2 ECO_OFF_ACCESS=1,$(PARTITION_THREADS))
	@cat build/$*/reports/9_touchup2_summary.txt

# Hold repair by clock buffer flavour swaps on the routed database, for a partition with
# SWAPS set (flow/common/swaps.tcl); the others go on unchanged
partition_swaps_source = $(if $($(1)_TOUCHUP2),9_touchup2,$(if $($(1)_TOUCHUP),9_touchup,9_eco))
.SECONDEXPANSION:
$(addsuffix /keys/swaps,$(PARTITION_BUILDS)): build/%/keys/swaps: partition-always build/%/$$(call partition_swaps_source,$$*).odb
	$(call partition_key,build/$*/$(call partition_swaps_source,$*).odb build/$*/$(call partition_swaps_source,$*).spef \
	  $(PARTITION_CORNERS) flow/common/swaps.tcl,$(if $($*_SWAPS),swaps))

$(addsuffix /9_swaps.odb,$(PARTITION_BUILDS)): build/%/9_swaps.odb: build/%/keys/swaps
	$(call partition_stage,$*,swaps,hold repair by clock buffer flavour swaps,flow/common/swaps.tcl,SWAPS=$($*_SWAPS) SWAPS_SOURCE=$(call partition_swaps_source,$*))
	@cat build/$*/reports/9_swaps_summary.txt

# Fill, final database, DEF and SPEF
$(addsuffix /keys/final,$(PARTITION_BUILDS)): build/%/keys/final: partition-always build/%/9_swaps.odb
	$(call partition_key,build/$*/9_swaps.odb $(PARTITION_CORNERS) flow/common/finish.tcl flow/common/port_names.tcl,)

$(addsuffix /final.odb,$(PARTITION_BUILDS)): build/%/final.odb: build/%/keys/final
	$(call partition_stage,$*,final,fill and final views,flow/common/finish.tcl)
	@cat build/$*/reports/final_summary.txt

# GDS from the final DEF and the kit's cell layouts. The SRAMs have no layout and stay
# empty cells, which the sign-off decks treat as black boxes.
PARTITION_CELL_GDS = $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(addsuffix /final.gds,$(PARTITION_BUILDS)): build/%/final.gds: build/%/final.odb
	@echo "gds-$*: stream the final DEF"
	@start=$$(date +%s); \
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$* -rd in_def=build/$*/final.def \
	  -rd in_files="$(PARTITION_CELL_GDS)" -rd seal_file= -rd out_file=build/$*/final.tmp.gds \
	  -rd tech_file=build/$*/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  > build/$*/logs/gds.log 2>&1 || { tail -20 build/$*/logs/gds.log; echo "gds-$*: failed"; exit 1; }; \
	echo "gds-$*: $$(( $$(date +%s) - start )) s" | tee -a build/$*/reports/runtime.txt
	@if grep -iE '^\[ERROR\]|^warning:.*via' build/$*/logs/gds.log; then \
	  echo "gds-$*: stream errors or lost vias"; exit 1; fi
	mv build/$*/final.tmp.gds $@

# Abstracts for the top, one session for each corner, made from the final database. These
# are the hand-off views, and the top is placed, routed and signed off with them.
partition_abstract_source = final

$(addsuffix /keys/abstract,$(PARTITION_BUILDS)): build/%/keys/abstract: partition-always build/%/final.odb
	$(call partition_key,build/$*/$(call partition_abstract_source,$*).odb \
	  $(if $(filter final,$(call partition_abstract_source,$*)),build/$*/final.spef) \
	  $(PARTITION_SETUP) flow/common/abstract.tcl,)

$(addsuffix /abstract/lef.done,$(PARTITION_BUILDS)): build/%/abstract/lef.done: build/%/keys/abstract
	$(call partition_stage,$*,abstract_lef,abstract LEF,flow/common/abstract.tcl,ABSTRACT_VIEW=lef \
	  ABSTRACT_SOURCE=$(call partition_abstract_source,$*).odb)
	@mkdir -p $(@D) && touch $@

$(addsuffix /abstract/slow.done,$(PARTITION_BUILDS)): build/%/abstract/slow.done: build/%/keys/abstract
	$(call partition_stage,$*,abstract_slow,timing view at SS,flow/common/abstract.tcl,ABSTRACT_VIEW=slow \
	  ABSTRACT_SOURCE=$(call partition_abstract_source,$*).odb)
	@mkdir -p $(@D) && touch $@

$(addsuffix /abstract/typical.done,$(PARTITION_BUILDS)): build/%/abstract/typical.done: build/%/keys/abstract
	$(call partition_stage,$*,abstract_typical,timing view at TT,flow/common/abstract.tcl,ABSTRACT_VIEW=typical \
	  ABSTRACT_SOURCE=$(call partition_abstract_source,$*).odb)
	@mkdir -p $(@D) && touch $@

$(addsuffix /abstract/fast.done,$(PARTITION_BUILDS)): build/%/abstract/fast.done: build/%/keys/abstract
	$(call partition_stage,$*,abstract_fast,timing view at FF,flow/common/abstract.tcl,ABSTRACT_VIEW=fast \
	  ABSTRACT_SOURCE=$(call partition_abstract_source,$*).odb)
	@mkdir -p $(@D) && touch $@

# Views of the routed tree for the top's implementation, one session for each corner.
# They are made from the global route's database, so that the top can be placed and
# routed while the partition is still in detailed routing. The final views above are
# the hand-off and sign-off views.
$(addsuffix /keys/tree_views,$(PARTITION_BUILDS)): build/%/keys/tree_views: partition-always build/%/8_groute.odb
	$(call partition_key,build/$*/8_groute.odb $(PARTITION_SETUP) flow/common/abstract.tcl,)

define partition_tree_view
build/$(1)/tree/$(2).done: build/$(1)/keys/tree_views
	$$(call partition_stage,$(1),tree_$(2),tree view $(2),flow/common/abstract.tcl,ABSTRACT_VIEW=$(2) \
	  ABSTRACT_SOURCE=8_groute.odb ABSTRACT_DIR=$(CURDIR)/build/$(1)/tree)
	@touch $$@
endef
$(foreach p,$(PARTITIONS),$(foreach v,lef slow fast,$(eval $(call partition_tree_view,$(p),$(v)))))
$(foreach p,$(PARTITIONS),$(eval tree-views-$(p): $(foreach v,lef slow fast,build/$(p)/tree/$(v).done)))
.PHONY: $(foreach p,$(PARTITIONS),tree-views-$(p))

# Floorplan and scan targets on the globally placed database
partition_check = env DESIGN=$(1) PROJECT_ROOT=$(CURDIR) CHECK_DB=build/$(1)/5_gpl.odb CHECK_SETTINGS=$(2) \
  openroad -no_init -no_splash -threads $(PARTITION_THREADS) -exit scripts/check_floorplan.tcl

$(addprefix check-,$(PARTITIONS)): check-%: build/%/5_gpl.odb
	$(call partition_check,$*,flow/$*/settings.tcl)

# The check must fail on settings that break the targets
.PHONY: check-floorplan-bad-settings
check-floorplan-bad-settings: build/slc_bank/5_gpl.odb
	@if $(call partition_check,slc_bank,tests/cases/check_floorplan/slc_bank_bad_settings.tcl); then \
	  echo "check_floorplan passed bad settings"; exit 1; else echo "check_floorplan failed on bad settings, as it must"; fi
