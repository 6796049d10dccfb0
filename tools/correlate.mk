# the flow's hold slack against sign-off's on the routed layout of a level: with placement estimates, with
# global routes and with the router's extraction, at the fast corner
.PHONY: correlate-slice correlate-top

correlate-slice: $(SLICE_PNR)/final.odb
	$(call correlate,ltr_slice,$(SLICE_PNR),constraints/ltr_slice.sdc)

correlate-top: $(TOP_PNR)/final.odb
	$(call correlate,ltr_top,$(TOP_PNR),constraints/ltr_top.sdc)

# $(1) level, $(2) layout folder, $(3) constraints; CORRELATE_SIGNOFF names another sign-off folder of the level
define correlate
	@test -s $(or $(CORRELATE_SIGNOFF),build/signoff/$(1))/timing/func/FF/sta.tsv || { echo "correlate: no sign-off timing of $(1)"; exit 1; }
	@mkdir -p build/correlate/$(1)
	@for estimate in placement global_route extracted; do \
	  case $$estimate in \
	    global_route) extra="GLOBAL_ROUTE=1" ;; \
	    extracted) extra="SPEF=$(2)/9_eco.spef" ;; \
	    *) extra="" ;; \
	  esac; \
	  env $$extra PNR_DIR=$(2) NETLIST=$(2)/9_eco.v SDC_FILES=$(3) MEMORY_LIST=$(MEMORY_LIST) PLATFORM_DIR=$(PLATFORM_DIR) \
	    STAGE=9_eco CORNER=fast OUT=build/correlate/$(1)/$$estimate.tsv laypnr -exit -no_init -no_splash -threads 8 \
	    -log build/correlate/$(1)/$$estimate.log flow/$(1)/correlate.tcl > /dev/null 2>&1 \
	    || { tail -20 build/correlate/$(1)/$$estimate.log; exit 1; }; \
	done
	python3 scripts/correlate.py $(or $(CORRELATE_SIGNOFF),build/signoff/$(1))/timing/func/FF/sta.tsv \
	  $(foreach estimate,placement global_route extracted,build/correlate/$(1)/$(estimate).tsv) \
	  > build/correlate/$(1)/summary.txt
	cat build/correlate/$(1)/summary.txt
endef
