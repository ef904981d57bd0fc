# the project's own sign-off scripts, for what the sign-off command does not measure

CHECKS_BUILD ?= build/checks
CHECKS_THREADS ?= 4
CHECKS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
CHECK_NAMES := flat-timing clock-tree placements hold-buffers scan-shift reset-sim ir-budget antenna-runs

CHECK_CELL_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
CHECK_SRAM_NAME := sky130_sram_1kbyte_1rw1r_32x256_8
CHECK_SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
CHECK_SRAM_MODEL := $(CHECKS_BUILD)/models/$(CHECK_SRAM_NAME).v

.PHONY: signoff-scripts check-scripts-fail $(addprefix check-,$(CHECK_NAMES)) $(addprefix bad-,$(CHECK_NAMES))

# inputs
# the final layouts once both levels have one, else the databases after clock tree synthesis, else the placed
# ones; before the final layouts parasitics are estimated from placement, and clocks stay ideal until a tree exists
PARTITION_FINAL_ODB ?= build/quadrant_matcher/6_final.odb
TOP_FINAL_ODB ?= build/tracklet_trigger/6_final.odb
both_exist = $(and $(wildcard build/quadrant_matcher/$(1)),$(wildcard build/tracklet_trigger/$(1)))
CHECK_STAGE ?= $(if $(call both_exist,6_final.odb),final,$(if $(call both_exist,6_1_cts.odb),cts,placed))

PARTITION_FINAL_NETLIST ?= build/quadrant_matcher/views/quadrant_matcher.v
PARTITION_FINAL_SPEF_ss ?= build/quadrant_matcher/views/quadrant_matcher_ss.spef
PARTITION_FINAL_SPEF_ff ?= build/quadrant_matcher/views/quadrant_matcher_ff.spef
TOP_FINAL_NETLIST ?= build/tracklet_trigger/6_final.v
TOP_FINAL_SPEF_ss ?= build/signoff/tracklet_trigger/parasitics/ss_100C_1v60.spef
TOP_FINAL_SPEF_ff ?= build/signoff/tracklet_trigger/parasitics/ff_n40C_1v95.spef

EARLY := $(CHECKS_BUILD)/$(CHECK_STAGE)
ifeq ($(CHECK_STAGE),final)
CHECK_PARTITION_ODB = $(PARTITION_FINAL_ODB)
CHECK_TOP_ODB = $(TOP_FINAL_ODB)
CHECK_PARTITION_NETLIST = $(PARTITION_FINAL_NETLIST)
CHECK_TOP_NETLIST = $(TOP_FINAL_NETLIST)
CHECK_PARTITION_SPEF_ss = $(PARTITION_FINAL_SPEF_ss)
CHECK_PARTITION_SPEF_ff = $(PARTITION_FINAL_SPEF_ff)
CHECK_TOP_SPEF_ss = $(TOP_FINAL_SPEF_ss)
CHECK_TOP_SPEF_ff = $(TOP_FINAL_SPEF_ff)
CHECK_PROPAGATED = 1
else
CHECK_PARTITION_ODB = build/quadrant_matcher/$(if $(filter cts,$(CHECK_STAGE)),6_1_cts,5_place).odb
CHECK_TOP_ODB = build/tracklet_trigger/$(if $(filter cts,$(CHECK_STAGE)),6_1_cts,5_place).odb
CHECK_PARTITION_NETLIST = $(EARLY)/quadrant_matcher.v
CHECK_TOP_NETLIST = $(EARLY)/tracklet_trigger.v
CHECK_PARTITION_SPEF_ss = $(EARLY)/quadrant_matcher.spef
CHECK_PARTITION_SPEF_ff = $(EARLY)/quadrant_matcher.spef
CHECK_TOP_SPEF_ss = $(EARLY)/tracklet_trigger.spef
CHECK_TOP_SPEF_ff = $(EARLY)/tracklet_trigger.spef
CHECK_PROPAGATED = $(if $(filter cts,$(CHECK_STAGE)),1,0)
endif

TOP_FINAL_GDS ?= build/tracklet_trigger/6_final.gds
PARTITION_LIB_ss ?= build/quadrant_matcher/views/quadrant_matcher_ss.lib
PARTITION_LIB_ff ?= build/quadrant_matcher/views/quadrant_matcher_ff.lib

