CHECK_FLOORPLAN_DEF ?= $(SLICE_PNR)/5_scan_stitch.def
CHECK_FLOORPLAN_ENV = DESIGN=ltr_slice PNR_DIR=$(SLICE_PNR) NETLIST=$(SLICE_SYNTH)/synth.v \
  SDC_FILES=constraints/ltr_slice.sdc MEMORY_LIST=$(MEMORY_LIST) PLATFORM_DIR=$(PLATFORM_DIR)

.PHONY: check-floorplan-slice check-floorplan-cases

# floorplan and scan targets on the stitched placement
check-floorplan-slice: $(SLICE_PNR)/5_scan_stitch.odb scripts/check_floorplan.tcl
	@mkdir -p $(SLICE_PNR)/logs
	@$(CHECK_FLOORPLAN_ENV) CHECK_DEF=$(CHECK_FLOORPLAN_DEF) laypnr -exit -no_init -no_splash -threads 8 \
	  scripts/check_floorplan.tcl > $(SLICE_PNR)/logs/check_floorplan.log 2>&1; status=$$?; \
	  grep -E '^(ok|FAIL|check_floorplan)' $(SLICE_PNR)/logs/check_floorplan.log; exit $$status

# the check must reject a placement whose directory macro turns its pins to the die edge
check-floorplan-cases: $(SLICE_PNR)/5_scan_stitch.odb scripts/check_floorplan.tcl
	@mkdir -p $(SLICE_PNR)/cases
	sed -E '/u_dir_ram_0\.u_ram /s/ FN / N /' $(SLICE_PNR)/5_scan_stitch.def > $(SLICE_PNR)/cases/turned_macro.def
	! $(CHECK_FLOORPLAN_ENV) CHECK_DEF=$(SLICE_PNR)/cases/turned_macro.def laypnr -exit -no_init -no_splash \
	  -threads 8 scripts/check_floorplan.tcl > $(SLICE_PNR)/cases/turned_macro.log 2>&1
	grep -q '^FAIL macro u_dir_ram_0.u_ram is R0' $(SLICE_PNR)/cases/turned_macro.log
