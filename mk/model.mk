# Murphi models of the message protocol and the store-buffer pipeline

MODEL_WORK := build/model
MODEL_NAMES := mob_msg mob_pipe
MODEL_TIMEOUT ?= 300
MODEL_THREADS ?= 2
MODEL_CC := cc -std=c11 -O2 -mcx16
MODEL_BAD := tests/cases/model_bad

.PHONY: model model-bad

model: $(foreach m,$(MODEL_NAMES),$(MODEL_WORK)/$(m).log)
	@for log in $^; do echo "model: $$log:$$(grep -E 'states, .* rules fired' $$log)"; done

# Install the model checker when the machine lacks it
$(MODEL_WORK)/rumur.stamp:
	@mkdir -p $(MODEL_WORK)
	@command -v rumur > /dev/null || { apt-get update && apt-get install -y --no-install-recommends rumur; }
	@rumur --version > $@

# Generate, compile and run one model within the time limit
$(MODEL_WORK)/%.log: model/%.m $(MODEL_WORK)/rumur.stamp
	rumur --threads $(MODEL_THREADS) --output $(MODEL_WORK)/$*.c $<
	$(MODEL_CC) -o $(MODEL_WORK)/$* $(MODEL_WORK)/$*.c -lpthread
	@echo "model: running $* (limit $(MODEL_TIMEOUT) s)"
	timeout $(MODEL_TIMEOUT) $(MODEL_WORK)/$* > $@.tmp 2>&1 || { tail -40 $@.tmp; exit 1; }
	@grep -q "No error found" $@.tmp || { tail -40 $@.tmp; exit 1; }
	@mv $@.tmp $@
	@tail -8 $@

# Each broken copy must make the checker report its expected error
model-bad: $(MODEL_WORK)/rumur.stamp
	@missing=0; \
	while read -r name expected; do \
	  echo "model-bad: running $$name"; \
	  rumur --quiet --threads 1 --output $(MODEL_WORK)/$$name.c $(MODEL_BAD)/$$name.m || exit 1; \
	  $(MODEL_CC) -o $(MODEL_WORK)/$$name $(MODEL_WORK)/$$name.c -lpthread || exit 1; \
	  timeout $(MODEL_TIMEOUT) $(MODEL_WORK)/$$name > $(MODEL_WORK)/$$name.log 2>&1; status=$$?; \
	  if [ $$status -ne 0 ] && [ $$status -ne 124 ] && grep -qF "$$expected" $(MODEL_WORK)/$$name.log; then \
	    echo "model-bad: $$name failed with '$$expected', as it must"; \
	  else \
	    echo "model-bad: $$name did not fail with '$$expected' (exit $$status)"; missing=1; \
	  fi; \
	done < $(MODEL_BAD)/expected_failures.txt; \
	exit $$missing
