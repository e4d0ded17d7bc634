# Thunderbird-PRX build and checks. Results go to build/, which may be a link.

.DEFAULT_GOAL := help
SIGNOFF ?= signoff

include flow/flow.mk
include tests/checks.mk
include tests/targets.mk

.PHONY: help test ci model-test bench mutants early signoff

help:
	@echo "make test      model tests, bench and mutants on RTL (what CI runs first)"
	@echo "make ci        everything CI runs: test, partition placement, early sign-off, own checks"
	@echo "make part-place / top-place   the flow through placement"
	@echo "make signoff   every level from a clean checkout to GDS, then the sign-off command"

# FUNCTION
model-test:
	python3 -m pytest -q tests

bench:
	$(SIGNOFF) run signoff/prx_top.toml --only lock,design,bench

mutants:
	$(SIGNOFF) run signoff/prx_top.toml --only lock,design,bench,coverage,mutants

# EARLY SIGN-OFF ON THE PLACED PARTITION AND THE SYNTHESISED TOP
# CI places the partition but does not route it, so the top is synthesised
# against views written from the placed partition, in a folder of their own.
CI_VIEWS = $(FLOW_BUILD)/ci_views

early: part-place
	mkdir -p $(CI_VIEWS)
	$(foreach corner,typ slow fast,PRX_STAGE=3_place PRX_VIEWS_DIR=$(CI_VIEWS) $(PART_FLOW) CORNERS=$(corner) \
	  run RUN_SCRIPT=$(PRX_ROOT)/flow/part_views.tcl RUN_LOG_NAME_STEM=ci_views_$(corner) &&) true
	$(TOP_FLOW) PART_VIEWS=$(CI_VIEWS) WORK_HOME=$(FLOW_BUILD)/ci_top synth
	$(SIGNOFF) run signoff/prx_part.toml --early $(PART_RESULTS)/3_place.odb
	$(SIGNOFF) run signoff/prx_top.toml --early $(FLOW_BUILD)/ci_top/results/ihp-sg13g2/prx_top/base/1_2_yosys.v

test: mutants model-test

# Our own checks on RTL and on the placed partition, each with its planted fault
ci-checks: part-place
	$(MAKE) fourstate fourstate-bad part-check part-check-bad own-checks-bad
	$(MAKE) scan-part scan-bad SCAN_STAGE=3_place

ci: mutants ci-place early ci-checks model-test
