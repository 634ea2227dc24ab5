# Murphi models

MODEL_DIR := model
MODEL_BUILD := build/model
MODELS := fetch_barrier crossbar_pipeline
MODEL_THREADS := 4
MODEL_VERIFIERS := $(addprefix $(MODEL_BUILD)/,$(addsuffix .verifier,$(MODELS)))

.PHONY: model
model: $(MODEL_VERIFIERS)
	@for name in $(MODELS); do \
	  echo "model: checking $$name"; \
	  if $(MODEL_BUILD)/$$name.verifier > $(MODEL_BUILD)/$$name.log 2>&1; then \
	    grep -a -E "states, .* rules fired" $(MODEL_BUILD)/$$name.log; \
	    echo "model: $$name passed"; \
	  else \
	    grep -a -E "failed|violated|^Startstate|^Rule|error" $(MODEL_BUILD)/$$name.log; \
	    echo "model: $$name FAILED, log in $(MODEL_BUILD)/$$name.log"; \
	    exit 1; \
	  fi; \
	done

.PRECIOUS: $(MODEL_BUILD)/%.c

# generate the verifier source
$(MODEL_BUILD)/%.c: $(MODEL_DIR)/%.m
	@mkdir -p $(@D)
	@echo "model: generating $@"
	rumur --threads $(MODEL_THREADS) --colour off --output $@ $<

# compile the verifier
$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	@echo "model: compiling $@"
	cc -O2 -mcx16 -o $@ $< -lpthread
