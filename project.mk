# project targets: continuous integration and the full sign-off

LEVELS := htf_tile htf_top

# speed grades, core periods in ps: one layout of each level is signed off
# at both, and sign-off's configurations take the grade as a variable
GRADES := 678 625
FAST_GRADE := 625

# both levels run to GDS and their views in CI, and both are held to the
# layout checks and the equivalence proof
TOP_CI_STAGE ?= all
ROUTED_LEVELS ?= htf_tile htf_top
SIGNOFF ?= signoff
CI_DIR := build/ci
export CI_LOGS ?= $(CI_DIR)/logs

# schedule
# make runs the steps side by side as far as their prerequisites allow, at
# most CI_JOBS at once. Each step keeps its own thread count: the flows and
# proofs NUM_CORES of their level, the own checks CHECK_CORES, and each
# sign-off run the cores given here.
CI_JOBS ?= 8
FUNCTION_CORES ?= 4
EARLY_CORES ?= 4
LAYOUT_CORES ?= 4
SIGNOFF_CORES ?= 8
# extra options of the whole runs, such as --release
SIGNOFF_FLAGS ?=

step = scripts/ci_step.sh
step_make = $(MAKE) -j1 --no-print-directory
check_make = $(step_make) -f Makefile -f checks.mk

.PHONY: ci ci-steps signoff signoff-clean signoff-steps record

# A sign-off run exports the level's final DEF if it finds one at its start,
# and must not find one that the flow is still writing. The function checks
# therefore start first, and each early check as soon as its level is placed,
# minutes before the flow writes that DEF.

# function: lock, design description, testbench, coverage and mutants on the RTL
CI_FUNCTION := $(addprefix ci-function-,$(LEVELS))
$(CI_FUNCTION): ci-function-%:
	$(step) function-$* $(SIGNOFF) run signoff/$*.toml -j $(FUNCTION_CORES) \
	  --only lock,design,bench,coverage,mutants --out $(CI_DIR)/$*-function

# flow at full size, in two steps so that the early check can start on the
# placed level; the top reads the tile's views and GDS
ci-place-htf_tile:
	+$(step) place-htf_tile $(step_make) DESIGN=htf_tile place
ci-flow-htf_tile: ci-place-htf_tile
	+$(step) flow-htf_tile $(step_make) DESIGN=htf_tile all
ci-place-htf_top: ci-flow-htf_tile
	+$(step) place-htf_top $(step_make) DESIGN=htf_top place
ci-flow-htf_top: ci-place-htf_top
	+$(step) flow-htf_top $(step_make) DESIGN=htf_top $(TOP_CI_STAGE)

# hand-off views and constraints of each level, beside the steps that read
# the flow's results: its sessions only read the final layout, and run
# HANDOFF_JOBS at a time
HANDOFF_JOBS ?= 4
handoff_make = $(MAKE) -j $(HANDOFF_JOBS) --no-print-directory HANDOFF_CORES=2
CI_HANDOFF := $(addprefix ci-handoff-,$(ROUTED_LEVELS))
$(CI_HANDOFF): ci-handoff-%: ci-flow-%
	+$(step) handoff-$* $(handoff_make) DESIGN=$* handoff

# constraints and taps on each placed level
CI_EARLY := $(addprefix ci-early-,$(LEVELS))
$(CI_EARLY): ci-early-%: ci-place-%
	$(step) early-$* $(SIGNOFF) run signoff/$*.toml -j $(EARLY_CORES) \
	  --early build/$*/db/3_place.def --out $(CI_DIR)/$*-early

# what the flow must not leave behind, unless signoff/pending lists it
# The constraint checks trace each mode on one core after the others are
# done, which at the top takes as long as all the rest, so they run as a
# sign-off run of their own beside the first.
CI_LAYOUT := $(addprefix ci-layout-,$(ROUTED_LEVELS))
$(CI_LAYOUT): ci-layout-%: ci-flow-%
	$(step) layout-$* $(SIGNOFF) run signoff/$*.toml -j $(LAYOUT_CORES) \
	  --only macros,grid,placement,routing,slack --out $(CI_DIR)/$*-layout
# The top's mutant proofs held 22.6 GB at 4 cores and its layout checks
# 13.3 GB (run ci-schedule-1), so those checks wait for the top's function
# checks. TOP_LAYOUT_AFTER empty lets them start with the rest.
TOP_LAYOUT_AFTER ?= ci-function-htf_top
ci-layout-htf_top: | $(TOP_LAYOUT_AFTER)
# the faster grade's slack on the same layouts
CI_FAST_GRADE := $(addprefix ci-grade-$(FAST_GRADE)-,$(ROUTED_LEVELS))
$(CI_FAST_GRADE): ci-grade-$(FAST_GRADE)-%: ci-flow-%
	$(step) grade-$(FAST_GRADE)-$* $(SIGNOFF) run signoff/$*.toml -D grade=$(FAST_GRADE) -j $(LAYOUT_CORES) \
	  --only slack --out $(CI_DIR)/$*-$(FAST_GRADE)-slack
