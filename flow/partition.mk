THREADS ?= 8
# the partition's stages ran at six threads for its recorded figures (P11 and P12), and a run repeats exactly only at
# the thread count it ran at
QM_THREADS ?= 6
QM_BUILD ?= build/quadrant_matcher
QM_SDC ?= constraints/quadrant_matcher.func.sdc
# the partition's own sources, as the synthesis configuration lists them, so that edits of the top's RTL leave it alone
QM_RTL = $(addprefix rtl/,clock_gate.sv sync_2ff.sv reset_sync.sv sample_buffer.sv window_decode.sv match_array.sv \
  outer_accumulator.sv class_counter.sv quadrant_control.sv quadrant_matcher.sv)
QM_STAGE_TCL = flow/partition/libraries.tcl flow/partition/settings.tcl $(QM_SDC)
QM_COLUMNS = 6 7 8 9
QM_SIGNOFF ?= signoff/quadrant_matcher.toml

TOP_BUILD ?= build/tracklet_trigger
TOP_STD_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
TOP_SRAM_LIB = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

ORFS_QM = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/orfs/quadrant_matcher.mk WORK_HOME=$(CURDIR)/$(QM_BUILD)/orfs NUM_CORES=$(QM_THREADS)
QM_ORFS_RESULTS = $(CURDIR)/$(QM_BUILD)/orfs/results/sky130hd/quadrant_matcher
QM_ORFS_REPORTS = $(CURDIR)/$(QM_BUILD)/orfs/reports/sky130hd/quadrant_matcher

# one openroad session a stage, with its log and wall time in the build folder
define qm_openroad
	@mkdir -p $(QM_BUILD)/logs $(QM_BUILD)/reports
	QM_BUILD=$(QM_BUILD) QM_SDC=$(QM_SDC) $(2) /usr/bin/time -f '$(1): %e s, %M kB' -a -o $(QM_BUILD)/logs/times.txt \
	  openroad -threads $(QM_THREADS) -no_init -no_splash -exit -log $(QM_BUILD)/logs/$(1).log $(3)
endef

.PHONY: qm-routed-picture qm-synth qm-synth-columns qm-floorplan qm-pdn qm-scan qm-global-place qm-scan-stitch qm-place qm-cts \
  qm-global-route qm-route qm-antenna qm-eco qm-final qm-gds qm-views qm-pin-check qm-signoff qm-early qm-ci qm-ci-checks top-synth

# synthesis
qm-synth: $(QM_BUILD)/synth/1_synth.v

# the netlist is replaced only when its content changes, so a change of the settings that leaves it alike reruns no later stage
$(QM_BUILD)/synth/1_synth.v: $(QM_BUILD)/synth/synth.done ;

$(QM_BUILD)/synth/synth.done: $(call stamp,$(QM_RTL) flow/orfs/synthesis.mk flow/orfs/quadrant_matcher.mk constraints/quadrant_matcher.func.sdc)
	$(ORFS_QM) synth
	mkdir -p $(@D)
	$(call replace_if_changed,$(QM_ORFS_RESULTS)/base/1_2_yosys.v,$(@D)/1_synth.v)
	cp $(QM_ORFS_REPORTS)/base/synth_stat.txt $(@D)/synth_stat.txt
	touch $@

qm-synth-columns: $(foreach columns,$(QM_COLUMNS),$(QM_BUILD)/synth/columns$(columns)/synth_stat.txt)

$(QM_BUILD)/synth/columns%/synth_stat.txt: $(call stamp,$(QM_RTL) flow/orfs/synthesis.mk flow/orfs/quadrant_matcher.mk constraints/quadrant_matcher.func.sdc)
	$(ORFS_QM) FLOW_VARIANT=columns$* WINDOW_COLUMNS=$* $(QM_ORFS_RESULTS)/columns$*/1_2_yosys.v
	mkdir -p $(@D)
	cp $(QM_ORFS_REPORTS)/columns$*/synth_stat.txt $@

top-synth: $(TOP_BUILD)/synth/1_synth.v

