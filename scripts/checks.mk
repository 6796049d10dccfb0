# physical targets that sign-off does not measure, and flat timing across the hierarchy
CHECKS := build/checks/phys
TOP_FINAL_NETLIST ?= $(TOP_PNR)/final.v
# the kit has one set of RC rules, so the top's one extraction serves both corners
TOP_FINAL_SPEF = $(TOP_PNR)/final.spef
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_RUNS := $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(CHECKS)/flat/$(mode)_$(corner).txt))

.PHONY: check-targets check-targets-slice check-targets-top check-levels flat-timing flat-timing-estimate \
  check-targets-cases flat-timing-cases check-ir-top check-ir-top-cases

check-targets: check-targets-slice check-targets-top check-levels

# The floorplan figure is taken after the scan swap, because the slice is sized for its scan flops.
check-targets-slice:
	$(call check_targets,ltr_slice,$(SLICE_PNR)/3_scan_swap.def,floorplan,$(SLICE_PNR),$(CHECKS)/slice_floorplan.log)
	$(call check_targets,ltr_slice,$(SLICE_PNR)/6_detail_place.def,placed,$(SLICE_PNR),$(CHECKS)/slice_placed.log)
	$(call check_targets,ltr_slice,$(SLICE_PNR)/final.def,final,$(SLICE_PNR),$(CHECKS)/slice_final.log)

check-targets-top:
	$(call check_targets,ltr_top,$(TOP_PNR)/final.def,final,$(TOP_PNR),$(CHECKS)/top_final.log)

# both levels' drops come from their sign-off reports
check-levels: flat-timing
	tclsh scripts/check_levels.tcl build/signoff/ltr_slice/report.json build/signoff/ltr_top/report.json $(CHECKS)/flat

flat-timing: $(FLAT_RUNS)

$(CHECKS)/flat/%.txt: FORCE
	$(call flat_timing,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(@D),$(TOP_FINAL_NETLIST),\
	  $(call TOP_FINAL_SPEF,$(word 2,$(subst _, ,$*))))

# static IR drop of the top's grid, a cross-check of sign-off's figure
# Each slice copy draws its own sign-off run's power, memories included, on its supply pins, at the typical
# corner's supply, and the top's cells take a default activity.
IR_TOP_DB ?= $(TOP_PNR)/final.odb
IR_POWER_TABLE ?= runs/signoff.csv
IR_SUPPLY_V := 0.7
# task data on every ingress port changes in about half the cycles under the sustained workload
IR_INPUT_ACTIVITY := 0.5
# the width of an M9 strap
IR_SOURCE_SIZE := 1.6

check-ir-top: $(SLICE_VIEWS)/ltr_slice_typical.lib
	$(call ir_drop_top,$(CHECKS)/ir_top,$(CHECKS)/ir_top.txt,$(IR_TOP_DB),$(IR_POWER_TABLE))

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
	awk '/^    - slice_scan_in\[0\] \+ NET/ { pin = 1 } pin && sub(/FIXED \( 9900 /, "FIXED ( 82900 ") { pin = 0 } \
	  { print }' $(TOP_PNR)/final.def > $(CHECKS)/cases/scan_pin_off_slice.def
	! cmp -s $(TOP_PNR)/final.def $(CHECKS)/cases/scan_pin_off_slice.def
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -s check-targets-case-scan-pin
	grep -q '^FAIL pins north:u_slice_0 *1 off' $(CHECKS)/cases/scan_pin_off_slice.log
	! tclsh scripts/check_levels.tcl tests/cases/ir_drop_over/slice.json tests/cases/ir_drop_over/top.json \
	  $(CHECKS)/cases > $(CHECKS)/cases/ir_drop_over.log
	grep -q '^FAIL IR drop of both levels *3.07%' $(CHECKS)/cases/ir_drop_over.log
	! tclsh scripts/check_levels.tcl tests/cases/ir_drop_over/no_figure.json tests/cases/ir_drop_over/top.json \
	  $(CHECKS)/cases > $(CHECKS)/cases/no_figure.log
	grep -q '^FAIL IR drop slice *missing' $(CHECKS)/cases/no_figure.log
	! tclsh scripts/check_levels.tcl tests/cases/ir_drop_over/slice.json tests/cases/ir_drop_over/no_figure.json \
	  $(CHECKS)/cases tests/cases/ir_drop_over/ir_top.txt > $(CHECKS)/cases/own_top_figure.log
	grep -q "^info IR drop top *2.41% *from the IR check of the top's grid" $(CHECKS)/cases/own_top_figure.log
	grep -q '^FAIL IR drop of both levels *3.03%' $(CHECKS)/cases/own_top_figure.log
	grep -v '^result' tests/cases/ir_drop_over/ir_top.txt > $(CHECKS)/cases/ir_top_no_verdict.txt
	! tclsh scripts/check_levels.tcl tests/cases/ir_drop_over/slice.json tests/cases/ir_drop_over/no_figure.json \
	  $(CHECKS)/cases $(CHECKS)/cases/ir_top_no_verdict.txt > $(CHECKS)/cases/own_top_no_verdict.log
	grep -q '^FAIL IR drop top *missing' $(CHECKS)/cases/own_top_no_verdict.log