PARTITION_CHAINS ?= build/quadrant_matcher/chains.txt
TOP_CHAINS ?= build/tracklet_trigger/chains.txt
SCAN_PARTITION_NETLIST ?= $(CHECK_PARTITION_NETLIST)
SCAN_TOP_NETLIST ?= $(CHECK_TOP_NETLIST)
PARTITION_SIGNOFF_REPORT ?= build/signoff/quadrant_matcher/report.json
TOP_SIGNOFF_REPORT ?= build/signoff/tracklet_trigger/report.json

# other stages' outputs are never prerequisites here, or a check would start their flow: a check depends on
# a fingerprint of each such file instead, and a missing one is left to the script, which names it
fingerprint = $(addprefix $(CHECKS_BUILD)/inputs/,$(addsuffix .sha,$(subst /,__,$(1))))
check_inputs = $(filter $(EARLY)/% $(CHECK_SRAM_MODEL),$(1)) $(call fingerprint,$(filter-out $(EARLY)/% $(CHECK_SRAM_MODEL),$(1)))

$(CHECKS_BUILD)/inputs/%.sha: FORCE
	@mkdir -p $(@D)
	@if [ -e $(subst __,/,$*) ]; then sha256sum $(subst __,/,$*) | cut -d' ' -f1; else echo missing; fi > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# early exports
# one estimate serves both corners, since an unrouted database has no extraction
define EXPORT_EARLY_TCL
foreach liberty $$::env(EXPORT_LIBS) { read_liberty $$liberty }
read_db $$::env(EXPORT_DB)
source $$::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement -spef_file $$::env(EXPORT_SPEF)
write_verilog $$::env(EXPORT_NETLIST)
endef

# make writes the file while it expands the recipe, so the folder comes first
$(EARLY)/export.tcl: $(call stamp,flow/checks.mk) | $(EARLY)/.folder
	$(file >$@,$(EXPORT_EARLY_TCL))

$(EARLY)/.folder:
	mkdir -p $(@D)
	touch $@

$(EARLY)/quadrant_matcher.v: $(call fingerprint,$(CHECK_PARTITION_ODB)) $(EARLY)/export.tcl
	EXPORT_DB=$(CHECK_PARTITION_ODB) EXPORT_LIBS="$(CHECK_CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib" \
	  EXPORT_SPEF=$(EARLY)/quadrant_matcher.spef EXPORT_NETLIST=$@ \
	  openroad -threads $(CHECKS_THREADS) -no_init -no_splash -exit $(EARLY)/export.tcl > $(EARLY)/quadrant_matcher.log 2>&1 \
	  || (tail -20 $(EARLY)/quadrant_matcher.log; exit 1)

$(EARLY)/tracklet_trigger.v: $(call fingerprint,$(CHECK_TOP_ODB)) $(EARLY)/export.tcl
	EXPORT_DB=$(CHECK_TOP_ODB) EXPORT_SPEF=$(EARLY)/tracklet_trigger.spef EXPORT_NETLIST=$@ \
	  EXPORT_LIBS="$(CHECK_CELL_LIBS)/sky130_fd_sc_hd__ss_100C_1v60.lib $(CHECK_SRAM_DIR)/lib/$(CHECK_SRAM_NAME)_TT_1p8V_25C.lib build/quadrant_matcher/views/quadrant_matcher_ss.lib" \
	  openroad -threads $(CHECKS_THREADS) -no_init -no_splash -exit $(EARLY)/export.tcl > $(EARLY)/tracklet_trigger.log 2>&1 \
	  || (tail -20 $(EARLY)/tracklet_trigger.log; exit 1)

$(EARLY)/%.spef: $(EARLY)/%.v
	test -s $@

# the SRAM model reports every access unless VERBOSE is 0, and Icarus needs its memory declared before use
$(CHECK_SRAM_MODEL): $(CHECK_SRAM_DIR)/verilog/$(CHECK_SRAM_NAME).v $(call stamp,flow/checks.mk)
	mkdir -p $(@D)
	sed -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
	  -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
	  -e '/parameter T_HOLD/a\  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];' $< > $@

# flat timing, one timer session a mode and corner
FLAT_INPUTS = $(CHECK_TOP_NETLIST) $(CHECK_PARTITION_NETLIST) $(CHECK_TOP_SPEF_ss) $(CHECK_TOP_SPEF_ff) \
  $(CHECK_PARTITION_SPEF_ss) $(CHECK_PARTITION_SPEF_ff)

