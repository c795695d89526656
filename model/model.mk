# Protocol models, run outside CI

MODEL_BUILD := build/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300

# build/model/NAME.c from model/NAME.m or from a broken copy in build/model
define model_run
	@mkdir -p $(MODEL_BUILD)
	@command -v rumur >/dev/null || { echo "model: rumur is not installed (apt-get install rumur)"; exit 1; }
	rumur --threads $(MODEL_THREADS) --pack-state off --colour off --output $(MODEL_BUILD)/$(2).c $(1)
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$(2) $(MODEL_BUILD)/$(2).c -lpthread
	@status=0; timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(2) > $(MODEL_BUILD)/$(2).log 2>&1 || status=$$?; \
	tail -n 4 $(MODEL_BUILD)/$(2).log; \
	if [ $$status -eq 124 ]; then echo "model $(2): timeout after $(MODEL_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_BUILD)/$(2).log; then \
	  echo "model $(2): FAILED, see $(MODEL_BUILD)/$(2).log"; exit 1; fi; \
	echo "model $(2): passed"
endef

.PHONY: model model-messages model-tracker model-break

model: model-messages model-tracker

model-messages:
	$(call model_run,model/messages.m,messages)

model-tracker:
	$(call model_run,model/tracker.m,tracker)

# Each copy breaks one rule and must fail with the named error.
define model_break
	@mkdir -p $(MODEL_BUILD)
	@command -v rumur >/dev/null || { echo "model: rumur is not installed"; exit 1; }
	sed '$(3)' model/$(1).m > $(MODEL_BUILD)/$(1)_$(2).m
	@! cmp -s model/$(1).m $(MODEL_BUILD)/$(1)_$(2).m || { echo "break $(1) $(2): edit did not apply"; exit 1; }
	rumur --quiet --threads $(MODEL_THREADS) --pack-state off --colour off --output $(MODEL_BUILD)/$(1)_$(2).c $(MODEL_BUILD)/$(1)_$(2).m
	cc -O2 -mcx16 -o $(MODEL_BUILD)/$(1)_$(2) $(MODEL_BUILD)/$(1)_$(2).c -lpthread
	@timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1)_$(2) > $(MODEL_BUILD)/$(1)_$(2).log 2>&1; \
	if grep -q "$(4)" $(MODEL_BUILD)/$(1)_$(2).log; then echo "break $(1) $(2): failed as expected ($(4))"; \
	else echo "break $(1) $(2): NOT caught"; exit 1; fi
endef

model-break:
	$(call model_break,messages,window,s/^  MAX_AGE: 2;/  MAX_AGE: 3;/,written at or after its merge read)
	$(call model_break,messages,initial_pulse,s/^  return_pulses := 0;/  return_pulses := 1;/,return credits conserved)
	$(call model_break,messages,no_stale_bound,s/^  STALE_RULE: true;/  STALE_RULE: false;/,ownership: result written)
	$(call model_break,tracker,window,s/^  MAX_AGE: 2;/  MAX_AGE: 3;/,data: merged result)
