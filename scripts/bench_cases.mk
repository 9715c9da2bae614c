# ====================================================================
# bench_cases.mk
# Added bench cases of the 135 MHz grade
# ====================================================================

BENCH_CASES_DIR    := build/bench_cases
BENCH_CASES_CONFIG := signoff/lmac135_copy.toml
BENCH_CASES_FOLDER := tests/cases/speed_grade
BENCH_CASES_PATCH  := $(BENCH_CASES_FOLDER)/tb_cases.patch
BENCH_CASES_RUNS   := +test=cw_reset +test=rx_stall_reset
BENCH_CASES_JOBS   ?= 2

# Period name, then the clocks given to the copy
BENCH_CASES_PERIODS := 7407:clk_mac=7.407,clk_cfg=14.814 8695:clk_mac=8.695,clk_cfg=17.39

.PHONY: bench-cases bench-cases-period bench-cases-mutant bench-cases-coverage bench-cases-coverage-check \
        bench-cases-fault

# --------------------------------------------------------------------
# Bench runs at both periods
# --------------------------------------------------------------------

# The bench takes at most twelve runs, which the existing runs fill, so
# the added runs are judged on a second copy that lists them alone, the
# cases of the function faults of release 2.0 on a third, those of
# release 2.1 on a fourth, those of the surviving mutants on a fifth and
# the case of release 2.2 on a sixth.
# Both periods run side by side, and the target fails at the end if any
# of the sign-off runs failed.
bench-cases:
	@status=0; \
	for entry in $(BENCH_CASES_PERIODS); do \
	  settings="BENCH_CASES_PERIOD=$${entry%%:*} BENCH_CASES_CLOCKS=\"$$(echo $${entry#*:} | tr , ' ')\""; \
	  ( result=0; eval $(MAKE) --no-print-directory bench-cases-period $$settings || result=1; \
	    eval $(MAKE) --no-print-directory bench-faults-period $$settings || result=1; \
	    eval $(MAKE) --no-print-directory bench-faults-21-period $$settings || result=1; \
	    eval $(MAKE) --no-print-directory bench-faults-22-period $$settings || result=1; \
	    eval $(MAKE) --no-print-directory bench-survivors-period $$settings || result=1; \
	    exit $$result ) > $(BENCH_CASES_DIR)-$${entry%%:*}.log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	for entry in $(BENCH_CASES_PERIODS); do cat $(BENCH_CASES_DIR)-$${entry%%:*}.log; done; \
	exit $$status

BENCH_CASES_PERIOD ?= 7407
BENCH_CASES_CLOCKS ?= clk_mac=7.407 clk_cfg=14.814
BENCH_CASES_COPY   := $(BENCH_CASES_DIR)/$(BENCH_CASES_PERIOD)

bench-cases-period:
	@mkdir -p $(BENCH_CASES_DIR)
	@scripts/source_copy $(BENCH_CASES_COPY)/src $(BENCH_CASES_PATCH) $(BENCH_CASES_CLOCKS) > /dev/null
	@$(call bench_cases_runs,$(BENCH_CASES_COPY)/src,$(BENCH_CASES_COPY)/added,$(BENCH_CASES_RUNS))
	@status=0; \
	signoff run $(BENCH_CASES_CONFIG) -j $(BENCH_CASES_JOBS) -D source=$(BENCH_CASES_COPY)/src --only design,bench \
	  --out build/signoff/bench-cases-$(BENCH_CASES_PERIOD) > $(BENCH_CASES_COPY)/existing.log 2>&1 || status=1; \
	signoff run $(BENCH_CASES_CONFIG) -j $(BENCH_CASES_JOBS) -D source=$(BENCH_CASES_COPY)/added --only bench -v \
	  --out build/signoff/bench-cases-$(BENCH_CASES_PERIOD)-added > $(BENCH_CASES_COPY)/added.log 2>&1 || status=1; \
	echo "Existing runs at $(BENCH_CASES_PERIOD) ps"; \
	grep -E "^(PASS|FAIL) |fail |^figures" $(BENCH_CASES_COPY)/existing.log || status=1; \
	echo "Added runs at $(BENCH_CASES_PERIOD) ps"; \
	grep -E "^(PASS|FAIL) |(pass|fail) run/" $(BENCH_CASES_COPY)/added.log | sed 's/; see .*//' || status=1; \
	exit $$status

# A copy's design description with the bench runs replaced: the source
# copy, the new folder and the runs
bench_cases_runs = mkdir -p $(2) && python3 -c 'import json, sys; \
  design = json.load(open(sys.argv[1])); design["bench"]["plusargs"] = sys.argv[3:]; \
  json.dump(design, open(sys.argv[2], "w"), indent=2)' $(1)/design.json $(2)/design.json $(3)

# --------------------------------------------------------------------
# Mutant 101
# --------------------------------------------------------------------

# The surviving mutant of the locked bench, made as an RTL patch: after a
# failed PPDU the contention window stage steps by one with its bit 2
# inverted (0 to 5 rather than 1). The added run must fail it at
# 7.407 ns. The locked bench's outcome is only
# printed, because the mutant survives it under the random start of the
# mutant runs, whereas edca_template catches the patched RTL from the
# bench's own start.
BENCH_MUTANT_PATCH    := $(BENCH_CASES_FOLDER)/cw_stage_after_failure.patch
BENCH_MUTANT_EXPECTED := fail run/test=cw_reset: BENCH FAIL cw_reset: retry
BENCH_MUTANT_DIR      := $(BENCH_CASES_DIR)/mutant

