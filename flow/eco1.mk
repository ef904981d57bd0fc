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

# the patched synthesis, with the settings of the frozen one and one step more: each trigger's count select becomes
# one mux2 cell a bit (flow/eco1/select_cells.tcl), which the patch places beside the gates that read it
ECO_SELECT_TCL := flow/eco1/select_cells.tcl flow/eco1/select_mux2.v
eco1-synth: $(ECO_BUILD)/synth/1_synth.v
$(ECO_BUILD)/synth/1_synth.v: $(ECO_BUILD)/synth/synth.done ;
$(ECO_BUILD)/synth/synth.done: $(ECO_SOURCE)/applied $(call stamp,flow/orfs/synthesis.mk flow/orfs/tracklet_trigger.mk $(ECO_SELECT_TCL))
	$(call top_synthesis,$(ECO_BUILD),RTL_DIR=$(CURDIR)/$(ECO_SOURCE)/rtl SYNTH_CANONICALIZE_TCL=$(CURDIR)/flow/eco1/select_cells.tcl)

# digests of release 1.1: the top's routed database without fill (the ECO's start), its final DEF and netlist, and
# the partition's layout and views; the ECO stops when a rebuilt base differs
ECO_BASE_FILES := tracklet_trigger/6_4_eco.odb tracklet_trigger/6_final.def tracklet_trigger/6_final.v \
  quadrant_matcher/6_final.def quadrant_matcher/6_final.gds \
  $(addprefix quadrant_matcher/views/quadrant_matcher,.lef .v _ss.lib _tt.lib _ff.lib _ss.spef _tt.spef _ff.spef)
eco1-base-digests:
	flow/eco1/base_digests.sh write $(ECO_DIGESTS) build $(ECO_BASE_FILES)

eco1-base-check: $(ECO_BUILD)/base.checked
$(ECO_BUILD)/base.checked: $(addprefix build/,$(ECO_BASE_FILES)) $(call stamp,$(ECO_DIGESTS) flow/eco1/base_digests.sh)
	@mkdir -p $(@D)
	flow/eco1/base_digests.sh check $(ECO_DIGESTS) build
	touch $@

# the ECO: the changed cones copied from the patched synthesis onto the start, then timing and antenna rounds on the
# extracted wires, each in a session of its own, as in the top's ECO stage, then fill and the GDS
ECO_BASE ?= build/tracklet_trigger
ECO_START := $(ECO_BASE)/6_4_eco.odb
ECO_STAGE_TCL := $(TOP_FLOW)/libraries.tcl $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/routing_resources.tcl $(TOP_FLOW)/extract.tcl \
  flow/extract_corners.tcl $(TOP_FLOW)/clock_slew.tcl constraints/tracklet_trigger.func.sdc
# the ECO's route (flow/eco1/route.tcl): the top's, with a limit of passes and the nets left in violation routed
# afresh; the patch sources it, and the rounds run the top's round script through flow/eco1/round.tcl
ECO_ROUTE_TCL := flow/eco1/route.tcl flow/eco1/round.tcl flow/eco1/top_procedures.tcl
eco1_round = ECO_ROUND=$(1) ECO_INPUT=$(2) ECO_OUTPUT=$(3) ECO_LOG=$(TOP_BUILD)/logs/$(3).log $(TOP_OPENROAD) \
  flow/eco1/round.tcl > $(TOP_BUILD)/logs/$(3).log 2>&1 || { tail -30 $(TOP_BUILD)/logs/$(3).log; exit 1; }
# antenna rounds on the shell's $input, one for each pass named, while its last round left nets over the ratio
eco1_antenna_passes = for pass in $(1); do \
  if grep -qx "eco [a-z]*: antenna nets after the round: 0" $(ECO_BUILD)/logs/$${input}.log; then break; fi; \
  $(call top_extract,$${input}); \
  $(call eco1_round,antenna,$${input},7_3_antenna$${pass}); \
  input=7_3_antenna$${pass}; \
  done
