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
# after the partition's, whose report its levels check reads. A failing verdict does not stop the later steps, so
# every figure is measured, and the target fails at the end
SIGNOFF_THREADS ?= 6
SIGNOFF_VERDICTS := build/signoff_verdicts
.PHONY: signoff signoff-partition signoff-top eco1-build signoff-eco1 signoff-eco1-scripts
signoff:
	$(MAKE) --no-print-directory qm-gds qm-views
	$(MAKE) --no-print-directory top-gds
	$(MAKE) --no-print-directory eco1-base-check
	rm -rf $(SIGNOFF_VERDICTS)
	mkdir -p $(SIGNOFF_VERDICTS)
	$(MAKE) --no-print-directory -j 3 signoff-top signoff-eco1-scripts
	@failed=$$(cat $(SIGNOFF_VERDICTS)/* 2>/dev/null | tr '\n' ' '); \
	if [ -n "$$failed" ]; then echo "signoff: FAIL: $$failed"; exit 1; fi; echo "signoff: PASS"

signoff-partition:
	signoff run signoff/quadrant_matcher.toml -j $(SIGNOFF_THREADS) || echo quadrant_matcher > $(SIGNOFF_VERDICTS)/quadrant_matcher

signoff-top: signoff-partition
	signoff run signoff/tracklet_trigger.toml -j $(SIGNOFF_THREADS) || echo tracklet_trigger > $(SIGNOFF_VERDICTS)/tracklet_trigger

eco1-build:
	$(MAKE) --no-print-directory eco1-gds eco1-picture eco1-except-check || echo "tracklet_trigger_eco1 build" > $(SIGNOFF_VERDICTS)/eco1_build

signoff-eco1: signoff-partition eco1-build
	signoff run signoff/tracklet_trigger_eco1.toml -j $(SIGNOFF_THREADS) || echo tracklet_trigger_eco1 > $(SIGNOFF_VERDICTS)/tracklet_trigger_eco1

signoff-eco1-scripts: signoff-eco1
	$(MAKE) --no-print-directory eco1-signoff-scripts || echo scripts > $(SIGNOFF_VERDICTS)/scripts