bench-cases-mutant:
	@mkdir -p $(BENCH_MUTANT_DIR)
	@scripts/source_copy $(BENCH_MUTANT_DIR)/locked $(BENCH_MUTANT_PATCH) > /dev/null
	@scripts/source_copy $(BENCH_MUTANT_DIR)/patched $(BENCH_CASES_PATCH) $(BENCH_MUTANT_PATCH) > /dev/null
	@$(call bench_cases_runs,$(BENCH_MUTANT_DIR)/patched,$(BENCH_MUTANT_DIR)/added,+test=cw_reset)
	@status=0; \
	signoff run $(BENCH_CASES_CONFIG) -j $(BENCH_CASES_JOBS) -D source=$(BENCH_MUTANT_DIR)/locked --only bench \
	  --out build/signoff/bench-cases-mutant-locked > $(BENCH_MUTANT_DIR)/locked.log 2>&1 & \
	signoff run $(BENCH_CASES_CONFIG) -j $(BENCH_CASES_JOBS) -D source=$(BENCH_MUTANT_DIR)/added --only bench -v \
	  --out build/signoff/bench-cases-mutant-added > $(BENCH_MUTANT_DIR)/added.log 2>&1; \
	wait $$! && locked=pass || locked=fail; \
	echo "Locked bench on the mutant: $$locked"; \
	grep -E "^(PASS|FAIL) " $(BENCH_MUTANT_DIR)/locked.log; \
	grep -E "^(PASS|FAIL) |(pass|fail) run/" $(BENCH_MUTANT_DIR)/added.log | sed 's/; see .*//'; \
	grep -E "fail run/" $(BENCH_MUTANT_DIR)/locked.log | sed 's/; see .*//'; \
	grep -qF "$(BENCH_MUTANT_EXPECTED)" $(BENCH_MUTANT_DIR)/added.log || \
	  { echo "bench-cases-mutant: the added run did not fail the mutant as expected"; status=1; }; \
	test $$status = 0 && echo "The added run failed the mutant as expected"; \
	exit $$status

# The mutant as the sign-off's own mutant runs make it, on a copy that
# runs the added cases alone. The mutant bars of that copy fail with two
# runs and are not judged here. The draw numbers the mutant by the text
# of its file's path too, so it is found in the copy by its change (101
# in the locked bench's runs on the release 1.3 function, 102 on the
# release 2.0 RTL, 104 in the copy on the release 2.1 RTL), and it must
# be caught.
BENCH_MUTANT_CHANGE := lmac_chan_access.sv:274: bit 2 of the value after 'cw_stage[ac] <= cw_stage[ac] + 4'd1;' inverted in 'cw_stage[ac] <= 4'd0;'
BENCH_MUTANT_RUNS   := build/signoff/bench-cases-mutants

.PHONY: bench-cases-mutant-run
bench-cases-mutant-run:
	@scripts/source_copy $(BENCH_MUTANT_DIR)/harness/src $(BENCH_CASES_PATCH) > /dev/null
	@$(call bench_cases_runs,$(BENCH_MUTANT_DIR)/harness/src,$(BENCH_MUTANT_DIR)/harness/added,$(BENCH_CASES_RUNS))
	-@signoff run $(BENCH_CASES_CONFIG) -D source=$(BENCH_MUTANT_DIR)/harness/added --only design,bench,mutants \
	  --out $(BENCH_MUTANT_RUNS) > $(BENCH_MUTANT_DIR)/harness/mutants.log 2>&1
	@test -s $(BENCH_MUTANT_RUNS)/mutants/mutants.csv || { echo "bench-cases-mutant-run: no mutants.csv"; exit 1; }
	@grep -F "$(BENCH_MUTANT_CHANGE)" $(BENCH_MUTANT_RUNS)/mutants/mutants.csv | tee $(BENCH_MUTANT_DIR)/harness/verdict.txt
	@test $$(wc -l < $(BENCH_MUTANT_DIR)/harness/verdict.txt) -eq 1 || \
	  { echo "bench-cases-mutant-run: not exactly one mutant with that change"; exit 1; }
	@grep -q "^[0-9]*,control,caught," $(BENCH_MUTANT_DIR)/harness/verdict.txt || \
	  { echo "bench-cases-mutant-run: the mutant was not caught"; exit 1; }
	@number=$$(cut -d, -f1 $(BENCH_MUTANT_DIR)/harness/verdict.txt); \
	cat $(BENCH_MUTANT_RUNS)/mutants/runs/$$number.log.cmd; \
	grep -h "BENCH FAIL" $(BENCH_MUTANT_RUNS)/mutants/runs/$$number.log | head -n 1
	@echo "The mutant was caught by the added cases as expected"

# --------------------------------------------------------------------
# Coverage of the RX staging reset lines
# --------------------------------------------------------------------

# The coverage of a copy that runs the added cases alone. Its bar is not
# judged here, since the existing runs are left out. The lines are found
# by their text, so that an edit elsewhere does not move them, and the
# list names a copy's files by their full path.
BENCH_COVERAGE_DIR  := $(BENCH_CASES_DIR)/coverage
BENCH_COVERAGE_OUT  := build/signoff/bench-cases-coverage
BENCH_COVERAGE_FILE := rtl/lmac_staging_rx.sv
BENCH_COVERAGE_TEXT := spare_valid && mac_rst_in_sys)
BENCH_UNCOVERED     ?= $(BENCH_COVERAGE_OUT)/coverage/uncovered.txt

bench-cases-coverage:
	@scripts/source_copy $(BENCH_COVERAGE_DIR)/src $(BENCH_CASES_PATCH) > /dev/null
	@$(call bench_cases_runs,$(BENCH_COVERAGE_DIR)/src,$(BENCH_COVERAGE_DIR)/added,$(BENCH_CASES_RUNS))
	-@signoff run $(BENCH_CASES_CONFIG) -j $(BENCH_CASES_JOBS) -D source=$(BENCH_COVERAGE_DIR)/added \
	  --only bench,coverage --out $(BENCH_COVERAGE_OUT) > $(BENCH_COVERAGE_DIR)/coverage.log 2>&1
	@grep -E "^(PASS|FAIL) " $(BENCH_COVERAGE_DIR)/coverage.log
	@grep -q "^PASS  *bench" $(BENCH_COVERAGE_DIR)/coverage.log || { echo "bench-cases-coverage: a run failed"; exit 1; }
	@$(MAKE) --no-print-directory bench-cases-coverage-check

