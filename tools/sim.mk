# four-state runs of the same bench in Poppy; include after tb/bench.mk
SIM_DIR := build/tb/poppy
SIM_COMMAND := poppy sim -Irtl $(filter %.v,$(BENCH_RTL)) $(BENCH_FILES) --top ltr_tb --seed 1

.PHONY: bench-sim
bench-sim: $(BENCH_RTL) $(BENCH_FILES)
	mkdir -p $(SIM_DIR)
	tb/run_bench.sh "$(SIM_COMMAND)" $(SIM_DIR)/logs
