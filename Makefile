SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

DESIGN ?= htf_tile
FLOW_HOME ?= /opt/orfs/flow
KLAYOUT ?= klayout
OPENROAD ?= openroad
PYTHON ?= python3

include tools/tools.mk
include flow/asap7.mk
include flow/$(DESIGN)/config.mk

export BUILD_DIR := $(CURDIR)/build/$(DESIGN)
export FLOW_DIR := $(CURDIR)/flow
export SCRIPTS_DIR := $(CURDIR)/scripts
export BLOCK_DIR := $(CURDIR)/flow/$(DESIGN)
export SYNTH_DIR := $(BUILD_DIR)/synth
export SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN_NAME).v
export SDC_READ_DIR ?= /opt/signoff
export FINAL_DIR := $(BUILD_DIR)/final
export VIEWS_DIR := $(BUILD_DIR)/views

DB := $(BUILD_DIR)/db
LOGS := $(BUILD_DIR)/logs
STAMPS := $(BUILD_DIR)/stamps
BLOCK := $(BLOCK_DIR)

.PHONY: all synth floorplan place cts grt route eco final gds views handoff image run clean FORCE
all: gds views image $(DB)/3_place.def

# A stage runs again when the content of its inputs or its settings change.
# Its stamp holds their hash and is rewritten only when that changes.
COMMON_VARS := DESIGN_NAME CORE_PERIOD NUM_CORES TECH_LEF SC_LEF ADDITIONAL_LEFS DONT_USE_CELLS
LAYOUT_VARS := $(COMMON_VARS) LAYOUT_RUN CORNERS SLOW_LIB_FILES FAST_LIB_FILES MIN_ROUTING_LAYER \
  MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENT CLOCK_WIRE_LAYER SET_RC_TCL \
  LAYOUT_TOOL_TCL LAYOUT_FREE_CELLS $(BLOCK_VARS)
