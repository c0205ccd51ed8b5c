# crosstalk timing of a level's final layout with the router's coupling
# terms on and off, one session for each grade, corner and way of reading
# the level. Nothing here rebuilds a stage: the inputs must exist.
CROSSTALK_GRADES ?= 678 625
CROSSTALK_CORNERS ?= SS FF
CROSSTALK_CORES ?= 4
CROSSTALK_TIMER = laypnr -no_splash -threads $(CROSSTALK_CORES) -exit
CROSSTALK_RUN_NAME ?= $(notdir $(abspath $(BUILD_DIR)))
CROSSTALK_BLOCK_RUN ?= $(notdir $(abspath $(TILE_BUILD)))
CROSSTALK_SDC ?= $(FLOW_SDC)
CROSSTALK_NETLIST ?= $(FINAL_DIR)/$(DESIGN_NAME).v
CROSSTALK_LAYOUT ?= $(FINAL_DIR)/$(DESIGN_NAME).def
CROSSTALK_EXTRACT ?= 0

# SPEF files by corner, % for the corner
CROSSTALK_SPEF ?= $(FINAL_DIR)/$(DESIGN_NAME)_%.spef
CROSSTALK_BLOCK_NETLIST ?= $(TILE_BUILD)/final/htf_tile.v
CROSSTALK_BLOCK_SPEF ?= $(TILE_BUILD)/final/htf_tile_%.spef

# the tile alone; the top with the tile's timing views, then flat
CROSSTALK_MODES ?= $(if $(filter htf_top,$(DESIGN_NAME)),views flat,alone)
crosstalk_level_alone = $(DESIGN_NAME)
crosstalk_level_views = $(DESIGN_NAME), tile views
crosstalk_level_flat = $(DESIGN_NAME), flat
crosstalk_run_alone = $(CROSSTALK_RUN_NAME)
crosstalk_run_views = $(CROSSTALK_RUN_NAME), views of $(notdir $(abspath $(TILE_VIEWS)/..))
crosstalk_run_flat = $(CROSSTALK_RUN_NAME), $(CROSSTALK_BLOCK_RUN)
crosstalk_base = $(REPORTS_DIR)/crosstalk_$(1)_$(2)_$(3)

# $(1) grade, $(2) corner, $(3) mode
define crosstalk_session
.PHONY: crosstalk-$(1)-$(2)-$(3)
crosstalk-$(1)-$(2)-$(3):
	mkdir -p $(REPORTS_DIR)
	rm -f $(call crosstalk_base,$(1),$(2),$(3)).*
	CORE_PERIOD=$(1) CROSSTALK_CORNER=$(2) CROSSTALK_FLAT=$(if $(filter flat,$(3)),1,0) \
	  CROSSTALK_LEVEL='$(crosstalk_level_$(3))' CROSSTALK_RUN_NAME='$(crosstalk_run_$(3))' \
	  CROSSTALK_REPORT=$(call crosstalk_base,$(1),$(2),$(3)).txt CROSSTALK_SDC=$(CROSSTALK_SDC) \
	  CROSSTALK_NETLIST=$(CROSSTALK_NETLIST) CROSSTALK_SPEF=$(subst %,$(2),$(CROSSTALK_SPEF)) \
	  CROSSTALK_LAYOUT=$(CROSSTALK_LAYOUT) CROSSTALK_EXTRACT=$(CROSSTALK_EXTRACT) \
	  CROSSTALK_BLOCK_NETLIST=$(CROSSTALK_BLOCK_NETLIST) CROSSTALK_BLOCK_SPEF=$(subst %,$(2),$(CROSSTALK_BLOCK_SPEF)) \
	  $(CROSSTALK_TIMER) tools/crosstalk.tcl 2>&1 | tee $(call crosstalk_base,$(1),$(2),$(3)).log
endef

# $(1) grade, $(2) corner
define crosstalk_corner
$(foreach mode,$(CROSSTALK_MODES),$(eval $(call crosstalk_session,$(1),$(2),$(mode))))
.PHONY: crosstalk-$(1)-$(2)
crosstalk-$(1)-$(2): $(foreach mode,$(CROSSTALK_MODES),crosstalk-$(1)-$(2)-$(mode))
	cat $(foreach mode,$(CROSSTALK_MODES),$(call crosstalk_base,$(1),$(2),$(mode)).txt) \
	  > $(REPORTS_DIR)/crosstalk_$(1)_$(2).txt
endef
$(foreach grade,$(CROSSTALK_GRADES),$(foreach corner,$(CROSSTALK_CORNERS),$(eval $(call crosstalk_corner,$(grade),$(corner)))))