bench-cases-coverage-check:
	@test -s $(BENCH_UNCOVERED) || { echo "bench-cases-coverage: no $(BENCH_UNCOVERED)"; exit 1; }
	@lines=$$(grep -nF "$(BENCH_COVERAGE_TEXT)" $(BENCH_COVERAGE_FILE) | grep -v "!spare_valid" | cut -d: -f1); \
	test $$(echo $$lines | wc -w) -eq 2 || { echo "bench-cases-coverage: not two lines in $(BENCH_COVERAGE_FILE)"; exit 1; }; \
	grep -Eq "(^|/)rtl/[a-z0-9_]+\.sv:[0-9]+[[:space:]]" $(BENCH_UNCOVERED) || \
	  { echo "bench-cases-coverage: no line of $(BENCH_UNCOVERED) names an RTL file and line"; exit 1; }; \
	status=0; \
	for line in $$lines; do \
	  if grep -Eq "(^|/)$(BENCH_COVERAGE_FILE):$$line[[:space:]]" $(BENCH_UNCOVERED); then \
	    echo "$(BENCH_COVERAGE_FILE):$$line not reached"; status=1; \
	  else echo "$(BENCH_COVERAGE_FILE):$$line reached"; fi; \
	done; \
	exit $$status

# --------------------------------------------------------------------
# Fault case
# --------------------------------------------------------------------

# The coverage check must fail on the list of the locked bench, which
# holds both lines
bench-cases-fault:
	@mkdir -p build/fault
	@! $(MAKE) --no-print-directory bench-cases-coverage-check \
	  BENCH_UNCOVERED=tests/fixtures/speed_grade/uncovered_locked.txt > build/fault/bench_cases.log 2>&1
	@cat build/fault/bench_cases.log
	@test $$(grep -c " not reached$$" build/fault/bench_cases.log) -eq 2
	@echo "The coverage check failed on the list of the locked bench as expected"

# ====================================================================
# Cases of the function faults of release 2.0
# ====================================================================

# runs.txt names each added run and the failure that it gives on the
# release 2.0 RTL. The runs go on a third copy, after the cases of the
# grade, and must pass on rtl/ at both periods.
FAULT_CASES_FOLDER := tests/cases/function_faults
FAULT_CASES_PATCH  := $(FAULT_CASES_FOLDER)/tb_faults.patch
FAULT_CASES_LIST   := $(FAULT_CASES_FOLDER)/runs.txt
FAULT_CASES_RUNS    = $(shell sed -n 's/^\([a-z_0-9]*\)  .*/+test=\1/p' $(FAULT_CASES_LIST))
FAULT_RTL_PATCH    := $(FAULT_CASES_FOLDER)/release_2_0_rtl.patch
FAULT_RTL_COMMIT   := 92ed7c8

.PHONY: bench-faults-period bench-faults-before bench-faults-before-period bench-faults-before-fault \
        release-rtl-patch \
        release-rtl-patch-check

bench-faults-period:
	@mkdir -p $(BENCH_CASES_DIR)
	@scripts/source_copy $(BENCH_CASES_COPY)/faults_src $(BENCH_CASES_PATCH) $(FAULT_CASES_PATCH) \
	  $(BENCH_CASES_CLOCKS) > /dev/null
	@$(call bench_cases_runs,$(BENCH_CASES_COPY)/faults_src,$(BENCH_CASES_COPY)/faults,$(FAULT_CASES_RUNS))
	@status=0; \
	signoff run $(BENCH_CASES_CONFIG) -j $(BENCH_CASES_JOBS) -D source=$(BENCH_CASES_COPY)/faults --only bench -v \
	  --out build/signoff/bench-faults-$(BENCH_CASES_PERIOD) > $(BENCH_CASES_COPY)/faults.log 2>&1 || status=1; \
	echo "Fault cases at $(BENCH_CASES_PERIOD) ps"; \
	grep -E "^(PASS|FAIL) |(pass|fail) run/" $(BENCH_CASES_COPY)/faults.log | sed 's/; see .*//' || status=1; \
	test $$(grep -c "pass run/" $(BENCH_CASES_COPY)/faults.log) -eq $(words $(FAULT_CASES_RUNS)) || status=1; \
	exit $$status

# --------------------------------------------------------------------
# The same runs on the release 2.0 RTL
# --------------------------------------------------------------------

# Each run must fail there, with the message that runs.txt gives it, so
# that every case is seen to catch its fault. The RTL of release 2.0 is
# made from rtl/ by a patch that release-rtl-patch writes from git.
bench-faults-before:
	@status=0; \
	for entry in $(BENCH_CASES_PERIODS); do \
	  $(MAKE) --no-print-directory bench-faults-before-period BENCH_CASES_PERIOD=$${entry%%:*} \
	    BENCH_CASES_CLOCKS="$$(echo $${entry#*:} | tr , ' ')" > $(BENCH_CASES_DIR)-before-$${entry%%:*}.log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	for entry in $(BENCH_CASES_PERIODS); do cat $(BENCH_CASES_DIR)-before-$${entry%%:*}.log; done; \
	exit $$status

bench-faults-before-period:
	@mkdir -p $(BENCH_CASES_DIR)
	@scripts/source_copy $(BENCH_CASES_COPY)/before_src $(BENCH_CASES_PATCH) $(FAULT_CASES_PATCH) $(FAULT_RTL_PATCH) \
	  $(BENCH_CASES_CLOCKS) > /dev/null
	@$(call bench_cases_runs,$(BENCH_CASES_COPY)/before_src,$(BENCH_CASES_COPY)/before,$(FAULT_CASES_RUNS))
	-@signoff run $(BENCH_CASES_CONFIG) -j $(BENCH_CASES_JOBS) -D source=$(BENCH_CASES_COPY)/before --only bench -v \
	  --out build/signoff/bench-faults-before-$(BENCH_CASES_PERIOD) > $(BENCH_CASES_COPY)/before.log 2>&1
	@echo "Fault cases on the release 2.0 RTL at $(BENCH_CASES_PERIOD) ps"
	@status=0; \
	while read -r name message; do \
	  case $$name in ''|'#'*) continue ;; esac; \
	  line=$$(grep -F "run/test=$$name:" $(BENCH_CASES_COPY)/before.log | grep -E "^ *(pass|fail) run/" | sed 's/; see .*//'); \
	  if [ -z "$$line" ]; then echo "$$name: no outcome"; status=1; \
	  elif echo "$$line" | grep -q "^ *pass "; then echo "$$name: passed on the release 2.0 RTL"; status=1; \
	  elif echo "$$line" | grep -qF "BENCH FAIL $$name: $$message"; then echo "$$name: failed as expected"; \
	  else echo "$$name: failed otherwise:$$line"; status=1; fi; \
	done < $(FAULT_CASES_LIST); \
	exit $$status