LAYOUT_FILES := $(wildcard flow/lib/*.tcl) $(BLOCK)/setup.tcl $(BLOCK_FILES) $(LAYOUT_TOOL_TCL)

# $(1) stage, $(2) files, $(3) settings
define stamp
$(STAMPS)/$(1): $(2) $(FLOW_SDC) FORCE
	@printf '%s\n' $(foreach var,$(3),'$(var)=$($(var))') | scripts/stamp.sh $$@ $(FLOW_SDC) $(2)
endef

layout = mkdir -p $(DB) $(LOGS) && $(3) $(LAYOUT_RUN) flow/steps/$(1).tcl 2>&1 | tee $(LOGS)/$(2).log

# synthesis
$(eval $(call stamp,synth,$(VERILOG_FILES) tools/synth.tcl $(SYNTH_FILES),$(COMMON_VARS) SYNTH_RUN RESET_PORT SYNTH_LIB_FILES TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT CLOCK_GATE_CELL))
$(SYNTH_NETLIST): $(STAMPS)/synth
	mkdir -p $(SYNTH_DIR) $(LOGS)
	$(SYNTH_RUN) 2>&1 | tee $(LOGS)/1_synth.log
synth: $(SYNTH_NETLIST)

# floorplan, scan flops, taps and power grid
$(eval $(call stamp,floorplan,$(SYNTH_NETLIST) flow/steps/floorplan.tcl $(BLOCK)/floorplan.tcl $(BLOCK)/pdn.tcl scripts/scan_swap.tcl $(LAYOUT_FILES),$(LAYOUT_VARS) CORE_UTILIZATION CORE_ASPECT_RATIO CORE_MARGIN TOP_SUPPLY_LAYER PLACE_SITE MAKE_TRACKS TAP_CELL_NAME TAP_DISTANCE SCAN_CHAINS))
$(DB)/2_floorplan.odb: $(STAMPS)/floorplan
	$(call layout,floorplan,2_floorplan)
floorplan: $(DB)/2_floorplan.odb

# placement, scan chains and repair
$(eval $(call stamp,place,$(DB)/2_floorplan.odb flow/steps/place.tcl scripts/scan_stitch.tcl $(LAYOUT_FILES),$(LAYOUT_VARS) PLACE_DENSITY SCAN_CHAINS SCAN_SQUARE SETUP_SLACK_MARGIN TNS_END_PERCENT KEEP_INPUT_BUFFERS))
# the DEF is for sign-off's early check, which cannot read the database
$(DB)/3_place.odb $(DB)/3_place.def &: $(STAMPS)/place
	$(call layout,place,3_place)
place: $(DB)/3_place.odb $(DB)/3_place.def

# clock tree and repair at both corners
$(eval $(call stamp,cts,$(DB)/3_place.odb flow/steps/cts.tcl scripts/scan_stitch.tcl $(BLOCK)/clock.tcl $(LAYOUT_FILES),$(LAYOUT_VARS) CTS_BUF_LIST CTS_ROOT_BUF CTS_MAX_SKEW CTS_MAX_SLEW CTS_TOOL_ARGS SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN TNS_END_PERCENT))
$(DB)/4_cts.odb: $(STAMPS)/cts
	$(call layout,cts,4_cts)
cts: $(DB)/4_cts.odb

# routing
$(eval $(call stamp,grt,$(DB)/4_cts.odb flow/steps/grt.tcl $(LAYOUT_FILES),$(LAYOUT_VARS) SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN TNS_END_PERCENT))
$(DB)/5_1_grt.odb: $(STAMPS)/grt
	$(call layout,grt,5_1_grt)
grt: $(DB)/5_1_grt.odb

$(eval $(call stamp,route,$(DB)/5_1_grt.odb flow/steps/route.tcl $(LAYOUT_FILES),$(LAYOUT_VARS) FILL_CELLS))
$(DB)/5_2_route.odb: $(STAMPS)/route
	$(call layout,route,5_2_route)
route: $(DB)/5_2_route.odb

# engineering changes on the routed block
$(eval $(call stamp,eco,$(DB)/5_2_route.odb flow/steps/eco.tcl $(BLOCK)/eco.tcl scripts/spef_coupling.py $(COUPLING_TCL) $(LAYOUT_FILES),$(LAYOUT_VARS) FILL_CELLS SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN SIGNOFF_PARASITICS_DIR ECO_COUPLING SETUP_COUPLING_FACTOR ECO_ROUNDS HOLD_DELAY_SETUP HOLD_DELAY_CELL))
$(DB)/5_3_eco.odb: $(STAMPS)/eco
	$(call layout,eco,5_3_eco)
eco: $(DB)/5_3_eco.odb

# final database, DEF and netlist
$(eval $(call stamp,final,$(DB)/5_3_eco.odb flow/steps/final.tcl $(LAYOUT_FILES),$(LAYOUT_VARS) RCX_RULES PHYSICAL_CELLS))
$(FINAL_DIR)/$(DESIGN_NAME).def $(FINAL_DIR)/$(DESIGN_NAME).v &: $(STAMPS)/final
	mkdir -p $(FINAL_DIR)
	$(call layout,final,6_final)
final: $(FINAL_DIR)/$(DESIGN_NAME).def

# GDS, merged by KLayout with the cells' layouts
$(BUILD_DIR)/klayout.lyt: $(KLAYOUT_TECH_FILE)
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $< --output $@ \
	  --lef-files $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) --reference-dir $(FINAL_DIR)
$(FINAL_DIR)/$(DESIGN_NAME).gds: $(FINAL_DIR)/$(DESIGN_NAME).def $(BUILD_DIR)/klayout.lyt
	$(KLAYOUT) -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$< -rd in_files="$(GDS_FILES)" \
	  -rd seal_file="" -rd out_file=$@ -rd tech_file=$(BUILD_DIR)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(LOGS)/6_gds.log
gds: $(FINAL_DIR)/$(DESIGN_NAME).gds

# views for the level above, a session for each corner
$(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEWS_DIR)/$(DESIGN_NAME).pins.tcl &: $(FINAL_DIR)/$(DESIGN_NAME).def \
  flow/steps/abstract.tcl
	mkdir -p $(VIEWS_DIR)
	$(call layout,abstract,7_abstract)
# views are timed without the driving cell, which would count into every arc
VIEW_SDC := $(VIEWS_DIR)/$(DESIGN_NAME).views.sdc
$(VIEW_SDC): $(FLOW_SDC)
	mkdir -p $(VIEWS_DIR)
	grep -v set_driving_cell $< > $@
$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib $(FINAL_DIR)/$(DESIGN_NAME)_%.spef: $(FINAL_DIR)/$(DESIGN_NAME).def $(VIEW_SDC) \
  flow/steps/timing_view.tcl
	$(call layout,timing_view,7_view_$*,VIEW_CORNER=$* VIEW_SDC=$(VIEW_SDC))
views: $(VIEWS_DIR)/$(DESIGN_NAME).lef $(foreach corner,SS TT FF,$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib)

# what the level above and the chip take
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := $(patsubst constraints/$(DESIGN_NAME).%.sdc,%,$(wildcard constraints/$(DESIGN_NAME).*.sdc))
# the functional constraints are resolved at each speed grade, as MODE.GRADE
HANDOFF_GRADES ?= 678 625
HANDOFF_SETS := $(foreach mode,$(HANDOFF_MODES),$(if $(filter func,$(mode)),$(addprefix $(mode).,$(HANDOFF_GRADES)),$(mode)))
set_mode = $(word 1,$(subst ., ,$(1)))
set_period = $(or $(word 2,$(subst ., ,$(1))),678)
HANDOFF_CORES ?= 4
STA ?= sta
SDC_DIR := $(BUILD_DIR)/sdc
PIN_ORDER := $(VIEWS_DIR)/$(DESIGN_NAME).pins.txt
handoff_sdc = $(foreach set,$(HANDOFF_SETS),$(foreach corner,$(HANDOFF_CORNERS),$(SDC_DIR)/$(DESIGN_NAME).$(set).$(corner).$(1)))
HANDOFF_FILES = $(FINAL_DIR)/$(DESIGN_NAME).gds $(FINAL_DIR)/$(DESIGN_NAME).v \
  $(VIEWS_DIR)/$(DESIGN_NAME).lef $(VIEWS_DIR)/$(DESIGN_NAME).pins.tcl $(PIN_ORDER) \
  $(foreach corner,$(HANDOFF_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib) \
  $(foreach corner,$(HANDOFF_CORNERS),$(FINAL_DIR)/$(DESIGN_NAME)_$(corner).spef) \
  $(call handoff_sdc,sdc)
handoff: $(HANDOFF_FILES) $(call handoff_sdc,check)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_FILES) $(HANDOFF_DIR)
	cat $(call handoff_sdc,check) > $(HANDOFF_DIR)/sdc_check.txt

$(PIN_ORDER): $(FINAL_DIR)/$(DESIGN_NAME).def scripts/handoff/pin_order.py
	mkdir -p $(VIEWS_DIR)
	$(PYTHON) scripts/handoff/pin_order.py $< $(DESIGN_NAME) $@

# Each mode's SDC is written once for each corner, with the port delays
# resolved to plain numbers from the mean clock arrival of that corner. A
# session without sign-off's helper then reads it and must give the worst
# slacks that the project's constraints give.
resolve_inputs = scripts/handoff/resolve_sdc.tcl scripts/handoff/slacks.tcl scripts/checks/common.tcl
# $(1) mode or mode and grade, $(2) corner
define handoff_sdc_rules
$(SDC_DIR)/$(DESIGN_NAME).$(1).$(2).sdc $(SDC_DIR)/$(DESIGN_NAME).$(1).$(2).slacks &: constraints/$(DESIGN_NAME).$(call set_mode,$(1)).sdc \
  $(FINAL_DIR)/$(DESIGN_NAME).def $(FINAL_DIR)/$(DESIGN_NAME)_$(2).spef $(resolve_inputs)
	mkdir -p $(SDC_DIR)
	CORE_PERIOD=$(call set_period,$(1)) HANDOFF_CORNER=$(2) HANDOFF_SDC=$$< HANDOFF_SDC_OUT=$(SDC_DIR)/$(DESIGN_NAME).$(1).$(2).sdc \
	  HANDOFF_SLACKS=$(SDC_DIR)/$(DESIGN_NAME).$(1).$(2).slacks HANDOFF_LAYOUT=$(FINAL_DIR)/$(DESIGN_NAME).def \
	  HANDOFF_SPEF=$(FINAL_DIR)/$(DESIGN_NAME)_$(2).spef \
	  $(OPENROAD) -no_init -no_splash -threads $(HANDOFF_CORES) -exit scripts/handoff/resolve_sdc.tcl \
	  2>&1 | tee $(SDC_DIR)/$(DESIGN_NAME).$(1).$(2).log
$(SDC_DIR)/$(DESIGN_NAME).$(1).$(2).check: $(SDC_DIR)/$(DESIGN_NAME).$(1).$(2).sdc scripts/handoff/sdc_check.tcl
	env -u SDC_READ_DIR CORE_PERIOD=$(call set_period,$(1)) HANDOFF_CORNER=$(2) HANDOFF_SDC_OUT=$$< HANDOFF_SLACKS=$(SDC_DIR)/$(DESIGN_NAME).$(1).$(2).slacks \
	  HANDOFF_NETLIST=$(FINAL_DIR)/$(DESIGN_NAME).v HANDOFF_SPEF=$(FINAL_DIR)/$(DESIGN_NAME)_$(2).spef \
	  $(STA) -no_init -no_splash -threads $(HANDOFF_CORES) -exit scripts/handoff/sdc_check.tcl \
	  2>&1 | tee $$@.log | sed -n '/worst slack in ps$$$$/,/^CHECK /p' > $$@
endef
$(foreach set,$(HANDOFF_SETS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_rules,$(set),$(corner)))))

# the SDC check on three bad inputs: the project's own constraints, which lean
# on sign-off's helper, and the SS session given the file resolved at FF
sdc_check_bad = { env -u SDC_READ_DIR CORE_PERIOD=678 HANDOFF_CORNER=SS HANDOFF_SDC_OUT=$(1) \
  HANDOFF_SLACKS=$(SDC_DIR)/$(DESIGN_NAME).func.678.SS.slacks HANDOFF_NETLIST=$(FINAL_DIR)/$(DESIGN_NAME).v \
  HANDOFF_SPEF=$(FINAL_DIR)/$(DESIGN_NAME)_SS.spef \
  $(STA) -no_init -no_splash -threads $(HANDOFF_CORES) -exit scripts/handoff/sdc_check.tcl || true; } 2>&1 \
  | grep '^CHECK sdc_ss FAIL: .*$(2)'
.PHONY: handoff-bad
handoff-bad: $(SDC_DIR)/$(DESIGN_NAME).func.678.SS.slacks $(SDC_DIR)/$(DESIGN_NAME).func.678.FF.sdc \
  $(SDC_DIR)/$(DESIGN_NAME).func.625.SS.sdc scripts/handoff/sdc_check.tcl
	$(call sdc_check_bad,constraints/$(DESIGN_NAME).func.sdc,still names signoff)
	$(call sdc_check_bad,$(SDC_DIR)/$(DESIGN_NAME).func.678.FF.sdc,slack .* ps with $(DESIGN_NAME).func.678.FF.sdc)
	$(call sdc_check_bad,$(SDC_DIR)/$(DESIGN_NAME).func.625.SS.sdc,slack .* ps with $(DESIGN_NAME).func.625.SS.sdc)
	@echo "handoff-bad: the SDC check failed on all three bad inputs"

# the top timed with the tile's views against flat timing over both levels,
# the core clock at each tile copy, flat, and the tile's worst path within
# the top; all on the top's final layout
REPORT_RUN ?= handoff-8
REPORT_CORNERS := SS TT FF
REPORT_GRADES := 678 625
REPORTS_DIR := $(BUILD_DIR)/reports
TILE_BUILD := build/htf_tile
top_sessions = DESIGN_NAME=htf_top HANDOFF_CORNER=$(1) HANDOFF_SDC=$(FLOW_SDC) \
  HANDOFF_NETLIST=$(FINAL_DIR)/htf_top.v HANDOFF_SPEF=$(FINAL_DIR)/htf_top_$(1).spef \
  HANDOFF_BLOCK_NETLIST=$(TILE_BUILD)/final/htf_tile.v HANDOFF_BLOCK_SPEF=$(TILE_BUILD)/final/htf_tile_$(1).spef
top_inputs = $(FINAL_DIR)/htf_top.v $(FINAL_DIR)/htf_top_$(1).spef $(TILE_BUILD)/final/htf_tile.v \
  $(TILE_BUILD)/final/htf_tile_$(1).spef $(FLOW_SDC) scripts/handoff/read_top.tcl scripts/checks/common.tcl
report_logs = $(foreach grade,$(REPORT_GRADES),$(foreach corner,$(REPORT_CORNERS),$(REPORTS_DIR)/$(1)_$(grade)_$(corner).log))
# private, so that a stage rebuilt for these keeps the flow's own settings
$(REPORTS_DIR)/model_%.log $(REPORTS_DIR)/tile_clock_%.log: private NUM_CORES = $(HANDOFF_CORES)
# the clock arrivals do not depend on the period, so these run at the flow's grade
$(REPORTS_DIR)/tile_clock_%.log: $(call top_inputs,%) scripts/handoff/tile_clock.tcl
	mkdir -p $(REPORTS_DIR)
	$(call top_sessions,$*) $(LAYOUT_RUN) scripts/handoff/tile_clock.tcl 2>&1 | tee $@

# the worst flat setup path inside a tile copy, then the same registers and
# gates on the tile alone with its own constraints and SPEF
TILE_SDC := constraints/htf_tile.func.sdc
$(REPORTS_DIR)/tile_path_%.log $(REPORTS_DIR)/tile_alone_%.log: private NUM_CORES = $(HANDOFF_CORES)

# scan_en in shift mode at SS and FF, against its input budget in the
# shift constraints
SCAN_ENABLE_BUDGET := 2000
.PHONY: scan-enable
scan-enable: $(foreach corner,SS FF,$(REPORTS_DIR)/scan_enable_$(corner).log)
$(REPORTS_DIR)/scan_enable_%.log: $(FINAL_DIR)/$(DESIGN_NAME).v $(FINAL_DIR)/$(DESIGN_NAME)_%.spef \
  constraints/$(DESIGN_NAME).shift.sdc scripts/handoff/scan_enable.tcl scripts/checks/common.tcl
	mkdir -p $(REPORTS_DIR)
	HANDOFF_CORNER=$* HANDOFF_NETLIST=$(FINAL_DIR)/$(DESIGN_NAME).v HANDOFF_SPEF=$(FINAL_DIR)/$(DESIGN_NAME)_$*.spef \
	  HANDOFF_SDC=constraints/$(DESIGN_NAME).shift.sdc HANDOFF_ENABLE_BUDGET=$(SCAN_ENABLE_BUDGET) \
	  $(STA) -no_splash -exit scripts/handoff/scan_enable.tcl 2>&1 | tee $@

# sessions at the grade $(1), each logged as NAME_GRADE_CORNER.log
define report_rules
$(REPORTS_DIR)/model_$(1)_%.log: $(call top_inputs,%) scripts/handoff/model_timing.tcl
	mkdir -p $(REPORTS_DIR)
	CORE_PERIOD=$(1) $(call top_sessions,$$*) $$(LAYOUT_RUN) scripts/handoff/model_timing.tcl 2>&1 | tee $$@
$(REPORTS_DIR)/tile_path_$(1)_%.log: $(call top_inputs,%) scripts/handoff/tile_path.tcl scripts/handoff/path_parts.tcl
	mkdir -p $(REPORTS_DIR)
	CORE_PERIOD=$(1) $(call top_sessions,$$*) $$(LAYOUT_RUN) scripts/handoff/tile_path.tcl 2>&1 | tee $$@
$(REPORTS_DIR)/tile_alone_$(1)_%.log: $(REPORTS_DIR)/tile_path_$(1)_%.log $(TILE_BUILD)/final/htf_tile.v \
  $(TILE_BUILD)/final/htf_tile_%.spef $(TILE_SDC) scripts/handoff/tile_alone.tcl scripts/handoff/path_parts.tcl \
  scripts/checks/common.tcl
	CORE_PERIOD=$(1) HANDOFF_CORNER=$$* HANDOFF_PATH_LOG=$$< HANDOFF_BLOCK_SDC=$(TILE_SDC) \
	  HANDOFF_BLOCK_NETLIST=$(TILE_BUILD)/final/htf_tile.v HANDOFF_BLOCK_SPEF=$(TILE_BUILD)/final/htf_tile_$$*.spef \
	  $$(LAYOUT_RUN) scripts/handoff/tile_alone.tcl 2>&1 | tee $$@
endef
$(foreach grade,$(REPORT_GRADES),$(eval $(call report_rules,$(grade))))

# A flat check that ends in FAIL still gives its figures, which go into the
# report with the verdict, so its exit status is not taken here. The logs
# are removed first: a session that gives no verdict then stops the report.
.PHONY: model-vs-flat tile-clocks tile-timing reports
model-vs-flat: $(call report_logs,model)
	rm -f $(foreach grade,$(REPORT_GRADES),$(foreach corner,$(REPORT_CORNERS),$(BUILD_DIR)/checks/clock_$(grade)_$(corner).log))
	$(MAKE) -f Makefile -f checks.mk DESIGN=htf_top check-clock CLOCK_CORNERS="$(REPORT_CORNERS)" \
	  CHECK_GRADES="$(REPORT_GRADES)" || true
	$(PYTHON) scripts/handoff/reports.py model-vs-flat --run $(REPORT_RUN) --grades $(REPORT_GRADES) \
	  --corners $(REPORT_CORNERS) --model-dir $(REPORTS_DIR) --flat-dir $(BUILD_DIR)/checks \
	  --output $(REPORTS_DIR)/model_vs_flat.txt
	cat $(REPORTS_DIR)/model_vs_flat.txt
tile-clocks: $(foreach corner,$(REPORT_CORNERS),$(REPORTS_DIR)/tile_clock_$(corner).log)
tile-timing: $(call report_logs,tile_path) $(call report_logs,tile_alone)

# doc/handoff_reports.rst is written here from the sessions of both levels.
# A FAIL of the cell-update check is reported as that of the flat check is.
reports:
	$(MAKE) DESIGN=htf_tile handoff
	$(MAKE) DESIGN=htf_top handoff
	mkdir -p $(TILE_BUILD)/reports
	$(MAKE) -f Makefile -f checks.mk DESIGN=htf_tile check-cell-update CHECK_GRADES="$(REPORT_GRADES)" 2>&1 \
	  | tee $(TILE_BUILD)/reports/cell_update.log || true
	$(MAKE) DESIGN=htf_top model-vs-flat tile-clocks tile-timing
	$(PYTHON) scripts/handoff/reports.py rst --run $(REPORT_RUN) --build build \
	  --grades $(REPORT_GRADES) --corners $(REPORT_CORNERS) \
	  --cell-update $(TILE_BUILD)/reports/cell_update.log --report-dir build/htf_top/reports \
	  --top-def build/htf_top/final/htf_top.def --model-report build/htf_top/reports/model_vs_flat.txt \
	  --sdc-checks $(foreach level,htf_tile htf_top,build/$(level)/handoff/sdc_check.txt) \
	  --output doc/handoff_reports.rst

# picture of the routed block
$(FINAL_DIR)/$(DESIGN_NAME).png: $(FINAL_DIR)/$(DESIGN_NAME).def flow/steps/image.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/steps/image.tcl 2>&1 | tee $(LOGS)/8_image.log
image: $(FINAL_DIR)/$(DESIGN_NAME).png

# signal layers (M6 and M7 unless told) in a window of a final layout, by
# default the west half of the top's centre channel with the spine over the
# tiles' inner bands
CHANNEL_IMAGE_DEF ?= $(FINAL_DIR)/$(DESIGN_NAME).def
CHANNEL_IMAGE_AREA ?= 40 80 200 112
CHANNEL_IMAGE ?= $(FINAL_DIR)/$(DESIGN_NAME)_channel.png
CHANNEL_IMAGE_HIDDEN ?= M1 M2 M3 M4 M5 M8 M9
.PHONY: channel-image
channel-image:
	IMAGE_DEF=$(CHANNEL_IMAGE_DEF) IMAGE_AREA="$(CHANNEL_IMAGE_AREA)" IMAGE_RESOLUTION=0.1 IMAGE_FILE=$(CHANNEL_IMAGE) \
	  IMAGE_HIDDEN_LAYERS="$(CHANNEL_IMAGE_HIDDEN)" \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit scripts/channel_image.tcl 2>&1 | tee $(LOGS)/8_channel_image.log

# sign-off's feed points at the top's bumps: the committed file is written
# by 'make DESIGN=htf_top bumps', and 'bumps-check' fails if it is stale
BUMPS_TOML := signoff/$(DESIGN_NAME).bumps.toml
bump_sources = $(PYTHON) scripts/bump_sources.py $(FINAL_DIR)/$(DESIGN_NAME).def $(BUMP_PITCH_X) $(BUMP_PITCH_Y) $(BUMP_SIZE) \
  $(TOP_SUPPLY_LAYER) $(1)
.PHONY: bumps bumps-check
bumps: $(FINAL_DIR)/$(DESIGN_NAME).def
	$(call bump_sources,$(BUMPS_TOML))
bumps-check: $(FINAL_DIR)/$(DESIGN_NAME).def
	$(call bump_sources,$(BUILD_DIR)/bumps.toml)
	diff $(BUMPS_TOML) $(BUILD_DIR)/bumps.toml

# a script of one's own in a layout session with the flow's settings
run:
	$(LAYOUT_RUN) $(SCRIPT)

# equivalence of the final netlist with the RTL: clocks and macros of the
# design description, scan held off and its outputs left out
design_field = $(shell $(PYTHON) -c 'import json; design = json.load(open("designs/$(DESIGN).json")); print(*$(1))')
EQUIV_CLOCKS = $(call design_field,[clock["port"] for clock in design["clocks"]])
EQUIV_BOXES = $(call design_field,design["macros"])
EQUIV_HELD = scan_en=0
EQUIV_UNCOMPARED = scan_out
include tools/equiv.mk
include tools/crosstalk.mk
include project.mk

clean:
	rm -rf $(BUILD_DIR)

# doc/power_report.rst is written here from the whole sign-off runs of both
# levels in build/signoff
POWER_RUN_TILE ?= release-7
POWER_RUN_TOP ?= release-8
SIGNOFF_RUNS := build/signoff
# the power budget is set at the 678 ps grade
POWER_GRADE ?= 678
.PHONY: power-report
power-report: scripts/power_table.py
	{ printf '%s\n' 'Power by unit' '=============' '' \
	  'This file is generated by ``scripts/power_table.py``, which ``make power-report``' \
	  'runs on the whole sign-off runs of both levels. Every figure is from the runs' \
	  '$(POWER_RUN_TILE) and $(POWER_RUN_TOP) at the typical corner on the workload. Edit the generator, not this file.' '' \
	  'htf_tile' '--------' '' && \
	  $(PYTHON) scripts/power_table.py --level htf_tile --signoff $(SIGNOFF_RUNS)/htf_tile-$(POWER_GRADE) \
	    --config signoff/htf_tile.toml --run $(POWER_RUN_TILE) && \
	  printf '%s\n' '' 'htf_top' '-------' '' && \
	  $(PYTHON) scripts/power_table.py --level htf_top --signoff $(SIGNOFF_RUNS)/htf_top-$(POWER_GRADE) \
	    --config signoff/htf_top.toml --block-run htf_tile=$(SIGNOFF_RUNS)/htf_tile-$(POWER_GRADE) --run $(POWER_RUN_TOP); \
	} > doc/power_report.rst.new
	mv doc/power_report.rst.new doc/power_report.rst

# COUPLING_BOUND_FACTOR, the same at both levels, is set in flow/asap7.mk
# beside the ECO's, which repairs against it
# crosstalk timing at the coupling bound, in the open timer: setup with
# every coupling grounded at COUPLING_BOUND_FACTOR times its value, hold with
# none, at each grade; the top with the tile's views and flat
BOUND_GRADES ?= 678 625
BOUND_MODES = $(if $(filter htf_top,$(DESIGN_NAME)),views flat,alone)
bound_level_alone = $(DESIGN_NAME)
bound_level_views = $(DESIGN_NAME), tile views
bound_level_flat = $(DESIGN_NAME), flat
bound_check_base = $(REPORTS_DIR)/coupling_bound_$(1)_$(2)_$(3)
# $(1) grade, $(2) corner, $(3) mode
define coupling_bound_session
.PHONY: coupling-bound-$(1)-$(2)-$(3)
coupling-bound-$(1)-$(2)-$(3):
	mkdir -p $(REPORTS_DIR)
	rm -f $(call bound_check_base,$(1),$(2),$(3)).*
	CORE_PERIOD=$(1) BOUND_CORNER=$(2) BOUND_FLAT=$(if $(filter flat,$(3)),1,0) BOUND_LEVEL='$(bound_level_$(3))' \
	  BOUND_COUPLING_FACTOR=$(COUPLING_BOUND_FACTOR) \
	  BOUND_REPORT=$(call bound_check_base,$(1),$(2),$(3)).txt BOUND_SDC=$(FLOW_SDC) \
	  BOUND_NETLIST=$(FINAL_DIR)/$(DESIGN_NAME).v BOUND_SPEF=$(FINAL_DIR)/$(DESIGN_NAME)_$(2).spef \
	  BOUND_BLOCK_NETLIST=$(TILE_BUILD)/final/htf_tile.v BOUND_BLOCK_SPEF=$(TILE_BUILD)/final/htf_tile_$(2).spef \
	  $(STA) -no_init -no_splash -threads $(CROSSTALK_CORES) -exit scripts/checks/coupling_bound.tcl \
	  2>&1 | tee $(call bound_check_base,$(1),$(2),$(3)).log
endef
$(foreach grade,$(BOUND_GRADES),$(foreach corner,SS FF,$(foreach mode,$(BOUND_MODES),$(eval $(call coupling_bound_session,$(grade),$(corner),$(mode))))))
BOUND_SESSIONS = $(foreach grade,$(BOUND_GRADES),$(foreach corner,SS FF,$(foreach mode,$(BOUND_MODES),coupling-bound-$(grade)-$(corner)-$(mode))))

# every session runs, BOUND_JOBS at a time, and the target fails after the
# table when one fails
BOUND_JOBS ?= 4
BOUND_TABLE ?= $(REPORTS_DIR)/coupling_bound$(if $(filter 1,$(words $(BOUND_GRADES))),_$(BOUND_GRADES)).txt
.PHONY: coupling-bound
coupling-bound:
	$(MAKE) --no-print-directory -k -j $(BOUND_JOBS) DESIGN=$(DESIGN) $(BOUND_SESSIONS); failed=$$?; \
	{ echo 'coupling factor $(COUPLING_BOUND_FACTOR) for setup, 0 for hold' && echo && \
	  echo '| level | grade ps | corner | check | worst slack ps | worst path |' && echo '|---|---|---|---|---|---|' && \
	  cat $(foreach session,$(BOUND_SESSIONS),$(REPORTS_DIR)/$(subst -,_,$(subst coupling-bound-,coupling_bound_,$(session))).txt); \
	} > $(BOUND_TABLE); \
	cat $(BOUND_TABLE); \
	grep -h '^CHECK ' $(foreach session,$(BOUND_SESSIONS),$(REPORTS_DIR)/$(subst -,_,$(subst coupling-bound-,coupling_bound_,$(session))).log); \
	if [ $$failed -ne 0 ]; then echo "coupling-bound: a session failed"; exit 1; fi

# crosstalk figures
FIGURES_CORES ?= 4
.PHONY: m6-tracks
m6-tracks:
	mkdir -p $(REPORTS_DIR)
	rm -f $(REPORTS_DIR)/m6_tracks.txt
	M6_REPORT=$(REPORTS_DIR)/m6_tracks.txt \
	  $(OPENROAD) -no_splash -threads $(FIGURES_CORES) -exit scripts/m6_tracks.tcl 2>&1 | tee $(REPORTS_DIR)/m6_tracks.log

# the bound reads the ends of crosstalk-classes-$(1)-$(2)-$(3), so that
# target runs first; $(1) grade, $(2) corner, $(3) mode
bound_base = $(REPORTS_DIR)/crosstalk_bound_$(1)_$(2)_$(3)
bound_env = CORE_PERIOD=$(1) BOUND_CORNER=$(2) BOUND_FLAT=$(if $(filter flat,$(3)),1,0) BOUND_COUPLING_FACTOR=$(COUPLING_BOUND_FACTOR) \
  BOUND_ENDS=$(REPORTS_DIR)/crosstalk_classes_$(1)_$(2)_$(3).ends.tsv BOUND_REPORT=$(call bound_base,$(1),$(2),$(3)).txt \
  BOUND_SDC=$(FLOW_SDC) BOUND_NETLIST=$(FINAL_DIR)/$(DESIGN_NAME).v BOUND_SPEF=$(FINAL_DIR)/$(DESIGN_NAME)_$(2).spef \
  BOUND_BLOCK_NETLIST=$(TILE_BUILD)/final/htf_tile.v BOUND_BLOCK_SPEF=$(TILE_BUILD)/final/htf_tile_$(2).spef
bound_timer = $(STA) -no_init -no_splash -threads $(FIGURES_CORES) -exit scripts/crosstalk_bound.tcl
define crosstalk_bound
.PHONY: crosstalk-bound-$(1)-$(2)-$(3)
crosstalk-bound-$(1)-$(2)-$(3):
	rm -f $(call bound_base,$(1),$(2),$(3)).txt $(call bound_base,$(1),$(2),$(3)).factor_*.tsv
	$(call bound_env,$(1),$(2),$(3)) BOUND_FACTOR=1 $(bound_timer) 2>&1 | tee $(call bound_base,$(1),$(2),$(3)).log
	$(call bound_env,$(1),$(2),$(3)) $(bound_timer) 2>&1 | tee -a $(call bound_base,$(1),$(2),$(3)).log
endef
$(foreach grade,678 625,$(foreach corner,SS FF,$(foreach mode,$(BOUND_MODES),$(eval $(call crosstalk_bound,$(grade),$(corner),$(mode))))))

# crosstalk of chosen stages in the circuit simulator: the timer's stage
# delays with the couplings grounded at each factor, the neighbours' windows
# at factor 1, then one deck for each stage and offset of the neighbours
SPICE_STAGES ?= scripts/crosstalk_stages_$(patsubst htf_%,%,$(DESIGN_NAME)).txt
SPICE_GRADE ?= 678
SPICE_CORNERS ?= $(if $(filter htf_top,$(DESIGN_NAME)),SS FF,SS)
SPICE_FACTORS_SS ?= 1 2 3 4 5 6
SPICE_FACTORS_FF ?= 0 1 2
SPICE_OFFSETS ?= -100 -80 -60 -50 -40 -35 -30 -25 -20 -15 -10 -5 0 5 10 15 20 25 30 35 40 50 60 80 100 150 220
SPICE_JOBS ?= 4
SPICE_KIT ?= $(or $(PDK_ROOT),/opt/pdk)/asap7
SPICE_DIR ?= $(BUILD_DIR)/crosstalk_spice
SPICE_NETLIST ?= $(FINAL_DIR)/$(DESIGN_NAME).v
SPICE_SPEF ?= $(FINAL_DIR)/$(DESIGN_NAME)_%.spef
SPICE_LAYOUT ?= $(FINAL_DIR)/$(DESIGN_NAME).def
SPICE_MODE ?= $(if $(filter htf_top,$(DESIGN_NAME)),views,alone)
SPICE_ROUTER ?= $(foreach corner,$(SPICE_CORNERS),$(REPORTS_DIR)/crosstalk_classes_$(SPICE_GRADE)_$(corner)_$(SPICE_MODE).worst.tsv)
# the bound that the table judges, that of release 1.3
SPICE_BOUND_FACTOR ?= 2
SPICE_RUN_NAME ?= $(notdir $(abspath $(BUILD_DIR)))
spice_decks = $(PYTHON) scripts/crosstalk_decks.py
spice_spef = $(subst %,$(1),$(SPICE_SPEF))
spice_timing = $(SPICE_DIR)/timing_$(1)_$(2).tsv

.PHONY: crosstalk-spice-pins
crosstalk-spice-pins:
	mkdir -p $(SPICE_DIR)
	$(spice_decks) pins --stages $(SPICE_STAGES) --netlist $(SPICE_NETLIST) \
	  --spef $(call spice_spef,$(firstword $(SPICE_CORNERS))) --output $(SPICE_DIR)/pins.tsv

# $(1) corner, $(2) factor
define spice_timing_session
.PHONY: crosstalk-spice-timing-$(1)-$(2)
crosstalk-spice-timing-$(1)-$(2):
	$(if $(filter-out 0 1,$(2)),$(PYTHON) scripts/spef_coupling.py $(2) $(call spice_spef,$(1)) $(SPICE_DIR)/spef_$(1)_$(2).spef)
	CORE_PERIOD=$(SPICE_GRADE) STAGE_CORNER=$(1) STAGE_FACTOR=$(2) STAGE_NETLIST=$(SPICE_NETLIST) \
	  STAGE_SPEF=$(if $(filter-out 0 1,$(2)),$(SPICE_DIR)/spef_$(1)_$(2).spef,$(call spice_spef,$(1))) \
	  STAGE_SDC=$(FLOW_SDC) STAGE_PINS=$(SPICE_DIR)/pins.tsv STAGE_REPORT=$(call spice_timing,$(1),$(2)) \
	  $(STA) -no_init -no_splash -threads 1 -exit scripts/crosstalk_stage_timing.tcl \
	  > $(SPICE_DIR)/timing_$(1)_$(2).log 2>&1 || { tail -n 20 $(SPICE_DIR)/timing_$(1)_$(2).log; exit 1; }
	grep '^CHECK ' $(SPICE_DIR)/timing_$(1)_$(2).log
	rm -f $(SPICE_DIR)/spef_$(1)_$(2).spef
endef
$(foreach corner,SS FF,$(foreach factor,$(SPICE_FACTORS_$(corner)),$(eval $(call spice_timing_session,$(corner),$(factor)))))
SPICE_SESSIONS = $(foreach corner,$(SPICE_CORNERS),$(foreach factor,$(SPICE_FACTORS_$(corner)),crosstalk-spice-timing-$(corner)-$(factor)))

# the class reports of the same grade (crosstalk-classes-G-C-M) give the
# router's deltas, so they run first
.PHONY: crosstalk-spice
crosstalk-spice: crosstalk-spice-pins
	$(MAKE) --no-print-directory -j $(SPICE_JOBS) DESIGN=$(DESIGN) $(SPICE_SESSIONS)
	rm -rf $(SPICE_DIR)/decks
	$(spice_decks) decks --stages $(SPICE_STAGES) --netlist $(SPICE_NETLIST) --kit $(SPICE_KIT) \
	  $(foreach corner,$(SPICE_CORNERS),--spef $(corner)=$(call spice_spef,$(corner)) \
	  --timing $(corner)=$(call spice_timing,$(corner),1)) --offsets '$(SPICE_OFFSETS)' --output $(SPICE_DIR)/decks
	$(spice_decks) run --kit $(SPICE_KIT) --jobs $(SPICE_JOBS) --output $(SPICE_DIR)/decks
	mkdir -p $(REPORTS_DIR)
	$(spice_decks) table --stages $(SPICE_STAGES) --output $(SPICE_DIR)/decks --bound-factor $(SPICE_BOUND_FACTOR) \
	  --layout $(SPICE_LAYOUT) \
	  $(foreach corner,$(SPICE_CORNERS),$(foreach factor,$(SPICE_FACTORS_$(corner)), \
	  --factor-timing $(corner)=$(factor)=$(call spice_timing,$(corner),$(factor)))) \
	  $(foreach report,$(SPICE_ROUTER),--router $(report)) --table $(REPORTS_DIR)/crosstalk_spice.txt \
	  --title 'make DESIGN=$(DESIGN) crosstalk-spice on run $(SPICE_RUN_NAME), grade $(SPICE_GRADE) ps'
