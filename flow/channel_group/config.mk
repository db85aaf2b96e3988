# Channel group partition: ORFS settings for synthesis

export DESIGN_NAME = channel_group
export DESIGN_NICKNAME = channel_group
export PLATFORM = ihp-sg13g2

# Sources
export SYNTH_HDL_FRONTEND = slang
# The file list is the design's own, as signoff reads it.
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell $(PYTHON_EXE) -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/channel_group.json))
export SDC_FILE = $(PROJECT_ROOT)/constraints/channel_group_func.sdc

# Kit SRAMs
SRAMS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

# Synthesis
# ABC maps against the slow corner. Its area script gave faster logic on this kit than the speed script, and the
# buffers it leaves are taken out again at the floorplan.
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export ABC_AREA = 1
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = 10000
