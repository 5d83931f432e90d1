# Protocol models

MODEL_BUILD := build/model
MODEL_NAMES := rtx_messages rtx_pipeline
MODEL_THREADS := 4
MODEL_SECONDS := 300

.PHONY: model model-tools

model-tools:
	@command -v rumur >/dev/null 2>&1 || { echo "model: rumur is not installed (Debian package rumur)"; exit 1; }
	@command -v cc >/dev/null 2>&1 || { echo "model: no C compiler"; exit 1; }

# generate and compile each verifier
$(MODEL_BUILD)/%.c: model/protocol/%.m | model-tools
	@mkdir -p $(MODEL_BUILD)
	rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $@ $<

$(MODEL_BUILD)/%.verifier: $(MODEL_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

# run each verifier, which fails on any error, on a time-out or on a missing verdict
model: model-tools $(MODEL_NAMES:%=$(MODEL_BUILD)/%.verifier)
	@status=0; \
	for name in $(MODEL_NAMES); do \
	  echo "model: checking $$name"; \
	  start=$$(date +%s); \
	  timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$$name.verifier > $(MODEL_BUILD)/$$name.log 2>&1; \
	  code=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -E '^[[:space:]]*[0-9]+ states,' $(MODEL_BUILD)/$$name.log | tail -1 | sed 's/^[[:space:]]*//'); \
	  if [ $$code -eq 124 ]; then \
	    echo "model: $$name FAILED, ran past $(MODEL_SECONDS) s"; status=1; \
	  elif [ $$code -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$$name.log; then \
	    echo "model: $$name FAILED (exit $$code), see $(MODEL_BUILD)/$$name.log"; \
	    grep -E 'Assertion failed|violated|read of undefined|error' $(MODEL_BUILD)/$$name.log | head -3; \
	    status=1; \
	  else \
	    echo "model: $$name passed in $$seconds s, $$states"; \
	  fi; \
	done; \
	exit $$status
