export DESIGN_NAME = vdsp
export PLATFORM    = ihp-sg13g2

# SOURCES
export VERILOG_FILES      = $(RTL_FILES)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE           = $(PROJECT_ROOT)/constraints/func.sdc

# KIT VIEWS
# Cells and macros come from the kit, which sign-off reads too. The flow's platform copy
# is older and gives the SRAM outputs a capacitance limit in farads.
KIT         = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist

export TECH_LEF        = $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
export SC_LEF          = $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
export ADDITIONAL_LEFS = $(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lef/$(macro).lef)

# CORNERS
# Synthesis maps against the slow corner, where the core clock is signed off.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach macro,$(SRAM_MACROS),$(KIT)/sg13g2_sram/lib/$(macro)_fast_1p32V_m55C.lib)
export LIB_FILES      = $(SLOW_LIB_FILES)

# SYNTHESIS
# The stock speed script gives slower logic on this kit than the area script, which also
# maps for delay.
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 7520
export SYNTH_REPEATABLE_BUILD = 1
