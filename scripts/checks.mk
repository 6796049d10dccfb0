# physical targets that sign-off does not measure, and flat timing across the hierarchy
CHECKS := build/checks/phys
TOP_FINAL_NETLIST ?= $(TOP_PNR)/final.v
# the kit has one set of RC rules, so the top's one extraction serves both corners
TOP_FINAL_SPEF = $(TOP_PNR)/final.spef
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(CHECKS)/flat/$(mode)_$(corner).txt))

.PHONY: check-targets check-targets-slice check-targets-top check-levels flat-timing flat-timing-estimate \
  check-targets-cases flat-timing-cases

check-targets: check-targets-slice check-targets-top check-levels

# The floorplan figure is taken after the scan swap, because the slice is sized for its scan flops.
check-targets-slice:
	$(call check_targets,ltr_slice,$(SLICE_PNR)/3_scan_swap.def,floorplan,$(SLICE_PNR),$(CHECKS)/slice_floorplan.log)
	$(call check_targets,ltr_slice,$(SLICE_PNR)/6_detail_place.def,placed,$(SLICE_PNR),$(CHECKS)/slice_placed.log)
	$(call check_targets,ltr_slice,$(SLICE_PNR)/final.def,final,$(SLICE_PNR),$(CHECKS)/slice_final.log)

check-targets-top:
	$(call check_targets,ltr_top,$(TOP_PNR)/final.def,final,$(TOP_PNR),$(CHECKS)/top_final.log)

check-levels: flat-timing
	tclsh scripts/check_levels.tcl build/signoff/ltr_slice/report.json build/signoff/ltr_top/report.json $(CHECKS)/flat

flat-timing: $(FLAT_RUNS)

$(CHECKS)/flat/%.txt: FORCE
	$(call flat_timing,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(@D),$(TOP_FINAL_NETLIST),\
	  $(call TOP_FINAL_SPEF,$(word 2,$(subst _, ,$*))))

# Until the top is routed, the placed top is timed with ideal wires and clocks and the slices' parasitics.
flat-timing-estimate: $(subst /flat/,/flat_estimate/,$(FLAT_RUNS))

$(CHECKS)/flat_estimate/%.txt: FORCE
	$(call flat_timing,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(@D),$(TOP_PNR)/6_detail_place.v,,\
	  FLAT_ESTIMATE=1)

# each check must fail on a bad input
check-targets-cases:
	@mkdir -p $(CHECKS)/cases
	awk '/^NETS / { nets = 1 } nets && !done && sub(/NEW M5 /, "NEW M7 ") { done = 1 } { print }' \
	  $(SLICE_PNR)/final.def > $(CHECKS)/cases/signal_on_m7.def
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -s check-targets-case-m7
	grep -q '^FAIL signal routing *up to M7' $(CHECKS)/cases/signal_on_m7.log
	! tclsh scripts/check_levels.tcl tests/cases/ir_drop_over/slice.json tests/cases/ir_drop_over/top.json \
	  $(CHECKS)/cases > $(CHECKS)/cases/ir_drop_over.log
	grep -q '^FAIL IR drop of both levels *3.07%' $(CHECKS)/cases/ir_drop_over.log
	! tclsh scripts/check_levels.tcl tests/cases/ir_drop_over/no_figure.json tests/cases/ir_drop_over/top.json \
	  $(CHECKS)/cases > $(CHECKS)/cases/no_figure.log
	grep -q '^FAIL IR drop slice *missing' $(CHECKS)/cases/no_figure.log

.PHONY: check-targets-case-m7
check-targets-case-m7:
	$(call check_targets,ltr_slice,$(CHECKS)/cases/signal_on_m7.def,final,$(SLICE_PNR),$(CHECKS)/cases/signal_on_m7.log)

flat-timing-cases:
	@mkdir -p $(CHECKS)/cases
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -s $(CHECKS)/cases/flat/func_slow.txt TOP_FINAL_NETLIST=$(CHECKS)/cases/no_such_top.v \
	  CHECKS=$(CHECKS)/cases > $(CHECKS)/cases/flat_missing.log 2>&1
	grep -q 'FAIL flat timing: netlist of ltr_top missing' $(CHECKS)/cases/flat_missing.log
