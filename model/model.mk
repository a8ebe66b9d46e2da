MODEL_BUILD := build/model
MODEL_NAMES := fic_source_messages fic_source_pipeline
RUMUR_FLAGS := --quiet --deadlock-detection stuck --threads 4
MODEL_CC := cc -O2 -mcx16

# broken switches that each model must reject
MODEL_VARIANTS := fic_source_messages:1 fic_source_messages:2 \
                  fic_source_pipeline:1 fic_source_pipeline:2 fic_source_pipeline:3 \
                  fic_source_pipeline:5 fic_source_pipeline:6 fic_source_pipeline:7 \
                  fic_source_pipeline:8 fic_source_pipeline:9 fic_source_pipeline:10 \
                  fic_source_pipeline:11

.PHONY: model model-variants

model:
	@mkdir -p $(MODEL_BUILD)
	@for name in $(MODEL_NAMES); do \
	  rumur $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$$name.c model/$$name.m || exit 1; \
	  $(MODEL_CC) -o $(MODEL_BUILD)/$$name $(MODEL_BUILD)/$$name.c -lpthread || exit 1; \
	  echo "model $$name"; \
	  timeout 300 $(MODEL_BUILD)/$$name > $(MODEL_BUILD)/$$name.out 2>&1; \
	  status=$$?; \
	  grep "rules fired in" $(MODEL_BUILD)/$$name.out; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$$name.out; then \
	    echo "FAIL $$name (exit $$status), see $(MODEL_BUILD)/$$name.out"; exit 1; \
	  fi; \
	done

# the verifier exits 1 on an error it found; a crash or time-out is no rejection
model-variants:
	@mkdir -p $(MODEL_BUILD)
	@for pair in $(MODEL_VARIANTS); do \
	  name=$${pair%:*}; variant=$${pair#*:}; base=$(MODEL_BUILD)/$${name}_v$$variant; \
	  sed "s/^  VARIANT: 0;/  VARIANT: $$variant;/" model/$$name.m > $$base.m; \
	  grep -q "^  VARIANT: $$variant;" $$base.m || exit 1; \
	  rumur $(RUMUR_FLAGS) --output $$base.c $$base.m || exit 1; \
	  $(MODEL_CC) -o $$base $$base.c -lpthread || exit 1; \
	  timeout 300 $$base > $$base.out 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "error(s) found" $$base.out; then \
	    echo "rejected $$name variant $$variant: $$(grep -m1 -E 'Assertion failed|failed' $$base.out | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "FAIL $$name variant $$variant not rejected (exit $$status)"; exit 1; \
	  fi; \
	done