# --------------------------------------------------------------------
# Generated patch back to the release 2.0 RTL
# --------------------------------------------------------------------

release-rtl-patch:
	@{ printf '%s\n' "# ====================================================================" \
	    "# release_2_0_rtl.patch" "# From rtl/ back to the RTL of release 2.0" \
	    "# ====================================================================" "" \
	    "# Written by 'make release-rtl-patch' from git (rtl/ against commit $(FAULT_RTL_COMMIT))." ""; \
	  git diff -R $(FAULT_RTL_COMMIT) -- rtl; } > $(FAULT_RTL_PATCH)
	@echo "release-rtl-patch: wrote $(FAULT_RTL_PATCH)"

release-rtl-patch-check:
	@mkdir -p build/fault
	@$(MAKE) --no-print-directory release-rtl-patch FAULT_RTL_PATCH=build/fault/release_2_0_rtl.patch > /dev/null
	@cmp -s build/fault/release_2_0_rtl.patch $(FAULT_RTL_PATCH) || \
	  { echo "release-rtl-patch-check: $(FAULT_RTL_PATCH) differs from git"; exit 1; }
	@echo "release-rtl-patch-check: $(FAULT_RTL_PATCH) equals the patch written from git"

# --------------------------------------------------------------------
# Fault case of the check on the release 2.0 RTL
# --------------------------------------------------------------------

# A run that fails with another message than the list gives must fail
# the check
bench-faults-before-fault:
	@mkdir -p build/fault
	@! $(MAKE) --no-print-directory bench-faults-before-period FAULT_CASES_LIST=$(FAULT_CASES_FOLDER)/runs_fault.txt \
	  BENCH_CASES_DIR=build/fault/bench_faults > build/fault/bench_faults.log 2>&1
	@grep "ack_policy: failed otherwise" build/fault/bench_faults.log | cut -c1-160
	@echo "The check failed on a wrong expected message as expected"

# --------------------------------------------------------------------
# Mutant of the BlockAckReq give-up count
# --------------------------------------------------------------------

# The mutant survives the locked bench, whose peers answer every
# BlockAckReq. The added run must fail it.
FAULT_MUTANT_PATCH    := $(FAULT_CASES_FOLDER)/bar_give_up_mutant.patch
FAULT_MUTANT_EXPECTED := BENCH FAIL blockackreq_limit: 5 BlockAckReqs to peer 0 for one failure before it was given up, not 7
FAULT_MUTANT_DIR      := $(BENCH_CASES_DIR)/bar_mutant

.PHONY: bench-faults-mutant
bench-faults-mutant:
	@mkdir -p $(FAULT_MUTANT_DIR)
	@scripts/source_copy $(FAULT_MUTANT_DIR)/src $(BENCH_CASES_PATCH) $(FAULT_CASES_PATCH) $(FAULT_MUTANT_PATCH) > /dev/null
	@$(call bench_cases_runs,$(FAULT_MUTANT_DIR)/src,$(FAULT_MUTANT_DIR)/added,+test=blockackreq_limit)
	-@signoff run $(BENCH_CASES_CONFIG) -j $(BENCH_CASES_JOBS) -D source=$(FAULT_MUTANT_DIR)/added --only bench -v \
	  --out build/signoff/bench-faults-mutant > $(FAULT_MUTANT_DIR)/added.log 2>&1
	@grep -E "(pass|fail) run/" $(FAULT_MUTANT_DIR)/added.log | sed 's/; see .*//'
	@grep -qF "$(FAULT_MUTANT_EXPECTED)" $(FAULT_MUTANT_DIR)/added.log || \
	  { echo "bench-faults-mutant: the added run did not fail the mutant as expected"; exit 1; }
	@echo "The added run failed the mutant as expected"

# ====================================================================
# Cases of the function faults of release 2.1
# ====================================================================

# runs.txt names each added run, the periods at which it must fail on
# the release 2.1 RTL ("all" or periods in ps, comma-separated) and the
# start of that failure. The runs go on a fourth copy, after the cases
# of the grade and of release 2.0, and must pass on rtl/ at both periods.
FAULTS21_FOLDER     := tests/cases/function_faults_2_1
FAULTS21_PATCH      := $(FAULTS21_FOLDER)/tb_faults.patch
FAULTS21_LIST       := $(FAULTS21_FOLDER)/runs.txt
FAULTS21_RUNS        = $(shell sed -n 's/^\([a-z_0-9][a-z_0-9]*\) .*/+test=\1/p' $(FAULTS21_LIST))
FAULTS21_RTL_PATCH  := $(FAULTS21_FOLDER)/release_2_1_rtl.patch
FAULTS21_RTL_COMMIT := a4ac74b

.PHONY: bench-faults-21-period bench-faults-21-before bench-faults-21-before-period \
        bench-faults-21-before-fault release-rtl-21-patch release-rtl-21-patch-check

bench-faults-21-period:
	@mkdir -p $(BENCH_CASES_DIR)
	@scripts/source_copy $(BENCH_CASES_COPY)/faults21_src $(BENCH_CASES_PATCH) $(FAULT_CASES_PATCH) $(FAULTS21_PATCH) \
	  $(BENCH_CASES_CLOCKS) > /dev/null
	@$(call bench_cases_runs,$(BENCH_CASES_COPY)/faults21_src,$(BENCH_CASES_COPY)/faults21,$(FAULTS21_RUNS))
	@status=0; \
	signoff run $(BENCH_CASES_CONFIG) -j $(BENCH_CASES_JOBS) -D source=$(BENCH_CASES_COPY)/faults21 --only bench -v \
	  --out build/signoff/bench-faults-21-$(BENCH_CASES_PERIOD) > $(BENCH_CASES_COPY)/faults21.log 2>&1 || status=1; \
	echo "Fault cases of release 2.1 at $(BENCH_CASES_PERIOD) ps"; \
	grep -E "^(PASS|FAIL) |(pass|fail) run/" $(BENCH_CASES_COPY)/faults21.log | sed 's/; see .*//' || status=1; \
	test $(words $(FAULTS21_RUNS)) -gt 0 || status=1; \
	test $$(grep -c "pass run/" $(BENCH_CASES_COPY)/faults21.log) -eq $(words $(FAULTS21_RUNS)) || status=1; \
	exit $$status

