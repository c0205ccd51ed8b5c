export DESIGN_NAME = htf_top
export VERILOG_FILES = rtl/common/htf_pkg.sv $(filter-out %_pkg.sv,$(wildcard rtl/common/*.sv)) \
  $(wildcard rtl/top/*.sv)
export FLOW_SDC = constraints/htf_top.func.sdc

# files that setup.tcl sources and settings that the block's scripts read,
# so that a change to them runs the stages again
TILE_VIEW_FILES = $(TILE_VIEWS)/htf_tile.lef $(foreach corner,SS TT FF,$(TILE_VIEWS)/htf_tile_$(corner).lib)
BLOCK_FILES = $(BLOCK_DIR)/layout.tcl $(BLOCK_DIR)/scan.tcl $(BLOCK_DIR)/rc.tcl $(TILE_VIEW_FILES)
SYNTH_FILES = $(TILE_VIEW_FILES)
BLOCK_VARS = ESTIMATE_CAP_FACTOR LANE_REGISTER_REACH PLAIN_SETUP_MARGIN TERMS_SETUP_FLOOR PLACED_AREA_GROWTH_WEST PLACED_AREA_GROWTH_EAST TILE_CLOCK_LATENCY CLOCK_GATE_MASTER CLOCK_PAD_THRESHOLD CHANNEL_WIDTH CENTRE_CHANNEL_WIDTH MACRO_HALO TILE_VIEWS \
  LONG_NET_LENGTH LONG_NET_LAYERS PORT_REGISTER_WINDOW PORT_REGISTER_INPUTS \
  BUS_SPACING_REGISTERS BUS_SPACING_LAYERS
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
# the reset synchronizers are the only registers that their port clears at once
export DONT_USE_CELLS := $(filter-out DFFASR*,$(DONT_USE_CELLS))

# floorplan
# CORE_UTILIZATION: each region's placed cells over its area less memories
# and halos, which is the start target of 62%. Placement held 0.92 (west)
# and 1.09 (east) times the synthesized area of each region in run
# top-flow-20 (56.3% and 58.2% placed for 60% set with 0.98 and 1.12), and
# the final layout 1.075 times the placed one (60.5% and 62.6%), so 62%
# placed ends near 67%, under the 69% upper bound of the floorplan check.
export CORE_UTILIZATION = 62
export PLACED_AREA_GROWTH_WEST = 0.92
export PLACED_AREA_GROWTH_EAST = 1.09
export CORE_MARGIN = 2.16
export CHANNEL_WIDTH = 4.32
export CENTRE_CHANNEL_WIDTH = 8.64
export MACRO_HALO = 2.0
export MAX_ROUTING_LAYER = M7
export ROUTING_LAYER_ADJUSTMENT = 0.2
export TOP_SUPPLY_LAYER = M9

# bumps, centred on the die; they set the sign-off feed points
# (make bumps) and change nothing in the layout
# columns 40 um and rows 30 um apart: on a 40 um square grid the cells in
# the die's corners lay 40 um or more from a bump of their own rail, and
# sign-off read 2.67% on VDD there (run top-signoff-1). On the 415.6 um die
# of run top-flow-14, 40 um gave ten columns with 28 um to either edge, and
# 2.16% at the northwest hit memory; 38 um gave eleven, with 18 um. The
# 378.0 x 192.24 um die of run top-flow-20 takes ten columns at 38 um (18 um
# to either edge), and 28 um rows give seven with 12 um to the north and
# south edges, where 30 um gave six with 21 um.
export BUMP_PITCH_X = 38
export BUMP_PITCH_Y = 28
export BUMP_SIZE = 16

# wire estimates of the layout stages (rc.tcl): signal wires at the slow
# corner count 1.8 times the kit's capacitance, as the coupling bound
# charges the nets of 5 to 20 fF (run top-flow-55)
export SET_RC_TCL = $(BLOCK_DIR)/rc.tcl
export ESTIMATE_CAP_FACTOR = 1.8

# placement
export PLACE_DENSITY = 0.84
# lane record registers stay within this many um of their lane (layout.tcl)
export LANE_REGISTER_REACH = 100
# long hops: drivers sized or buffered, and wires kept off M2 and M3
export LONG_NET_LENGTH = 40
export LONG_NET_LAYERS = M4-M7
# BUS_SPACING_REGISTERS would keep a free track beside each net of the west
# record bus; run top-flow-43 lost 36 ps of setup without coupling with it
export BUS_SPACING_LAYERS = M4:M7
# timing repair took the buffer off rst_n, which then met two synchronizer stages bare
export KEEP_INPUT_BUFFERS = 1
export SCAN_CHAINS = 6
# chains snake through squares of about a clock leaf's cluster: the top's
# leaves hold a median of 14 sinks within 5.4 um (run top-flow-24)
export SCAN_SQUARE = 6

# clock tree
# SLVT buffers, also on the trunk and branches: in LVT the flat latest
# insertion at SS reached 612.5 ps (run top-flow-27), and the tile's own
# tree in SLVT came 31 to 37 ps earlier than in LVT (runs tile-flow-12, -15)
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export CTS_ROOT_BUF = BUFx12_ASAP7_75t_SL
export CTS_MAX_SKEW = 20
export CTS_MAX_SLEW = 50
export CLOCK_WIRE_LAYER = M6
# branch balance (clock.tcl): the tile's mean clock insertion at SS, and the
# gap that earns a branch one more buffer of about 30 ps. 250 ps held for
# the tile's LVT tree (its own arrivals 208.9 to 258.6 ps in run
# tile-flow-12); its SLVT tree arrives 177.8 to 221.6 ps (tile-flow-15)
export TILE_CLOCK_LATENCY = 215
export CLOCK_GATE_MASTER = ICGx1_ASAP7_75t_SL
export CLOCK_PAD_THRESHOLD = 18
# stub link capture registers within this many ps of the mean arrival at SS
export PORT_REGISTER_WINDOW = 25
export PORT_REGISTER_INPUTS = stub_valid stub_data[*] stub_last

# the ECO repairs twice, the second time on the wires of the buffers that
# the first added (run top-flow-44)
export ECO_ROUNDS = 2

# repair, both corners
# setup is repaired to 15 ps of margin, the floor that release 1.1 keeps at
# sign-off: with the regions at 62% and the gated registers moving the mean
# clock arrival later, sign-off read +8.5 ps with no margin (run top-flow-24)
export SETUP_SLACK_MARGIN = 15
export HOLD_SLACK_MARGIN = 10
# a hold end that repair leaves under its margin gets a delay buffer where
# its setup slack at SS at the bound is this many ps or more (eco.tcl)
export HOLD_DELAY_SETUP = 8
# the ECO's last passes at the slow corner (eco.tcl): in plain timing, and
# with the router's terms on the ends under the floor, in ps at 625 ps
export PLAIN_SETUP_MARGIN = 5
export TERMS_SETUP_FLOOR = -80
export TNS_END_PERCENT = 100
