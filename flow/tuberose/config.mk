# Tuberose-OTR chip top: ORFS settings for synthesis

export DESIGN_NAME = tuberose
export DESIGN_NICKNAME = tuberose
export PLATFORM = ihp-sg13g2

# Sources
# The copies are hardened apart, so channel_group is a black box here and only its ports are read.
export SYNTH_HDL_FRONTEND = slang
# The file list is the design's own, as signoff reads it.
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell $(PYTHON_EXE) -c \
  'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/designs/tuberose.json))
export SYNTH_BLACKBOXES = channel_group
export SDC_FILE = $(PROJECT_ROOT)/constraints/tuberose_func.sdc

# Kit SRAMs and I/O cells
# The copy's 256x64 view is read too, because slang elaborates the copy's SRAM wrapper even behind the black box.
SRAMS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lef/$(m).lef) \
  $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(PLATFORM_DIR)/lib/$(m)_slow_1p08V_125C.lib) \
  $(PLATFORM_DIR)/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib

# Synthesis
# ABC would take input pads for buffers, so every pad cell is kept out of mapping. The RTL instantiates them.
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export DONT_USE_CELLS += sg13g2_IOPadIn sg13g2_IOPadOut4mA sg13g2_IOPadOut16mA sg13g2_IOPadOut30mA \
  sg13g2_IOPadTriOut4mA sg13g2_IOPadTriOut16mA sg13g2_IOPadTriOut30mA \
  sg13g2_IOPadInOut4mA sg13g2_IOPadInOut16mA sg13g2_IOPadInOut30mA sg13g2_IOPadAnalog
# The platform's speed script maps the top in 33,865 logic cells at the same area, where its area script took
# 43,378, over the 42,000 that the specification allows.
export ABC_AREA = 0
export SYNTH_HIERARCHICAL = 0
export ABC_CLOCK_PERIOD_IN_PS = 10000
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/tuberose/canonicalize.tcl
