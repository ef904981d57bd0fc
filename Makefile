SHELL := /bin/bash
export TMPDIR := /tmp
# a run repeats exactly only at the thread count it ran at: the top's stages run at TOP_THREADS (8) and the
# partition's at QM_THREADS (6), the counts of their recorded runs, and THREADS sets the rest
THREADS ?= 8
export THREADS

.PHONY: ci lock model-test bench-top bench-partition mutants-top

# content stamps: a stage reruns when an input's content changes, not its date, since every checkout is laid anew
STAMPS := build/stamps
stamp = $(addprefix $(STAMPS)/,$(addsuffix .sha,$(1)))

$(STAMPS)/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

# copies a file over another only when their contents differ, so that the target keeps its date otherwise
replace_if_changed = cmp -s $(1) $(2) || cp $(1) $(2)

-include flow/partition.mk
-include flow/top.mk
-include flow/checks.mk
-include flow/ci.mk
-include flow/eco1.mk
-include flow/views.mk

# continuous integration
ci: lock model-test wrap-test bad-wrap-test bench-top bench-partition eco1-ci qm-ci ci-top

lock:
	signoff lock

model-test:
	python3 -m pytest -q tests

# counter wraps, a bench of its own because the preset forces registers inside the design
.PHONY: wrap-test bad-wrap-test
WRAP_BUILD ?= build/wrap
wrap-test:
	tests/wrap/run.sh $(WRAP_BUILD)

# every expected count one high, so the run must fail at the first read after the wrap
bad-wrap-test:
	@mkdir -p $(WRAP_BUILD)
	@if tests/wrap/run.sh $(WRAP_BUILD) +wrap_bias=1 > $(WRAP_BUILD)/bad.log 2>&1; then \
	  echo "bad-wrap-test: passed with every expectation one high"; exit 1; fi
	@grep -F "SAMPLE_COUNT after the wrap read 00000008, expected 00000009" $(WRAP_BUILD)/bad.log
	@tail -n 1 $(WRAP_BUILD)/bad.log | grep -x "WRAP FAIL 9 errors"

bench-top:
	signoff run signoff/tracklet_trigger.toml --only lock,design,bench,coverage,mutants --out build/ci/tracklet_trigger-bench -j $(THREADS)

bench-partition:
	signoff run signoff/quadrant_matcher.toml --only lock,design,bench,coverage,mutants --out build/ci/quadrant_matcher-bench -j $(THREADS)

# the whole sign-off: every level from a clean checkout to GDS, the ECO of release 1.2 included, the command at each
# level, then the project's own scripts on the ECO'd top. The base top's sign-off runs beside the ECO, and the ECO's
# after the partition's, whose report its levels check reads. A failing build, base check or verdict does not stop
# the later steps that do not need its result, so every figure that can be measured is, and the target fails at the
# end with each failure named. A level that was not built is not signed off and is named as not built
SIGNOFF_THREADS ?= 6
SIGNOFF_VERDICTS := build/signoff_verdicts
# $(1): the step's verdict file, $(2): what it says when the step fails
verdict = echo "$(2)" > $(SIGNOFF_VERDICTS)/$(1)
failed_before = [ -e $(SIGNOFF_VERDICTS)/$(1) ]
# the command on one level, its output kept in build/signoff_logs; only a last line that starts SIGNOFF PASS is signed
# off, and any other last line (OPEN, FAIL, ERROR, or none) is named as it stands
SIGNOFF_LOGS := build/signoff_logs
signoff_level = mkdir -p $(SIGNOFF_LOGS); signoff run signoff/$(1).toml -j $(SIGNOFF_THREADS) 2>&1 | tee $(SIGNOFF_LOGS)/$(1).log; \
  last=$$(tail -n 1 $(SIGNOFF_LOGS)/$(1).log); echo "$$last" | grep -q '^SIGNOFF PASS ' || $(call verdict,$(1),$$last)
.PHONY: signoff signoff-partition signoff-top eco1-build signoff-eco1 signoff-eco1-scripts
signoff:
	rm -rf $(SIGNOFF_VERDICTS) $(SIGNOFF_LOGS)
	mkdir -p $(SIGNOFF_VERDICTS)
	$(MAKE) --no-print-directory qm-gds qm-views || $(call verdict,partition_build,quadrant_matcher build)
	$(call failed_before,partition_build) || $(MAKE) --no-print-directory top-gds || \
	  $(call verdict,top_build,tracklet_trigger build)
	$(MAKE) --no-print-directory -j 3 signoff-top signoff-eco1-scripts
	@failed=$$(cat $(SIGNOFF_VERDICTS)/* 2>/dev/null | tr '\n' ' '); \
	if [ -n "$$failed" ]; then echo "signoff: FAIL: $$failed"; exit 1; fi; echo "signoff: PASS"

signoff-partition:
	if $(call failed_before,partition_build); then $(call verdict,quadrant_matcher,quadrant_matcher not built); \
	else $(call signoff_level,quadrant_matcher); fi

signoff-top: signoff-partition
	if $(call failed_before,partition_build) || $(call failed_before,top_build); then \
	  $(call verdict,tracklet_trigger,tracklet_trigger not built); \
	else $(call signoff_level,tracklet_trigger); fi

# the ECO starts only from a base that equals release 1.1 (eco1-base-check)
eco1-build:
	if $(call failed_before,partition_build) || $(call failed_before,top_build); then \
	  $(call verdict,eco1_base,tracklet_trigger_eco1 base not built); \
	elif ! $(MAKE) --no-print-directory eco1-base-check; then \
	  $(call verdict,eco1_base,tracklet_trigger_eco1 base differs from release 1.1); \
	elif ! $(MAKE) --no-print-directory eco1-gds; then \
	  $(call verdict,eco1_build,tracklet_trigger_eco1 build); \
	else \
	  $(MAKE) --no-print-directory eco1-picture || $(call verdict,eco1_picture,tracklet_trigger_eco1 picture); \
	  $(MAKE) --no-print-directory eco1-except-check || $(call verdict,eco1_except,tracklet_trigger_eco1 exceptions); \
	fi

signoff-eco1: signoff-partition eco1-build
	if $(call failed_before,eco1_base) || $(call failed_before,eco1_build); then \
	  $(call verdict,tracklet_trigger_eco1,tracklet_trigger_eco1 not built); \
	else $(call signoff_level,tracklet_trigger_eco1); fi

signoff-eco1-scripts: signoff-eco1
	if $(call failed_before,eco1_base) || $(call failed_before,eco1_build); then \
	  $(call verdict,scripts,project scripts not run for want of an ECO'd top); \
	else $(MAKE) --no-print-directory eco1-signoff-scripts || $(call verdict,scripts,scripts); fi
