TOP_PNR := build/pnr/ltr_top
SLICE_VIEWS := $(TOP_PNR)/slice
SLICE_VIEW_DB ?= $(SLICE_PNR)/6_detail_place.odb
OPENROAD ?= openroad

.PHONY: slice-views place-top congestion-top picture-top route-top gds-top

# The top takes the routed slice's hand-off views by default. SLICE_VIEW_SOURCE=placed writes them from the
# placed slice instead, so that the top can start before the slice is routed.
SLICE_VIEW_SOURCE ?= routed

slice-views: $(SLICE_VIEWS)/ltr_slice.lef $(foreach corner,slow typical fast,$(SLICE_VIEWS)/ltr_slice_$(corner).lib)

ifeq ($(SLICE_VIEW_SOURCE),routed)
$(SLICE_VIEWS)/ltr_slice_%.lib: $(SLICE_PNR)/ltr_slice_%.lib
	@mkdir -p $(@D)
	cp $< $@

$(SLICE_VIEWS)/ltr_slice.lef: $(SLICE_PNR)/ltr_slice.lef
	@mkdir -p $(@D)
	cp $< $@
else
# Each corner's view is written in a session of its own, because with several corners loaded every view takes
# the slow corner's clock-to-output.
$(SLICE_VIEWS)/ltr_slice_%.lib: $(SLICE_VIEW_DB) flow/ltr_top/slice_views.tcl constraints/ltr_slice.sdc $(MEMORY_LIST)
	@mkdir -p $(TOP_PNR)/logs
	@echo "slice view $* from $<"
	@CORNER=$* VIEW_DIR=$(@D) SLICE_DB=$< SDC_FILES=constraints/ltr_slice.sdc MEMORY_LIST=$(MEMORY_LIST) \
	PLATFORM_DIR=$(PLATFORM_DIR) laypnr -exit -no_init -no_splash -threads 8 \
	  -log $(TOP_PNR)/logs/slice_view_$*.log flow/ltr_top/slice_views.tcl > /dev/null 2>&1 \
	  || { tail -20 $(TOP_PNR)/logs/slice_view_$*.log; exit 1; }

$(SLICE_VIEWS)/ltr_slice.lef: $(SLICE_VIEWS)/ltr_slice_slow.lib
	@test -s $@
endif

TOP_FLOW := flow/ltr_top/setup.tcl $(sort $(wildcard flow/lib/*.tcl)) flow/pins/ltr_top.pins \
  constraints/ltr_top.sdc $(MEMORY_LIST) $(SLICE_VIEWS)/ltr_slice.lef $(SLICE_VIEWS)/ltr_slice_slow.lib

# $(1) stage, $(2) its script, $(3) the stage before it
define top_stage
$(TOP_PNR)/$(1).sha256: $(3) FORCE
	$$(call stamp,$(3) flow/ltr_top/$(2).tcl $(TOP_FLOW))

$(TOP_PNR)/$(1).odb: $(TOP_PNR)/$(1).sha256
	$$(call layout_step,flow/ltr_top/$(2).tcl,$(TOP_PNR),$(1),$(TOP_SYNTH)/synth.v,constraints/ltr_top.sdc)
endef

$(eval $(call top_stage,1_floorplan,floorplan,$(TOP_SYNTH)/synth.v))
$(TOP_PNR)/1_floorplan.sha256: $(SLICE_VIEWS)/ltr_slice.lef $(SLICE_VIEWS)/ltr_slice_slow.lib
$(eval $(call top_stage,2_pdn,pdn,$(TOP_PNR)/1_floorplan.odb))
$(eval $(call top_stage,3_scan_swap,scan_swap,$(TOP_PNR)/2_pdn.odb))
$(eval $(call top_stage,4_global_place,global_place,$(TOP_PNR)/3_scan_swap.odb))
$(eval $(call top_stage,5_scan_stitch,scan_stitch,$(TOP_PNR)/4_global_place.odb))
$(eval $(call top_stage,6_detail_place,detail_place,$(TOP_PNR)/5_scan_stitch.odb))

place-top: $(TOP_PNR)/6_detail_place.odb

# one global route of the placed top, for its congestion map
congestion-top: $(TOP_PNR)/reports/congestion.rpt

$(TOP_PNR)/reports/congestion.rpt: $(TOP_PNR)/6_detail_place.odb flow/ltr_top/congestion.tcl
	$(call layout_step,flow/ltr_top/congestion.tcl,$(TOP_PNR),7_congestion,$(TOP_SYNTH)/synth.v,constraints/ltr_top.sdc)

# the router draws no picture, so the placed DEF is drawn by OpenROAD
picture-top: $(TOP_PNR)/ltr_top_placed.png

$(TOP_PNR)/ltr_top_placed.png: $(TOP_PNR)/6_detail_place.odb flow/ltr_top/picture.tcl
	@echo "picture of $(TOP_PNR)/6_detail_place.def"
	@QT_QPA_PLATFORM=offscreen PNR_DIR=$(TOP_PNR) PLATFORM_DIR=$(PLATFORM_DIR) STAGE=6_detail_place IMAGE=$@ \
	$(OPENROAD) -exit -no_init -no_splash -threads 4 -log $(TOP_PNR)/logs/picture.log flow/ltr_top/picture.tcl \
	  > /dev/null 2>&1 || { tail -20 $(TOP_PNR)/logs/picture.log; exit 1; }

# clock tree, routing, ECO and fill, timed with the slice views of both corners
TOP_LATE := flow/ltr_top/corners.tcl tools/hooks/clock_tree.tcl tools/hooks/hold_repair.tcl \
  $(SLICE_VIEWS)/ltr_slice_fast.lib

$(eval $(call top_stage,7_clock,clock,$(TOP_PNR)/6_detail_place.odb $(TOP_LATE)))
$(eval $(call top_stage,8_route,route,$(TOP_PNR)/7_clock.odb $(TOP_LATE)))
$(eval $(call top_stage,9_eco,eco,$(TOP_PNR)/8_route.odb $(TOP_LATE)))
$(eval $(call top_stage,final,finish,$(TOP_PNR)/9_eco.odb $(TOP_LATE)))

route-top: $(TOP_PNR)/final.odb

$(TOP_PNR)/final.def $(TOP_PNR)/final.v: $(TOP_PNR)/final.odb
	@test -s $@

# the top's layout with the kit cells and the routed slice's own GDS
gds-top: $(TOP_PNR)/final.gds $(TOP_PNR)/top.png

$(TOP_PNR)/final.gds: $(TOP_PNR)/final.def $(SLICE_PNR)/final.gds $(SLICE_VIEWS)/ltr_slice.lef scripts/merge_gds.py
	python3 scripts/merge_gds.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(CELL_LEFS) $(abspath $(SLICE_VIEWS)/ltr_slice.lef)) \
	  $(addprefix --gds ,$(CELL_GDS)) --block-gds $(SLICE_PNR)/final.gds --allow-empty 'fakeram.*' --top ltr_top $< $@

$(TOP_PNR)/top.png: $(TOP_PNR)/final.odb flow/ltr_top/picture.tcl
	@echo "picture of $(TOP_PNR)/final.def"
	@QT_QPA_PLATFORM=offscreen PNR_DIR=$(TOP_PNR) PLATFORM_DIR=$(PLATFORM_DIR) STAGE=final IMAGE=$@ \
	$(OPENROAD) -exit -no_init -no_splash -threads 4 -log $(TOP_PNR)/logs/picture_final.log flow/ltr_top/picture.tcl \
	  > /dev/null 2>&1 || { tail -20 $(TOP_PNR)/logs/picture_final.log; exit 1; }
