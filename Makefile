# Thunderbird-PRX build and checks. Results go to build/, which may be a link.

.DEFAULT_GOAL := help
SIGNOFF ?= signoff

include flow/flow.mk
include tests/checks.mk
include tests/targets.mk

.PHONY: help test ci model-test bench mutants early signoff layout part-layout top-layout handoff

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
# The partition's two repair rounds follow the route in the order of runs
# 007 and 009, and its ECO rounds run while sign-off's timing report calls
# for them. The top is built on the partition's views, and
# its repair round is followed by ECO rounds for as long as sign-off's timing
# report calls for them (flow/top_eco_loop.sh).
layout: part-layout top-layout

part-layout:
	$(MAKE) part-final
	$(MAKE) part-repair
	$(MAKE) part-repair
	$(MAKE) part-eco-loop

top-layout:
	$(MAKE) top-route
	$(MAKE) top-final
	$(MAKE) top-repair
	$(MAKE) top-eco-loop

# The partition's sign-off runs beside the top's layout, on four cores, and
# the top's sign-off after both, since it reads the partition's report. Every
# step runs even when one before it fails, and the target fails at the end.
# SIGNOFF_FLAGS=--record writes the figures of a changed design to
# runs/signoff.csv in place of comparing them.
SIGNOFF_FLAGS ?=

signoff:
	$(MAKE) part-layout
	status=0; \
	mkdir -p build; \
	( $(SIGNOFF) run signoff/prx_part.toml -j 4 $(SIGNOFF_FLAGS) > build/signoff_prx_part.log 2>&1 ) & part=$$!; \
	$(MAKE) top-layout || status=1; \
	wait $$part || status=1; \
	tail -n 40 build/signoff_prx_part.log; \
	$(SIGNOFF) run signoff/prx_top.toml $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) -k checks own-checks || status=1; \
	exit $$status

# HAND-OFF VIEWS
# The views come from a whole sign-off run of each level: sign-off's final
# netlists and extraction, the flow's GDS, and the partition's abstract and
# timing views that the top was built and signed off on. The top's own views
# and every SDC are written in our own sessions (flow/handoff/), two at a
# time. HANDOFF_RUN names the run in the manifest.
HANDOFF ?= build/handoff
HANDOFF_RUN ?= unnamed
HANDOFF_JOBS ?= 2
HANDOFF_PART_SIGNOFF ?= build/signoff/prx_part
HANDOFF_TOP_SIGNOFF ?= build/signoff/prx_top
HANDOFF_PART_RESULTS ?= $(PART_RESULTS)
HANDOFF_TOP_RESULTS ?= $(TOP_RESULTS)

.PHONY: handoff-views handoff-check handoff-check-bad handoff-figures

handoff:
	$(MAKE) --no-print-directory handoff-views
	$(MAKE) --no-print-directory handoff-check

handoff-views:
	python3 flow/handoff/build.py --out $(HANDOFF) --run "$(HANDOFF_RUN)" --jobs $(HANDOFF_JOBS) \
	  --part-signoff $(HANDOFF_PART_SIGNOFF) --top-signoff $(HANDOFF_TOP_SIGNOFF) \
	  --part-results $(HANDOFF_PART_RESULTS) --top-results $(HANDOFF_TOP_RESULTS)

# Each SDC is read with its level's netlist, SPEF and Liberty alone, in an
# empty folder, and its slack must equal sign-off's for that mode and corner.
handoff-check:
	python3 flow/handoff/check.py $(HANDOFF) --jobs $(HANDOFF_JOBS) \
	  --report prx_part=$(HANDOFF_PART_SIGNOFF)/report.json --report prx_top=$(HANDOFF_TOP_SIGNOFF)/report.json

# The partition's func SDC at the slow corner without its clock, with a
# file sourced, and with a comment naming the repository must each fail, and
# so must the top's slow timing model with its clock tree bounds swapped.
HANDOFF_BAD = build/handoff_bad
HANDOFF_BAD_SDC = $(HANDOFF)/prx_part.func.slow.sdc
HANDOFF_BAD_LIB = $(HANDOFF)/prx_top.slow.lib

