# ============================================================================
# synth.mk : ORFS synthesis settings of the patched copy
# ============================================================================

# The 1.0 settings, with the patched copy's RTL
include $(dir $(DESIGN_CONFIG))../../flow/config.mk

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)

export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_ROOT)/build/eco1/design.json))
export SDC_FILE      = $(PROJECT_ROOT)/constraints/func.sdc
