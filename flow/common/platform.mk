# Iona-SPMV platform settings for both levels

export PLATFORM = ihp-sg13g2
COMMON_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# Run-time pins
export NUM_CORES = 6
export FLOW_VARIANT ?= base

# SRAM views, from the level's SRAM_MACROS list
export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
SRAM_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
SRAM_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
SRAM_TYP_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# Corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(SRAM_FAST_LIBS)
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(SRAM_TYP_LIBS)

# Synthesis maps at the slow corner, where setup is closed.
export LIB_FILES = $(SLOW_LIB_FILES)

# Cells kept out of mapping and repair
export DONT_USE_CELLS = sg13g2_IOPad* sg13g2_decap_4 sg13g2_decap_8 sg13g2_sighold
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(COMMON_DIR)/synth.tcl
export SYNTH_BLACKBOXES = iona_clock_combine
export SYNTH_VIEWS = $(COMMON_DIR)/views.v
export CLOCK_GATE_MIN_FLOPS = 4
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1

# Floorplan
export MAKE_TRACKS = $(COMMON_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(COMMON_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Scan
export SCAN_SYNC_FIRST_STAGE = *stage1*

# Clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# Timing repair
export HOLD_SLACK_MARGIN = 0.03