handoff-check-bad:
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)/no_clock $(HANDOFF_BAD)/sourced $(HANDOFF_BAD)/repository $(HANDOFF_BAD)/clock_tree
	grep -v "^create_clock" $(HANDOFF_BAD_SDC) > $(HANDOFF_BAD)/no_clock/prx_part.func.slow.sdc
	{ echo "source /opt/signoff/sdc.tcl"; cat $(HANDOFF_BAD_SDC); } > $(HANDOFF_BAD)/sourced/prx_part.func.slow.sdc
	{ echo "# read from $(PRX_ROOT)/constraints/prx_part.func.sdc"; cat $(HANDOFF_BAD_SDC); } > $(HANDOFF_BAD)/repository/prx_part.func.slow.sdc
	sed -e 's/max_clock_tree_path/swapped_clock_tree_path/; s/min_clock_tree_path/max_clock_tree_path/; s/swapped_clock_tree_path/min_clock_tree_path/' \
	  $(HANDOFF_BAD_LIB) > $(HANDOFF_BAD)/clock_tree/prx_top.slow.lib
	@python3 flow/handoff/check.py $(HANDOFF) $(foreach fault,no_clock sourced repository,--sdc $(HANDOFF_BAD)/$(fault)/prx_part.func.slow.sdc) \
	  --lib $(HANDOFF_BAD)/clock_tree/prx_top.slow.lib \
	  > $(HANDOFF_BAD)/check.log; \
	  status=$$?; cat $(HANDOFF_BAD)/check.log; \
	  test $$status -ne 0 || { echo "handoff-check-bad: the check passed bad SDCs"; exit 1; }; \
	  grep -q "^FAIL .*no_clock/prx_part.func.slow.sdc: .*unconstrained endpoints" $(HANDOFF_BAD)/check.log || { echo "handoff-check-bad: the missing clock was not reported"; exit 1; }; \
	  grep -q "^FAIL .*sourced/prx_part.func.slow.sdc: .*sources a file" $(HANDOFF_BAD)/check.log || { echo "handoff-check-bad: the sourced file was not reported"; exit 1; }; \
	  grep -q "^FAIL .*repository/prx_part.func.slow.sdc: .*names the repository" $(HANDOFF_BAD)/check.log || { echo "handoff-check-bad: the repository path was not reported"; exit 1; }; \
	  grep -q "^FAIL .*clock_tree/prx_top.slow.lib: .*above max" $(HANDOFF_BAD)/check.log || { echo "handoff-check-bad: the swapped clock tree bounds were not reported"; exit 1; }; \
	  grep -q "^handoff_check: 0 passed, 4 failed$$" $(HANDOFF_BAD)/check.log || { echo "handoff-check-bad: no closing line"; exit 1; }; \
	  echo "handoff-check-bad: failed as expected"

# The generated tables of doc/integration.rst, from a hand-off and the
# sign-off run it came from
handoff-figures:
	python3 flow/handoff/figures.py --handoff $(HANDOFF) --run "$(HANDOFF_RUN)" \
	  --part-signoff $(HANDOFF_PART_SIGNOFF) --top-signoff $(HANDOFF_TOP_SIGNOFF) \
	  --part-results $(HANDOFF_PART_RESULTS) --top-results $(HANDOFF_TOP_RESULTS) --doc doc/integration.rst

# GDS PICTURES
# The final top with the partition's GDS merged into its four instances, and
# the partition alone, in the kit's layer colours. PICTURE_RUN names the run.
PYTHON_EXE ?= python3
PICTURE_RUN ?=
PICTURE_TOP ?= $(TOP_RESULTS)/6_final.gds
PICTURE_PART ?= $(PART_RESULTS)/6_final.gds
PICTURE_DIR ?= runs

.PHONY: pictures

pictures:
	$(PYTHON_EXE) flow/layout_picture.py $(PICTURE_TOP) $(PICTURE_PART) $(PICTURE_DIR)/prx_top_layout$(PICTURE_RUN).png
	$(PYTHON_EXE) flow/layout_picture.py $(PICTURE_PART) $(PICTURE_DIR)/prx_part_layout$(PICTURE_RUN).png
