# Protocol models of the bucket cache

MODEL_DIR := build/model
MODEL_NAMES := cache_messages cache_pipeline
MODEL_THREADS := 4
MODEL_TIME_LIMIT := 300

.PHONY: model
model: $(foreach name,$(MODEL_NAMES),$(MODEL_DIR)/$(name).log)

.SECONDARY: $(foreach name,$(MODEL_NAMES),$(MODEL_DIR)/$(name).c $(MODEL_DIR)/$(name).verifier)

# Generate the verifier with a fixed thread count
$(MODEL_DIR)/%.c: model/murphi/%.m
	@mkdir -p $(MODEL_DIR)
	@echo "model: generating $*"
	rumur --threads $(MODEL_THREADS) --output $@ $<

$(MODEL_DIR)/%.verifier: $(MODEL_DIR)/%.c
	@echo "model: compiling $*"
	cc -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# A verifier that times out, crashes or prints no verdict fails the target
$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.verifier
	@echo "model: checking $* (limit $(MODEL_TIME_LIMIT) s)"
	@rm -f $@
	@timeout $(MODEL_TIME_LIMIT) $< > $@.part 2>&1 \
	  || { grep -v "^\s*thread" $@.part | tail -n 60; echo "model: $* FAILED"; exit 1; }
	@grep -q "No error found" $@.part \
	  || { tail -n 20 $@.part; echo "model: $* gave no verdict"; exit 1; }
	@mv $@.part $@
	@grep -A2 "State Space Explored" $@ | tail -n 1
	@echo "model: $* passed"
