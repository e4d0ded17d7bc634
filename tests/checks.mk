# Paths are relative to the repository's root, so that a copied checkout
# writes into its own build/.

CHECKS_BUILD = build/checks
PART_RESULTS ?= build/flow/prx_part/results/ihp-sg13g2/prx_part/base
TOP_RESULTS ?= build/flow/prx_top/results/ihp-sg13g2/prx_top/base

.PHONY: fourstate fourstate-netlist fourstate-bad scan scan-part scan-top scan-bad checks checks-bad

# FOUR-STATE RESET CHECK
# FOURSTATE_STAGE=1_synth runs the synthesised netlists instead of the final ones.
FOURSTATE_STAGE ?= 6_final

fourstate:
	python3 tests/fourstate/fourstate.py --build $(CHECKS_BUILD)/fourstate

fourstate-netlist:
	python3 tests/fourstate/fourstate.py --build $(CHECKS_BUILD)/fourstate \
	  --part-netlist $(PART_RESULTS)/$(FOURSTATE_STAGE).v \
	  $(PART_RESULTS)/$(FOURSTATE_STAGE).v $(TOP_RESULTS)/$(FOURSTATE_STAGE).v

# The egress packer's egr_last register without its reset must fail the check
# on egr_last, and on nothing else.
fourstate-bad:
	rm -rf $(CHECKS_BUILD)/fourstate_bad
	mkdir -p $(CHECKS_BUILD)/fourstate_bad
	cp -r rtl $(CHECKS_BUILD)/fourstate_bad/rtl
	patch -s -d $(CHECKS_BUILD)/fourstate_bad -p1 < tests/cases/fourstate_bad/egr_last_reset.patch
	@python3 tests/fourstate/fourstate.py --level prx_top --rtl $(CHECKS_BUILD)/fourstate_bad/rtl \
	  --build $(CHECKS_BUILD)/fourstate_bad/runs > $(CHECKS_BUILD)/fourstate_bad/check.log; \
	  status=$$?; cat $(CHECKS_BUILD)/fourstate_bad/check.log; \
	  test $$status -ne 0 || { echo "fourstate-bad: the check passed a missing reset"; exit 1; }; \
	  grep -q "^  egr_last unknown" $(CHECKS_BUILD)/fourstate_bad/check.log || { echo "fourstate-bad: egr_last was not reported"; exit 1; }; \
	  ! grep "unknown in" $(CHECKS_BUILD)/fourstate_bad/check.log | grep -qv "^  egr_last " || { echo "fourstate-bad: other outputs were reported too"; exit 1; }; \
	  grep -q "^fourstate: 0 passed, 1 failed$$" $(CHECKS_BUILD)/fourstate_bad/check.log || { echo "fourstate-bad: no closing line"; exit 1; }; \
	  echo "fourstate-bad: failed as expected"

# SCAN SHIFT SIMULATION
# SCAN_STAGE=3_place runs the placed databases, where the chains are first stitched.
SCAN_STAGE ?= 6_final

scan: scan-part scan-top

scan-part:
	python3 tests/scan/scan.py --build $(CHECKS_BUILD)/scan/prx_part \
	  --odb $(PART_RESULTS)/$(SCAN_STAGE).odb --chains $(PART_RESULTS)/scan_chains.txt

scan-top:
	python3 tests/scan/scan.py --build $(CHECKS_BUILD)/scan/prx_top \
	  --odb $(TOP_RESULTS)/$(SCAN_STAGE).odb --chains $(TOP_RESULTS)/scan_chains.txt \
	  --part-odb $(PART_RESULTS)/$(SCAN_STAGE).odb --part-chains $(PART_RESULTS)/scan_chains.txt

# The partition with chain 1 cut at its middle must fail chain 1 and pass the others.
scan-bad:
	rm -rf $(CHECKS_BUILD)/scan_bad
	mkdir -p $(CHECKS_BUILD)/scan_bad
	SCAN_ODB=$(PART_RESULTS)/$(SCAN_STAGE).odb SCAN_NETLIST=$(CHECKS_BUILD)/scan_bad/prx_part.v \
	  openroad -no_init -no_splash -exit tests/scan/write_netlist.tcl > $(CHECKS_BUILD)/scan_bad/write.log
	python3 tests/cases/scan_bad/cut_link.py --chain 1 $(CHECKS_BUILD)/scan_bad/prx_part.v \
	  $(PART_RESULTS)/scan_chains.txt $(CHECKS_BUILD)/scan_bad/prx_part_cut.v
	@python3 tests/scan/scan.py --build $(CHECKS_BUILD)/scan_bad/run \
	  --netlist $(CHECKS_BUILD)/scan_bad/prx_part_cut.v --chains $(PART_RESULTS)/scan_chains.txt \
	  > $(CHECKS_BUILD)/scan_bad/check.log; \
	  status=$$?; cat $(CHECKS_BUILD)/scan_bad/check.log; \
	  test $$status -ne 0 || { echo "scan-bad: the check passed a cut chain"; exit 1; }; \
	  grep -q "^FAIL chain 1:" $(CHECKS_BUILD)/scan_bad/check.log || { echo "scan-bad: chain 1 was not reported"; exit 1; }; \
	  grep -q "^scan: 3 passed, 1 failed$$" $(CHECKS_BUILD)/scan_bad/check.log || { echo "scan-bad: the other chains did not pass"; exit 1; }; \
	  echo "scan-bad: failed as expected"

# ALL
checks: fourstate fourstate-netlist scan

checks-bad: fourstate-bad scan-bad