# setup at the slow corner and hold at the fast one, off and on. Every
# session runs, and the target fails after the table when one of them
# finds a negative slack with the terms on or cannot complete.
CROSSTALK_SESSIONS = $(foreach grade,$(CROSSTALK_GRADES),$(foreach corner,$(CROSSTALK_CORNERS),crosstalk-$(grade)-$(corner)))
.PHONY: crosstalk
crosstalk:
	failed=0; for session in $(CROSSTALK_SESSIONS); do \
	  $(MAKE) --no-print-directory -k DESIGN=$(DESIGN) $$session || failed=$$((failed + 1)); \
	done; \
	{ echo '| run | level | grade ps | corner | check | coupling | worst slack ps | worst path |' && \
	  echo '|---|---|---|---|---|---|---|---|' && \
	  cat $(foreach grade,$(CROSSTALK_GRADES),$(foreach corner,$(CROSSTALK_CORNERS),$(foreach mode,$(CROSSTALK_MODES), \
	    $(call crosstalk_base,$(grade),$(corner),$(mode)).rows))); } > $(REPORTS_DIR)/crosstalk.txt; \
	cat $(REPORTS_DIR)/crosstalk.txt; \
	grep -h '^CHECK ' $(foreach grade,$(CROSSTALK_GRADES),$(foreach corner,$(CROSSTALK_CORNERS),$(foreach mode,$(CROSSTALK_MODES), \
	  $(call crosstalk_base,$(grade),$(corner),$(mode)).log))); \
	if [ $$failed -ne 0 ]; then echo "crosstalk: $$failed of $(words $(CROSSTALK_SESSIONS)) corners failed"; exit 1; fi

# failing ends by net class with the terms on, the worst stages of each
# class with their couplings and neighbours, then their wires in the final
# DEF of each level that holds them
CROSSTALK_CLASSES_WORST ?= 5
crosstalk_classes_base = $(REPORTS_DIR)/crosstalk_classes_$(1)_$(2)_$(3)
crosstalk_classes_env = CORE_PERIOD=$(1) CROSSTALK_CORNER=$(2) CROSSTALK_FLAT=$(if $(filter flat,$(3)),1,0) \
  CROSSTALK_LEVEL='$(crosstalk_level_$(3))' CROSSTALK_RUN_NAME='$(crosstalk_run_$(3))' \
  CLASSES_BASE=$(call crosstalk_classes_base,$(1),$(2),$(3)) CLASSES_WORST=$(CROSSTALK_CLASSES_WORST) \
  CROSSTALK_SDC=$(CROSSTALK_SDC) CROSSTALK_NETLIST=$(CROSSTALK_NETLIST) CROSSTALK_SPEF=$(subst %,$(2),$(CROSSTALK_SPEF)) \
  CROSSTALK_BLOCK_NETLIST=$(CROSSTALK_BLOCK_NETLIST) CROSSTALK_BLOCK_SPEF=$(subst %,$(2),$(CROSSTALK_BLOCK_SPEF))

# $(1) grade, $(2) corner, $(3) mode
define crosstalk_classes_session
.PHONY: crosstalk-classes-$(1)-$(2)-$(3)
crosstalk-classes-$(1)-$(2)-$(3):
	mkdir -p $(REPORTS_DIR)
	rm -f $(call crosstalk_classes_base,$(1),$(2),$(3)).*
	$(call crosstalk_classes_env,$(1),$(2),$(3)) CLASSES_STEP=timing \
	  $(CROSSTALK_TIMER) tools/crosstalk_classes.tcl 2>&1 | tee $(call crosstalk_classes_base,$(1),$(2),$(3)).log
	$(call crosstalk_classes_env,$(1),$(2),$(3)) CLASSES_STEP=wires CLASSES_LAYOUT=$(CROSSTALK_LAYOUT) CLASSES_INSIDE=0 \
	  $(CROSSTALK_TIMER) tools/crosstalk_classes.tcl 2>&1 | tee -a $(call crosstalk_classes_base,$(1),$(2),$(3)).log
	$(if $(filter flat,$(3)),$(call crosstalk_classes_env,$(1),$(2),$(3)) CLASSES_STEP=wires \
	  CLASSES_LAYOUT=$(TILE_BUILD)/final/htf_tile.def CLASSES_INSIDE=1 \
	  $(CROSSTALK_TIMER) tools/crosstalk_classes.tcl 2>&1 | tee -a $(call crosstalk_classes_base,$(1),$(2),$(3)).log)
	$(call crosstalk_classes_env,$(1),$(2),$(3)) CLASSES_STEP=report tclsh tools/crosstalk_classes.tcl
	cat $(call crosstalk_classes_base,$(1),$(2),$(3)).txt
endef
$(foreach grade,$(CROSSTALK_GRADES),$(foreach corner,$(CROSSTALK_CORNERS),$(foreach mode,$(CROSSTALK_MODES), \
  $(eval $(call crosstalk_classes_session,$(grade),$(corner),$(mode))))))

.PHONY: crosstalk-classes
crosstalk-classes: $(foreach grade,$(CROSSTALK_GRADES),$(foreach corner,$(CROSSTALK_CORNERS),$(foreach mode,$(CROSSTALK_MODES), \
  crosstalk-classes-$(grade)-$(corner)-$(mode))))
