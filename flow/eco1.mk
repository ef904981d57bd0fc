# release 1.2: the multiplicity source as an ECO on release 1.1's routed top

ECO_BUILD ?= build/tracklet_trigger_eco1
ECO_SOURCE := $(ECO_BUILD)/src
ECO_PATCH := eco/multiplicity_source.patch
ECO_DIGESTS := eco/base.sha256

.PHONY: eco1-source eco1-synth eco1-base-digests eco1-base-check

# the patched copy of the RTL, the model and the bench; the frozen files stay as they are
eco1-source: $(ECO_SOURCE)/applied
$(ECO_SOURCE)/applied: $(call stamp,$(wildcard rtl/*.sv) $(wildcard model/*.py) $(wildcard tb/*.sv) $(ECO_PATCH))
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl model tb $(ECO_SOURCE)/
	patch -d $(ECO_SOURCE) -p1 -F 0 -N --no-backup-if-mismatch < $(ECO_PATCH) > $(ECO_SOURCE)/patch.log
	@if grep -E 'offset|fuzz|FAILED|reject' $(ECO_SOURCE)/patch.log; then echo "eco1: the patch does not apply cleanly"; exit 1; fi
	cat $(ECO_SOURCE)/patch.log
	touch $@

# the patched synthesis, with the settings of the frozen one
eco1-synth: $(ECO_BUILD)/synth/1_synth.v
$(ECO_BUILD)/synth/1_synth.v: $(ECO_BUILD)/synth/synth.done ;
$(ECO_BUILD)/synth/synth.done: $(ECO_SOURCE)/applied $(call stamp,flow/orfs/synthesis.mk flow/orfs/tracklet_trigger.mk)
	$(call top_synthesis,$(ECO_BUILD),RTL_DIR=$(CURDIR)/$(ECO_SOURCE)/rtl)

# digests of release 1.1's top: its routed database without fill, the ECO's start, as DEF, its final DEF and its
# final netlist; the ECO stops when a rebuilt base differs
eco1-base-digests:
	flow/eco1/base_digests.sh write $(TOP_BUILD) $(ECO_DIGESTS)

eco1-base-check: $(ECO_BUILD)/base.checked
$(ECO_BUILD)/base.checked: $(TOP_BUILD)/6_4_eco.odb $(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v $(call stamp,$(ECO_DIGESTS) flow/eco1/base_digests.sh)
	@mkdir -p $(@D)
	flow/eco1/base_digests.sh check $(TOP_BUILD) $(ECO_DIGESTS)
	touch $@