define flat_timing
	@mkdir -p $(CHECKS_BUILD)/flat/$(1)_$(2)
	@FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_REPORTS=$(CHECKS_BUILD)/flat/$(1)_$(2) FLAT_PROPAGATED=$(CHECK_PROPAGATED) \
	  TOP_NETLIST=$(CHECK_TOP_NETLIST) PARTITION_NETLIST=$(CHECK_PARTITION_NETLIST) \
	  TOP_SPEF=$(CHECK_TOP_SPEF_$(2)) PARTITION_SPEF=$(CHECK_PARTITION_SPEF_$(2)) \
	  sta -threads $(CHECKS_THREADS) -no_init -no_splash -exit scripts/flat_timing.tcl \
	  > $(CHECKS_BUILD)/flat/$(1)_$(2)/flat_timing.log 2>&1; echo $$? > $(CHECKS_BUILD)/flat/$(1)_$(2)/status
	@grep -E '^flat timing:|^Error' $(CHECKS_BUILD)/flat/$(1)_$(2)/flat_timing.log || true
	@grep -q '^flat timing: $(1) $(2) complete' $(CHECKS_BUILD)/flat/$(1)_$(2)/flat_timing.log \
	  || { echo "flat timing: the $(1) $(2) session ended early"; echo 1 > $(CHECKS_BUILD)/flat/$(1)_$(2)/status; }

endef

check-flat-timing: $(CHECKS_BUILD)/flat_timing.pass
$(CHECKS_BUILD)/flat_timing.pass: $(call check_inputs,$(FLAT_INPUTS)) \
  $(call stamp,scripts/flat_timing.tcl scripts/flat_design.tcl constraints/tracklet_trigger.func.sdc constraints/tracklet_trigger.shift.sdc)
	@rm -f $@
	@echo "flat timing: $(CHECK_STAGE) databases"
	$(foreach mode,func shift,$(foreach corner,ss ff,$(call flat_timing,$(mode),$(corner))))
	@if grep -qv '^0$$' $(CHECKS_BUILD)/flat/*_*/status; then echo "flat timing: FAIL, see $(CHECKS_BUILD)/flat"; exit 1; fi
	@echo "flat timing: PASS" && touch $@

# clock insertion delay and skew, flat
define clock_tree
	@mkdir -p $(CHECKS_BUILD)/clock
	@CLOCK_CORNER=$(1) CLOCK_REPORTS=$(CHECKS_BUILD)/clock \
	  TOP_NETLIST=$(CHECK_TOP_NETLIST) PARTITION_NETLIST=$(CHECK_PARTITION_NETLIST) \
	  TOP_SPEF=$(CHECK_TOP_SPEF_$(1)) PARTITION_SPEF=$(CHECK_PARTITION_SPEF_$(1)) \
	  sta -threads $(CHECKS_THREADS) -no_init -no_splash -exit scripts/clock_tree_report.tcl \
	  > $(CHECKS_BUILD)/clock/clock_tree_$(1).log 2>&1; echo $$? > $(CHECKS_BUILD)/clock/status_$(1)
	@grep -E '^clock tree:|^Error' $(CHECKS_BUILD)/clock/clock_tree_$(1).log || true
	@grep -q '^clock tree: $(1) complete' $(CHECKS_BUILD)/clock/clock_tree_$(1).log \
	  || { echo "clock tree: the $(1) session ended early"; echo 1 > $(CHECKS_BUILD)/clock/status_$(1); }

endef

check-clock-tree: $(CHECKS_BUILD)/clock_tree.pass
$(CHECKS_BUILD)/clock_tree.pass: $(call check_inputs,$(FLAT_INPUTS)) \
  $(call stamp,scripts/clock_tree_report.tcl scripts/flat_design.tcl constraints/tracklet_trigger.func.sdc)
	@rm -f $@
	@echo "clock tree: $(CHECK_STAGE) databases"
	$(foreach corner,ss ff,$(call clock_tree,$(corner)))
	@if grep -qv '^0$$' $(CHECKS_BUILD)/clock/status_*; then echo "clock tree: FAIL, see $(CHECKS_BUILD)/clock"; exit 1; fi
	@echo "clock tree: PASS" && touch $@

