# top level physical design, from the synthesized netlist to the placed database

TOP_BUILD ?= build/tracklet_trigger
TOP_NETLIST ?= $(TOP_BUILD)/synth/1_synth.v
TOP_THREADS ?= 8
PARTITION_DATABASE ?= build/quadrant_matcher/5_place.odb
TOP_FLOW := flow/top

PARTITION_VIEWS ?= build/quadrant_matcher/views
PARTITION_LEF ?= $(PARTITION_VIEWS)/quadrant_matcher.lef
PARTITION_SLOW_LIB ?= $(PARTITION_VIEWS)/quadrant_matcher_ss.lib
PARTITION_FAST_LIB ?= $(PARTITION_VIEWS)/quadrant_matcher_ff.lib

TOP_PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
CELL_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SRAM_NAME := sky130_sram_1kbyte_1rw1r_32x256_8

# the SRAM view limits slew on its address and mask pins to 0.04 ns, which no cell meets; the flow reads a copy without it
SRAM_LIB := $(TOP_BUILD)/views/$(SRAM_NAME)_TT_1p8V_25C.lib

# neither the SRAM abstract nor the partition's has antenna values, so the flow and sign-off read copies: the SRAM's
# gives every input pin a gate area, and the partition's the gate and diffusion areas of the cells behind each pin in
# its database, twice the SRAM's figure on most inputs, which halves the diodes that its nets need
SRAM_LEF := $(TOP_BUILD)/views/$(SRAM_NAME).lef
PARTITION_RUN_LEF := $(TOP_BUILD)/views/quadrant_matcher.lef
PARTITION_ANTENNA_DATABASE ?= build/quadrant_matcher/6_final.odb
PARTITION_GDS ?= build/quadrant_matcher/6_final.gds