# Verdict of each listed run on the RTL of an earlier release: the
# release, the list and the log of the copy's sign-off run. At a period
# that the list gives a run must fail with its message, and at any other
# period it must pass.
define before_verdicts
status=0; count=0; \
	while read -r name periods message; do \
	  case $$name in ''|'#'*) continue ;; esac; \
	  count=$$((count + 1)); \
	  line=$$(grep -F "run/test=$$name:" $(3) | grep -E "^ *(pass|fail) run/" | sed 's/; see .*//'); \
	  case ",$$periods," in *,all,*|*,$(BENCH_CASES_PERIOD),*) due=fail ;; *) due=pass ;; esac; \
	  if [ -z "$$message" ]; then echo "$$name: no periods or message in the list"; status=1; \
	  elif [ -z "$$line" ]; then echo "$$name: no outcome"; status=1; \
	  elif [ $$due = pass ]; then \
	    if echo "$$line" | grep -q "^ *pass "; then echo "$$name: passed, as it must at this period"; \
	    else echo "$$name: failed at a period where it must pass:$$line"; status=1; fi; \
	  elif echo "$$line" | grep -q "^ *pass "; then echo "$$name: passed on the release $(1) RTL"; status=1; \
	  elif echo "$$line" | grep -qF "BENCH FAIL $$name: $$message"; then echo "$$name: failed as expected"; \
	  else echo "$$name: failed otherwise:$$line"; status=1; fi; \
	done < $(2); \
	test $$count -gt 0 || { echo "no runs in $(2)"; status=1; }; \
	exit $$status
endef

# --------------------------------------------------------------------
# The same runs on the release 2.1 RTL
# --------------------------------------------------------------------

# At a period that the list gives, a run must fail with its message, and
# at any other period it must pass. The RTL of release 2.1 is made from
# rtl/ by a patch written from git. While rtl/ is still that RTL the
# patch holds no change, and it is then left out of the copy, since
# patch refuses an input without a diff.
bench-faults-21-before:
	@status=0; \
	for entry in $(BENCH_CASES_PERIODS); do \
	  $(MAKE) --no-print-directory bench-faults-21-before-period BENCH_CASES_PERIOD=$${entry%%:*} \
	    BENCH_CASES_CLOCKS="$$(echo $${entry#*:} | tr , ' ')" > $(BENCH_CASES_DIR)-before21-$${entry%%:*}.log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	for entry in $(BENCH_CASES_PERIODS); do cat $(BENCH_CASES_DIR)-before21-$${entry%%:*}.log; done; \
	exit $$status

bench-faults-21-before-period:
	@mkdir -p $(BENCH_CASES_DIR)
	@test -f $(FAULTS21_RTL_PATCH) || { echo "bench-faults-21-before: no $(FAULTS21_RTL_PATCH)"; exit 1; }
	@rtl_patch=$(FAULTS21_RTL_PATCH); \
	if ! grep -q '^--- ' $(FAULTS21_RTL_PATCH); then \
	  rtl_patch=""; echo "$(FAULTS21_RTL_PATCH) holds no change, so rtl/ is taken as the release 2.1 RTL"; \
	fi; \
	scripts/source_copy $(BENCH_CASES_COPY)/before21_src $(BENCH_CASES_PATCH) $(FAULT_CASES_PATCH) $(FAULTS21_PATCH) \
	  $$rtl_patch $(BENCH_CASES_CLOCKS) > /dev/null
	@$(call bench_cases_runs,$(BENCH_CASES_COPY)/before21_src,$(BENCH_CASES_COPY)/before21,$(FAULTS21_RUNS))
	-@signoff run $(BENCH_CASES_CONFIG) -j $(BENCH_CASES_JOBS) -D source=$(BENCH_CASES_COPY)/before21 --only bench -v \
	  --out build/signoff/bench-faults-21-before-$(BENCH_CASES_PERIOD) > $(BENCH_CASES_COPY)/before21.log 2>&1
	@echo "Fault cases on the release 2.1 RTL at $(BENCH_CASES_PERIOD) ps"
	@$(call before_verdicts,2.1,$(FAULTS21_LIST),$(BENCH_CASES_COPY)/before21.log)

# --------------------------------------------------------------------
# Generated patch back to the release 2.1 RTL
# --------------------------------------------------------------------

release-rtl-21-patch:
	@{ printf '%s\n' "# ====================================================================" \
	    "# release_2_1_rtl.patch" "# From rtl/ back to the RTL of release 2.1" \
	    "# ====================================================================" "" \
	    "# Written by 'make release-rtl-21-patch' from git (rtl/ against commit $(FAULTS21_RTL_COMMIT))." ""; \
	  git diff -R $(FAULTS21_RTL_COMMIT) -- rtl; } > $(FAULTS21_RTL_PATCH)
	@echo "release-rtl-21-patch: wrote $(FAULTS21_RTL_PATCH)"

release-rtl-21-patch-check:
	@mkdir -p build/fault
	@git rev-parse --verify -q $(FAULTS21_RTL_COMMIT)^{commit} > /dev/null || \
	  { echo "release-rtl-21-patch-check: no commit $(FAULTS21_RTL_COMMIT) in this clone"; exit 1; }
	@$(MAKE) --no-print-directory release-rtl-21-patch FAULTS21_RTL_PATCH=build/fault/release_2_1_rtl.patch > /dev/null
	@cmp -s build/fault/release_2_1_rtl.patch $(FAULTS21_RTL_PATCH) || \
	  { echo "release-rtl-21-patch-check: $(FAULTS21_RTL_PATCH) differs from git"; exit 1; }
	@echo "release-rtl-21-patch-check: $(FAULTS21_RTL_PATCH) equals the patch written from git"

# --------------------------------------------------------------------
# Fault case of the check on the release 2.1 RTL
# --------------------------------------------------------------------

