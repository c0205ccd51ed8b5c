export DESIGN_NAME = htf_top
export VERILOG_FILES = rtl/common/htf_pkg.sv $(filter-out %_pkg.sv,$(wildcard rtl/common/*.sv)) \
  $(wildcard rtl/top/*.sv)
export FLOW_SDC = constraints/htf_top.func.sdc

# files that setup.tcl sources and settings that the block's scripts read,
# so that a change to them runs the stages again
TILE_VIEW_FILES = $(TILE_VIEWS)/htf_tile.lef $(foreach corner,SS TT FF,$(TILE_VIEWS)/htf_tile_$(corner).lib)
BLOCK_FILES = $(BLOCK_DIR)/layout.tcl $(BLOCK_DIR)/scan.tcl $(TILE_VIEW_FILES)
SYNTH_FILES = $(TILE_VIEW_FILES)
BLOCK_VARS = CHANNEL_WIDTH CENTRE_CHANNEL_WIDTH MACRO_HALO BUMP_PITCH_X BUMP_PITCH_Y BUMP_SIZE TILE_VIEWS
export RESET_PORT = rst_n ahb_hresetn

# macros
TILE_VIEWS ?= $(CURDIR)/build/htf_tile/views
SRAMS = fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64
SRAM_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef) \
  $(TILE_VIEWS)/htf_tile.lef
ADDITIONAL_SLOW_LIBS = $(SRAM_LIBS) $(TILE_VIEWS)/htf_tile_SS.lib
ADDITIONAL_TYP_LIBS = $(SRAM_LIBS) $(TILE_VIEWS)/htf_tile_TT.lib
ADDITIONAL_FAST_LIBS = $(SRAM_LIBS) $(TILE_VIEWS)/htf_tile_FF.lib
export ADDITIONAL_GDS = $(CURDIR)/build/htf_tile/final/htf_tile.gds
# the kit's memory macros come with a LEF and no layout: they stay empty cells
export GDS_ALLOW_EMPTY = fake.*

# synthesis
export NUM_CORES = 8

# floorplan
# CORE_UTILIZATION: top cells over the core less tiles, memories and halos
export CORE_UTILIZATION = 62
export CORE_MARGIN = 2.16
export CHANNEL_WIDTH = 4.32
export CENTRE_CHANNEL_WIDTH = 6.48
export MACRO_HALO = 2.0
export MAX_ROUTING_LAYER = M7
export ROUTING_LAYER_ADJUSTMENT = 0.2
export TOP_SUPPLY_LAYER = M9

# bumps, centred on the die
# columns 40 um and rows 30 um apart: on a 40 um square grid the cells in
# the die's corners lay 40 um or more from a bump of their own rail, and
# sign-off read 2.67% on VDD there (run top-signoff-1)
export BUMP_PITCH_X = 40
export BUMP_PITCH_Y = 30
export BUMP_SIZE = 16

# placement
export PLACE_DENSITY = 0.84
# timing repair took the buffer off rst_n, which then met two synchronizer stages bare
export KEEP_INPUT_BUFFERS = 1
export SCAN_CHAINS = 6

# clock tree
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ROOT_BUF = BUFx12_ASAP7_75t_L
export CTS_MAX_SKEW = 20
export CTS_MAX_SLEW = 50
export CLOCK_WIRE_LAYER = M6

# repair, both corners
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100
