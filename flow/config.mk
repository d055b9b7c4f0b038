# =============================================================================
# config.mk
# Synthesis settings of the flow's ORFS stage
# =============================================================================

export PLATFORM        = asap7
export DESIGN_NAME     = natrolite_hpe
export DESIGN_NICKNAME = natrolite_hpe

# Sources and constraints come from flow.mk
export VERILOG_FILES   = $(HPE_VERILOG_FILES)
export SDC_FILE        = $(HPE_ROOT)/constraints/natrolite_hpe.flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 925.9
export VERILOG_TOP_PARAMS     = SLOT_COMPARATORS $(HPE_SLOT_COMPARATORS)
export SYNTH_HDL_FRONTEND     = $(HPE_HDL_FRONTEND)

# SRAM macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# Libraries
# LVT is named first, so flip-flops, ties and clock buffers are LVT. flow.mk
# keeps SLVT and RVT on the don't-use list of synthesis.
export CORNER          = WC
export ASAP7_USE_VT    = LVT SLVT RVT

# Mapping
# The stock adder map and yosys's own ABC pass give slow carry chains at this
# clock, so adders are left to ABC's delay script.
export ADDER_MAP_FILE  =
export SYNTH_ARGS      = -noabc
export ABC_AREA        = 0

# Units keep their own names, so paths in timing reports name their module.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
