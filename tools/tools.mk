# Tool commands of the Kloof-BBM flow

THREADS ?= 8

# Synthesis
SYNTH := gatesyn

# Place and route
PNR := laypnr -no_init -no_splash -threads $(THREADS)

# Simulation
SIM := poppy sim

# Two-state compiled simulation, with Verilator's options
VERILATE := poppy verilate

# Simulation models of the cells, written from Liberty
CELL_MODELS := gatesyn models

# Equivalence
EQUIV := eqcheck

# Parasitic extraction of the routed chip
# The router's own extractor gives 4.3% more capacitance than sign-off's from the same rules
# (tools/logs/extraction.txt), so the hand-off parasitics come from OpenROAD's.
EXTRACT := openroad -no_init -no_splash -threads $(THREADS) -exit

# Pictures of a layout
VIEW := env QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit

# Kit views at the slow corner
# The first Liberty file sets the units and the memories come last.
PDK_ROOT ?= /opt/pdk
export PDK_ROOT
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACROS := RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

SLOW_LIBS := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
             $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

KIT_LEFS := $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef \
            $(KIT_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
            $(KIT_REF)/sg13g2_io/lef/sg13g2_io.lef \
            $(foreach macro,$(MACROS),$(KIT_REF)/sg13g2_sram/lef/$(macro).lef)