TOP_ENV = PLATFORM_DIR=$(TOP_PLATFORM_DIR) \
  FLOW_DIR=$(TOP_FLOW) \
  TOP_BUILD=$(TOP_BUILD) \
  TOP_NETLIST=$(TOP_NETLIST) \
  TECH_LEF=$(TOP_PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef \
  SC_LEF=$(TOP_PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
  MACRO_LEFS="$(SRAM_LEF) $(PARTITION_RUN_LEF)" \
  SLOW_LIB_FILES="$(CELL_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SRAM_LIB) $(PARTITION_SLOW_LIB)" \
  FAST_LIB_FILES="$(CELL_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(SRAM_LIB) $(PARTITION_FAST_LIB)" \
  TAP_CELL_NAME=sky130_fd_sc_hd__tapvpwrvgnd_1 \
  FUNC_SDC=constraints/tracklet_trigger.func.sdc

TOP_OPENROAD = $(TOP_ENV) openroad -no_init -no_splash -exit -threads $(TOP_THREADS)

.PHONY: top-floorplan top-pdn top-scan top-global-place top-chains top-place top-cts top-global-route top-route top-eco top-final top-gds top-routed-picture top-early top-ci top-picture

$(SRAM_LIB): $(SRAM_DIR)/lib/$(SRAM_NAME)_TT_1p8V_25C.lib
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

$(SRAM_LEF): $(SRAM_DIR)/lef/$(SRAM_NAME).lef
	mkdir -p $(@D)
	awk '{ print } /DIRECTION INPUT ;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

# the copy keeps its date while its content stays the same, so that a partition rebuilt to the same abstract leaves the
# top's stages alone
$(PARTITION_RUN_LEF): $(PARTITION_LEF) $(PARTITION_ANTENNA_DATABASE) $(call stamp,flow/views/abstract.tcl)
	mkdir -p $(@D) $(TOP_BUILD)/logs
	VIEWS_DATABASE=$(PARTITION_ANTENNA_DATABASE) VIEWS_ABSTRACT=$(PARTITION_LEF) \
	  VIEWS_ANTENNA_LEFS=$(TOP_PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef VIEWS_LEF=$@.new \
	  VIEWS_POWER_NETLIST=$(TOP_BUILD)/views/quadrant_matcher.pwr.v \
	  openroad -no_init -no_splash -exit flow/views/abstract.tcl > $(TOP_BUILD)/logs/partition_abstract.log 2>&1 \
	  || (tail -20 $(TOP_BUILD)/logs/partition_abstract.log; exit 1)
	$(call replace_if_changed,$@.new,$@)

$(TOP_BUILD)/2_floorplan.odb: $(TOP_NETLIST) $(SRAM_LEF) $(PARTITION_RUN_LEF) $(SRAM_LIB) $(call stamp,$(TOP_FLOW)/libraries.tcl $(TOP_FLOW)/floorplan.tcl)
	mkdir -p $(TOP_BUILD)/logs
	$(TOP_OPENROAD) $(TOP_FLOW)/floorplan.tcl > $(TOP_BUILD)/logs/2_floorplan.log 2>&1 || (tail -30 $(TOP_BUILD)/logs/2_floorplan.log; exit 1)

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/2_floorplan.odb $(call stamp,$(TOP_FLOW)/pdn.tcl)
	$(TOP_OPENROAD) $(TOP_FLOW)/pdn.tcl > $(TOP_BUILD)/logs/3_pdn.log 2>&1 || (tail -30 $(TOP_BUILD)/logs/3_pdn.log; exit 1)

$(TOP_BUILD)/4_scan.odb: $(TOP_BUILD)/3_pdn.odb $(call stamp,$(TOP_FLOW)/scan.tcl)
	$(TOP_OPENROAD) $(TOP_FLOW)/scan.tcl > $(TOP_BUILD)/logs/4_scan.log 2>&1 || (tail -30 $(TOP_BUILD)/logs/4_scan.log; exit 1)

$(TOP_BUILD)/5_1_global_place.odb: $(TOP_BUILD)/4_scan.odb $(call stamp,$(TOP_FLOW)/global_place.tcl constraints/tracklet_trigger.func.sdc)
	$(TOP_OPENROAD) $(TOP_FLOW)/global_place.tcl > $(TOP_BUILD)/logs/5_1_global_place.log 2>&1 || (tail -30 $(TOP_BUILD)/logs/5_1_global_place.log; exit 1)

$(TOP_BUILD)/5_2_scan_chains.odb: $(TOP_BUILD)/5_1_global_place.odb $(call stamp,$(TOP_FLOW)/scan_chains.tcl)
	$(TOP_OPENROAD) $(TOP_FLOW)/scan_chains.tcl > $(TOP_BUILD)/logs/5_2_scan_chains.log 2>&1 || (tail -30 $(TOP_BUILD)/logs/5_2_scan_chains.log; exit 1)

$(TOP_BUILD)/chains.txt: $(TOP_BUILD)/5_2_scan_chains.odb

$(TOP_BUILD)/5_place.odb: $(TOP_BUILD)/5_2_scan_chains.odb $(call stamp,$(TOP_FLOW)/place.tcl $(TOP_FLOW)/mirroring.tcl constraints/tracklet_trigger.func.sdc)
	$(TOP_OPENROAD) $(TOP_FLOW)/place.tcl > $(TOP_BUILD)/logs/5_place.log 2>&1 || (tail -30 $(TOP_BUILD)/logs/5_place.log; exit 1)

$(TOP_BUILD)/6_1_cts.odb: $(TOP_BUILD)/5_place.odb $(call stamp,$(TOP_FLOW)/cts.tcl $(TOP_FLOW)/mirroring.tcl $(TOP_FLOW)/local_tree.tcl $(TOP_FLOW)/clock_taps.tcl $(TOP_FLOW)/routing_resources.tcl constraints/tracklet_trigger.func.sdc)
	$(TOP_OPENROAD) $(TOP_FLOW)/cts.tcl > $(TOP_BUILD)/logs/6_1_cts.log 2>&1 || (tail -30 $(TOP_BUILD)/logs/6_1_cts.log; exit 1)

$(TOP_BUILD)/6_2_global_route.odb: $(TOP_BUILD)/6_1_cts.odb $(call stamp,$(TOP_FLOW)/global_route.tcl $(TOP_FLOW)/local_tree.tcl $(TOP_FLOW)/clock_taps.tcl $(TOP_FLOW)/clock_slew.tcl $(TOP_FLOW)/routing_resources.tcl constraints/tracklet_trigger.func.sdc)
	$(TOP_OPENROAD) $(TOP_FLOW)/global_route.tcl > $(TOP_BUILD)/logs/6_2_global_route.log 2>&1 || (tail -30 $(TOP_BUILD)/logs/6_2_global_route.log; exit 1)

$(TOP_BUILD)/6_3_route.odb: $(TOP_BUILD)/6_2_global_route.odb $(call stamp,$(TOP_FLOW)/detail_route.tcl)
	$(TOP_OPENROAD) $(TOP_FLOW)/detail_route.tcl > $(TOP_BUILD)/logs/6_3_route.log 2>&1 || (tail -30 $(TOP_BUILD)/logs/6_3_route.log; exit 1)
	-ANTENNA_DATABASE=$@ ANTENNA_REPORT=$(TOP_BUILD)/reports/6_3_antenna_runs.rpt \
	  ANTENNA_VIOLATIONS=$(TOP_BUILD)/reports/6_3_antennas.rpt openroad -threads $(TOP_THREADS) -no_init -no_splash \
	  -exit scripts/antenna_runs.tcl > $(TOP_BUILD)/logs/6_3_antenna_runs.log 2>&1; grep '^antenna runs:' $(TOP_BUILD)/logs/6_3_antenna_runs.log

# repair on the extracted wires: a timing round, then antenna rounds until no net is over the ratio, three at most,
# then a round that splits the long wires still over the slew limit or the ratio, and up to two antenna rounds more
# for the nets that its route disturbed; each round reads the parasitics of the one before, extracted in a session
# of their own
top_extract = TOP_EXTRACT_ODB=$(TOP_BUILD)/$(1).odb TOP_EXTRACT_SPEF=$(TOP_BUILD)/$(1) $(TOP_OPENROAD) $(TOP_FLOW)/extract.tcl \
  > $(TOP_BUILD)/logs/$(1)_extract.log 2>&1 || { tail -30 $(TOP_BUILD)/logs/$(1)_extract.log; exit 1; }
top_eco_round = ECO_ROUND=$(1) ECO_INPUT=$(2) ECO_OUTPUT=$(3) ECO_LOG=$(TOP_BUILD)/logs/$(3).log $(TOP_OPENROAD) $(TOP_FLOW)/eco.tcl \
  > $(TOP_BUILD)/logs/$(3).log 2>&1 || { tail -30 $(TOP_BUILD)/logs/$(3).log; exit 1; }
# the ECO's first round balances the taps on the extracted tree, ahead of the timing round (TOP_ECO_BALANCE = 0 leaves
# it out); the setting is a prerequisite of its own, so that changing it reruns the stage
TOP_ECO_BALANCE ?= 1
TOP_ECO_FIRST = $(if $(filter 1,$(TOP_ECO_BALANCE)),6_4_eco_balance,6_3_route)
$(TOP_BUILD)/eco_settings.txt: FORCE
	@mkdir -p $(@D)
	@echo "TOP_ECO_BALANCE=$(TOP_ECO_BALANCE)" > $@.new
	@$(call replace_if_changed,$@.new,$@)

$(TOP_BUILD)/6_4_eco.odb: $(TOP_BUILD)/6_3_route.odb $(TOP_BUILD)/eco_settings.txt $(call stamp,$(TOP_FLOW)/extract.tcl flow/extract_corners.tcl $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/clock_slew.tcl $(TOP_FLOW)/local_tree.tcl $(TOP_FLOW)/clock_taps.tcl $(TOP_FLOW)/routing_resources.tcl constraints/tracklet_trigger.func.sdc)
	$(call top_extract,6_3_route)
	$(if $(filter 1,$(TOP_ECO_BALANCE)),$(call top_eco_round,balance,6_3_route,6_4_eco_balance))
	$(if $(filter 1,$(TOP_ECO_BALANCE)),$(call top_extract,6_4_eco_balance))
	$(call top_eco_round,timing,$(TOP_ECO_FIRST),6_4_eco_timing)
	input=6_4_eco_timing; \
	for pass in 1 2 3; do \
	  $(call top_extract,$${input}); \
	  $(call top_eco_round,antenna,$${input},6_4_eco_antenna$${pass}); \
	  input=6_4_eco_antenna$${pass}; \
	  if grep -qx 'eco antenna: antenna nets after the round: 0' $(TOP_BUILD)/logs/$${input}.log; then break; fi; \
	done; \
	$(call top_extract,$${input}); \
	$(call top_eco_round,split,$${input},6_4_eco_split); \
	input=6_4_eco_split; \
	for pass in 4 5; do \
	  if grep -qx "eco [a-z]*: antenna nets after the round: 0" $(TOP_BUILD)/logs/$${input}.log; then break; fi; \
	  $(call top_extract,$${input}); \
	  $(call top_eco_round,antenna,$${input},6_4_eco_antenna$${pass}); \
	  input=6_4_eco_antenna$${pass}; \
	done; \
	cp $(TOP_BUILD)/$${input}.odb $@

# the final stage reads the ECO stage's database, which repairs antennas, slew and hold on the extracted wires; its
# detailed route works over a large part of the top again (about 25 minutes on T19's database), and TOP_ECO = 0
# leaves it out
TOP_ECO ?= 1
TOP_FINAL_INPUT = $(if $(filter 1,$(TOP_ECO)),6_4_eco,6_3_route)

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/$(TOP_FINAL_INPUT).odb $(call stamp,$(TOP_FLOW)/final.tcl flow/extract_corners.tcl constraints/tracklet_trigger.func.sdc constraints/tracklet_trigger.shift.sdc)
	TOP_FINAL_INPUT=$(TOP_FINAL_INPUT) $(TOP_OPENROAD) $(TOP_FLOW)/final.tcl > $(TOP_BUILD)/logs/6_final.log 2>&1 || (tail -30 $(TOP_BUILD)/logs/6_final.log; exit 1)

# the empty recipe makes make read the files' new dates, so that the GDS follows in the same run; without it, T37's
# final stage rewrote the DEF and make kept an older GDS
$(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.v: $(TOP_BUILD)/6_final.odb ;

# layout from the DEF, the kit's cells, the SRAM and one cell of the partition for its four placements
$(TOP_BUILD)/klayout.lyt: $(TOP_PLATFORM_DIR)/sky130hd.lyt $(SRAM_LEF) $(PARTITION_RUN_LEF)
	mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TOP_PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(TOP_PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef \
	  $(CURDIR)/$(SRAM_LEF) $(CURDIR)/$(PARTITION_RUN_LEF) --reference-dir $(CURDIR)/$(TOP_BUILD)

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/6_final.def $(TOP_BUILD)/klayout.lyt $(PARTITION_GDS) $(call stamp,flow/partition/pin_shapes.py)
	klayout -zz -rd design_name=tracklet_trigger -rd in_def=$(TOP_BUILD)/6_final.def \
	  -rd in_files="$(TOP_PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(SRAM_DIR)/gds/$(SRAM_NAME).gds $(PARTITION_GDS)" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(TOP_BUILD)/klayout.lyt -rd out_file=$(TOP_BUILD)/6_final_merged.gds \
	  -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/logs/6_gds.log 2>&1 || (tail -20 $(TOP_BUILD)/logs/6_gds.log; exit 1)
	klayout -zz -rd in_gds=$(TOP_BUILD)/6_final_merged.gds -rd out_gds=$@ \
	  -r flow/partition/pin_shapes.py >> $(TOP_BUILD)/logs/6_gds.log 2>&1 || (tail -20 $(TOP_BUILD)/logs/6_gds.log; exit 1)

top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn: $(TOP_BUILD)/3_pdn.odb
top-scan: $(TOP_BUILD)/4_scan.odb
top-global-place: $(TOP_BUILD)/5_1_global_place.odb
top-chains: $(TOP_BUILD)/5_2_scan_chains.odb
top-place: $(TOP_BUILD)/5_place.odb
top-cts: $(TOP_BUILD)/6_1_cts.odb
top-global-route: $(TOP_BUILD)/6_2_global_route.odb
top-route: $(TOP_BUILD)/6_3_route.odb
top-eco: $(TOP_BUILD)/6_4_eco.odb
top-final: $(TOP_BUILD)/6_final.odb
top-gds: $(TOP_BUILD)/6_final.gds

# a small picture of the placed top
top-picture: $(TOP_BUILD)/placed.png
$(TOP_BUILD)/placed.png: $(TOP_BUILD)/5_place.odb $(call stamp,$(TOP_FLOW)/picture.tcl $(TOP_FLOW)/picture.py)
	PICTURE_DATABASE=$< PICTURE_DEF=$(TOP_BUILD)/placed.def openroad -no_init -no_splash -exit $(TOP_FLOW)/picture.tcl > $(TOP_BUILD)/logs/picture.log 2>&1
	PICTURE_DEF=$(TOP_BUILD)/placed.def PICTURE=$@ \
	  PICTURE_LEFS="$(TOP_PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(TOP_PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEF) $(PARTITION_RUN_LEF)" \
	  python3 $(TOP_FLOW)/picture.py >> $(TOP_BUILD)/logs/picture.log 2>&1

# a small picture of the routed top
top-routed-picture: $(TOP_BUILD)/routed.png
$(TOP_BUILD)/routed.png: $(TOP_BUILD)/6_final.def $(call stamp,$(TOP_FLOW)/picture.py)
	PICTURE_DEF=$< PICTURE=$@ \
	  PICTURE_LEFS="$(TOP_PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef $(TOP_PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEF) $(PARTITION_RUN_LEF)" \
	  python3 $(TOP_FLOW)/picture.py > $(TOP_BUILD)/logs/routed_picture.log 2>&1

# sign-off's early run reads the placed database once it exists, else the netlist
TOP_EARLY_INPUT = $(if $(wildcard $(TOP_BUILD)/5_place.odb),$(TOP_BUILD)/5_place.odb,$(TOP_NETLIST))
top-early:
	signoff run signoff/tracklet_trigger.toml --early $(TOP_EARLY_INPUT)

top-ci: $(TOP_BUILD)/5_place.odb
	$(TOP_ENV) TOP_DATABASE=$(TOP_BUILD)/5_place.odb PARTITION_DATABASE=$(PARTITION_DATABASE) \
	  openroad -no_init -no_splash -exit -threads $(TOP_THREADS) scripts/check_floorplan.tcl
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) top-early
