# hand-off views of both levels, from their final databases; the top's are release 1.2's, from the ECO'd top

VIEWS_BUILD ?= build/views
VIEWS_TOP_BUILD ?= $(ECO_BUILD)
VIEWS_THREADS ?= 2
VIEWS_QM = $(VIEWS_BUILD)/quadrant_matcher
VIEWS_TOP = $(VIEWS_BUILD)/tracklet_trigger
VIEWS_WORK = $(VIEWS_BUILD)/work
VIEWS_BAD = $(VIEWS_BUILD)_bad
VIEWS_CORNERS = ss tt ff
VIEWS_QUADRANTS = 0 1 2 3

VIEWS_CELL_LEF = $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
VIEWS_CELL_LIB_ss = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
VIEWS_CELL_LIB_ff = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib

VIEWS_QM_FILES = $(addprefix $(VIEWS_QM)/quadrant_matcher,.gds .lef .v .pwr.v .func.sdc .shift.sdc \
  $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef))
VIEWS_TOP_FILES = $(addprefix $(VIEWS_TOP)/tracklet_trigger,.gds .lef .v .pwr.v .func.sdc .shift.sdc _ss.lib _ff.lib \
  $(foreach corner,$(VIEWS_CORNERS),_$(corner).spef)) \
  $(foreach quadrant,$(VIEWS_QUADRANTS),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TOP)/u_quadrant$(quadrant)_$(corner).spef))

# one openroad session a step, with its log and wall time
define views_openroad
	@mkdir -p $(VIEWS_BUILD)/logs
	$(2) /usr/bin/time -f '$(1): %e s, %M kB' -a -o $(VIEWS_BUILD)/logs/times.txt \
	  openroad -threads $(VIEWS_THREADS) -no_init -no_splash -exit $(3) > $(VIEWS_BUILD)/logs/$(1).log 2>&1 \
	  || (tail -20 $(VIEWS_BUILD)/logs/$(1).log; exit 1)
endef

copy_view = mkdir -p $(@D) && cp $(1) $@

.PHONY: views bad-views

views: $(VIEWS_QM_FILES) $(VIEWS_TOP_FILES)
	tclsh flow/views/check_views.tcl $(VIEWS_BUILD)

# partition: the flow's layout, netlist, timing models and parasitics
$(VIEWS_QM)/quadrant_matcher.gds: $(QM_BUILD)/6_final.gds
	$(call copy_view,$<)

$(VIEWS_QM)/quadrant_matcher.v: $(QM_BUILD)/6_final.v
	$(call copy_view,$<)

# a static pattern, so that make never takes the flow's files for intermediate ones and deletes them
VIEWS_QM_COPIES = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_QM)/quadrant_matcher_$(corner).lib $(VIEWS_QM)/quadrant_matcher_$(corner).spef)
$(VIEWS_QM_COPIES): $(VIEWS_QM)/%: $(QM_BUILD)/views/%
	$(call copy_view,$<)

# partition abstract with antenna areas, and the netlist with supply pins
$(VIEWS_QM)/quadrant_matcher.lef: $(QM_BUILD)/6_final.odb $(QM_BUILD)/views/quadrant_matcher.lef $(call stamp,flow/views/abstract.tcl)
	@mkdir -p $(@D)
	$(call views_openroad,quadrant_matcher_abstract,VIEWS_DATABASE=$< VIEWS_ABSTRACT=$(QM_BUILD)/views/quadrant_matcher.lef \
	  VIEWS_ANTENNA_LEFS=$(VIEWS_CELL_LEF) VIEWS_LEF=$@ VIEWS_POWER_NETLIST=$(VIEWS_QM)/quadrant_matcher.pwr.v,flow/views/abstract.tcl)

$(VIEWS_QM)/quadrant_matcher.pwr.v: $(VIEWS_QM)/quadrant_matcher.lef ;

# partition constraints by mode, as read on the final layout at the slow corner
$(VIEWS_QM)/quadrant_matcher.%.sdc: $(QM_BUILD)/6_final.odb $(QM_BUILD)/views/quadrant_matcher_ss.spef \
  $(call stamp,constraints/quadrant_matcher.func.sdc constraints/quadrant_matcher.shift.sdc flow/views/timing.tcl)
	@mkdir -p $(@D)
	$(call views_openroad,quadrant_matcher_$*_sdc,VIEWS_LIBS=$(VIEWS_CELL_LIB_ss) VIEWS_DATABASE=$< \
	  VIEWS_SPEF=$(QM_BUILD)/views/quadrant_matcher_ss.spef VIEWS_SDC=constraints/quadrant_matcher.$*.sdc VIEWS_OUTPUT=$@,flow/views/timing.tcl)

# top: the flow's merged layout, netlist and parasitics
$(VIEWS_TOP)/tracklet_trigger.gds: $(VIEWS_TOP_BUILD)/6_final.gds
	$(call copy_view,$<)

$(VIEWS_TOP)/tracklet_trigger.v: $(VIEWS_TOP_BUILD)/6_final.v
	$(call copy_view,$<)

$(VIEWS_TOP)/tracklet_trigger_ss.spef: $(VIEWS_TOP_BUILD)/6_final.odb
	$(call copy_view,$(VIEWS_TOP_BUILD)/6_final_slow.spef)

$(VIEWS_TOP)/tracklet_trigger_ff.spef: $(VIEWS_TOP_BUILD)/6_final.odb
	$(call copy_view,$(VIEWS_TOP_BUILD)/6_final_fast.spef)

