# Thunderbird-PRX build and checks. Results go to build/, which may be a link.

.DEFAULT_GOAL := help
SIGNOFF ?= signoff

include flow/flow.mk
include tests/checks.mk
include tests/targets.mk

.PHONY: help test ci model-test bench mutants early signoff layout handoff

help:
	@echo "make test      model tests, bench and mutants on RTL (what CI runs first)"
	@echo "make ci        everything CI runs: test, partition placement, early sign-off, own checks"
	@echo "make part-place / top-place   the flow through placement"
	@echo "make layout    both levels to GDS, the partition's repair rounds and ECO included"
	@echo "make signoff   make layout, then the sign-off command on each level and our own checks"
	@echo "make handoff   GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in build/handoff"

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

# LAYOUT AND SIGN-OFF
# The partition's two repair rounds and its ECO follow the route in the
# order of runs 007 and 009. The top is built on the partition's views, and
# its repair round and five ECO rounds follow in the order of run 014.
layout:
	$(MAKE) part-final
	$(MAKE) part-repair
	$(MAKE) part-repair
	$(MAKE) part-eco
	$(MAKE) top-route
	$(MAKE) top-final
	$(MAKE) top-repair
	$(MAKE) top-eco
	$(MAKE) top-eco
	$(MAKE) top-eco
	$(MAKE) top-eco
	$(MAKE) top-eco

# Every step runs even when one before it fails, and the target fails at the end.
signoff: layout
	status=0; \
	$(SIGNOFF) run signoff/prx_part.toml || status=1; \
	$(SIGNOFF) run signoff/prx_top.toml || status=1; \
	$(MAKE) checks own-checks || status=1; \
	exit $$status

# HAND-OFF VIEWS
# The netlists are the ones sign-off writes from the final layout, so a whole
# sign-off run must come first, and the SPEF is the flow's extraction of the
# final layout. The top's timing views are written one corner a session, as
# the partition's are.
HANDOFF = build/handoff

handoff:
	mkdir -p $(HANDOFF)
	$(foreach corner,typ slow fast,$(TOP_FLOW) CORNERS=$(corner) ABSTRACT_SOURCE=6_final do-generate_abstract &&) true
	$(foreach level,prx_part prx_top,\
	  cp $(FLOW_BUILD)/$(level)/results/ihp-sg13g2/$(level)/base/6_final.gds $(HANDOFF)/$(level).gds && \
	  cp $(FLOW_BUILD)/$(level)/results/ihp-sg13g2/$(level)/base/$(level).lef $(HANDOFF)/$(level).lef && \
	  cp $(FLOW_BUILD)/$(level)/results/ihp-sg13g2/$(level)/base/$(level)_*.lib $(HANDOFF)/ && \
	  cp build/signoff/$(level)/layout/final.v $(HANDOFF)/$(level).v && \
	  cp $(FLOW_BUILD)/$(level)/results/ihp-sg13g2/$(level)/base/6_final.spef $(HANDOFF)/$(level).spef && \
	  cp constraints/$(level).sdc constraints/$(level).func.sdc constraints/$(level).shift.sdc constraints/$(level).mbist.sdc $(HANDOFF)/ &&) true