ECO_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) TOP_BUILD=$(ECO_BUILD) ECO_BASE=$(ECO_BASE) \
  SRAM_LIB=$(SRAM_LIB) SRAM_LEF=$(SRAM_LEF) PARTITION_RUN_LEF=$(PARTITION_RUN_LEF) TOP_FINAL_INPUT=7_eco

.PHONY: eco1-patch eco1-eco eco1-gds eco1-picture

$(ECO_BUILD)/cone_patch.txt: $(ECO_BASE)/synth/1_synth.v $(ECO_BUILD)/synth/1_synth.v $(ECO_BASE)/6_final.v \
    $(PARTITION_RUN_LEF) $(call stamp,flow/eco1/cone_patch.py)
	@mkdir -p $(ECO_BUILD)/cones
	python3 flow/eco1/cone_patch.py --frozen $(ECO_BASE)/synth/1_synth.v --patched $(ECO_BUILD)/synth/1_synth.v \
	  --database-netlist $(ECO_BASE)/6_final.v --liberty $(TOP_STD_LIB) --sram-liberty $(TOP_SRAM_LIB) \
	  --partition-lef $(PARTITION_RUN_LEF) --work $(ECO_BUILD)/cones --output $@.new > $(ECO_BUILD)/cones/cone_patch.log
	cat $(ECO_BUILD)/cones/cone_patch.log
	mv $@.new $@

eco1-patch: $(ECO_BUILD)/7_1_patch.odb
$(ECO_BUILD)/7_1_patch.odb: $(ECO_BUILD)/base.checked $(ECO_BUILD)/cone_patch.txt $(ECO_BASE)/chains.txt \
    $(call stamp,flow/eco1/patch.tcl $(ECO_STAGE_TCL) $(ECO_ROUTE_TCL))
	@mkdir -p $(ECO_BUILD)/logs
	ECO_START=$(ECO_START) ECO_PATCH=$(ECO_BUILD)/cone_patch.txt ECO_CHAINS_IN=$(ECO_BASE)/chains.txt \
	  ECO_CHAINS_OUT=$(ECO_BUILD)/chains.txt ECO_OUTPUT=7_1_patch ECO_LOG=$(ECO_BUILD)/logs/7_1_patch.log \
	  $(TOP_ENV) TOP_BUILD=$(ECO_BUILD) openroad -no_init -no_splash -exit -threads $(TOP_THREADS) flow/eco1/patch.tcl \
	  > $(ECO_BUILD)/logs/7_1_patch.log 2>&1 || { tail -30 $(ECO_BUILD)/logs/7_1_patch.log; exit 1; }
	grep '^patch:' $(ECO_BUILD)/logs/7_1_patch.log | tail -4

$(ECO_BUILD)/chains.txt: $(ECO_BUILD)/7_1_patch.odb

# the rounds of the top's ECO stage on the patched top: timing, then antenna rounds until no net is over the ratio,
# three at most, and, where nets are left, the split of long wires and two antenna rounds more, as in the top's ECO
# stage; the recipe's TOP_BUILD is the ECO's build, and stays so for this target alone
eco1-eco: $(ECO_BUILD)/7_eco.odb
$(ECO_BUILD)/7_5_rounds.odb: private TOP_BUILD = $(ECO_BUILD)
$(ECO_BUILD)/7_5_rounds.odb: $(ECO_BUILD)/7_1_patch.odb $(call stamp,$(ECO_STAGE_TCL) $(ECO_ROUTE_TCL))
	$(call top_extract,7_1_patch)
	$(call eco1_round,timing,7_1_patch,7_2_timing)
	input=7_2_timing; \
	for pass in 1 2 3; do \
	  $(call top_extract,$${input}); \
	  $(call eco1_round,antenna,$${input},7_3_antenna$${pass}); \
	  input=7_3_antenna$${pass}; \
	  if grep -qx 'eco antenna: antenna nets after the round: 0' $(ECO_BUILD)/logs/$${input}.log; then break; fi; \
	done; \
	if ! grep -qx 'eco antenna: antenna nets after the round: 0' $(ECO_BUILD)/logs/$${input}.log; then \
	  $(call top_extract,$${input}); \
	  $(call eco1_round,split,$${input},7_4_split); \
	  input=7_4_split; \
	  $(call eco1_antenna_passes,4 5); \
	fi; \
	cp $(ECO_BUILD)/$${input}.odb $@

