# synthesis: $(1) top, $(2) build folder, $(3) constraints, $(4) defines, $(5) black boxes
define synthesize
	@echo "synthesis of $(1) in $(2)"
	@rm -rf $(2)/stages
	@SYNTH_TOP=$(1) SYNTH_OUT=$(2) SYNTH_SDC=$(3) SYNTH_DEFINES='$(4)' SYNTH_BLACKBOXES='$(5)' \
	SYNTH_RTL='$(RTL)' SYNTH_LIBS='$(CELL_LIBS_SLOW)' MEMORY_LIST=$(MEMORY_LIST) \
	/usr/bin/time -f '%e s' -o $(2)/synth.time gatesyn tools/synth.tcl > $(2)/synth.log 2>&1 \
	  || { tail -20 $(2)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]' $(2)/synth.log
	@cat $(2)/synth.time
endef

# Equivalence of a netlist with the RTL: $(1) top, $(2) netlist, $(3) stages of its synthesis, $(4) folder, $(5) defines.
# eqcheck refuses paths through the build link and inputs in its own folder, so it runs in the real folder with its
# inputs one level down.
define prove
	rm -rf $(4)
	mkdir -p $(4)/in
	cp $(2) $(4)/in/netlist.v
	cp -r $(3) $(4)/in/stages
	@echo "reference of $(1) in $(4)"
	@gatesyn ref --top $(1) -I rtl $(addprefix -D ,$(5)) $(addprefix --lib ,$(CELL_LIBS_SLOW) $(MEMORY_LIBS_SLOW)) \
	  --findings $(4)/in/findings.txt -o $(4)/in/ref.v $(RTL) > $(4)/ref.log 2>&1 \
	  || { tail -20 $(4)/ref.log; exit 1; }
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(patsubst %,'%',$(CELL_LIBS_SLOW) $(MEMORY_LIBS_SLOW)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['core_clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: 'report.json'"; \
	  echo "threads: 8"; \
	  echo "budget_wall_s: $(EQ_WALL_S)"; } > $(4)/job.yaml
	cd $$(realpath $(4)) && /usr/bin/time -f '%e s' -o eq.time eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; exit $$status
endef

EQ_WALL_S ?= 3600
comma := ,
space := $(empty) $(empty)

# layout step: $(1) script, $(2) layout folder, $(3) stage, $(4) netlist, $(5) constraints
define layout_step
	@echo "layout stage $(3) in $(2)"
	@mkdir -p $(2)/logs
	@PNR_DIR=$(2) NETLIST=$(4) SDC_FILES='$(5)' MEMORY_LIST=$(MEMORY_LIST) PLATFORM_DIR=$(PLATFORM_DIR) \
	/usr/bin/time -f '%e s' -o $(2)/logs/$(3).time laypnr -exit -no_init -no_splash -threads 8 \
	  -log $(2)/logs/$(3).log $(1) > /dev/null 2>&1 || { tail -20 $(2)/logs/$(3).log; exit 1; }
	@cat $(2)/logs/$(3).time
endef

# timing view of one corner, in a session of its own: $(1) script, $(2) layout folder, $(3) corner, $(4) constraints
define layout_view
	@echo "layout view $(3) in $(2)"
	@mkdir -p $(2)/logs
	@PNR_DIR=$(2) VIEW_DIR=$(2) CORNER=$(3) NETLIST=$(2)/final.v SDC_FILES='$(4)' MEMORY_LIST=$(MEMORY_LIST) \
	PLATFORM_DIR=$(PLATFORM_DIR) /usr/bin/time -f '%e s' -o $(2)/logs/view_$(3).time laypnr -exit -no_init -no_splash \
	  -threads 8 -log $(2)/logs/view_$(3).log $(1) > /dev/null 2>&1 || { tail -20 $(2)/logs/view_$(3).log; exit 1; }
	@cat $(2)/logs/view_$(3).time
endef
