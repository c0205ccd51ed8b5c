CHECKS := scripts/checks
CHECK_CASES := tests/cases/checks
CHECK_DIR := $(BUILD_DIR)/checks
CHECK_CORES ?= 4
CHECK_MAKE ?= $(MAKE) -f Makefile -f checks.mk

# speed grades, core periods in ps: checks where the period enters run at
# each, with the flat setup floor of the release at each grade
CHECK_GRADES ?= 678 625
setup_floor_678 := 15
setup_floor_625 := 0
YOSYS ?= yosys
SBY ?= sby

.PHONY: checks check-floorplan check-reset check-bounds check-mutant-proofs check-slvt check-cell-update check-clock check-scan check-bad
checks: check-floorplan check-reset check-bounds check-mutant-proofs check-slvt check-cell-update check-clock check-scan \
  $(if $(filter htf_top,$(DESIGN)),check-reset-assertion check-bad-layout)

check-floorplan check-cell-update check-clock check-scan: NUM_CORES = $(CHECK_CORES)

# the routed DEF, or else the latest database of the level
CHECK_LAYOUT ?= $(shell ls $(FINAL_DIR)/$(DESIGN_NAME).def 2>/dev/null || ls $(DB)/*.odb 2>/dev/null | tail -n 1)

# floorplan, pin, layer and scan targets of each level
floorplan_htf_tile := CHECK_UTILIZATION="60 75" CHECK_SIGNAL_LAYER=M5 CHECK_SCAN_CHAINS=4 \
  CHECK_PIN_SIDES="spine_* south clk south strap_* south rst_n south scan_* south hit_* west"
# the top's regions start at 62% after placement, within two points, and
# the final layout keeps under the band's upper end
floorplan_htf_top := CHECK_UTILIZATION="60 69" CHECK_UTILIZATION_TARGET=62 CHECK_OUTLINE_RATIO="1.8 2.2" \
  CHECK_CHANNEL=10 CHECK_HALO=$(or $(MACRO_HALO),2) CHECK_SIGNAL_LAYER=M7 CHECK_SCAN_CHAINS=38 \
  CHECK_PIN_SIDES="stub_* west track_* east ahb_* north scan_* south"

placed_floorplan_htf_top := CHECK_UTILIZATION="60 64"
PLACED_LAYOUT ?= $(DB)/3_place.def

check-floorplan:
	CHECK_LAYOUT=$(CHECK_LAYOUT) $(floorplan_$(DESIGN)) $(LAYOUT_RUN) $(CHECKS)/floorplan.tcl
	$(if $(placed_floorplan_$(DESIGN)),CHECK_LAYOUT=$(PLACED_LAYOUT) $(floorplan_$(DESIGN)) \
	  $(placed_floorplan_$(DESIGN)) $(LAYOUT_RUN) $(CHECKS)/floorplan.tcl)

# reset of the top RTL in four states
RESET_FILES ?= $(CHECK_DIR)/reset/files.f
check-reset:
	mkdir -p $(CHECK_DIR)/reset
	$(PYTHON) $(CHECKS)/file_list.py designs/htf_top.json sim/macros/*.v sim/cells/*.v \
	  $(CHECKS)/reset_tb.sv > $(CHECK_DIR)/reset/files.f
	$(CHECKS)/sim_check.sh reset $(CHECK_DIR)/reset/sim.log \
	  $(call SIM_FOUR_STATE,$(RESET_FILES),htf_reset_tb)

# the bench of the top RTL in four states, with checkers bound into the
# design, over every run of the design description
BOUNDS_DESIGN ?= designs/htf_top.json
BOUNDS_BIND ?= tb/htf_bounds_bind.sv
BOUNDS_RUNS ?= $(CHECK_DIR)/bounds/runs.txt
check-bounds:
	mkdir -p $(CHECK_DIR)/bounds
	$(PYTHON) $(CHECKS)/file_list.py $(BOUNDS_DESIGN) --bench sim/cells/*.v tb/htf_bounds.sv $(BOUNDS_BIND) \
	  $(CHECKS)/track_bounds.sv $(CHECKS)/track_bounds_bind.sv \
	  $(CHECKS)/clock_bounds.sv $(CHECKS)/clock_bounds_bind.sv > $(CHECK_DIR)/bounds/files.f
	$(PYTHON) $(CHECKS)/bench_runs.py $(BOUNDS_DESIGN) > $(CHECK_DIR)/bounds/runs.txt
	$(CHECKS)/bench_check.sh bounds $(CHECK_DIR)/bounds $(BOUNDS_RUNS) \
	  $(call SIM_FOUR_STATE,$(CHECK_DIR)/bounds/files.f,htf_tb)

# the longest interval between trailers while the bench offers stub words
# and takes track words in every cycle, over random runs of mixed events
INTERVAL_SEEDS ?= 1 2 3 4
interval-report:
	mkdir -p $(CHECK_DIR)/intervals
	$(PYTHON) $(CHECKS)/file_list.py designs/htf_top.json --bench sim/cells/*.v \
	  $(CHECKS)/trailer_interval.sv $(CHECKS)/trailer_interval_bind.sv > $(CHECK_DIR)/intervals/files.f
	$(foreach seed,$(INTERVAL_SEEDS),$(call SIM_FOUR_STATE,$(CHECK_DIR)/intervals/files.f,htf_tb) \
	  +test=random +seed=$(seed) +events=96 +watchdog_us=2000 > $(CHECK_DIR)/intervals/seed_$(seed).log 2>&1 &&) true
	grep -h "^trailer interval\|^BENCH" $(CHECK_DIR)/intervals/seed_*.log

# mutants that no run within the specification can see, proved so: the
# commit-request synchronizer of the top without its first stage's reset, and
# the tile's match of edge 4 with bin 45 read without bit 16
PROOF_JOBS ?= $(CHECKS)/commit_proof.sby:prove $(CHECKS)/commit_proof.sby:reach $(CHECKS)/match_proof.sby:bin_45
check-mutant-proofs:
	$(CHECKS)/proof_check.sh mutant_proofs $(CHECK_DIR)/proofs $(SBY) $(PROOF_JOBS)

# reset ports through the clear arcs of their synchronizers, at SS
RESET_SDC ?= $(FLOW_SDC)
RESET_NETLIST ?= $(FINAL_DIR)/$(DESIGN_NAME).v
RESET_SPEF ?= $(FINAL_DIR)/$(DESIGN_NAME)_SS.spef
RESET_BOUNDS ?= $(CHECKS)/reset_bounds.txt
check-reset-assertion:
	mkdir -p $(CHECK_DIR)
	RESET_NETLIST=$(RESET_NETLIST) RESET_SPEF=$(RESET_SPEF) RESET_SDC=$(RESET_SDC) \
	  RESET_BOUNDS=$(RESET_BOUNDS) \
	  $(STA) -no_splash -exit $(CHECKS)/reset_assertion.tcl 2>&1 | tee $(CHECK_DIR)/reset_assertion.log

# threshold mix of a netlist
SLVT_NETLIST ?= $(shell ls $(FINAL_DIR)/$(DESIGN_NAME).v 2>/dev/null || echo $(SYNTH_NETLIST))
check-slvt:
	$(PYTHON) $(CHECKS)/slvt_share.py $(SLVT_NETLIST) --limit 25 --lef $(SC_LEF) \
	  --exclude $(PHYSICAL_CELLS)

# worst path into the cell array of the tile, at the slow corner
CELL_LAYOUT ?= build/htf_tile/final/htf_tile.def
CELL_SPEF ?= build/htf_tile/final/htf_tile_SS.spef
CELL_SDC ?= constraints/htf_tile.func.sdc
check-cell-update:
	failed=""; \
	$(foreach grade,$(CHECK_GRADES),echo "grade $(grade) ps"; CORE_PERIOD=$(grade) \
	  CHECK_LAYOUT=$(CELL_LAYOUT) CELL_SPEF=$(CELL_SPEF) CELL_SDC=$(CELL_SDC) \
	  CELL_REGISTERS="layer_map flag" CELL_RTL="rtl/tile/*.sv" DESIGN_NAME=htf_tile \
	  $(LAYOUT_RUN) $(CHECKS)/cell_update.tcl || failed=1;) \
	[ -z "$$failed" ]

# core clock insertion and skew over both levels, a session for each corner
CLOCK_CORNERS ?= SS TT FF
spef_of = build/$(1)/final/$(1)_$(2).spef build/$(1)/final/$(1).spef
# CLOCK_SPEF, where given (empty too), replaces the tile's own files: a layout
# other than the tile's final one needs parasitics of its own or none
tile_clock_spef = $(if $(filter undefined,$(origin CLOCK_SPEF)),$(call spef_of,htf_tile,$(1)),$(CLOCK_SPEF))
clock_htf_tile = CHECK_LAYOUT=$(CHECK_LAYOUT) CLOCK_TOP_SPEF="$(call tile_clock_spef,$(1))" CLOCK_ESTIMATE=1
clock_htf_top = CLOCK_TOP_NETLIST=build/htf_top/final/htf_top.v CLOCK_TOP_SPEF="$(call spef_of,htf_top,$(1))" \
  CLOCK_BLOCK_NETLIST=build/htf_tile/final/htf_tile.v CLOCK_BLOCK_SPEF="$(call spef_of,htf_tile,$(1))"
CLOCK_SDC ?= $(FLOW_SDC)
# the release's flat targets, inside the specification's 646 and 120 ps
CLOCK_INSERTION_LIMIT ?= 600
CLOCK_SKEW_LIMIT ?= 105
clock_logs = $(foreach grade,$(CHECK_GRADES),$(foreach corner,$(CLOCK_CORNERS),$(CHECK_DIR)/clock_$(grade)_$(corner).log))
check-clock:
	mkdir -p $(CHECK_DIR)
	failed=""; \
	$(foreach grade,$(CHECK_GRADES),$(foreach corner,$(CLOCK_CORNERS),CORE_PERIOD=$(grade) CLOCK_CORNER=$(corner) \
	  $(call clock_$(DESIGN),$(corner)) CLOCK_SETUP_FLOOR=$(setup_floor_$(grade)) \
	  CLOCK_SDC=$(CLOCK_SDC) CLOCK_PATHS_REPORT=$(CHECK_DIR)/clock_$(grade)_$(corner).paths.rpt \
	  CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
	  $(LAYOUT_RUN) $(CHECKS)/clock_tree.tcl 2>&1 | tee $(CHECK_DIR)/clock_$(grade)_$(corner).log || failed=1;)) \
	reasons=$$(sed -n 's/^CHECK clock_[a-z]* FAIL: //p' $(clock_logs) | awk 'NR > 1 { printf ", " } { printf "%s", $$0 }'); \
	if [ -z "$$failed" ]; then echo "CHECK clock PASS"; else echo "CHECK clock FAIL: $${reasons:-a session ended without a verdict}"; exit 1; fi

# scan shift through the final netlist, against the chains of the database
SCAN_LAYOUT ?= $(CHECK_LAYOUT)
SCAN_NETLIST ?= $(FINAL_DIR)/$(DESIGN_NAME).v
SCAN_DIR = $(CHECK_DIR)/scan
scan_htf_tile := --clocks clk
scan_htf_top := --clocks clk ahb_hclk --block-chains build/htf_tile/checks/scan/chains.txt
scan_files_htf_top := sim/macros/*.v build/htf_tile/final/htf_tile.v
SCAN_CELL_LIBS = $(filter %.lib %.lib.gz,$(foreach lib,$(SLOW_LIB_FILES),$(if $(findstring asap7sc7p5t_,$(lib)),$(lib))))
check-scan:
	mkdir -p $(SCAN_DIR)
	CHECK_LAYOUT=$(SCAN_LAYOUT) SCAN_CHAINS_FILE=$(SCAN_DIR)/chains.txt $(LAYOUT_RUN) $(CHECKS)/scan_chains.tcl
	$(YOSYS) -q -p "$(foreach lib,$(SCAN_CELL_LIBS),read_liberty -ignore_miss_func $(lib);) \
	  write_verilog -noattr $(SCAN_DIR)/cells.v"
	$(PYTHON) $(CHECKS)/scan_bench.py $(SCAN_NETLIST) $(SCAN_DIR)/chains.txt $(SCAN_DIR)/bench.sv \
	  --top $(DESIGN_NAME) $(scan_$(DESIGN))
	ls $(SCAN_DIR)/cells.v sim/cells/*.v $(scan_files_$(DESIGN)) $(SCAN_NETLIST) $(SCAN_DIR)/bench.sv \
	  > $(SCAN_DIR)/files.f
	$(CHECKS)/sim_check.sh scan $(SCAN_DIR)/sim.log $(call SIM_FOUR_STATE,$(SCAN_DIR)/files.f,htf_scan_tb)

# the reset check on bounds that the top's layout misses, once it is built
check-bad-layout:
	MAKE="$(CHECK_MAKE)" $(CHECKS)/expect_fail.sh $(CHECK_CASES)/layout_cases.txt $(CURDIR)/build/checks_bad_layout

# every check on its own bad input
check-bad:
	MAKE="$(CHECK_MAKE)" $(CHECKS)/expect_fail.sh $(CHECK_CASES)/cases.txt $(CURDIR)/build/checks_bad
