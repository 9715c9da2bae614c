# =====================================================================
# model.mk
# Model checking of the BlockAck protocol
# =====================================================================

MODEL_SOURCE  := model/murphi
MODEL_BUILD   ?= build/model
MODEL_THREADS ?= 4
MODEL_TIMEOUT ?= 300

# ---------------------------------------------------------------------
# Runs
# ---------------------------------------------------------------------

# A run checks one model with some of its constants changed. The
# scoreboard_rmw runs after the first lift the parser conditions that the
# RTL needed before its check waited for the held copy, one at a time and
# then all together at the parser's shortest lead.
MODEL_NAMES := blockack scoreboard_rmw scoreboard_rmw_lead3 scoreboard_rmw_swap4 \
               scoreboard_rmw_mixed scoreboard_rmw_all
MODEL_RUNS  := $(addprefix model-,$(MODEL_NAMES))

model_source_blockack             := blockack
model_source_scoreboard_rmw       := scoreboard_rmw
model_source_scoreboard_rmw_lead3 := scoreboard_rmw
model_source_scoreboard_rmw_swap4 := scoreboard_rmw
model_source_scoreboard_rmw_mixed := scoreboard_rmw
model_source_scoreboard_rmw_all   := scoreboard_rmw

model_settings_scoreboard_rmw_lead3 := LOAD_LEAD=3
model_settings_scoreboard_rmw_swap4 := SWAP_LEAD=4
model_settings_scoreboard_rmw_mixed := MIXED_ENTRIES=true
model_settings_scoreboard_rmw_all   := LOAD_LEAD=2 SWAP_LEAD=2 MIXED_ENTRIES=true

# 0 checks the design, any other value a seeded fault of the model, in
# every run made from it
MODEL_FAULT_blockack       ?= 0
MODEL_FAULT_scoreboard_rmw ?= 0

model_settings = SEEDED_FAULT=$(or $(MODEL_FAULT_$(model_source_$(1))),0) $(model_settings_$(1))
model_name     = $(word 1,$(subst =, ,$(1)))
model_value    = $(word 2,$(subst =, ,$(1)))

.PHONY: model $(MODEL_RUNS)

# Every run is made, and the target fails if any of them did
model:
	@status=0; \
	for run in $(MODEL_RUNS); do $(MAKE) --no-print-directory $$run || status=1; done; \
	if [ $$status -ne 0 ]; then echo "model: FAIL, a run above failed"; exit 1; fi; \
	echo "model: every model passed"

# ---------------------------------------------------------------------
# One run
# ---------------------------------------------------------------------

# The constants are written into a copy of the model, and the copy is
# checked for each of them, so that a failed substitution can never pass.
$(MODEL_RUNS): model-%:
	@command -v rumur > /dev/null || { echo "model: rumur not found (apt-get install rumur)"; exit 1; }
	@mkdir -p $(MODEL_BUILD)
	sed $(foreach setting,$(call model_settings,$*),-e 's/^\(  $(call model_name,$(setting)) *:\).*/\1 $(call model_value,$(setting));/') \
	  $(MODEL_SOURCE)/$(model_source_$*).m > $(MODEL_BUILD)/$*.m
	@$(foreach setting,$(call model_settings,$*),grep -q '^  $(call model_name,$(setting)) *: $(call model_value,$(setting));$$' $(MODEL_BUILD)/$*.m || { echo "model: $*: $(call model_name,$(setting)) not set"; exit 1; };)

	rumur --threads $(MODEL_THREADS) --output $(MODEL_BUILD)/$*.c $(MODEL_BUILD)/$*.m
	cc -O2 -mcx16 -pthread -o $(MODEL_BUILD)/$* $(MODEL_BUILD)/$*.c

	@status=0; \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$* > $(MODEL_BUILD)/$*.log 2>&1 || status=$$?; \
	sed -n -e '/error trace for the error/{n;n;p;}' -e '/liveness property .* violated/p' \
	  -e '/states, .* rules fired/p' $(MODEL_BUILD)/$*.log | \
	  sed 's/^[[:space:]]*/model: $*: /'; \
	if [ $$status -eq 124 ]; then \
	  echo "model: $*: FAIL, ran past $(MODEL_TIMEOUT) s"; exit 1; \
	elif [ $$status -ne 0 ]; then \
	  echo "model: $*: FAIL, exit status $$status, trace in $(MODEL_BUILD)/$*.log"; exit 1; \
	elif ! grep -q 'No error found' $(MODEL_BUILD)/$*.log; then \
	  echo "model: $*: FAIL, no result line in $(MODEL_BUILD)/$*.log"; exit 1; \
	fi; \
	echo "model: $*: PASS"
