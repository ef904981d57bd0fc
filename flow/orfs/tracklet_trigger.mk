include $(dir $(lastword $(MAKEFILE_LIST)))synthesis.mk
SRAM_HOME = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

export DESIGN_NAME = tracklet_trigger
# the ECO synthesizes a patched copy of the RTL with the same settings
RTL_DIR ?= $(PROJECT_ROOT)/rtl
export VERILOG_FILES = $(addprefix $(RTL_DIR)/,$(PARTITION_RTL) frame_input.sv map_sram.sv map_sequencer.sv \
  boundary_merge.sv multiplicity.sv trigger_unit.sv control_registers.sv ahb_bridge.sv tracklet_trigger.sv)
export SDC_FILE = $(PROJECT_ROOT)/constraints/tracklet_trigger.func.sdc

# map SRAM, typical view only
export ADDITIONAL_LEFS = $(SRAM_HOME)/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef
export ADDITIONAL_LIBS = $(SRAM_HOME)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# the partition is hardened on its own and placed four times
export SYNTH_BLACKBOXES = quadrant_matcher
