# Synthesis of the cipher lane through OpenROAD-flow-scripts
export DESIGN_NAME = pdcp_lane
export DESIGN_NICKNAME = pdcp_lane
export PLATFORM = asap7

export VERILOG_FILES = $(PROJECT_ROOT)/rtl/common/pdcp_pkg.sv \
                       $(filter-out %/pdcp_pkg.sv,$(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/lane/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/flow/constraints/pdcp_lane_func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/synth/synth.tcl
# state codes and register names kept for the check against the RTL
export SYNTH_KEEP_REGISTERS = 1

export LEVEL_MACROS = fakeregfile_64x64 fakeregfile_128x64 fakeram7_64x256
export ADDITIONAL_LEFS = $(foreach macro,$(LEVEL_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(LEVEL_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# slow corner, LVT for flops and clock buffers; repair may add SLVT later
export CORNER = WC
export ASAP7_USE_VT = LVT
export ABC_CLOCK_PERIOD_IN_PS = 943
export ADDER_MAP_FILE :=
export PROJECT_ICG_CELL = ICGx1_ASAP7_75t_L