# The list gives one run a wrong message and another a period at which
# the release 2.1 RTL passes it, and the check must fail on both
bench-faults-21-before-fault:
	@mkdir -p build/fault
	@! $(MAKE) --no-print-directory bench-faults-21-before-period FAULTS21_LIST=$(FAULTS21_FOLDER)/runs_fault.txt \
	  BENCH_CASES_DIR=build/fault/bench_faults_21 > build/fault/bench_faults_21.log 2>&1
	@grep "cut_response_counts: failed otherwise" build/fault/bench_faults_21.log | cut -c1-160
	@grep "beacon_supply: passed on the release 2.1 RTL" build/fault/bench_faults_21.log
	@echo "The check failed on a wrong message and on a wrong period as expected"

# ====================================================================
# Cases of the function fault of release 2.2
# ====================================================================

# runs.txt names each added run, the periods at which it must fail on
# the release 2.2 RTL and the start of that failure, as for release 2.1.
# The runs go on a sixth copy, after the cases of the grade and of
# releases 2.0 and 2.1, and must pass on rtl/ at both periods. A list
# may name a run twice, so the runs are taken once each.
FAULTS22_FOLDER     := tests/cases/function_faults_2_2
FAULTS22_PATCH      := $(FAULTS22_FOLDER)/tb_faults.patch
FAULTS22_LIST       := $(FAULTS22_FOLDER)/runs.txt
FAULTS22_RUNS        = $(shell sed -n 's/^\([a-z_0-9][a-z_0-9]*\) .*/+test=\1/p' $(FAULTS22_LIST) | sort -u)
FAULTS22_RTL_PATCH  := $(FAULTS22_FOLDER)/release_2_2_rtl.patch
FAULTS22_RTL_COMMIT := 7b330df
FAULTS22_OUT        ?= build/signoff/bench-faults-22-before
FAULTS22_TOP        := lmac_faults22_tb

.PHONY: bench-faults-22-period bench-faults-22-before bench-faults-22-before-period \
        bench-faults-22-before-fault release-rtl-22-patch release-rtl-22-patch-check

bench-faults-22-period:
	@mkdir -p $(BENCH_CASES_DIR)
	@scripts/source_copy $(BENCH_CASES_COPY)/faults22_src $(BENCH_CASES_PATCH) $(FAULT_CASES_PATCH) $(FAULTS21_PATCH) \
	  $(FAULTS22_PATCH) $(BENCH_CASES_CLOCKS) > /dev/null
	@$(call bench_cases_runs,$(BENCH_CASES_COPY)/faults22_src,$(BENCH_CASES_COPY)/faults22,$(FAULTS22_RUNS))
	@status=0; \
	signoff run $(BENCH_CASES_CONFIG) -j $(BENCH_CASES_JOBS) -D source=$(BENCH_CASES_COPY)/faults22 --only bench -v \
	  --out build/signoff/bench-faults-22-$(BENCH_CASES_PERIOD) > $(BENCH_CASES_COPY)/faults22.log 2>&1 || status=1; \
	echo "Fault case of release 2.2 at $(BENCH_CASES_PERIOD) ps"; \
	grep -E "^(PASS|FAIL) |(pass|fail) run/" $(BENCH_CASES_COPY)/faults22.log | sed 's/; see .*//' || status=1; \
	test $(words $(FAULTS22_RUNS)) -gt 0 || status=1; \
	test $$(grep -c "pass run/" $(BENCH_CASES_COPY)/faults22.log) -eq $(words $(FAULTS22_RUNS)) || status=1; \
	exit $$status

# --------------------------------------------------------------------
# The same runs on the release 2.2 RTL
# --------------------------------------------------------------------

# As for release 2.1, at a period that the list gives a run must fail
# with its message, and at any other period it must pass. While rtl/ is
# the release 2.2 RTL the patch holds no change and is left out.
bench-faults-22-before:
	@status=0; \
	for entry in $(BENCH_CASES_PERIODS); do \
	  $(MAKE) --no-print-directory bench-faults-22-before-period BENCH_CASES_PERIOD=$${entry%%:*} \
	    BENCH_CASES_CLOCKS="$$(echo $${entry#*:} | tr , ' ')" > $(BENCH_CASES_DIR)-before22-$${entry%%:*}.log 2>&1 & \
	done; \
	for job in $$(jobs -p); do wait $$job || status=1; done; \
	for entry in $(BENCH_CASES_PERIODS); do cat $(BENCH_CASES_DIR)-before22-$${entry%%:*}.log; done; \
	exit $$status

bench-faults-22-before-period:
	@mkdir -p $(BENCH_CASES_DIR)
	@test -f $(FAULTS22_RTL_PATCH) || { echo "bench-faults-22-before: no $(FAULTS22_RTL_PATCH)"; exit 1; }
	@rtl_patch=$(FAULTS22_RTL_PATCH); \
	if ! grep -q '^--- ' $(FAULTS22_RTL_PATCH); then \
	  rtl_patch=""; echo "$(FAULTS22_RTL_PATCH) holds no change, so rtl/ is taken as the release 2.2 RTL"; \
	fi; \
	scripts/source_copy $(BENCH_CASES_COPY)/before22_src $(BENCH_CASES_PATCH) $(FAULT_CASES_PATCH) $(FAULTS21_PATCH) \
	  $(FAULTS22_PATCH) $$rtl_patch $(BENCH_CASES_CLOCKS) > /dev/null
	@$(call bench_cases_runs,$(BENCH_CASES_COPY)/before22_src,$(BENCH_CASES_COPY)/before22,$(FAULTS22_RUNS))
	-@signoff run $(BENCH_CASES_CONFIG) -j $(BENCH_CASES_JOBS) -D source=$(BENCH_CASES_COPY)/before22 --only bench -v \
	  --out $(FAULTS22_OUT)-$(BENCH_CASES_PERIOD) > $(BENCH_CASES_COPY)/before22.log 2>&1
	@echo "Fault case on the release 2.2 RTL at $(BENCH_CASES_PERIOD) ps"
	@$(call before_verdicts,2.2,$(FAULTS22_LIST),$(BENCH_CASES_COPY)/before22.log)

# --------------------------------------------------------------------
# Generated patch back to the release 2.2 RTL
# --------------------------------------------------------------------

