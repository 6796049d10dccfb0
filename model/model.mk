MODEL_BUILD := build/model
MODEL_RUMUR_FLAGS := --threads 4 --deadlock-detection stuttering
MODEL_CC := gcc -O2 -mcx16 -std=c11
MODEL_TIME_LIMIT := 300

.PHONY: model model-faults
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier $(MODEL_BUILD)/faults/%.m $(MODEL_BUILD)/faults/%.c

model: $(MODEL_BUILD)/dir_update.log $(MODEL_BUILD)/dir_pipeline.log

model-faults: $(MODEL_BUILD)/faults/uncorrectable.log $(MODEL_BUILD)/faults/hit.log $(MODEL_BUILD)/faults/skid.log

$(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(@D)
	rumur $(MODEL_RUMUR_FLAGS) --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

# a run that times out or stops on an error fails
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	timeout $(MODEL_TIME_LIMIT) $< > $@.run 2>&1 || { grep -v 'states explored' $@.run | tail -60; exit 1; }
	grep -q 'No error found' $@.run
	grep -E 'states, .* rules fired' $@.run
	mv $@.run $@

# faults, each expected to stop with its own message
$(MODEL_BUILD)/faults/uncorrectable.m: model/dir_update.m
	mkdir -p $(@D)
	sed 's/^  UNCORRECTABLE_RULE: true;$$/  UNCORRECTABLE_RULE: false;/' $< > $@
	! cmp -s $< $@

$(MODEL_BUILD)/faults/hit.m: model/dir_update.m
	mkdir -p $(@D)
	sed 's/^    if !hit & s\.way\[w\]\.valid then$$/    if false then/' $< > $@
	! cmp -s $< $@

$(MODEL_BUILD)/faults/skid.m: model/dir_pipeline.m
	mkdir -p $(@D)
	sed 's/^  SKID_RULE: true;$$/  SKID_RULE: false;/' $< > $@
	! cmp -s $< $@

MODEL_FAULT_uncorrectable := a lookup returns the owner of the last applied set-owner
MODEL_FAULT_hit := at most one usable way per tag
MODEL_FAULT_skid := set read data lost behind a stalled lookup stage

# one thread, so that the same counterexample is found first on every run
$(MODEL_BUILD)/faults/%.c: $(MODEL_BUILD)/faults/%.m
	rumur $(MODEL_RUMUR_FLAGS) --threads 1 --output $@ $<

$(MODEL_BUILD)/faults/%.log: $(MODEL_BUILD)/faults/%.verifier
	timeout $(MODEL_TIME_LIMIT) $< > $@.run 2>&1; test $$? -eq 1
	grep -F -q '$(MODEL_FAULT_$*)' $@.run
	grep -F '$(MODEL_FAULT_$*)' $@.run
	mv $@.run $@
