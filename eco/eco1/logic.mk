# ============================================================================
# logic.mk : ORFS synthesis settings of the ECO's new logic
# ============================================================================

# The 1.0 settings, with the new logic alone as the design
include $(dir $(DESIGN_CONFIG))../../flow/config.mk

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)

export DESIGN_NAME   = eco1_logic
export VERILOG_FILES = $(PROJECT_ROOT)/build/eco1/src/rtl/statistics.sv \
                       $(PROJECT_ROOT)/eco/eco1/registers.sv \
                       $(PROJECT_ROOT)/eco/eco1/logic.sv
export SDC_FILE      = $(PROJECT_ROOT)/eco/eco1/logic.sdc
