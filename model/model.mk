# MURPHI MODELS

MODEL_BUILD := build/model_murphi
MODEL_NAMES := link pipeline

.PHONY: model
model: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.log)

.SECONDARY: $(MODEL_NAMES:%=$(MODEL_BUILD)/%.c) $(MODEL_NAMES:%=$(MODEL_BUILD)/%.verifier)

$(MODEL_BUILD)/%.c: model/%.m
	mkdir -p $(MODEL_BUILD)
	rumur --threads 4 --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	gcc -O2 -mcx16 -o $@ $< -lpthread

# A model that needs more than five minutes has to be cut down, so the run is stopped there.
$(MODEL_BUILD)/%.log: $(MODEL_BUILD)/%.verifier
	timeout 300 $< > $@.partial || { tail -n 40 $@.partial; rm -f $@.partial; exit 1; }
	mv $@.partial $@
	grep -A 2 "State Space Explored" $@