ci-grade-$(FAST_GRADE)-htf_top: | $(TOP_LAYOUT_AFTER)
CI_CONSTRAINTS := $(addprefix ci-constraints-,$(ROUTED_LEVELS))
$(CI_CONSTRAINTS): ci-constraints-%: ci-flow-%
	$(step) constraints-$* $(SIGNOFF) run signoff/$*.toml -j $(LAYOUT_CORES) \
	  --only constrained,sdc,exceptions --out $(CI_DIR)/$*-constraints

CI_EQUIV := $(addprefix ci-equiv-,$(ROUTED_LEVELS))
$(CI_EQUIV): ci-equiv-%: ci-flow-%
	+$(step) equiv-$* $(step_make) DESIGN=$* equiv

# own checks: each on its bad input, the reset and bounds of the top RTL,
# the proofs of the mutants that no run can see, and the floorplan,
# threshold, clock and scan targets of both levels
# a failing own check passes CI only while signoff/pending lists it under
# the key CHECK-LEVEL, and its verdict is still printed
ci-check-bad:
	+$(step) check-bad $(check_make) check-bad
ci-check-reset:
	+$(step) check-reset $(check_make) check-reset
ci-check-bounds:
	+$(step) check-bounds $(check_make) check-bounds
ci-check-mutant-proofs:
	+$(step) check-mutant-proofs $(check_make) check-mutant-proofs
# the reset assertion of the top's layout, then the check on bounds that it misses
ci-check-reset-assertion: ci-flow-htf_top
	+$(step) check-reset-assertion $(check_make) DESIGN=htf_top check-reset-assertion check-bad-layout

# the hand-off SDC check on its two bad inputs
CI_HANDOFF_BAD := $(addprefix ci-handoff-bad-,$(ROUTED_LEVELS))
$(CI_HANDOFF_BAD): ci-handoff-bad-%: ci-handoff-%
	+$(step) handoff-bad-$* $(step_make) DESIGN=$* handoff-bad
ci-bumps-check: ci-flow-htf_top
	+$(step) bumps-check $(step_make) DESIGN=htf_top bumps-check

# crosstalk timing of each final layout, with the router's coupling terms
# at both grades and at the coupling bound in the open timer at each grade.
# Each fails on a negative slack and passes while signoff/pending lists it
# under its own key. The top's flat sessions read the tile's final netlist
# and parasitics.
CI_BOUND := $(foreach level,$(ROUTED_LEVELS),$(foreach grade,$(GRADES),ci-coupling-bound-$(level)-$(grade)))
CI_CROSSTALK := $(addprefix ci-crosstalk-,$(ROUTED_LEVELS)) $(CI_BOUND)
$(addprefix ci-crosstalk-,$(ROUTED_LEVELS)): ci-crosstalk-%: ci-flow-%
	+$(step) --listed crosstalk-$* crosstalk-$* $(step_make) DESIGN=$* crosstalk
define coupling_bound_step
$(1)-coupling-bound-$(2)-$(3): $(1)-flow-$(2) $(if $(filter htf_top,$(2)),$(1)-flow-htf_tile)
	+$$(step) --listed coupling-bound-$(2)-$(3) coupling-bound-$(2)-$(3) $$(step_make) DESIGN=$(2) coupling-bound \
	  BOUND_GRADES=$(3) BOUND_JOBS=2
endef
$(foreach level,$(LEVELS),$(foreach grade,$(GRADES),$(eval $(call coupling_bound_step,ci,$(level),$(grade)))))
ci-crosstalk-htf_top: ci-flow-htf_tile

LISTED_CHECKS := check-floorplan check-slvt check-clock check-scan
define listed_check
ci-$(1)-$(2): ci-flow-$(2)
	+$$(step) --listed $(1)-$(2) $(1)-$(2) $$(check_make) DESIGN=$(2) $(1)
endef
$(foreach level,$(LEVELS),$(foreach check,$(LISTED_CHECKS),$(eval $(call listed_check,$(check),$(level)))))
CI_LISTED := $(foreach level,$(LEVELS),$(foreach check,$(LISTED_CHECKS),ci-$(check)-$(level)))

# the top's clock and scan checks read the tile's final files, and its scan
# check the tile's chains from the tile's own scan check
ci-check-clock-htf_top: ci-flow-htf_tile
ci-check-scan-htf_top: ci-flow-htf_tile ci-check-scan-htf_tile

# the top's mutants take longest, so their step is named first
CI_STEPS := ci-function-htf_top ci-function-htf_tile ci-place-htf_tile ci-check-bad ci-check-reset ci-check-bounds ci-check-mutant-proofs $(CI_HANDOFF_BAD) \
  ci-check-reset-assertion \
  ci-flow-htf_tile ci-place-htf_top ci-flow-htf_top $(CI_HANDOFF) $(CI_EARLY) $(CI_LAYOUT) $(CI_FAST_GRADE) $(CI_CONSTRAINTS) $(CI_EQUIV) $(CI_LISTED) ci-bumps-check $(CI_CROSSTALK)
.PHONY: $(CI_STEPS)
ci-steps: $(CI_STEPS)

