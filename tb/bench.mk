BENCH_DIR := build/tb
BENCH_RTL := $(wildcard rtl/*.v) $(wildcard rtl/*.vh)
BENCH_FILES := tb/models/fakeram_256x64.v tb/models/ICGx1_ASAP7_75t_L.v tb/models/INVx1_ASAP7_75t_R.v \
	tb/models/AO22x1_ASAP7_75t_R.v \
	tb/ltr_ref_model.sv tb/ltr_engine_model.sv tb/ltr_ring_master.sv tb/ltr_tb.sv
BENCH_FLAGS := --binary --timing -j 8 --top-module ltr_tb -Irtl -Wno-fatal -Wno-lint -Wno-style \
	-Wno-TIMESCALEMOD -Wno-ZERODLY

# build/tb/<variant>/Vltr_tb, one build per ingress FIFO depth
define bench_build
	verilator $(BENCH_FLAGS) $(2) -Mdir $(BENCH_DIR)/$(1) $(filter %.v,$(BENCH_RTL)) $(BENCH_FILES) \
		> $(BENCH_DIR)/$(1).build.log 2>&1 || (tail -n 30 $(BENCH_DIR)/$(1).build.log; false)
endef

$(BENCH_DIR)/main/Vltr_tb: $(BENCH_RTL) $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)
	$(call bench_build,main,)

$(BENCH_DIR)/depth%/Vltr_tb: $(BENCH_RTL) $(BENCH_FILES)
	mkdir -p $(BENCH_DIR)
	$(call bench_build,depth$*,+define+LTR_INGRESS_FIFO_DEPTH=$*)

.PHONY: bench bench-depth bench-random-rate
bench: $(BENCH_DIR)/main/Vltr_tb
	tb/run_bench.sh $< $(BENCH_DIR)/logs

# The workload at the smallest and largest accepted FIFO depth must reach the rate goal. The planned depth of 8 has
# no goal of its own, so its run must pass but its rate is only reported.
BENCH_DEPTH_GOAL := +min_slots_per_kcycle=7950

bench-depth: $(BENCH_DIR)/depth4/Vltr_tb $(BENCH_DIR)/depth8/Vltr_tb $(BENCH_DIR)/depth12/Vltr_tb
	status=0; \
	for depth in 4 8 12; do \
		run="+test=workload"; \
		test $$depth = 8 || run="$$run $(BENCH_DEPTH_GOAL)"; \
		rm -rf $(BENCH_DIR)/logs-depth$$depth; \
		tb/run_bench.sh $(BENCH_DIR)/depth$$depth/Vltr_tb $(BENCH_DIR)/logs-depth$$depth "$$run" || status=1; \
	done; \
	for depth in 4 8 12; do \
		cat $(BENCH_DIR)/logs-depth$$depth/test=workload*.log | awk -v depth=$$depth ' \
			$$1 == "FIGURE" && $$2 == "tasks_per_kcycle" { tasks = $$3 } \
			$$1 == "FIGURE" && $$2 == "updates_per_kcycle" { updates = $$3 } \
			END { \
				if (tasks == "" || updates == "") { print "FAIL depth " depth ": no workload figures"; exit 1 } \
				printf "depth %2d: %d tasks and %d updates per 1000 cycles, %d slots\n", \
					depth, tasks, updates, tasks + 2 * updates }' || status=1; \
	done; \
	exit $$status

# Tasks spread at random over slices and engines, judged against the same goal. The run is kept out of
# tb/runs.json, because the design misses the goal on this traffic.
BENCH_RANDOM_RATE_GOAL := +min_slots_per_kcycle=7950

bench-random-rate: $(BENCH_DIR)/main/Vltr_tb
	status=0; \
	for seed in 1 2; do \
		rm -rf $(BENCH_DIR)/logs-random-rate$$seed; \
		tb/run_bench.sh $< $(BENCH_DIR)/logs-random-rate$$seed "+test=random_rate +seed=$$seed $(BENCH_RANDOM_RATE_GOAL)" \
			|| status=1; \
	done; \
	for seed in 1 2; do \
		cat $(BENCH_DIR)/logs-random-rate$$seed/test=random_rate*.log | awk -v seed=$$seed ' \
			$$1 == "FIGURE" && $$2 == "tasks_per_kcycle" { tasks = $$3 } \
			$$1 == "FIGURE" && $$2 == "updates_per_kcycle" { updates = $$3 } \
			END { \
				if (tasks == "" || updates == "") { print "FAIL seed " seed ": no random rate figures"; exit 1 } \
				printf "seed %d: %d tasks and %d updates per 1000 cycles, %d slots\n", \
					seed, tasks, updates, tasks + 2 * updates }' || status=1; \
	done; \
	exit $$status