release-rtl-22-patch:
	@{ printf '%s\n' "# ====================================================================" \
	    "# release_2_2_rtl.patch" "# From rtl/ back to the RTL of release 2.2" \
	    "# ====================================================================" "" \
	    "# Written by 'make release-rtl-22-patch' from git (rtl/ against commit $(FAULTS22_RTL_COMMIT))." ""; \
	  git diff -R $(FAULTS22_RTL_COMMIT) -- rtl; } > $(FAULTS22_RTL_PATCH)
	@echo "release-rtl-22-patch: wrote $(FAULTS22_RTL_PATCH)"
	@grep -q '^--- ' $(FAULTS22_RTL_PATCH) || \
	  echo "release-rtl-22-patch: rtl/ is the release 2.2 RTL, so the patch holds no change"

release-rtl-22-patch-check:
	@mkdir -p build/fault
	@git rev-parse --verify -q $(FAULTS22_RTL_COMMIT)^{commit} > /dev/null || \
	  { echo "release-rtl-22-patch-check: no commit $(FAULTS22_RTL_COMMIT) in this clone"; exit 1; }
	@$(MAKE) --no-print-directory release-rtl-22-patch FAULTS22_RTL_PATCH=build/fault/release_2_2_rtl.patch > /dev/null
	@cmp -s build/fault/release_2_2_rtl.patch $(FAULTS22_RTL_PATCH) || \
	  { echo "release-rtl-22-patch-check: $(FAULTS22_RTL_PATCH) differs from git"; exit 1; }
	@echo "release-rtl-22-patch-check: $(FAULTS22_RTL_PATCH) equals the patch written from git"

# --------------------------------------------------------------------
# Fault case of the check on the release 2.2 RTL
# --------------------------------------------------------------------

# The run fails only at 8,695 ps, so the check runs there. The list
# gives the run a wrong message and, on a second line, only a period at
# which it passes, and the check must fail on both.
bench-faults-22-before-fault:
	@mkdir -p build/fault
	@! $(MAKE) --no-print-directory bench-faults-22-before-period FAULTS22_LIST=$(FAULTS22_FOLDER)/runs_fault.txt \
	  BENCH_CASES_DIR=build/fault/bench_faults_22 FAULTS22_OUT=build/signoff/bench-faults-22-fault \
	  BENCH_CASES_PERIOD=8695 BENCH_CASES_CLOCKS="clk_mac=8.695 clk_cfg=17.39" > build/fault/bench_faults_22.log 2>&1
	@grep "beacon_host_access: failed otherwise" build/fault/bench_faults_22.log | cut -c1-160
	@grep "beacon_host_access: failed at a period where it must pass" build/fault/bench_faults_22.log | cut -c1-160
	@echo "The check failed on a wrong message and on a wrong period as expected"

# --------------------------------------------------------------------
# Fault case of the wait bound
# --------------------------------------------------------------------

# On RTL that serves no host table access until the beacon holds two
# template entries, the run must fail on its wait bound at 7,407 ps,
# where the beacons themselves do not run dry. Not in CI.
FAULTS22_WAIT_PATCH    := $(FAULTS22_FOLDER)/host_wait_fault.patch
FAULTS22_WAIT_EXPECTED := BENCH FAIL beacon_host_access: descriptor read during beacon
FAULTS22_WAIT_DIR      := $(BENCH_CASES_DIR)/host_wait

.PHONY: bench-faults-22-wait-fault
bench-faults-22-wait-fault:
	@mkdir -p $(FAULTS22_WAIT_DIR)
	@scripts/source_copy $(FAULTS22_WAIT_DIR)/src $(BENCH_CASES_PATCH) $(FAULT_CASES_PATCH) $(FAULTS21_PATCH) \
	  $(FAULTS22_PATCH) $(FAULTS22_WAIT_PATCH) > /dev/null
	@$(call bench_cases_runs,$(FAULTS22_WAIT_DIR)/src,$(FAULTS22_WAIT_DIR)/added,+test=beacon_host_access)
	-@signoff run $(BENCH_CASES_CONFIG) -j $(BENCH_CASES_JOBS) -D source=$(FAULTS22_WAIT_DIR)/added --only bench -v \
	  --out build/signoff/bench-faults-22-wait > $(FAULTS22_WAIT_DIR)/added.log 2>&1
	@grep -E "(pass|fail) run/" $(FAULTS22_WAIT_DIR)/added.log | sed 's/; see .*//'
	@grep -qF "$(FAULTS22_WAIT_EXPECTED)" $(FAULTS22_WAIT_DIR)/added.log || \
	  { echo "bench-faults-22-wait-fault: the run did not fail on its wait bound"; exit 1; }
	@echo "The run failed on its wait bound as expected"

# ====================================================================
# Cases of the surviving mutants
# ====================================================================

# runs.txt names each added run and the change of the mutant that it
# must catch, as the sign-off's mutants.csv gives it. The runs go on a
# fifth copy, after the cases of the grade and of releases 2.0 and 2.1,
# and must pass on rtl/ at both periods.
SURVIVORS_FOLDER := tests/cases/mutant_survivors
SURVIVORS_PATCH  := $(SURVIVORS_FOLDER)/tb_survivors.patch
SURVIVORS_LIST   := $(SURVIVORS_FOLDER)/runs.txt
SURVIVORS_RUNS    = $(shell sed -n 's/^\([a-z_0-9][a-z_0-9]*\) .*/+test=\1/p' $(SURVIVORS_LIST))
SURVIVORS_TOP    := lmac_survivors_tb

.PHONY: bench-survivors-period bench-survivors-mutants bench-survivors-mutants-check \
        bench-survivors-mutants-fault

bench-survivors-period:
	@mkdir -p $(BENCH_CASES_DIR)
	@scripts/source_copy $(BENCH_CASES_COPY)/survivors_src $(BENCH_CASES_PATCH) $(FAULT_CASES_PATCH) \
	  $(FAULTS21_PATCH) $(SURVIVORS_PATCH) $(BENCH_CASES_CLOCKS) > /dev/null
	@$(call bench_cases_runs,$(BENCH_CASES_COPY)/survivors_src,$(BENCH_CASES_COPY)/survivors,$(SURVIVORS_RUNS))
	@status=0; \
	signoff run $(BENCH_CASES_CONFIG) -j $(BENCH_CASES_JOBS) -D source=$(BENCH_CASES_COPY)/survivors --only bench -v \
	  --out build/signoff/bench-survivors-$(BENCH_CASES_PERIOD) > $(BENCH_CASES_COPY)/survivors.log 2>&1 || status=1; \
	echo "Survivor cases at $(BENCH_CASES_PERIOD) ps"; \
	grep -E "^(PASS|FAIL) |(pass|fail) run/" $(BENCH_CASES_COPY)/survivors.log | sed 's/; see .*//' || status=1; \
	test $(words $(SURVIVORS_RUNS)) -gt 0 || status=1; \
	test $$(grep -c "pass run/" $(BENCH_CASES_COPY)/survivors.log) -eq $(words $(SURVIVORS_RUNS)) || status=1; \
	exit $$status