# the flow extracts only the slow and fast corners
$(VIEWS_TOP)/tracklet_trigger_tt.spef: $(VIEWS_TOP_BUILD)/6_final.odb $(call stamp,flow/views/extract.tcl)
	@mkdir -p $(@D)
	$(call views_openroad,tracklet_trigger_extract_tt,VIEWS_DATABASE=$< VIEWS_SPEF=$@,flow/views/extract.tcl)

# the four placements share the partition's parasitics, one link each for read_spef -path
$(foreach quadrant,$(VIEWS_QUADRANTS),$(VIEWS_TOP)/u_quadrant$(quadrant)_%.spef): $(VIEWS_QM)/quadrant_matcher_%.spef
	@mkdir -p $(@D)
	for quadrant in $(VIEWS_QUADRANTS); do ln -f $< $(@D)/u_quadrant$${quadrant}_$*.spef; done

# top abstract, netlist with supply pins
# the abstract covers the bounding box on every layer, so the notch that the receiver owns is an obstruction
$(VIEWS_TOP)/tracklet_trigger.lef: $(VIEWS_TOP_BUILD)/6_final.odb $(VIEWS_QM)/quadrant_matcher.lef $(SRAM_LEF) $(call stamp,flow/views/abstract.tcl)
	@mkdir -p $(@D)
	$(call views_openroad,tracklet_trigger_abstract,VIEWS_DATABASE=$< VIEWS_WORK=$(VIEWS_WORK) \
	  VIEWS_ANTENNA_LEFS="$(VIEWS_CELL_LEF) $(VIEWS_QM)/quadrant_matcher.lef $(SRAM_LEF)" \
	  VIEWS_LEF=$@ VIEWS_POWER_NETLIST=$(VIEWS_TOP)/tracklet_trigger.pwr.v,flow/views/abstract.tcl)

$(VIEWS_TOP)/tracklet_trigger.pwr.v: $(VIEWS_TOP)/tracklet_trigger.lef ;

# top timing models, one corner a session
# the model's constraints leave out the port drivers, which write_timing_model counts into every arc, and the kit's
# derates and case analysis, as the partition's do; the SRAM's own derate stays, since a derate on the model can't
# reach the typical-only view inside it
$(VIEWS_WORK)/tracklet_trigger.model.sdc: $(call stamp,constraints/tracklet_trigger.func.sdc)
	@mkdir -p $(@D)
	sed -e '/^\s*set_driving_cell\>/d' -e '/^\s*set_case_analysis\>/d' -e '/^\s*set_timing_derate\>/{/get_lib_cells/!d}' \
	  constraints/tracklet_trigger.func.sdc > $@

$(VIEWS_TOP)/tracklet_trigger_%.lib: $(VIEWS_TOP_BUILD)/6_final.odb $(VIEWS_TOP)/tracklet_trigger_%.spef $(VIEWS_WORK)/tracklet_trigger.model.sdc \
  $(SRAM_LIB) $(PARTITION_SLOW_LIB) $(PARTITION_FAST_LIB) $(call stamp,flow/views/timing.tcl)
	$(call views_openroad,tracklet_trigger_model_$*,VIEWS_LIBS="$(VIEWS_CELL_LIB_$*) $(SRAM_LIB) $(PARTITION_VIEWS)/quadrant_matcher_$*.lib" \
	  VIEWS_DATABASE=$< VIEWS_SPEF=$(VIEWS_TOP)/tracklet_trigger_$*.spef VIEWS_SDC=$(VIEWS_WORK)/tracklet_trigger.model.sdc \
	  VIEWS_OUTPUT=$@,flow/views/timing.tcl)

# top constraints by mode, as read on the final layout at the slow corner
$(VIEWS_TOP)/tracklet_trigger.%.sdc: $(VIEWS_TOP_BUILD)/6_final.odb $(VIEWS_TOP)/tracklet_trigger_ss.spef $(SRAM_LIB) $(PARTITION_SLOW_LIB) \
  $(call stamp,constraints/tracklet_trigger.func.sdc constraints/tracklet_trigger.shift.sdc flow/views/timing.tcl)
	$(call views_openroad,tracklet_trigger_$*_sdc,VIEWS_LIBS="$(VIEWS_CELL_LIB_ss) $(SRAM_LIB) $(PARTITION_SLOW_LIB)" \
	  VIEWS_DATABASE=$< VIEWS_SPEF=$(VIEWS_TOP)/tracklet_trigger_ss.spef VIEWS_SDC=constraints/tracklet_trigger.$*.sdc \
	  VIEWS_OUTPUT=$@,flow/views/timing.tcl)

# the checker on a copy with one view emptied and one removed
# the copy shares its files with the views by hard links, so the emptied view is a new file and never a truncated one
bad-views:
	@test -d $(VIEWS_QM) -a -d $(VIEWS_TOP) || { echo "bad views: no views in $(VIEWS_BUILD), run make views first"; exit 1; }
	rm -rf $(VIEWS_BAD)
	cp -al $(VIEWS_BUILD) $(VIEWS_BAD)
	rm $(VIEWS_BAD)/tracklet_trigger/tracklet_trigger_ff.lib
	touch $(VIEWS_BAD)/tracklet_trigger/tracklet_trigger_ff.lib
	rm $(VIEWS_BAD)/quadrant_matcher/quadrant_matcher.shift.sdc
	if tclsh flow/views/check_views.tcl $(VIEWS_BAD) > $(VIEWS_BAD).log 2>&1; then \
	  cat $(VIEWS_BAD).log; echo "bad views: the checker passed a folder with an empty and a missing view"; exit 1; fi
	grep -x 'views: empty tracklet_trigger/tracklet_trigger_ff.lib' $(VIEWS_BAD).log
	grep -x 'views: missing quadrant_matcher/quadrant_matcher.shift.sdc' $(VIEWS_BAD).log
	grep '^views: FAIL' $(VIEWS_BAD).log
