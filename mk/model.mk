# PROTOCOL MODELS

MODEL_BUILD   := $(BUILD)/model
MODEL_SOURCES := $(sort $(wildcard model/murphi/*.m))
MODEL_THREADS := 2
MODEL_SECONDS := 300

# rumur runs the generated checker, which exits non-zero on an error and prints
# "No error found." only after the whole space, liveness included, was covered.
define model_run
rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --output $(MODEL_BUILD)/$(1).c $(2) \
  && cc -O2 -mcx16 -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread \
  && timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 \
  && grep -q '^[[:space:]]*No error found' $(MODEL_BUILD)/$(1).log
endef

.PHONY: model model-tool model-selftest
model: model-selftest
	@failed=0; for source in $(MODEL_SOURCES); do \
	  name=$$(basename $$source .m); \
	  if $(call model_run,$$name,$$source); then \
	    echo "pass $$name: $$(grep -h 'states, ' $(MODEL_BUILD)/$$name.log | sed 's/^[[:space:]]*//')"; \
	  else \
	    echo "FAIL $$name (see $(MODEL_BUILD)/$$name.log)"; failed=1; \
	  fi; \
	done; \
	test -n "$(MODEL_SOURCES)" || { echo "model: no models found"; exit 1; }; \
	exit $$failed

model-tool: packages
	@command -v rumur > /dev/null || { echo "model: rumur is missing, install it with apt-get install rumur"; exit 1; }
	@command -v cc > /dev/null || { echo "model: no C compiler"; exit 1; }
	@mkdir -p $(MODEL_BUILD)

# A model with a false invariant must fail, or a pass means nothing.
model-selftest: model-tool
	@printf 'var x : 0..3;\nstartstate begin x := 0; end;\nrule x < 3 ==> begin x := x + 1; end;\nrule x = 3 ==> begin end;\ninvariant "below three" x < 3;\n' \
	  > $(MODEL_BUILD)/selftest.m
	@if $(call model_run,selftest,$(MODEL_BUILD)/selftest.m); then \
	  echo "model: a false invariant passed, so the model runs cannot be trusted"; exit 1; fi