# the partition placed four times from one cell and one master, unturned, and the core clock at each placement
PLACEMENT_INPUTS = $(TOP_FINAL_GDS) $(CHECK_TOP_ODB) $(CHECK_TOP_SPEF_ss) $(CHECK_TOP_SPEF_ff) $(PARTITION_LIB_ss) $(PARTITION_LIB_ff)

define placement_clock
	@set -o pipefail; PLACEMENT_CORNER=$(1) TOP_DATABASE=$(CHECK_TOP_ODB) TOP_SPEF=$(CHECK_TOP_SPEF_$(1)) PARTITION_LIB=$(PARTITION_LIB_$(1)) \
	  openroad -threads $(CHECKS_THREADS) -no_init -no_splash -exit scripts/check_placements.tcl 2>&1 \
	  | tee $(CHECKS_BUILD)/placements/placements_$(1).log | grep -E '^placements:|^\[ERROR|^Error'
	@grep -q '^placements: $(1) complete' $(CHECKS_BUILD)/placements/placements_$(1).log

endef

check-placements: $(CHECKS_BUILD)/placements.pass
$(CHECKS_BUILD)/placements.pass: $(call check_inputs,$(PLACEMENT_INPUTS)) \
  $(call stamp,scripts/check_placements_gds.py scripts/check_placements.tcl constraints/tracklet_trigger.func.sdc)
	@rm -f $@
	@mkdir -p $(CHECKS_BUILD)/placements
	@echo "placements: $(CHECK_STAGE) databases"
	$(PYTHON_EXE) scripts/check_placements_gds.py $(TOP_FINAL_GDS)
	$(foreach corner,ss ff,$(call placement_clock,$(corner)))
	@touch $@

# hold-buffer share of both levels
check-hold-buffers: $(CHECKS_BUILD)/hold_buffers.pass
$(CHECKS_BUILD)/hold_buffers.pass: $(call check_inputs,$(CHECK_TOP_ODB) $(CHECK_PARTITION_ODB)) $(call stamp,scripts/hold_buffer_share.tcl)
	@rm -f $@
	@mkdir -p $(CHECKS_BUILD)
	@echo "hold buffers: $(CHECK_STAGE) databases"
	@set -o pipefail; TOP_DATABASE=$(CHECK_TOP_ODB) PARTITION_DATABASE=$(CHECK_PARTITION_ODB) \
	  openroad -threads $(CHECKS_THREADS) -no_init -no_splash -exit scripts/hold_buffer_share.tcl 2>&1 \
	  | tee $(CHECKS_BUILD)/hold_buffers.log | grep -E '^hold buffers:|^\[ERROR|^Error'
	@touch $@

# scan shift through every chain, the partition alone and the assembled top
SCAN_INPUTS = $(SCAN_PARTITION_NETLIST) $(SCAN_TOP_NETLIST) $(PARTITION_CHAINS) $(TOP_CHAINS)

check-scan-shift: $(CHECKS_BUILD)/scan_shift.pass
$(CHECKS_BUILD)/scan_shift.pass: $(call check_inputs,$(SCAN_INPUTS) $(CHECK_SRAM_MODEL)) \
  $(call stamp,scripts/scan_shift_sim tests/scan/scan_shift_bench.sv)
	@rm -f $@
	scripts/scan_shift_sim --level partition --partition-netlist $(SCAN_PARTITION_NETLIST) \
	  --partition-chains $(PARTITION_CHAINS) --build $(CHECKS_BUILD)/scan/partition
	scripts/scan_shift_sim --level top --partition-netlist $(SCAN_PARTITION_NETLIST) --partition-chains $(PARTITION_CHAINS) \
	  --top-netlist $(SCAN_TOP_NETLIST) --top-chains $(TOP_CHAINS) --sram-model $(CHECK_SRAM_MODEL) --build $(CHECKS_BUILD)/scan/top
	@touch $@

# four-state reset simulation of the top
check-reset-sim: $(CHECKS_BUILD)/reset_sim.pass
$(CHECKS_BUILD)/reset_sim.pass: $(call check_inputs,$(CHECK_TOP_NETLIST) $(CHECK_PARTITION_NETLIST) $(CHECK_SRAM_MODEL)) \
  $(call stamp,scripts/reset_sim)
	@rm -f $@
	scripts/reset_sim --top-netlist $(CHECK_TOP_NETLIST) --partition-netlist $(CHECK_PARTITION_NETLIST) \
	  --sram-model $(CHECK_SRAM_MODEL) --build $(CHECKS_BUILD)/reset
	@touch $@