$(TOP_BUILD)/synth/1_synth.v: $(TOP_BUILD)/synth/synth.done ;

# the flow's own rules don't follow a changed setting or hook, so its folder starts empty each time; the slang front
# end copies the partition's parameters onto its black-box instances, which no netlist reader takes
define top_synthesis
	rm -rf $(1)/orfs
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/orfs/tracklet_trigger.mk \
	  WORK_HOME=$(CURDIR)/$(1)/orfs NUM_CORES=$(THREADS) $(2) $(CURDIR)/$(1)/orfs/results/sky130hd/tracklet_trigger/base/1_2_yosys.v
	mkdir -p $(1)/synth
	yosys -q -p "read_liberty -lib $(TOP_STD_LIB); read_liberty -lib $(TOP_SRAM_LIB); \
	  read_verilog $(1)/orfs/results/sky130hd/tracklet_trigger/base/1_2_yosys.v; \
	  setparam -unset WINDOW_COLUMNS -unset i t:quadrant_matcher; write_verilog -noattr $(1)/synth/1_synth.new.v"
	$(call replace_if_changed,$(1)/synth/1_synth.new.v,$(1)/synth/1_synth.v)
	cp $(1)/orfs/reports/sky130hd/tracklet_trigger/base/synth_stat.txt $(1)/synth/synth_stat.txt
	touch $(1)/synth/synth.done
endef

