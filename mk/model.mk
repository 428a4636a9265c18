# Murphi models of the message protocol and the store-buffer pipeline

MODEL_WORK := build/model
MODEL_NAMES := mob_msg mob_pipe
MODEL_TIMEOUT ?= 300

.PHONY: model

model: $(foreach m,$(MODEL_NAMES),$(MODEL_WORK)/$(m).log)
	@grep -H "No error found\|error\|states explored\|rules fired" $^ | tail -20

# Install the model checker when the machine lacks it
$(MODEL_WORK)/rumur.stamp:
	@mkdir -p $(MODEL_WORK)
	@command -v rumur > /dev/null || { apt-get update && apt-get install -y --no-install-recommends rumur; }
	@rumur --version > $@

# Generate, compile and run one model within the time limit
$(MODEL_WORK)/%.log: model/%.m $(MODEL_WORK)/rumur.stamp
	rumur --output $(MODEL_WORK)/$*.c $<
	cc -std=c11 -O2 -mcx16 -o $(MODEL_WORK)/$* $(MODEL_WORK)/$*.c -lpthread
	@echo "model: running $* (limit $(MODEL_TIMEOUT) s)"
	timeout $(MODEL_TIMEOUT) $(MODEL_WORK)/$* > $@.tmp 2>&1 || { tail -40 $@.tmp; exit 1; }
	@mv $@.tmp $@
	@tail -8 $@
