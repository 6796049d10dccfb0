SIM_CHECKS := build/checks/sim

.PHONY: check-scan-slice check-scan-top check-scan-cases check-xprop check-xprop-cases

# cell models
CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
CELL_MODELS := $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v) $(CELL_MODEL_DIR)/empty.v

# The kit models only its RVT cells. The LVT and SLVT cells have the same function, so they take renamed copies.
$(SIM_CHECKS)/models/cells_%.v: $(CELL_MODELS)
	@test -n "$(filter %.v,$(CELL_MODELS))" || { echo "FAIL no cell models in $(CELL_MODEL_DIR)"; exit 1; }
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $(CELL_MODELS) > $@

SCAN_MODELS := $(CELL_MODELS) $(SIM_CHECKS)/models/cells_L.v $(SIM_CHECKS)/models/cells_SL.v tb/models/fakeram_256x64.v
SCAN_SLICE_NETLIST ?= $(SLICE_PNR)/5_scan_stitch.v
SCAN_TOP_NETLIST ?= build/pnr/ltr_top/5_scan_stitch.v

# the reset synchronizers have no scan twin and test_mode bypasses them
SCAN_OFF_CHAIN := *reset_sync.stage*

# scan shift: $(1) folder, $(2) top module, $(3) chains, $(4) netlists, top level first, $(5) testbench
define scan_shift
	@for netlist in $(4); do \
	  test -s $$netlist || { echo "FAIL $$netlist is missing, so the chains of $(2) cannot be checked"; exit 1; }; \
	done
	@mkdir -p $(1)
	@tclsh scripts/scan_chains.tcl $(2) $(3) '$(SCAN_OFF_CHAIN)' $(1)/scan_chains.svh $(4) > $(1)/chains.txt; \
	  status=$$?; cat $(1)/chains.txt; exit $$status
	$(call simulate,$(5),$(1)/shift.log,$(1) tb/scan,$(SCAN_MODELS) $(4) tb/scan/scan_shift_check.sv tb/scan/$(5).sv,netlist)
	@grep -q '^SCAN PASS' $(1)/shift.log || { echo "FAIL no SCAN PASS in $(1)/shift.log"; exit 1; }
endef

check-scan-slice: $(SLICE_PNR)/5_scan_stitch.odb $(SCAN_MODELS)
	$(call scan_shift,$(SIM_CHECKS)/slice,ltr_slice,4,$(SCAN_SLICE_NETLIST),slice_scan_tb)

# the top's chains run through its own flops and then the four chains of each slice
check-scan-top: $(SCAN_MODELS)
	$(call scan_shift,$(SIM_CHECKS)/top,ltr_top,8,$(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST),top_scan_tb)

# The check must reject a chain that skips a flop, found by the trace, and a flop whose scan enable is tied low,
# found only by the shift. The copies are made from the slice netlist as it is and not rebuilt.
SCAN_CASES := $(SIM_CHECKS)/scan-cases

check-scan-cases: $(SCAN_MODELS)
	@test -s $(SCAN_SLICE_NETLIST) || { echo "FAIL $(SCAN_SLICE_NETLIST) is missing"; exit 1; }
	rm -rf $(SCAN_CASES)
	mkdir -p $(SCAN_CASES)
	first_qn=$$(awk '/\.QN\(/ { qn = $$0 } /\.SI\(scan_in\[0\]\)/ { print qn; exit }' $(SCAN_SLICE_NETLIST) \
	  | sed 's/.*\.QN(\(.*\)).*/\1/'); \
	  test -n "$$first_qn" && sed "s/\.SI($$first_qn)/.SI(scan_in[0])/" $(SCAN_SLICE_NETLIST) \
	  > $(SCAN_CASES)/skipped_flop.v
	! cmp -s $(SCAN_SLICE_NETLIST) $(SCAN_CASES)/skipped_flop.v
	! $(MAKE) --no-print-directory scan-case SCAN_CASE=skipped_flop > $(SCAN_CASES)/skipped_flop.log 2>&1
	grep -q '^FAIL flop .* is on no chain' $(SCAN_CASES)/skipped_flop/chains.txt
	awk '!done && sub(/\.SE\([^)]*\)/, ".SE(1'"'"'b0)") { done = 1 } { print }' $(SCAN_SLICE_NETLIST) \
	  > $(SCAN_CASES)/enable_low.v
	! cmp -s $(SCAN_SLICE_NETLIST) $(SCAN_CASES)/enable_low.v
	! $(MAKE) --no-print-directory scan-case SCAN_CASE=enable_low > $(SCAN_CASES)/enable_low.log 2>&1
	grep -q '^scan chains: traced' $(SCAN_CASES)/enable_low/chains.txt
	grep -q '^SCAN FAIL' $(SCAN_CASES)/enable_low/shift.log
	@echo "check-scan-cases: both faults found"

.PHONY: scan-case
scan-case:
	$(call scan_shift,$(SCAN_CASES)/$(SCAN_CASE),ltr_slice,4,$(SCAN_CASES)/$(SCAN_CASE).v,slice_scan_tb)

# four-state reset: $(1) folder, $(2) RTL folder
XPROP_FILES := tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_L.v tb/models/INVx1_ASAP7_75t_R.v \
  tb/models/AO22x1_ASAP7_75t_R.v tb/xprop/ltr_xprop_tb.sv

define xprop_run
	$(call simulate,ltr_xprop_tb,$(1)/xprop.log,$(2),$(wildcard $(2)/*.v) $(XPROP_FILES))
	@grep -q '^XPROP PASS' $(1)/xprop.log || { echo "FAIL no XPROP PASS in $(1)/xprop.log"; exit 1; }
endef

check-xprop: $(RTL) $(RTL_INCLUDES) $(XPROP_FILES)
	$(call xprop_run,$(SIM_CHECKS)/xprop,rtl)

# the check must reject a copy of the RTL whose ingress skid counter has no reset
XPROP_BAD := $(SIM_CHECKS)/xprop-cases

check-xprop-cases: $(RTL) $(RTL_INCLUDES) $(XPROP_FILES)
	rm -rf $(XPROP_BAD)
	mkdir -p $(XPROP_BAD)/rtl
	cp $(RTL) $(RTL_INCLUDES) $(XPROP_BAD)/rtl/
	sed -i '/skid_count <= 2.d0;/d' $(XPROP_BAD)/rtl/ltr_ingress.v
	! cmp -s rtl/ltr_ingress.v $(XPROP_BAD)/rtl/ltr_ingress.v
	! $(MAKE) --no-print-directory xprop-bad-run > $(XPROP_BAD)/make.log 2>&1
	grep -q '^XPROP FAIL' $(XPROP_BAD)/xprop.log
	grep -q 'unknown ing0_ready' $(XPROP_BAD)/xprop.log
	@echo "check-xprop-cases: the unreset counter was found"

.PHONY: xprop-bad-run
xprop-bad-run:
	$(call xprop_run,$(XPROP_BAD),$(XPROP_BAD)/rtl)
