# continuous integration of the top: placed on views of the placed partition, so no routing runs in CI
CI_BUILD ?= build/ci
CI_PARTITION_VIEWS = $(CI_BUILD)/partition_views
CI_TOP = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) TOP_BUILD=$(CI_BUILD)/tracklet_trigger \
  TOP_NETLIST=$(TOP_BUILD)/synth/1_synth.v PARTITION_VIEWS=$(CI_PARTITION_VIEWS) \
  PARTITION_DATABASE=$(QM_BUILD)/5_place.odb PARTITION_ANTENNA_DATABASE=$(QM_BUILD)/5_place.odb

.PHONY: ci-top

$(CI_PARTITION_VIEWS)/quadrant_matcher_%.lib: $(QM_BUILD)/5_place.odb $(call stamp,flow/ci/placed_views.tcl flow/views_sdc.tcl $(QM_SDC))
	$(call qm_openroad,ci_views_$*,QM_CORNER=$* VIEWS_DIR=$(CI_PARTITION_VIEWS),flow/ci/placed_views.tcl)

$(CI_PARTITION_VIEWS)/quadrant_matcher.lef: $(CI_PARTITION_VIEWS)/quadrant_matcher_ss.lib

ci-top: $(TOP_BUILD)/synth/1_synth.v $(CI_PARTITION_VIEWS)/quadrant_matcher.lef $(CI_PARTITION_VIEWS)/quadrant_matcher_ff.lib
	$(CI_TOP) top-ci
