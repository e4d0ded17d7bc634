# Paths are relative to the repository's root. Each script takes sign-off's
# final netlists, SPEF and ir outputs once both levels have them, and the
# flow's latest databases with estimated parasitics until then.
OWN_BUILD = build/own
OWN_SOURCE ?= auto

.PHONY: flat-timing clock-tree ir-sum outline own-checks flat-timing-bad clock-tree-bad ir-sum-bad outline-bad own-checks-bad

# FLAT TIMING, CLOCK TREE AND IR SUM
flat-timing:
	python3 tests/timing/flat_timing.py --source $(OWN_SOURCE)

clock-tree:
	python3 tests/timing/clock_tree.py --source $(OWN_SOURCE)

# IR_ACTIVITY stands in for the workload's activity in our own analysis
IR_ACTIVITY ?= 0.2

ir-sum:
	python3 tests/ir/ir_sum.py --source $(OWN_SOURCE) --activity $(IR_ACTIVITY)

# OUTLINE
outline:
	python3 tests/timing/outline.py

own-checks: flat-timing clock-tree ir-sum outline

# PLANTED FAULTS
# Hold missed in func at the fast corner, a shift session cut short and an
# unreadable setup line in mbist at the fast corner.
flat-timing-bad:
	@mkdir -p $(OWN_BUILD)
	@python3 tests/timing/flat_timing.py --summaries tests/cases/flat_timing_bad > $(OWN_BUILD)/flat_timing_bad.log; \
	  status=$$?; cat $(OWN_BUILD)/flat_timing_bad.log; \
	  test $$status -ne 0 || { echo "flat-timing-bad: the check passed bad summaries"; exit 1; }; \
	  grep -q "^FAIL hold func/fast: WNS -0.042" $(OWN_BUILD)/flat_timing_bad.log || { echo "flat-timing-bad: the hold miss was not reported"; exit 1; }; \
	  grep -q "^FAIL session shift/slow: the session did not finish" $(OWN_BUILD)/flat_timing_bad.log || { echo "flat-timing-bad: the cut session was not reported"; exit 1; }; \
	  grep -q "^FAIL session mbist/fast: unparsed line" $(OWN_BUILD)/flat_timing_bad.log || { echo "flat-timing-bad: the unreadable line was not reported"; exit 1; }; \
	  grep -q "^flat_timing: 11 passed, 7 failed$$" $(OWN_BUILD)/flat_timing_bad.log || { echo "flat-timing-bad: other items failed too"; exit 1; }; \
	  echo "flat-timing-bad: failed as expected"

# Partition 2 spread over 0.35 ns, a delay-line store leading its read
# registers by 0.15 ns and a flop beyond the insertion limit.
clock-tree-bad:
	@mkdir -p $(OWN_BUILD)
	@python3 tests/timing/clock_tree.py --sinks tests/cases/clock_tree_bad/sinks.txt > $(OWN_BUILD)/clock_tree_bad.log; \
	  status=$$?; cat $(OWN_BUILD)/clock_tree_bad.log; \
	  test $$status -ne 0 || { echo "clock-tree-bad: the check passed a bad tree"; exit 1; }; \
	  for item in "insertion" "spread u_part2" "lead u_part1/u_dline"; do \
	    grep -q "^FAIL $$item" $(OWN_BUILD)/clock_tree_bad.log || { echo "clock-tree-bad: $$item was not reported"; exit 1; }; \
	  done; \
	  grep -q "^clock_tree: 23 passed, 3 failed$$" $(OWN_BUILD)/clock_tree_bad.log || { echo "clock-tree-bad: other items failed too"; exit 1; }; \
	  echo "clock-tree-bad: failed as expected"

# The top's VDD at partition 1 and the partition's own drop add past 2%,
# and the top's VSS file lacks partition 3.
ir-sum-bad:
	@mkdir -p $(OWN_BUILD)
	@python3 tests/ir/ir_sum.py --voltages tests/cases/ir_bad > $(OWN_BUILD)/ir_sum_bad.log; \
	  status=$$?; cat $(OWN_BUILD)/ir_sum_bad.log; \
	  test $$status -ne 0 || { echo "ir-sum-bad: the check passed a drop over the limit"; exit 1; }; \
	  grep -q "^FAIL VDD u_part1: 25.00 mV" $(OWN_BUILD)/ir_sum_bad.log || { echo "ir-sum-bad: the drop at partition 1 was not reported"; exit 1; }; \
	  grep -q "^FAIL VSS u_part3: no voltage" $(OWN_BUILD)/ir_sum_bad.log || { echo "ir-sum-bad: the missing partition was not reported"; exit 1; }; \
	  grep -q "^ir_sum: 8 passed, 2 failed$$" $(OWN_BUILD)/ir_sum_bad.log || { echo "ir-sum-bad: other items failed too"; exit 1; }; \
	  echo "ir-sum-bad: failed as expected"

# The partition widened past 1.6:1 and both channels at 45 um
outline-bad:
	@mkdir -p $(OWN_BUILD)
	@python3 tests/timing/outline.py --facts tests/cases/outline_bad > $(OWN_BUILD)/outline_bad.log; \
	  status=$$?; cat $(OWN_BUILD)/outline_bad.log; \
	  test $$status -ne 0 || { echo "outline-bad: the check passed a bad outline"; exit 1; }; \
	  grep -q "^FAIL aspect prx_part: 1702.68 x 1031.94 um, 1.650:1" $(OWN_BUILD)/outline_bad.log || { echo "outline-bad: the aspect was not reported"; exit 1; }; \
	  test $$(grep -c "^FAIL channel .*: 45.00 um" $(OWN_BUILD)/outline_bad.log) -eq 2 || { echo "outline-bad: the channels were not reported"; exit 1; }; \
	  grep -q "^outline: 1 passed, 3 failed$$" $(OWN_BUILD)/outline_bad.log || { echo "outline-bad: other items failed too"; exit 1; }; \
	  echo "outline-bad: failed as expected"

own-checks-bad: flat-timing-bad clock-tree-bad ir-sum-bad outline-bad
