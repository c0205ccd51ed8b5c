export DESIGN_NAME = htf_tile
export VERILOG_FILES = $(shell $(PYTHON) -c 'import json; print(*json.load(open("designs/htf_tile.json"))["files"])')
export FLOW_SDC = constraints/htf_tile.func.sdc
export RESET_PORT = rst_n

# synthesis
export NUM_CORES = 8

# floorplan
# synthesis for 625 ps gives 3% more area than for 678 ps, and at 68% the
# die grew to 61.776 x 92.88 um, over the goal of 5,600 um2 (run
# tile-flow-15), so the core starts at 70%
export CORE_UTILIZATION = 70
export CORE_ASPECT_RATIO = 1.5
export CORE_MARGIN = 1.08
export MAX_ROUTING_LAYER = M5
export TOP_SUPPLY_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M3

# placement
export PLACE_DENSITY = 0.70
export SCAN_CHAINS = 4
# chains snake through squares of about a clock leaf's cluster: the tile's
# leaves hold a median of 9 sinks within 7.8 um (run tile-flow-11)
export SCAN_SQUARE = 6

# clock tree
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export CTS_ROOT_BUF = BUFx12_ASAP7_75t_SL
export CTS_MAX_SKEW = 20
export CTS_MAX_SLEW = 50
export CLOCK_WIRE_LAYER = M5

# repair, both corners
# setup is repaired to 15 ps of margin, the floor that release 1.1 keeps at
# sign-off, because the gated array moved the mean clock arrival later and
# left less to spare than release 1.0 (run tile-flow-8)
export SETUP_SLACK_MARGIN = 15
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

# crosstalk
# the tile closes with the router's own terms at both grades (run
# tile-flow-21), where the top misses by far and takes the bound
export ECO_COUPLING = terms
