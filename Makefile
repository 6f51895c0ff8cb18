SHELL := /bin/bash
export TMPDIR := /tmp

SIGNOFF ?= signoff
OUT := build/ci

.PHONY: all ci test function early floorplan-check model signoff clean

all: ci

include mk/model.mk
include mk/bench.mk
include mk/bench_top.mk
include mk/flow.mk
include mk/route.mk
include mk/checks.mk
include mk/flat.mk
include mk/kit.mk
include mk/handoff.mk
include mk/eco_checks.mk

# CI
ci: model-test function lane-gpl flow-check early floorplan-check fabric-split

# The banks are judged on a copy of their view without power tables, which
# sign-off names for every run of the lane.
SRAM_VIEW := $(LANE_RESULTS)/fakeram_256x64.lib
$(SRAM_VIEW): flow/scripts/lane_sram_view.tcl
	mkdir -p $(dir $@)
	tclsh flow/scripts/lane_sram_view.tcl $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib $@

function: $(SRAM_VIEW)
	$(SIGNOFF) run signoff/shg_lane.toml --only lock,design,bench,mutants,coverage --out $(OUT)/shg_lane.function
	$(SIGNOFF) run signoff/shg_top.toml --only lock,design,bench,mutants,coverage --out $(OUT)/shg_top.function

# The top is judged on its synthesized netlist, with the placed lane's
# views, since CI routes no lane.
early: lane-gpl lane-abstract top-yosys $(SRAM_VIEW)
	$(SIGNOFF) run signoff/shg_lane.toml --early $(LANE_RESULTS)/3_3_place_gp.odb --out $(OUT)/shg_lane.early
	$(SIGNOFF) run signoff/shg_top.toml --early $(TOP_RESULTS)/1_2_yosys.v -D lane_views=$(LANE_PLACED_VIEWS) \
	  --out $(OUT)/shg_top.early

# SIGN-OFF
# Every level from a clean checkout to GDS, the command at each level, then
# the project's own checks. Each runs even when one before it fails, and the
# target fails if any did.
SIGNOFF_STEPS := lane-signoff top-signoff flat-timing scan-shift-lane scan-shift-top reset-xcheck \
  lane-targets top-targets lane-kit-signoff top-kit-signoff eco-checks eco-netlist-checks
signoff:
	@failed=""; for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

clean:
	rm -rf build/*