# ir drop of both levels from sign-off's whole runs
check-ir-budget: $(CHECKS_BUILD)/ir_budget.pass
$(CHECKS_BUILD)/ir_budget.pass: $(call check_inputs,$(PARTITION_SIGNOFF_REPORT) $(TOP_SIGNOFF_REPORT)) $(call stamp,scripts/ir_budget)
	@rm -f $@
	@mkdir -p $(CHECKS_BUILD)
	scripts/ir_budget $(PARTITION_SIGNOFF_REPORT) $(TOP_SIGNOFF_REPORT)
	@touch $@

# the longest run of met3 or met4 on one net, joined only through its own layer, on the routed top, and the runs over
# 200 um; a figure of the layout with no limit since release 1.2, which fails only when a net can't be measured
check-antenna-runs: $(CHECKS_BUILD)/antenna_runs.pass
$(CHECKS_BUILD)/antenna_runs.pass: $(call check_inputs,$(TOP_FINAL_ODB)) $(call stamp,scripts/antenna_runs.tcl)
	@rm -f $@
	@mkdir -p $(CHECKS_BUILD)/antenna
	ANTENNA_DATABASE=$(TOP_FINAL_ODB) ANTENNA_REPORT=$(CHECKS_BUILD)/antenna/tracklet_trigger.rpt \
	  openroad -threads $(CHECKS_THREADS) -no_init -no_splash -exit \
	  scripts/antenna_runs.tcl > $(CHECKS_BUILD)/antenna/tracklet_trigger.log 2>&1 \
	  || { grep '^antenna runs:' $(CHECKS_BUILD)/antenna/tracklet_trigger.log; exit 1; }
	@grep '^antenna runs:' $(CHECKS_BUILD)/antenna/tracklet_trigger.log
	@grep -qx 'antenna runs: measured' $(CHECKS_BUILD)/antenna/tracklet_trigger.log
	@touch $@

# every script, each run even when another fails
signoff-scripts:
	@failed=""; for name in $(CHECK_NAMES); do $(CHECKS_MAKE) check-$$name || failed="$$failed $$name"; done; \
	if [ -n "$$failed" ]; then echo "signoff scripts: FAIL:$$failed"; exit 1; fi; echo "signoff scripts: PASS"

# bad inputs
# each script must fail on an input broken on purpose, with the line that names the fault
BAD := $(CHECKS_BUILD)/bad
BAD_GENERATOR := tests/bad/generate_bad_inputs.py

define expect_failure
	@mkdir -p $(BAD)
	@if $(2) > $(BAD)/$(1).log 2>&1; then echo "bad $(1): the script passed"; exit 1; fi
	@grep -qE '$(3)' $(BAD)/$(1).log || { echo "bad $(1): failed without the line '$(3)'"; tail -5 $(BAD)/$(1).log; exit 1; }
	@echo "bad $(1): fails as expected: $$(grep -m1 -E '$(3)' $(BAD)/$(1).log)"
endef

# a boundary net into u_quadrant1 with a thousand times its capacitance
bad-flat-timing: $(call check_inputs,$(FLAT_INPUTS))
	@mkdir -p $(BAD)/flat
	$(BAD_GENERATOR) spef --pin u_quadrant1:frame_valid --capacitance-scale 1000 $(CHECK_TOP_SPEF_ss) $(BAD)/slow_boundary.spef
	$(call expect_failure,flat-timing,FLAT_MODE=func FLAT_CORNER=ss FLAT_REPORTS=$(BAD)/flat FLAT_PROPAGATED=$(CHECK_PROPAGATED) \
	  TOP_NETLIST=$(CHECK_TOP_NETLIST) PARTITION_NETLIST=$(CHECK_PARTITION_NETLIST) \
	  TOP_SPEF=$(BAD)/slow_boundary.spef PARTITION_SPEF=$(CHECK_PARTITION_SPEF_ss) \
	  sta -threads $(CHECKS_THREADS) -no_init -no_splash -exit scripts/flat_timing.tcl,setup fails)
