# ============================================================================
# config.mk : ORFS synthesis settings of menkar_zc
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME        = menkar_zc
export PLATFORM           = asap7
export VERILOG_FILES      = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/design.json))
export SDC_FILE           = $(PROJECT_ROOT)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

export WORK_HOME          = $(PROJECT_ROOT)/build/flow
export FLOW_VARIANT       = base

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The first flavor gives the flops and the clock tree.
export ASAP7_USE_VT       = LVT RVT SLVT
export CORNER             = WC

export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                            $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                            $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HIERARCHICAL     = 0
export ABC_CLOCK_PERIOD_IN_PS = 909

# The stock half and full adder cells give ripple chains that miss the
# period, so adders are left to ABC, which the area script maps for delay.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 1

export NUM_CORES              = 8
