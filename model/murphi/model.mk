# model checking of ordering, fences and the bank pipeline, run outside CI

MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300
MODEL_RUNS := atu_messages atu_bank_pipeline atu_bank_pipeline_port atu_walker_stage

.PHONY: model model-faults
.PRECIOUS: $(MODEL_BUILD)/%.c $(MODEL_BUILD)/%.verifier

model: $(foreach run,$(MODEL_RUNS),$(MODEL_BUILD)/$(run).pass)

$(MODEL_BUILD)/atu_messages.m $(MODEL_BUILD)/atu_bank_pipeline.m $(MODEL_BUILD)/atu_walker_stage.m: $(MODEL_BUILD)/%.m: $(MODEL_SOURCE)/%.m
	mkdir -p $(MODEL_BUILD)
	cp $< $@

# the port run gives the bank four miss-queue entries, so that cycle 6 can be
# busy in every cycle and only the two-cycle hold keeps a pull from starving,
# and drops the reachability covers, which need invalidations and faults
$(MODEL_BUILD)/atu_bank_pipeline_port.m: $(MODEL_SOURCE)/atu_bank_pipeline.m
	mkdir -p $(MODEL_BUILD)
	sed -e 's/^  MISS_DEPTH: 3;/  MISS_DEPTH: 4;/' \
	    -e 's/^  FLIGHT_MAX: 7;/  FLIGHT_MAX: 8;/' \
	    -e 's/^  PULL_DEPTH: 0;/  PULL_DEPTH: 2;/' \
	    -e 's/^  INVAL_BUDGET: 2;/  INVAL_BUDGET: 0;/' \
	    -e 's/^  FAULT_BUDGET: 2;/  FAULT_BUDGET: 0;/' \
	    -e '/^ *cover "/d' $< > $@.tmp
	test $$(grep -c -E '^  (MISS_DEPTH: 4|FLIGHT_MAX: 8|PULL_DEPTH: 2|INVAL_BUDGET: 0|FAULT_BUDGET: 0);' $@.tmp) -eq 5
	mv $@.tmp $@

$(MODEL_BUILD)/%.c: $(MODEL_BUILD)/%.m
	command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur ; }
	rumur --threads $(MODEL_THREADS) --pack-state off --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# a run passes only when the verifier exits cleanly within the limit and says so
$(MODEL_BUILD)/%.pass: $(MODEL_BUILD)/%.verifier
	rm -f $@
	status=0; timeout $(MODEL_TIME_LIMIT) $< > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "$*: did not finish in $(MODEL_TIME_LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then tail -n 40 $(MODEL_BUILD)/$*.log; echo "$*: verifier exit $$status"; exit 1; fi
	grep -q 'No error found' $(MODEL_BUILD)/$*.log
	echo "$*: $$(grep -E '^[[:space:]]*[0-9]+ states,' $(MODEL_BUILD)/$*.log | tr -s '[:space:]' ' ')"
	touch $@

# seeded faults: each must make its model report an error
model-faults: $(MODEL_BUILD)/atu_messages.m $(MODEL_BUILD)/atu_bank_pipeline.m $(MODEL_BUILD)/atu_bank_pipeline_port.m \
  $(MODEL_BUILD)/atu_walker_stage.m
	python3 $(MODEL_SOURCE)/seed_faults.py --build $(MODEL_BUILD) --threads $(MODEL_THREADS) --time-limit $(MODEL_TIME_LIMIT)