# the same boundary net left out of the top's parasitics, which leaves its driver partly annotated
	$(BAD_GENERATOR) spef --pin u_quadrant1:frame_valid --remove $(CHECK_TOP_SPEF_ss) $(BAD)/missing_net.spef
	$(call expect_failure,flat-annotation,FLAT_MODE=func FLAT_CORNER=ss FLAT_REPORTS=$(BAD)/flat FLAT_PROPAGATED=$(CHECK_PROPAGATED) \
	  TOP_NETLIST=$(CHECK_TOP_NETLIST) PARTITION_NETLIST=$(CHECK_PARTITION_NETLIST) \
	  TOP_SPEF=$(BAD)/missing_net.spef PARTITION_SPEF=$(CHECK_PARTITION_SPEF_ss) \
	  sta -threads $(CHECKS_THREADS) -no_init -no_splash -exit scripts/flat_timing.tcl,annotation fails at )

# the clock route to u_quadrant0 a thousand times slower, which delays that placement alone
bad-clock-tree: $(call check_inputs,$(FLAT_INPUTS))
	@mkdir -p $(BAD)/clock
	$(BAD_GENERATOR) spef --pin u_quadrant0:core_clk --resistance-scale 1000 --capacitance-scale 1000 \
	  $(CHECK_TOP_SPEF_ss) $(BAD)/long_clock_route.spef
	$(call expect_failure,clock-tree,CLOCK_CORNER=ss CLOCK_REPORTS=$(BAD)/clock \
	  TOP_NETLIST=$(CHECK_TOP_NETLIST) PARTITION_NETLIST=$(CHECK_PARTITION_NETLIST) \
	  TOP_SPEF=$(BAD)/long_clock_route.spef PARTITION_SPEF=$(CHECK_PARTITION_SPEF_ss) \
	  sta -threads $(CHECKS_THREADS) -no_init -no_splash -exit scripts/clock_tree_report.tcl,ss insertion delay .* over 6.0 ns at u_quadrant0/)
# a net of a window decoder left out of the partition's parasitics, which leaves its driver in each placement without them
	$(BAD_GENERATOR) spef --pin 'decode[2].u_window_decode/_107_:Y' --remove $(CHECK_PARTITION_SPEF_ss) $(BAD)/missing_partition_net.spef
	$(call expect_failure,clock-annotation,CLOCK_CORNER=ss CLOCK_REPORTS=$(BAD)/clock \
	  TOP_NETLIST=$(CHECK_TOP_NETLIST) PARTITION_NETLIST=$(CHECK_PARTITION_NETLIST) \
	  TOP_SPEF=$(CHECK_TOP_SPEF_ss) PARTITION_SPEF=$(BAD)/missing_partition_net.spef \
	  sta -threads $(CHECKS_THREADS) -no_init -no_splash -exit scripts/clock_tree_report.tcl,annotation fails at )

# the third placement from the west turned by 90 degrees in a copy of the layout, and the same one mirrored in a copy
# of the database
bad-placements: $(call check_inputs,$(TOP_FINAL_GDS) $(CHECK_TOP_ODB) $(CHECK_TOP_SPEF_ss) $(PARTITION_LIB_ss))
	@mkdir -p $(BAD)
	$(BAD_GENERATOR) turn-placement --cell quadrant_matcher --index 2 --rotation 90 $(TOP_FINAL_GDS) $(BAD)/turned_placement.gds
	$(call expect_failure,placements-layout,$(PYTHON_EXE) scripts/check_placements_gds.py $(BAD)/turned_placement.gds,placed at r90)
	$(BAD_GENERATOR) turn-instance --instance u_quadrant2 --orient MX $(CHECK_TOP_ODB) $(BAD)/turned_placement.odb
	$(call expect_failure,placements-database,PLACEMENT_CORNER=ss TOP_DATABASE=$(BAD)/turned_placement.odb \
	  TOP_SPEF=$(CHECK_TOP_SPEF_ss) PARTITION_LIB=$(PARTITION_LIB_ss) \
	  openroad -threads $(CHECKS_THREADS) -no_init -no_splash -exit scripts/check_placements.tcl,u_quadrant2 is placed at MX)

# three thousand extra hold buffers in the partition
bad-hold-buffers: $(call check_inputs,$(CHECK_TOP_ODB) $(CHECK_PARTITION_ODB))
	@mkdir -p $(BAD)
	$(BAD_GENERATOR) hold-cells --count 3000 $(CHECK_PARTITION_ODB) $(BAD)/hold_heavy.odb
	$(call expect_failure,hold-buffers,TOP_DATABASE=$(CHECK_TOP_ODB) PARTITION_DATABASE=$(BAD)/hold_heavy.odb \
	  openroad -threads $(CHECKS_THREADS) -no_init -no_splash -exit scripts/hold_buffer_share.tcl,is not under 8.0%)

