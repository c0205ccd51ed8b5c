# the layouts close at the faster grade and serve both: constraints and
# checks take 678 ps where CORE_PERIOD is not given
export CORE_PERIOD ?= 625

export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

# threshold flavours, the first gives tie cells, taps and fill
VT_TAGS ?= R L SL
VT_NAMES = $(patsubst %,%VT,$(VT_TAGS))
PRIMARY_VT = $(firstword $(VT_TAGS))

# libraries at each corner (SS, TT, FF)
corner_libs = $(foreach vt,$(VT_NAMES), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

export SLOW_LIB_FILES = $(call corner_libs,SS) $(ADDITIONAL_SLOW_LIBS)
export TYP_LIB_FILES = $(call corner_libs,TT) $(ADDITIONAL_TYP_LIBS)
export FAST_LIB_FILES = $(call corner_libs,FF) $(ADDITIONAL_FAST_LIBS)
export CORNERS = slow fast

# synthesis reads the slow corner, the sequential library first for its units
export SYNTH_LIB_FILES = $(filter %SEQ_RVT_SS_nldm_220123.lib,$(SLOW_LIB_FILES)) \
  $(filter-out %SEQ_RVT_SS_nldm_220123.lib,$(SLOW_LIB_FILES))

export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export ADDITIONAL_LEFS =
export SC_LEF = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export GDS_FILES = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
  $(ADDITIONAL_GDS)
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
export KLAYOUT_TECH_FILE = $(PLATFORM_DIR)/KLayout/asap7.lyt

export PLACE_SITE = asap7sc7p5t
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_$(PRIMARY_VT)
export TAP_DISTANCE = 25
export TIEHI_CELL_AND_PORT = TIEHIx1_ASAP7_75t_$(PRIMARY_VT) H
export TIELO_CELL_AND_PORT = TIELOx1_ASAP7_75t_$(PRIMARY_VT) L
export CLOCK_GATE_CELL = ICG*
export FILL_CELLS = $(foreach vt,$(VT_TAGS),FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt) \
  DECAPx1_ASAP7_75t_$(vt) DECAPx2_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
  DECAPx6_ASAP7_75t_$(vt) DECAPx10_ASAP7_75t_$(vt))

export PHYSICAL_CELLS = TAPCELL* FILLER* DECAP*

# DFFHQx4 has no scan twin, and scan flops, clock gates, latches and
# falling-edge or asynchronous flops are placed only by the flow or the RTL
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* \
  DFFL* DFFASR* DHL* DLL* $(ADDITIONAL_DONT_USE)

# defaults, set again by a level's config.mk where it differs; plain '='
# so that a value exported by the make of another level does not leak in
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export ROUTING_LAYER_ADJUSTMENT = 0.25
export CORE_ASPECT_RATIO =

# the scan flops in every drive strength for repair, once the scan swap
# has put them in; synthesis keeps to the plain flops
export LAYOUT_FREE_CELLS = SDFHx*_ASAP7_75t_*

# The ECO times crosstalk in one of two ways: bound, with every coupling
# capacitance grounded at SETUP_COUPLING_FACTOR for setup, as if each
# neighbour switched against the net, or terms, with the router's own terms
# for switching neighbours (COUPLING_TCL). The bound's factor is the
# largest that reproduced a stage in circuit simulation, 3.04 rounded up
# (run spice-1), and make coupling-bound times with the same.
export ECO_COUPLING = bound
export COUPLING_BOUND_FACTOR = 3.1
export SETUP_COUPLING_FACTOR = $(COUPLING_BOUND_FACTOR)