$(TOP_BUILD)/synth/synth.done: $(call stamp,$(wildcard rtl/*.sv) flow/orfs/synthesis.mk flow/orfs/tracklet_trigger.mk)
	$(call top_synthesis,$(TOP_BUILD),)

# partition stages
qm-floorplan: $(QM_BUILD)/2_floorplan.odb
qm-pdn: $(QM_BUILD)/3_pdn.odb
qm-scan: $(QM_BUILD)/4_scan.odb
qm-global-place: $(QM_BUILD)/5_1_global_place.odb
qm-scan-stitch: $(QM_BUILD)/5_2_scan_stitch.odb
qm-place: $(QM_BUILD)/5_place.odb
qm-cts: $(QM_BUILD)/6_1_cts.odb
qm-global-route: $(QM_BUILD)/6_2_global_route.odb
qm-route: $(QM_BUILD)/6_3_route.odb
qm-antenna: $(QM_BUILD)/6_4_antenna.odb
qm-eco: $(QM_BUILD)/6_5_eco.odb
qm-final: $(QM_BUILD)/6_final.odb
qm-gds: $(QM_BUILD)/6_final.gds

$(QM_BUILD)/2_floorplan.odb: $(QM_BUILD)/synth/1_synth.v $(call stamp,flow/partition/floorplan.tcl $(QM_STAGE_TCL))
	$(call qm_openroad,2_floorplan,,flow/partition/floorplan.tcl)

$(QM_BUILD)/3_pdn.odb: $(QM_BUILD)/2_floorplan.odb $(call stamp,flow/partition/pdn.tcl $(QM_STAGE_TCL))
	$(call qm_openroad,3_pdn,,flow/partition/pdn.tcl)

$(QM_BUILD)/4_scan.odb: $(QM_BUILD)/3_pdn.odb $(call stamp,flow/partition/scan.tcl $(QM_STAGE_TCL))
	$(call qm_openroad,4_scan,,flow/partition/scan.tcl)

$(QM_BUILD)/5_1_global_place.odb: $(QM_BUILD)/4_scan.odb $(call stamp,flow/partition/global_place.tcl $(QM_STAGE_TCL))
	$(call qm_openroad,5_1_global_place,,flow/partition/global_place.tcl)

# the chain order goes to chains.txt for the scan shift simulation
$(QM_BUILD)/5_2_scan_stitch.odb: $(QM_BUILD)/5_1_global_place.odb $(call stamp,flow/partition/scan_stitch.tcl $(QM_STAGE_TCL))
	$(call qm_openroad,5_2_scan_stitch,,flow/partition/scan_stitch.tcl)

$(QM_BUILD)/chains.txt: $(QM_BUILD)/5_2_scan_stitch.odb

$(QM_BUILD)/5_place.odb: $(QM_BUILD)/5_2_scan_stitch.odb $(call stamp,flow/partition/place.tcl flow/partition/input_diode.tcl flow/partition/padding.tcl $(QM_STAGE_TCL))
	$(call qm_openroad,5_place,,flow/partition/place.tcl)

QM_REPORT_TCL = flow/partition/reports.tcl

$(QM_BUILD)/6_1_cts.odb: $(QM_BUILD)/5_place.odb $(call stamp,flow/partition/clock_tree.tcl flow/partition/input_diode.tcl flow/partition/padding.tcl $(QM_REPORT_TCL) $(QM_STAGE_TCL))
	$(call qm_openroad,6_1_cts,,flow/partition/clock_tree.tcl)

$(QM_BUILD)/6_2_global_route.odb: $(QM_BUILD)/6_1_cts.odb $(call stamp,flow/partition/global_route.tcl $(QM_REPORT_TCL) $(QM_STAGE_TCL))
	$(call qm_openroad,6_2_global_route,,flow/partition/global_route.tcl)

$(QM_BUILD)/6_3_route.odb: $(QM_BUILD)/6_2_global_route.odb $(call stamp,flow/partition/detail_route.tcl $(QM_STAGE_TCL))
	$(call qm_openroad,6_3_route,,flow/partition/detail_route.tcl)

$(QM_BUILD)/6_4_antenna.odb: $(QM_BUILD)/6_3_route.odb $(call stamp,flow/partition/antenna_repair.tcl flow/partition/antenna_rounds.tcl $(QM_STAGE_TCL))
	$(call qm_openroad,6_4_antenna,,flow/partition/antenna_repair.tcl)

# repair on the extracted wires, with the parasitics from a session of their own
$(QM_BUILD)/6_5_eco.odb: $(QM_BUILD)/6_4_antenna.odb $(call stamp,flow/partition/extract.tcl flow/partition/eco.tcl flow/partition/antenna_rounds.tcl flow/extract_corners.tcl $(QM_REPORT_TCL) $(QM_STAGE_TCL))
	$(call qm_openroad,6_5_extract,QM_EXTRACT_ODB=$< QM_EXTRACT_SPEF=$(QM_BUILD)/6_4_antenna,flow/partition/extract.tcl)
	$(call qm_openroad,6_5_eco,,flow/partition/eco.tcl)

# final database, DEF and netlist
$(QM_BUILD)/6_final.odb: $(QM_BUILD)/6_5_eco.odb $(call stamp,flow/partition/final.tcl flow/extract_corners.tcl $(QM_REPORT_TCL) $(QM_STAGE_TCL))
	$(call qm_openroad,6_final,,flow/partition/final.tcl)

# the empty recipe makes make read the files' new dates, so that the GDS follows in the same run
$(QM_BUILD)/6_final.def $(QM_BUILD)/6_final.v: $(QM_BUILD)/6_final.odb ;

# GDS from the DEF and the kit's cell layouts
QM_PLATFORM = $(FLOW_HOME)/platforms/sky130hd

$(QM_BUILD)/klayout.lyt: $(QM_PLATFORM)/sky130hd.lyt
	mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(QM_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(QM_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef \
	  --reference-dir $(CURDIR)/$(QM_BUILD)

$(QM_BUILD)/6_final.gds: $(QM_BUILD)/6_final.def $(QM_BUILD)/klayout.lyt $(call stamp,flow/partition/pin_shapes.py)
	klayout -zz -rd design_name=quadrant_matcher -rd in_def=$(QM_BUILD)/6_final.def \
	  -rd in_files=$(QM_PLATFORM)/gds/sky130_fd_sc_hd.gds -rd seal_file= -rd layer_map= \
	  -rd tech_file=$(QM_BUILD)/klayout.lyt -rd out_file=$(QM_BUILD)/6_final_merged.gds \
	  -r $(FLOW_HOME)/util/def2stream.py > $(QM_BUILD)/logs/6_gds.log 2>&1 || (tail -20 $(QM_BUILD)/logs/6_gds.log; exit 1)
	klayout -zz -rd in_gds=$(QM_BUILD)/6_final_merged.gds -rd out_gds=$@ \
	  -r flow/partition/pin_shapes.py >> $(QM_BUILD)/logs/6_gds.log 2>&1 || (tail -20 $(QM_BUILD)/logs/6_gds.log; exit 1)

# views for the top, from the routed block, one corner a session
QM_VIEWS = $(foreach corner,ss tt ff,$(QM_BUILD)/views/quadrant_matcher_$(corner).lib)
qm-views: $(QM_VIEWS) $(QM_BUILD)/views/quadrant_matcher.lef

$(QM_BUILD)/views/quadrant_matcher_%.lib: $(QM_BUILD)/6_final.odb $(call stamp,flow/partition/views.tcl flow/views_sdc.tcl $(QM_SDC))
	$(call qm_openroad,views_$*,QM_CORNER=$*,flow/partition/views.tcl)

$(QM_BUILD)/views/quadrant_matcher_%.spef: $(QM_BUILD)/views/quadrant_matcher_%.lib ;

$(QM_BUILD)/views/quadrant_matcher.lef $(QM_BUILD)/views/quadrant_matcher.v $(QM_BUILD)/views/quadrant_matcher.sdc: \
  $(QM_BUILD)/views/quadrant_matcher_tt.lib ;

# the top's router reaches every signal pin of the abstract from the north
qm-pin-check: $(QM_BUILD)/views/quadrant_matcher.lef
	PARTITION_LEF=$< CHECK_DIR=$(QM_BUILD)/pin_check openroad -threads $(THREADS) -no_init -no_splash -exit \
	  -log $(QM_BUILD)/logs/pin_check.log scripts/check_partition_pins.tcl

# sign-off of the routed block
qm-signoff: $(QM_BUILD)/6_final.odb $(QM_BUILD)/6_final.gds
	signoff run $(QM_SIGNOFF)

# sign-off's early checks on the placed block
qm-early: $(QM_BUILD)/5_place.odb
	signoff run $(QM_SIGNOFF) --early $< > $(QM_BUILD)/logs/early.log 2>&1 || (cat $(QM_BUILD)/logs/early.log; exit 1)
	cat $(QM_BUILD)/logs/early.log
	tail -n 1 $(QM_BUILD)/logs/early.log | grep -q 'SIGNOFF PARTIAL'

# continuous integration: the flow through global placement, then the checks
QM_CHECK_ODB ?= $(QM_BUILD)/5_1_global_place.odb

qm-ci: $(QM_BUILD)/5_1_global_place.odb
	$(MAKE) --no-print-directory qm-ci-checks QM_SDC=constraints/quadrant_matcher.func.sdc
	$(MAKE) --no-print-directory qm-ci-checks QM_SDC=constraints/quadrant_matcher.shift.sdc
	signoff run $(QM_SIGNOFF) --early $(QM_CHECK_ODB) > $(QM_BUILD)/logs/ci_early.log 2>&1 || (cat $(QM_BUILD)/logs/ci_early.log; exit 1)
	cat $(QM_BUILD)/logs/ci_early.log
	tail -n 1 $(QM_BUILD)/logs/ci_early.log | grep -q 'SIGNOFF PARTIAL'

qm-ci-checks:
	$(call qm_openroad,ci_checks,QM_CHECK_ODB=$(QM_CHECK_ODB),scripts/flow_ci_checks.tcl)

# a small picture of the routed partition
qm-routed-picture: $(QM_BUILD)/routed.png
$(QM_BUILD)/routed.png: $(QM_BUILD)/6_final.def $(call stamp,flow/top/picture.py)
	PICTURE_DEF=$< PICTURE=$@ \
	  PICTURE_LEFS="$(QM_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(QM_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef" \
	  $(PYTHON_EXE) flow/top/picture.py > $(QM_BUILD)/logs/routed_picture.log 2>&1 || (cat $(QM_BUILD)/logs/routed_picture.log; exit 1)