# the ECO's slew round (flow/eco1/slew.tcl) on the rounds' result: clock leaves over the limit split, long wires over
# 0.9 ns split again, then slew, capacitance, setup and hold, and antenna rounds, two at most, while nets are over
# the ratio
ECO_SLEW_TCL := flow/eco1/slew.tcl $(TOP_FLOW)/local_tree.tcl
$(ECO_BUILD)/7_6_slewed.odb: private TOP_BUILD = $(ECO_BUILD)
$(ECO_BUILD)/7_6_slewed.odb: $(ECO_BUILD)/7_5_rounds.odb $(call stamp,$(ECO_SLEW_TCL) $(ECO_STAGE_TCL) $(ECO_ROUTE_TCL))
	$(call top_extract,7_5_rounds)
	ECO_INPUT=7_5_rounds ECO_OUTPUT=7_6_slew ECO_LOG=$(ECO_BUILD)/logs/7_6_slew.log $(TOP_OPENROAD) flow/eco1/slew.tcl \
	  > $(ECO_BUILD)/logs/7_6_slew.log 2>&1 || { tail -30 $(ECO_BUILD)/logs/7_6_slew.log; exit 1; }
	grep -E '^(eco slew|clock slew repair)' $(ECO_BUILD)/logs/7_6_slew.log
	input=7_6_slew; \
	$(call eco1_antenna_passes,6 7); \
	cp $(ECO_BUILD)/$${input}.odb $@

# the rounds' new cells that took the names of cells that the patch removed get names of their own
$(ECO_BUILD)/7_eco.odb: $(ECO_BUILD)/7_6_slewed.odb $(call stamp,flow/eco1/names.tcl)
	ECO_INPUT_ODB=$< ECO_OUTPUT_ODB=$@ ECO_REMOVED=$(ECO_BUILD)/removed_cells.txt \
	  openroad -no_init -no_splash -exit -threads 1 flow/eco1/names.tcl > $(ECO_BUILD)/logs/7_eco_names.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/7_eco_names.log; exit 1; }
	grep '^eco1 names:' $(ECO_BUILD)/logs/7_eco_names.log

# fill, extraction, the final reports and the GDS, by the top's own rules on the ECO's build: a make of its own with
# the ECO's build as the top's, in which these two rules are left out, since there they would call that make again
eco1-gds: $(ECO_BUILD)/6_final.gds
ifneq ($(TOP_BUILD),$(ECO_BUILD))
$(ECO_BUILD)/6_final.gds: $(ECO_BUILD)/7_eco.odb FORCE
	$(ECO_MAKE) $@
endif

# the start's cells that the ECO removed, moved or resized, against the exceptions that the ECO's sign-off names
ECO_EXCEPT := signoff/tracklet_trigger_eco1.except.toml
.PHONY: eco1-except eco1-except-check
eco1-except: $(ECO_BUILD)/frozen_except.toml
	cp $< $(ECO_EXCEPT)
eco1-except-check: $(ECO_BUILD)/frozen_except.toml
	@cmp -s $< $(ECO_EXCEPT) || { diff $(ECO_EXCEPT) $< | head -20; \
	  echo "eco1: the ECO changed other cells of the start than $(ECO_EXCEPT) names"; exit 1; }
	@echo "eco1: the ECO changed the start's cells that $(ECO_EXCEPT) names, and no others"
