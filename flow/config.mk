export DESIGN_NAME = staghorn
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
KIT_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
KIT_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref

# SOURCES
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

# MACROS
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(KIT_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(KIT_LIBS)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)

# CORNERS
# Liberty comes from the PDK itself: the flow's copies of the SRAM views give A_DOUT a
# maximum capacitance of 6.4e-14 pF, which stops repair_design. Synthesis maps against the
# slow corner, where clk_core is closed.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach sram,$(SRAMS),$(KIT_LIBS)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach sram,$(SRAMS),$(KIT_LIBS)/sg13g2_sram/lib/$(sram)_fast_1p32V_m55C.lib)
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export SYNTH_HIERARCHICAL = 0
export NUM_CORES = 4

# FLOORPLAN
export DIE_WIDTH = 2729
export DIE_HEIGHT = 1819
export CORE_MARGIN = 20
export COLUMN_GAP = 46
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
export PLACE_DENSITY = 0.60
export TAP_SELECT_DENSITY = 0.50
export PLACE_TIMING_DRIVEN = 0
export SETUP_SLACK_MARGIN = 0.0
export HOLD_SLACK_MARGIN = 0.03
export LONG_NET_MARGIN = 0

# CLOCK TREE
export MACRO_LEAF_DELAY_CELL =

# CHECKS
export PLACED_ESTIMATE = 50500
