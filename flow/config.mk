# ============================================================================
# config.mk  ORFS synthesis settings of ciip_eval
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME        = ciip_eval
export DESIGN_NICKNAME    = ciip_eval
export PLATFORM           = asap7

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES     ?= rtl/ciip_pkg.sv \
                            $(filter-out rtl/ciip_pkg.sv,$(sort $(wildcard rtl/*.sv))) \
                            $(sort $(wildcard rtl/macros/*.sv))
export SDC_FILE           = constraints/func.sdc

export WORK_HOME         ?= build/flow
export NUM_CORES         ?= 8

# ----------------------------------------------------------------------------
# Library
# ----------------------------------------------------------------------------

export CORNER             = WC
export ASAP7_USE_VT       = LVT RVT SLVT

MACROS                    = fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeram7_128x64
export ADDITIONAL_LEFS    = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS    = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_SCRIPT       = flow/synth.tcl
export SYNTH_ARGS         = -noabc
export ADDER_MAP_FILE     =
export ABC_AREA           = 0
export CLOCK_GATE_CELL    = ICGx1_ASAP7_75t_R
export CLOCK_GATE_MIN     = 8