# a missing database fails, ten times the slice power fails, a tenth of it passes
check-ir-top-cases:
	@mkdir -p $(CHECKS)/cases
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -s check-ir-top CHECKS=$(CHECKS)/cases/ir_no_db \
	  IR_TOP_DB=$(CHECKS)/cases/no_such_top.odb > $(CHECKS)/cases/ir_no_db.log 2>&1
	grep -q '^FAIL IR drop ltr_top: database of ltr_top missing' $(CHECKS)/cases/ir_no_db.log
	test ! -e $(CHECKS)/cases/ir_no_db/ir_top.txt
	awk -F, -v OFS=, '$$1 == "ltr_slice" && $$2 == "power_mw" { $$3 *= 10 } { print }' $(IR_POWER_TABLE) \
	  > $(CHECKS)/cases/power_tenfold.csv
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -s check-ir-top CHECKS=$(CHECKS)/cases/ir_tenfold \
	  IR_POWER_TABLE=$(CHECKS)/cases/power_tenfold.csv > $(CHECKS)/cases/ir_tenfold.log 2>&1
	grep -q '^FAIL IR drop ltr_top: VDD' $(CHECKS)/cases/ir_tenfold.log
	grep -q '^result FAIL' $(CHECKS)/cases/ir_tenfold/ir_top.txt
	awk -F, -v OFS=, '$$1 == "ltr_slice" && $$2 == "power_mw" { $$3 /= 10 } { print }' $(IR_POWER_TABLE) \
	  > $(CHECKS)/cases/power_tenth.csv
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -s check-ir-top CHECKS=$(CHECKS)/cases/ir_tenth \
	  IR_POWER_TABLE=$(CHECKS)/cases/power_tenth.csv > $(CHECKS)/cases/ir_tenth.log 2>&1
	grep -q '^PASS IR drop ltr_top: VDD' $(CHECKS)/cases/ir_tenth.log
	grep -q '^result PASS' $(CHECKS)/cases/ir_tenth/ir_top.txt

# the top's feed points, copied from the power-grid step into the sign-off configuration
TOP_POWER_SOURCES := $(TOP_PNR)/reports/power_sources.toml

.PHONY: power-sources check-power-sources check-power-sources-cases
power-sources: $(TOP_PNR)/2_pdn.odb
	python3 scripts/power_sources.py $(TOP_POWER_SOURCES) signoff/ltr_top.toml

check-power-sources: $(TOP_PNR)/2_pdn.odb
	python3 scripts/power_sources.py --check $(TOP_POWER_SOURCES) signoff/ltr_top.toml

# a configuration with one feed point moved, and a report without VSS points, must fail
check-power-sources-cases: $(TOP_PNR)/2_pdn.odb
	@mkdir -p $(CHECKS)/cases
	sed '0,/\["M9", /s//["M9", 1/' signoff/ltr_top.toml > $(CHECKS)/cases/moved_source.toml
	! python3 scripts/power_sources.py --check $(TOP_POWER_SOURCES) $(CHECKS)/cases/moved_source.toml \
	  > $(CHECKS)/cases/moved_source.log 2>&1
	grep -q '^FAIL power sources: .* differs from' $(CHECKS)/cases/moved_source.log
	grep -v '^sources.VSS' $(TOP_POWER_SOURCES) > $(CHECKS)/cases/no_vss_sources.toml
	! python3 scripts/power_sources.py --check $(CHECKS)/cases/no_vss_sources.toml signoff/ltr_top.toml \
	  > $(CHECKS)/cases/no_vss_sources.log 2>&1
	grep -q '^FAIL power sources: no VSS feed point' $(CHECKS)/cases/no_vss_sources.log

.PHONY: check-targets-case-m7
check-targets-case-m7:
	$(call check_targets,ltr_slice,$(CHECKS)/cases/signal_on_m7.def,final,$(SLICE_PNR),$(CHECKS)/cases/signal_on_m7.log)