# groups of steps, each with what it needs
CI_GROUPS := ci-function ci-flow ci-early ci-layout ci-checks ci-equiv
.PHONY: $(CI_GROUPS)
ci-function: $(CI_FUNCTION)
ci-flow: ci-flow-htf_tile ci-flow-htf_top $(CI_HANDOFF)
ci-early: $(CI_EARLY)
ci-layout: $(CI_LAYOUT) $(CI_FAST_GRADE) $(CI_CONSTRAINTS)
ci-checks: ci-check-bad ci-check-reset ci-check-bounds ci-check-mutant-proofs ci-check-reset-assertion $(CI_HANDOFF_BAD) $(CI_LISTED) ci-bumps-check $(CI_CROSSTALK)
ci-equiv: $(CI_EQUIV)

ci:
	rm -rf $(CI_LOGS)
	+$(MAKE) --no-print-directory -k -j $(CI_JOBS) ci-steps || \
	  { echo "ci: failed steps:"; grep FAILED $(CI_LOGS)/steps.txt; exit 1; }
	@echo "ci: every step passed"

# full sign-off from a clean build
# The tile's whole run of a grade must come first and stay in
# build/signoff/htf_tile-GRADE, where the top's levels check of that grade
# looks for it. The top's whole runs need far more memory than any other
# step (12 GB each in run release-2), so they also wait for the top's own
# checks, and the two grades then run side by side.
SIGNOFF_LOGS := $(CI_DIR)/signoff-logs
SIGNOFF_RUNS := $(foreach level,$(LEVELS),$(foreach grade,$(GRADES),signoff-$(level)-$(grade)))
SIGNOFF_CROSSTALK := $(foreach level,$(LEVELS),signoff-crosstalk-$(level) \
  $(foreach grade,$(GRADES),signoff-coupling-bound-$(level)-$(grade)))
SIGNOFF_STEPS := signoff-flow-htf_tile signoff-flow-htf_top $(SIGNOFF_RUNS) \
  signoff-checks-htf_tile signoff-checks-htf_top signoff-handoff-htf_tile signoff-handoff-htf_top \
  $(SIGNOFF_CROSSTALK)
.PHONY: $(SIGNOFF_STEPS)

signoff-clean:
	rm -rf $(foreach level,$(LEVELS),build/$(level)) build/signoff $(SIGNOFF_LOGS)

signoff-flow-htf_tile:
	+$(step) flow-htf_tile $(step_make) DESIGN=htf_tile all
signoff-flow-htf_top: signoff-flow-htf_tile
	+$(step) flow-htf_top $(step_make) DESIGN=htf_top all
SIGNOFF_HANDOFF := $(addprefix signoff-handoff-,$(LEVELS))
$(SIGNOFF_HANDOFF): signoff-handoff-%: signoff-flow-%
	+$(step) handoff-$* $(handoff_make) DESIGN=$* handoff

# each grade's whole run of the top reads the same grade's run of the tile
define signoff_run
signoff-$(1)-$(2): signoff-flow-$(1) $(3)
	$$(step) signoff-$(1)-$(2) $$(SIGNOFF) run signoff/$(1).toml -D grade=$(2) -j $$(SIGNOFF_CORES) $$(SIGNOFF_FLAGS)
endef
$(foreach grade,$(GRADES),$(eval $(call signoff_run,htf_tile,$(grade))))
$(foreach grade,$(GRADES),$(eval $(call signoff_run,htf_top,$(grade),signoff-htf_tile-$(grade) signoff-checks-htf_top)))

signoff-checks-htf_tile: signoff-flow-htf_tile
	+$(step) checks-htf_tile $(check_make) DESIGN=htf_tile checks
signoff-checks-htf_top: signoff-flow-htf_top signoff-checks-htf_tile
	+$(step) checks-htf_top $(check_make) DESIGN=htf_top checks

# crosstalk timing of both levels, by the router's terms and at the coupling
# bound, as in CI
$(addprefix signoff-crosstalk-,$(LEVELS)): signoff-crosstalk-%: signoff-flow-%
	+$(step) --listed crosstalk-$* crosstalk-$* $(step_make) DESIGN=$* crosstalk
$(foreach level,$(LEVELS),$(foreach grade,$(GRADES),$(eval $(call coupling_bound_step,signoff,$(level),$(grade)))))

signoff-steps: $(SIGNOFF_RUNS) signoff-checks-htf_tile signoff-flow-htf_top signoff-checks-htf_top $(SIGNOFF_HANDOFF) \
  $(SIGNOFF_CROSSTALK)

signoff: signoff-clean
	+CI_LOGS=$(SIGNOFF_LOGS) $(MAKE) --no-print-directory -k -j $(CI_JOBS) signoff-steps || \
	  { echo "signoff: failed steps:"; grep FAILED $(SIGNOFF_LOGS)/steps.txt; exit 1; }
	@echo "signoff: every step passed"

# renews runs/signoff.csv from whole runs of both levels at both grades
record:
	$(foreach level,$(LEVELS),$(foreach grade,$(GRADES),$(SIGNOFF) run signoff/$(level).toml -D grade=$(grade) --record &&)) true