# chain 1 of the partition cut at its hundredth flop
bad-scan-shift: $(call check_inputs,$(SCAN_PARTITION_NETLIST) $(PARTITION_CHAINS))
	@mkdir -p $(BAD)
	$(BAD_GENERATOR) open-pin --chain $(PARTITION_CHAINS):1:100 --pin SCD $(SCAN_PARTITION_NETLIST) $(BAD)/cut_chain.v
	$(call expect_failure,scan-shift,scripts/scan_shift_sim --level partition --partition-netlist $(BAD)/cut_chain.v \
	  --partition-chains $(PARTITION_CHAINS) --build $(BAD)/scan,MISMATCH chain 1 )

# the driver of ahb_hresp left without its input
bad-reset-sim: $(call check_inputs,$(CHECK_TOP_NETLIST) $(CHECK_PARTITION_NETLIST) $(CHECK_SRAM_MODEL))
	@mkdir -p $(BAD)
	$(BAD_GENERATOR) open-pin --drives ahb_hresp --pin A,D $(CHECK_TOP_NETLIST) $(BAD)/unknown_response.v
	$(call expect_failure,reset-sim,scripts/reset_sim --top-netlist $(BAD)/unknown_response.v \
	  --partition-netlist $(CHECK_PARTITION_NETLIST) --sram-model $(CHECK_SRAM_MODEL) --build $(BAD)/reset,ahb_hreadyout [01] ahb_hresp x)

# the partition's report missing
bad-ir-budget:
	$(call expect_failure,ir-budget,scripts/ir_budget $(BAD)/missing/report.json $(TOP_SIGNOFF_REPORT),missing report)

# a met3 meander with 800 um of legs added to one net of a copy of the routed partition, which the report must show
# as its longest run, and the same net with its wire taken away, which it can't measure
bad-antenna-runs: $(call check_inputs,$(PARTITION_FINAL_ODB))
	@mkdir -p $(BAD)
	ANTENNA_BAD_INPUT=$(PARTITION_FINAL_ODB) ANTENNA_BAD_OUTPUT=$(BAD)/long_met3_run.odb ANTENNA_BAD_NET=code_valid \
	  ANTENNA_BAD_LENGTH_UM=800 openroad -threads $(CHECKS_THREADS) -no_init -no_splash -exit tests/bad/antenna_runs_long_wire.tcl \
	  > $(BAD)/long_met3_run.log 2>&1
	ANTENNA_DATABASE=$(BAD)/long_met3_run.odb ANTENNA_REPORT=$(BAD)/antenna_runs.rpt openroad -threads $(CHECKS_THREADS) \
	  -no_init -no_splash -exit scripts/antenna_runs.tcl > $(BAD)/antenna-runs-long.log 2>&1
	@grep -E '^antenna runs: met3 longest [89][0-9]{2}\.[0-9] um on net code_valid ' $(BAD)/antenna-runs-long.log
	ANTENNA_BAD_INPUT=$(PARTITION_FINAL_ODB) ANTENNA_BAD_OUTPUT=$(BAD)/unrouted_net.odb ANTENNA_BAD_NET=code_valid \
	  ANTENNA_BAD_LENGTH_UM=0 openroad -threads $(CHECKS_THREADS) -no_init -no_splash -exit tests/bad/antenna_runs_long_wire.tcl \
	  > $(BAD)/unrouted_net.log 2>&1
	$(call expect_failure,antenna-runs,ANTENNA_DATABASE=$(BAD)/unrouted_net.odb ANTENNA_REPORT=$(BAD)/antenna_runs.rpt \
	  openroad -threads $(CHECKS_THREADS) -no_init -no_splash \
	  -exit scripts/antenna_runs.tcl,antenna runs: FAIL 1 nets into a gate could not be decoded)

check-scripts-fail:
	@failed=""; for name in $(CHECK_NAMES); do $(CHECKS_MAKE) bad-$$name || failed="$$failed $$name"; done; \
	if [ -n "$$failed" ]; then echo "check scripts fail: FAIL, not shown failing:$$failed"; exit 1; fi; \
	echo "check scripts fail: PASS, every script failed on its bad input"
