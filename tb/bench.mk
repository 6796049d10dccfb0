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

.PHONY: bench bench-depth
bench: $(BENCH_DIR)/main/Vltr_tb
	tb/run_bench.sh $< $(BENCH_DIR)/logs

# the workload at the smallest and largest accepted FIFO depth must still reach the rate goal
bench-depth: $(BENCH_DIR)/depth4/Vltr_tb $(BENCH_DIR)/depth12/Vltr_tb
	status=0; \
	for depth in 4 12; do \
		tb/run_bench.sh $(BENCH_DIR)/depth$$depth/Vltr_tb $(BENCH_DIR)/logs-depth$$depth \
			"+test=workload +min_slots_per_kcycle=7950" || status=1; \
	done; \
	exit $$status
