# four-state runs of the same bench in Poppy; include after tb/bench.mk
SIM_DIR := build/tb/poppy
SIM_COMMAND := poppy sim -Irtl $(filter %.v,$(BENCH_RTL)) $(BENCH_FILES) --top ltr_tb --seed 1

.PHONY: bench-sim
bench-sim: $(BENCH_RTL) $(BENCH_FILES)
	mkdir -p $(SIM_DIR)
	tb/run_bench.sh "$(SIM_COMMAND)" $(SIM_DIR)/logs

# one four-state run: $(1) top, $(2) log, $(3) include folders, $(4) sources, $(5) "netlist" for cells without
# their timing paths
SIM_TIMEOUT_S ?= 1200

define simulate
	@mkdir -p $(dir $(2))
	@echo "simulation of $(1), log $(2)"
	@/usr/bin/time -f '%e s' -o $(2).time timeout $(SIM_TIMEOUT_S) poppy sim $(if $(filter netlist,$(5)),-nospecify) \
	  $(addprefix -I,$(3)) $(4) --top $(1) --seed 1 --threads 4 --build-threads 4 > $(2) 2>&1; \
	  status=$$?; grep -v 'names an instance and a net' $(2) | tail -n 25; cat $(2).time; exit $$status
endef
