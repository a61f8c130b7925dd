# Scan shift and four-state checks

CHECKS_BUILD := build/dev_scan
CHECKS_THREADS := 4
SCAN_SHIFT := python3 scripts/scan_shift/scan_shift.py --threads $(CHECKS_THREADS)
SCAN_CASES := tests/cases/scan_shift
FOUR_STATE := python3 scripts/four_state/four_state.py

.PHONY: scan-shift-slc_bank scan-shift-slc_hub scan-shift-slc_slice scan-shift-bad four-state four-state-bad eco-swap-shapes

# Netlist of a level: SCAN_NETLIST_<level> when given, else build/<level>/final.v, else one
# written from the newest database
scan_level_netlist = $(or $(SCAN_NETLIST_$(1)),$$(scripts/scan_shift/level_netlist.sh $(1) $(CHECKS_BUILD) $(CHECKS_THREADS)))

# Flush and capture every chain of a partition
scan-shift-slc_bank scan-shift-slc_hub: scan-shift-%:
	@netlist=$(call scan_level_netlist,$*) && \
	$(SCAN_SHIFT) --top $* --netlist $$netlist --work $(CHECKS_BUILD)/$* 2>&1 | tee $(CHECKS_BUILD)/scan-shift-$*.log; \
	exit $${PIPESTATUS[0]}

# The top's own two chains and the twenty chains through its blocks
scan-shift-slc_slice:
	@top=$(call scan_level_netlist,slc_slice) && bank=$(call scan_level_netlist,slc_bank) && \
	hub=$(call scan_level_netlist,slc_hub) && \
	$(SCAN_SHIFT) --top slc_slice --netlist $$top --block slc_bank=$$bank --block slc_hub=$$hub \
	  --work $(CHECKS_BUILD)/slc_slice 2>&1 | tee $(CHECKS_BUILD)/scan-shift-slc_slice.log; \
	exit $${PIPESTATUS[0]}

# Run a case that must fail, and stop unless it fails for the stated reason
define checks_expect_failure
	@echo "$(1): $(2)"
	@mkdir -p $(CHECKS_BUILD)/bad
	@if $(3) > $(CHECKS_BUILD)/bad/$(4).log 2>&1; then \
	  tail -5 $(CHECKS_BUILD)/bad/$(4).log; echo "$(1): $(2) passed, so the check is blind to it"; exit 1; fi
	@grep -E 'FAIL|Assertion failed' $(CHECKS_BUILD)/bad/$(4).log | head -6
	@if ! grep -qF '$(5)' $(CHECKS_BUILD)/bad/$(4).log; then \
	  echo "$(1): $(2) failed, but not with '$(5)'"; exit 1; fi
	@echo "$(1): $(2) failed, as it must"
endef

# The test netlist passes, and each broken form of it fails
scan-shift-bad:
	@mkdir -p $(CHECKS_BUILD)/bad
	@echo "scan-shift-bad: sound test netlist"
	@$(SCAN_SHIFT) --top scan_mini --netlist $(SCAN_CASES)/scan_mini.v --expect $(SCAN_CASES)/scan_mini.lengths \
	  --work $(CHECKS_BUILD)/bad/mini > $(CHECKS_BUILD)/bad/mini.log 2>&1 || \
	  { tail -20 $(CHECKS_BUILD)/bad/mini.log; echo "scan-shift-bad: the sound test netlist failed"; exit 1; }
	@grep -E 'scan_mini: PASS' $(CHECKS_BUILD)/bad/mini.log
	$(call checks_expect_failure,scan-shift-bad,links swapped between chains 0 and 1,\
	  $(SCAN_SHIFT) --top scan_mini --netlist $(SCAN_CASES)/scan_mini_swapped_links.v \
	  --work $(CHECKS_BUILD)/bad/swapped,swapped,scan_in[0] ends on scan_out[1])
	$(call checks_expect_failure,scan-shift-bad,scan enable of one flop tied low,\
	  $(SCAN_SHIFT) --top scan_mini --netlist $(SCAN_CASES)/scan_mini_enable_tied_low.v \
	  --work $(CHECKS_BUILD)/bad/enable,enable,chain 0 flush failed)
	$(call checks_expect_failure,scan-shift-bad,expected length of chain 2 one short,\
	  $(SCAN_SHIFT) --top scan_mini --netlist $(SCAN_CASES)/scan_mini.v --expect $(SCAN_CASES)/scan_mini_wrong.lengths \
	  --work $(CHECKS_BUILD)/bad/length,length,chain 2 flush failed)
	$(call checks_expect_failure,scan-shift-bad,scan_en moved 5 cycles from the capture edge,\
	  $(SCAN_SHIFT) --top scan_mini --netlist $(SCAN_CASES)/scan_mini.v --wait 5 \
	  --work $(CHECKS_BUILD)/bad/settle,settle,scan_en settling assertion failed)

# No control output of the RTL unknown after reset
four-state:
	@$(FOUR_STATE) --work $(CHECKS_BUILD)/four_state/rtl 2>&1 | tee $(CHECKS_BUILD)/four-state.log; \
	exit $${PIPESTATUS[0]}

four-state-bad:
	$(call checks_expect_failure,four-state-bad,miss valid unknown for one cycle,\
	  $(FOUR_STATE) --work $(CHECKS_BUILD)/four_state/bad \
	  --wrapper tests/cases/four_state/four_state_dut_x_valid.sv,four_state_x_valid,port mem_miss_valid failed)

# Shape check of the partitions' threshold-voltage ECO, with its bad input
eco-swap-shapes:
	openroad -no_init -no_splash -exit tests/eco_swap_shapes.tcl