.PHONY: check-targets-case-scan-pin
check-targets-case-scan-pin:
	$(call check_targets,ltr_top,$(CHECKS)/cases/scan_pin_off_slice.def,final,$(TOP_PNR),$(CHECKS)/cases/scan_pin_off_slice.log)

flat-timing-cases:
	@mkdir -p $(CHECKS)/cases
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -s $(CHECKS)/cases/flat/func_slow.txt TOP_FINAL_NETLIST=$(CHECKS)/cases/no_such_top.v \
	  CHECKS=$(CHECKS)/cases > $(CHECKS)/cases/flat_missing.log 2>&1
	grep -q 'FAIL flat timing: netlist of ltr_top missing' $(CHECKS)/cases/flat_missing.log

# worst setup paths at SS and hold paths at FF of both levels, from their sign-off reports
WORST_PATHS := build/checks/worst_paths
WORST_PATHS_CASE := $(WORST_PATHS)/cases/truncated

.PHONY: worst-paths worst-paths-cases
worst-paths:
	@mkdir -p $(WORST_PATHS)
	python3 scripts/worst_paths.py build/signoff/ltr_slice --output $(WORST_PATHS)/ltr_slice.rst
	python3 scripts/worst_paths.py build/signoff/ltr_top --output $(WORST_PATHS)/ltr_top.rst

# The slice's reports must pass as copied, and fail once the first setup report is cut inside its first path.
worst-paths-cases:
	rm -rf $(WORST_PATHS_CASE)
	for mode in func shift; do for corner in SS FF; do \
	  mkdir -p $(WORST_PATHS_CASE)/timing/$$mode/$$corner && \
	  cp build/signoff/ltr_slice/timing/$$mode/$$corner/setup.rpt build/signoff/ltr_slice/timing/$$mode/$$corner/hold.rpt \
	    build/signoff/ltr_slice/timing/$$mode/$$corner/sta.tsv $(WORST_PATHS_CASE)/timing/$$mode/$$corner/ || exit 1; \
	done; done
	python3 scripts/worst_paths.py $(WORST_PATHS_CASE) > $(WORST_PATHS)/cases/whole.log
	head -n 20 build/signoff/ltr_slice/timing/func/SS/setup.rpt > $(WORST_PATHS_CASE)/timing/func/SS/setup.rpt
	! python3 scripts/worst_paths.py $(WORST_PATHS_CASE) > $(WORST_PATHS)/cases/truncated.log 2>&1
	grep -q '^FAIL worst paths: $(WORST_PATHS_CASE)/timing/func/SS/setup.rpt:1: path ends before its data arrival time' \
	  $(WORST_PATHS)/cases/truncated.log

# The top's Liberty must not ask for hold at an input beyond its clock's shortest insertion delay.
LIBERTY_HOLD := build/checks/liberty_input_hold
TOP_LIBERTY := $(foreach corner,slow typical fast,$(TOP_PNR)/ltr_top_$(corner).lib)

.PHONY: check-liberty-input-hold check-liberty-input-hold-cases

check-liberty-input-hold: $(TOP_LIBERTY) scripts/liberty_input_hold.py scripts/clock_insertion.py
	@mkdir -p $(LIBERTY_HOLD)
	python3 scripts/liberty_input_hold.py $(TOP_LIBERTY) > $(LIBERTY_HOLD)/report.txt; \
	  status=$$?; cat $(LIBERTY_HOLD)/report.txt; exit $$status

# the check must fail on a copy whose first input hold table asks for 2 ns
check-liberty-input-hold-cases: $(TOP_PNR)/ltr_top_slow.lib
	@mkdir -p $(LIBERTY_HOLD)/cases
	awk '/timing_type : hold_rising/ { hold = 1 } hold && !done && sub(/values\("[0-9.]+/, "values(\"2000") \
	  { done = 1 } { print }' $< > $(LIBERTY_HOLD)/cases/raised_hold.lib
	! cmp -s $< $(LIBERTY_HOLD)/cases/raised_hold.lib
	! python3 scripts/liberty_input_hold.py $(LIBERTY_HOLD)/cases/raised_hold.lib > $(LIBERTY_HOLD)/cases/raised_hold.txt
	grep -q '^FAIL raised_hold.lib: .* requires 2000.0 ps of hold' $(LIBERTY_HOLD)/cases/raised_hold.txt
	! python3 scripts/liberty_input_hold.py $(LIBERTY_HOLD)/cases/no_such.lib > $(LIBERTY_HOLD)/cases/missing.txt
	grep -q '^FAIL .*no_such.lib: Liberty file missing' $(LIBERTY_HOLD)/cases/missing.txt
	@echo "check-liberty-input-hold-cases: both faults found"
