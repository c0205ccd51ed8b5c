# project targets: continuous integration and the full sign-off

LEVELS := htf_tile htf_top

# both levels run to GDS and their views in CI, and both are held to the
# layout checks and the equivalence proof
TOP_CI_STAGE ?= all handoff
ROUTED_LEVELS ?= htf_tile htf_top
SIGNOFF ?= signoff
CI_DIR := build/ci

.PHONY: ci ci-function ci-flow ci-layout ci-early ci-checks ci-equiv signoff signoff-clean record

# function: lock, design description, testbench, coverage and mutants on the RTL
ci-function:
	$(foreach level,$(LEVELS),$(SIGNOFF) run signoff/$(level).toml \
	  --only lock,design,bench,coverage,mutants --out $(CI_DIR)/$(level)-function &&) true

# flow at full size, tile first, since the top reads its views
ci-flow:
	$(MAKE) DESIGN=htf_tile all handoff
	$(MAKE) DESIGN=htf_top $(TOP_CI_STAGE)

# what the flow must not leave behind, unless signoff/pending lists it
ci-layout:
	$(foreach level,$(ROUTED_LEVELS),$(SIGNOFF) run signoff/$(level).toml \
	  --only constrained,sdc,exceptions,macros,grid,placement,routing,slack --out $(CI_DIR)/$(level)-layout &&) true

# constraints and taps on each placed level
ci-early:
	$(foreach level,$(LEVELS),$(SIGNOFF) run signoff/$(level).toml \
	  --early build/$(level)/db/3_place.def --out $(CI_DIR)/$(level)-early &&) true

# own checks: each on its bad input, the reset and bounds of the top RTL, then
# the floorplan, threshold, clock and scan targets of both levels
# a failing own check passes CI only while signoff/pending lists it under
# the key CHECK-LEVEL, and it is still run and printed
listed_check = $(MAKE) -f Makefile -f checks.mk DESIGN=$(2) $(1) || \
  { grep -q '^$(1)-$(2) ' signoff/pending && echo "$(1) on $(2): listed in signoff/pending"; }

ci-checks:
	$(MAKE) -f Makefile -f checks.mk check-bad
	$(foreach level,$(LEVELS),$(foreach check,check-floorplan check-slvt,($(call listed_check,$(check),$(level))) &&)) true
	$(MAKE) -f Makefile -f checks.mk check-reset
	$(MAKE) -f Makefile -f checks.mk check-bounds
	$(MAKE) DESIGN=htf_top bumps-check
	$(foreach level,$(LEVELS),$(foreach check,check-clock check-scan,($(call listed_check,$(check),$(level))) &&)) true

ci-equiv:
	$(foreach level,$(ROUTED_LEVELS),$(MAKE) DESIGN=$(level) equiv &&) true

ci: ci-function ci-flow ci-early ci-layout ci-checks ci-equiv
	@echo "ci: every step passed"

# full sign-off from a clean build, tile before top
signoff-clean:
	rm -rf $(foreach level,$(LEVELS),build/$(level)) build/signoff

signoff: signoff-clean
	$(MAKE) DESIGN=htf_tile all handoff
	$(MAKE) DESIGN=htf_top all handoff
	$(SIGNOFF) run signoff/htf_tile.toml
	$(MAKE) -f Makefile -f checks.mk DESIGN=htf_tile checks
	$(SIGNOFF) run signoff/htf_top.toml
	$(MAKE) -f Makefile -f checks.mk DESIGN=htf_top checks

# renews runs/signoff.csv from whole runs of both levels
record:
	$(foreach level,$(LEVELS),$(SIGNOFF) run signoff/$(level).toml --record &&) true