$(ECO_BUILD)/frozen_except.toml: $(ECO_BUILD)/6_final.gds $(ECO_START) $(call stamp,flow/eco1/frozen_except.py)
	printf 'read_db %s\nwrite_def %s\n' $(ECO_START) $(ECO_BUILD)/start.def > $(ECO_BUILD)/start_def.tcl
	openroad -no_init -no_splash -exit -threads 1 $(ECO_BUILD)/start_def.tcl > $(ECO_BUILD)/logs/start_def.log 2>&1
	python3 flow/eco1/frozen_except.py --start $(ECO_BUILD)/start.def --final $(ECO_BUILD)/6_final.def --output $@

eco1-picture: $(ECO_BUILD)/routed.png
ifneq ($(TOP_BUILD),$(ECO_BUILD))
$(ECO_BUILD)/routed.png: $(ECO_BUILD)/6_final.gds
	$(ECO_MAKE) $@
endif

# the project's scripts on the ECO'd top, against the partition's final views as before
ECO_CHECK_PATHS = CHECKS_BUILD=build/checks_eco1 TOP_FINAL_ODB=$(ECO_BUILD)/6_final.odb TOP_FINAL_NETLIST=$(ECO_BUILD)/6_final.v \
  TOP_FINAL_SPEF_ss=build/signoff/tracklet_trigger_eco1/parasitics/ss_100C_1v60.spef \
  TOP_FINAL_SPEF_ff=build/signoff/tracklet_trigger_eco1/parasitics/ff_n40C_1v95.spef \
  TOP_FINAL_GDS=$(ECO_BUILD)/6_final.gds TOP_CHAINS=$(ECO_BUILD)/chains.txt \
  TOP_SIGNOFF_REPORT=build/signoff/tracklet_trigger_eco1/report.json
.PHONY: eco1-signoff-scripts
eco1-signoff-scripts:
	$(MAKE) --no-print-directory signoff-scripts $(ECO_CHECK_PATHS)

# the digest check on a deliberately changed base: a copy of the base whose netlist has one cell moved to another
# master must stop the ECO
ECO_BAD_BASE := $(ECO_BUILD)_bad_base
.PHONY: bad-base-check
bad-base-check: $(addprefix build/,$(ECO_BASE_FILES))
	rm -rf $(ECO_BAD_BASE)
	mkdir -p $(ECO_BAD_BASE)/tracklet_trigger $(ECO_BAD_BASE)/quadrant_matcher/views
	for name in $(filter-out tracklet_trigger/6_final.v,$(ECO_BASE_FILES)); do ln -s $(CURDIR)/build/$$name $(ECO_BAD_BASE)/$$name; done
	sed '0,/sky130_fd_sc_hd__nand2_1 /s//sky130_fd_sc_hd__nand2_2 /' build/tracklet_trigger/6_final.v > $(ECO_BAD_BASE)/tracklet_trigger/6_final.v
	@if flow/eco1/base_digests.sh check $(ECO_DIGESTS) $(ECO_BAD_BASE) > $(ECO_BAD_BASE)/check.log 2>&1; then \
	  echo "bad base check: the changed base passed"; exit 1; fi
	@grep -x "base digests: FAIL $(ECO_BAD_BASE)/tracklet_trigger/6_final.v differs from release 1.1 (.*)" $(ECO_BAD_BASE)/check.log
	@echo "bad base check: the changed base stops the ECO"

# continuous integration of the ECO: the patch applies cleanly, and the patched design and bench pass; its mutants
# and coverage run in make signoff and at the release, since they would take CI further past its aim
.PHONY: eco1-ci
eco1-ci: $(ECO_SOURCE)/applied
	signoff run signoff/tracklet_trigger_eco1.toml --only lock,design,bench --out build/ci/tracklet_trigger_eco1-bench -j $(THREADS)
