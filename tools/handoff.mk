HANDOFF := build/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift

.PHONY: handoff-timing handoff-timing-cases

# Views written beside each level's database are kept, although make takes them for intermediate files of the
# copies in the hand-off folders.
HANDOFF_VIEWS := $(foreach mode,$(HANDOFF_MODES),$(SLICE_PNR)/ltr_slice_$(mode).sdc $(TOP_PNR)/ltr_top_$(mode).sdc) \
  $(foreach corner,$(HANDOFF_CORNERS),$(TOP_PNR)/ltr_top_$(corner).lib $(TOP_PNR)/ltr_top_$(corner).spef \
  $(TOP_PNR)/reports/views_$(corner).ports.txt) \
  $(SLICE_PNR)/ltr_slice_lvs.v $(TOP_PNR)/ltr_top.lef $(TOP_PNR)/ltr_top_lvs.v
.SECONDARY: $(HANDOFF_VIEWS)

# constraints of one mode as the router and sign-off read them, in a session of their own: $(1) script,
# $(2) layout folder, $(3) mode, $(4) constraints
define layout_mode_view
	@echo "layout constraints $(3) in $(2)"
	@mkdir -p $(2)/logs
	@PNR_DIR=$(2) VIEW_DIR=$(2) MODE=$(3) NETLIST=$(2)/final.v SDC_FILES='$(4)' MEMORY_LIST=$(MEMORY_LIST) \
	PLATFORM_DIR=$(PLATFORM_DIR) /usr/bin/time -f '%e s' -o $(2)/logs/sdc_$(3).time laypnr -exit -no_init -no_splash \
	  -threads 8 -log $(2)/logs/sdc_$(3).log $(1) > /dev/null 2>&1 || { tail -20 $(2)/logs/sdc_$(3).log; exit 1; }
	@cat $(2)/logs/sdc_$(3).time
endef

# slice: the corner views come from the rules of views-slice
$(SLICE_PNR)/ltr_slice_lvs.v: $(SLICE_PNR)/ltr_slice_slow.lib
	@test -s $@

$(SLICE_PNR)/ltr_slice_%.sdc: $(SLICE_PNR)/final.odb flow/ltr_slice/views.tcl $(SLICE_LATE) $(SLICE_FLOW)
	$(call layout_mode_view,flow/ltr_slice/views.tcl,$(SLICE_PNR),$*,constraints/ltr_slice.sdc)

# top, which reads each slice copy by the slice's view of the same corner
TOP_VIEW_INPUTS := $(TOP_PNR)/final.odb flow/ltr_top/views.tcl $(TOP_LATE) $(TOP_FLOW)

$(TOP_PNR)/ltr_top_%.lib: $(TOP_VIEW_INPUTS) $(SLICE_VIEWS)/ltr_slice_%.lib
	$(call layout_view,flow/ltr_top/views.tcl,$(TOP_PNR),$*,constraints/ltr_top.sdc)

$(TOP_PNR)/ltr_top_%.spef: $(TOP_PNR)/ltr_top_%.lib
	@test -s $@

$(TOP_PNR)/reports/views_%.ports.txt: $(TOP_PNR)/ltr_top_%.lib
	@test -s $@

$(TOP_PNR)/ltr_top.lef $(TOP_PNR)/ltr_top_lvs.v: $(TOP_PNR)/ltr_top_slow.lib
	@test -s $@

$(TOP_PNR)/ltr_top_%.sdc: $(TOP_VIEW_INPUTS)
	$(call layout_mode_view,flow/ltr_top/views.tcl,$(TOP_PNR),$*,constraints/ltr_top.sdc)

# the top's timing model against its routed slack at one port of each interface, one corner a session
handoff-timing: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/reports/ltr_top_$(corner).timing.txt)

$(HANDOFF)/reports/ltr_top_%.timing.txt: $(TOP_PNR)/ltr_top_%.lib $(TOP_PNR)/reports/views_%.ports.txt \
  scripts/view_timing.tcl constraints/ltr_top.sdc
	$(call view_timing,$*,$(TOP_PNR)/ltr_top_$*.lib,$(TOP_PNR)/reports/views_$*.ports.txt,$@)

# $(1) corner, $(2) timing model, $(3) routed port table, $(4) report
define view_timing
	@mkdir -p $(dir $(4))
	@rm -f $(4)
	@VIEW_DESIGN=ltr_top VIEW_CORNER=$(1) VIEW_LIB=$(2) VIEW_PORTS=$(3) VIEW_REPORT=$(4) VIEW_SDC=constraints/ltr_top.sdc \
	laypnr -exit -no_init -no_splash -threads 4 -log $(basename $(4)).log scripts/view_timing.tcl > /dev/null 2>&1; \
	  status=$$?; grep -E '^(view timing|FAIL)' $(basename $(4)).log || tail -5 $(basename $(4)).log; \
	  test $$status -eq 0 && test -s $(4)
endef

# the comparison must fail on a missing model and on a port that the model does not have
handoff-timing-cases: $(TOP_PNR)/ltr_top_slow.lib $(TOP_PNR)/reports/views_slow.ports.txt
	@mkdir -p $(HANDOFF)/cases
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -s handoff-timing-case \
	  CASE_LIB=$(HANDOFF)/cases/no_such_model.lib CASE_PORTS=$(TOP_PNR)/reports/views_slow.ports.txt \
	  CASE_REPORT=$(HANDOFF)/cases/no_model.txt > $(HANDOFF)/cases/no_model.out 2>&1
	grep -q '^FAIL ltr_top slow: timing model missing' $(HANDOFF)/cases/no_model.out
	test ! -e $(HANDOFF)/cases/no_model.txt
	sed '1s/^\([a-z_]* [a-z]*\) [^ ]*/\1 no_such_port/' $(TOP_PNR)/reports/views_slow.ports.txt \
	  > $(HANDOFF)/cases/renamed_port.txt
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -s handoff-timing-case \
	  CASE_LIB=$(TOP_PNR)/ltr_top_slow.lib CASE_PORTS=$(HANDOFF)/cases/renamed_port.txt \
	  CASE_REPORT=$(HANDOFF)/cases/renamed_port_report.txt > $(HANDOFF)/cases/renamed_port.out 2>&1
	grep -q '^FAIL ltr_top slow: port no_such_port of the routed table is not a port of the model' \
	  $(HANDOFF)/cases/renamed_port.out
	@echo "handoff-timing-cases: both faults found"

.PHONY: handoff-timing-case
handoff-timing-case:
	$(call view_timing,slow,$(CASE_LIB),$(CASE_PORTS),$(CASE_REPORT))
