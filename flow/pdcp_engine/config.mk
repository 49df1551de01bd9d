# Synthesis of the top through OpenROAD-flow-scripts
export DESIGN_NAME = pdcp_engine
export DESIGN_NICKNAME = pdcp_engine
export PLATFORM = asap7

export VERILOG_FILES = $(PROJECT_ROOT)/rtl/common/pdcp_pkg.sv \
                       $(filter-out %/pdcp_pkg.sv,$(wildcard $(PROJECT_ROOT)/rtl/common/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/flow/constraints/pdcp_engine_func.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/synth/synth.tcl
# state codes and register names kept for the check against the RTL
export SYNTH_KEEP_REGISTERS = 1

export LEVEL_MACROS = fakeram7_128x64 fakeram_256x128 fakeram_256x64 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach macro,$(LEVEL_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
# The lanes' own macro types are read too: the SRAM wrappers name every macro type, and slang
# wants each one known even in generate branches that the top does not use.
export ADDITIONAL_LIBS = $(foreach macro,$(LEVEL_MACROS) fakeregfile_64x64 fakeram7_64x256,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# slow corner, LVT for flops and clock buffers; repair may add SLVT later
export CORNER = WC
export ASAP7_USE_VT = LVT
export ABC_CLOCK_PERIOD_IN_PS = 943
export ADDER_MAP_FILE :=
export PROJECT_ICG_CELL = ICGx1_ASAP7_75t_L

# The lanes are hardened on their own and stand here as black boxes, known from their timing
# view alone: with their RTL read too, slang hands the lane's local parameters to the instances.
export VERILOG_FILES += $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export ADDITIONAL_LEFS += $(LANE_LEF)
export ADDITIONAL_LIBS += $(LANE_LIB)