# --------------------------------------------------------------------
# The mutants in the sign-off's own draw
# --------------------------------------------------------------------

# The sign-off's mutant runs on rtl/ with every added bench, which takes
# 5 to 10 minutes on 8 cores. Each listed mutant must be caught, and its
# own run must fail it. The check is then seen to fail on a list that
# gives a run a mutant that it passes.
SURVIVORS_OUT     := build/signoff/survivors
SURVIVORS_MUTANTS ?= $(SURVIVORS_OUT)/mutants
SURVIVORS_JOBS    ?= 8

bench-survivors-mutants: benches
	@mkdir -p $(BENCH_CASES_DIR) build/fault
	-@signoff run $(SIGNOFF_CONFIG) --only design,bench,mutants -j $(SURVIVORS_JOBS) --out $(SURVIVORS_OUT) \
	  > $(BENCH_CASES_DIR)-survivors-mutants.log 2>&1
	@grep -E "^(PASS|FAIL) |survivor " $(BENCH_CASES_DIR)-survivors-mutants.log || \
	  { echo "bench-survivors-mutants: no verdict in $(BENCH_CASES_DIR)-survivors-mutants.log"; exit 1; }
	@$(MAKE) --no-print-directory bench-survivors-mutants-check
	@! $(MAKE) --no-print-directory bench-survivors-mutants-check SURVIVORS_LIST=$(SURVIVORS_FOLDER)/runs_fault.txt \
	  > build/fault/survivors_passed.log 2>&1
	@grep "^damaged_ppdu_counts: mutant [0-9]* was caught by .*, and damaged_ppdu_counts passed on it" \
	  build/fault/survivors_passed.log
	@echo "The mutant check failed on a run that passes its mutant as expected"

bench-survivors-mutants-check:
	@scripts/mutant_catches $(SURVIVORS_LIST) $(SURVIVORS_MUTANTS) $(SURVIVORS_TOP)

# The lines of the sign-off on the RTL before these cases, where one
# mutant survived and the other was caught by another bench's run, with
# no mutant runs to repeat, must fail the check on both
bench-survivors-mutants-fault:
	@mkdir -p build/fault/survivors_mutants
	@cp $(SURVIVORS_FOLDER)/mutants_fault.csv build/fault/survivors_mutants/mutants.csv
	@! $(MAKE) --no-print-directory bench-survivors-mutants-check SURVIVORS_MUTANTS=build/fault/survivors_mutants \
	  > build/fault/survivors_mutants.log 2>&1
	@cat build/fault/survivors_mutants.log
	@grep -q "^blockackreq_limit_acs: mutant 20 is survived$$" build/fault/survivors_mutants.log
	@grep -q "^damaged_ppdu_counts: mutant 23 was caught by lmac_faults21_tb.test=bar_peer_address, and cannot be run again" \
	  build/fault/survivors_mutants.log
	@echo "The mutant check failed on a survivor and on a catch that cannot be repeated as expected"

# ====================================================================
# Added cases as benches of the sign-off
# ====================================================================

# The sign-off counts the added cases for coverage and mutants as benches
# of their own (signoff/lmac_benches.toml). Each is the locked bench with
# the patches of its cases, under a top of its own. Every run that a
# list of cases names must stand in the configuration.
BENCHES_DIR    := build/benches
BENCHES_CONFIG := signoff/lmac_benches.toml
BENCHES_RUNS    = $(BENCH_CASES_RUNS) $(FAULT_CASES_RUNS) $(FAULTS21_RUNS) $(SURVIVORS_RUNS) $(FAULTS22_RUNS)

.PHONY: benches benches-check benches-fault

benches:
	@scripts/bench_copy $(BENCHES_DIR)/lmac_faults_tb.sv lmac_faults_tb $(BENCH_CASES_PATCH) $(FAULT_CASES_PATCH)
	@scripts/bench_copy $(BENCHES_DIR)/lmac_faults21_tb.sv lmac_faults21_tb $(BENCH_CASES_PATCH) $(FAULT_CASES_PATCH) \
	  $(FAULTS21_PATCH)
	@scripts/bench_copy $(BENCHES_DIR)/$(SURVIVORS_TOP).sv $(SURVIVORS_TOP) $(BENCH_CASES_PATCH) $(FAULT_CASES_PATCH) \
	  $(FAULTS21_PATCH) $(SURVIVORS_PATCH)
	@scripts/bench_copy $(BENCHES_DIR)/$(FAULTS22_TOP).sv $(FAULTS22_TOP) $(BENCH_CASES_PATCH) $(FAULT_CASES_PATCH) \
	  $(FAULTS21_PATCH) $(FAULTS22_PATCH)
	@$(MAKE) --no-print-directory benches-check

benches-check:
	@status=0; \
	for run in $(BENCHES_RUNS); do \
	  grep -qF '"'$$run'"' $(BENCHES_CONFIG) || { echo "benches: $$run is not in $(BENCHES_CONFIG)"; status=1; }; \
	done; \
	test $(words $(BENCHES_RUNS)) -gt 0 || { echo "benches: no runs listed"; status=1; }; \
	test $$status = 0 && echo "benches: the $(words $(BENCHES_RUNS)) added runs stand in $(BENCHES_CONFIG)"; \
	exit $$status

# A run that the configuration leaves out must fail the check
benches-fault:
	@mkdir -p build/fault
	@! $(MAKE) --no-print-directory benches-check BENCHES_RUNS="+test=cw_reset +test=no_such_case" \
	  > build/fault/benches.log 2>&1
	@grep "+test=no_such_case is not in" build/fault/benches.log
	@echo "The bench check failed on a run left out as expected"
