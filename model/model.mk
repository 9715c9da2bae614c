# =====================================================================
# model.mk
# Model checking of the BlockAck protocol
# =====================================================================

MODEL_SOURCE  := model/murphi
MODEL_BUILD   := build/model
MODEL_NAMES   := blockack scoreboard_rmw
MODEL_RUNS    := $(addprefix model-,$(MODEL_NAMES))
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300

# 0 checks the design, any other value a seeded fault of that model
MODEL_FAULT_blockack       ?= 0
MODEL_FAULT_scoreboard_rmw ?= 0

.PHONY: model $(MODEL_RUNS)
.NOTPARALLEL: model

model: $(MODEL_RUNS)
	@echo "model: every model passed"

# The fault number is written into a copy of the model, and the copy is
# checked for it, so that a failed substitution can never pass.
$(MODEL_RUNS): model-%:
	@command -v rumur > /dev/null || { echo "model: rumur not found (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	sed 's/^\(  SEEDED_FAULT *:\).*/\1 $(MODEL_FAULT_$*);/' $(MODEL_SOURCE)/$*.m > $(MODEL_BUILD)/$*.m
	@grep -q '^  SEEDED_FAULT *: $(MODEL_FAULT_$*);$$' $(MODEL_BUILD)/$*.m || { echo "model: $*: fault switch not set"; exit 1; }

	rumur --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	cc -O2 -mcx16 -pthread -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c

	@status=0; \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	sed -n -e '/error trace for the error/{n;n;p;}' -e '/states, .* rules fired/p' $(MODEL_BUILD)/$*.log | \
	  sed 's/^[[:space:]]*/model: $*: /'; \
	if [ $$status -eq 124 ]; then \
	  echo "model: $*: FAIL, ran past $(MODEL_TIMEOUT) s"; exit 1; \
	elif [ $$status -ne 0 ]; then \
	  echo "model: $*: FAIL, exit status $$status, trace in $(MODEL_BUILD)/$*.log"; exit 1; \
	elif ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  echo "model: $*: FAIL, no result line in $(MODEL_BUILD)/$*.log"; exit 1; \
	fi; \
	echo "model: $*: PASS"
