#!/bin/bash
# TOP ECO ROUNDS
# Each round starts from sign-off's own timing and antenna run on the top's
# current final database (signoff run --only timing,antenna, which also
# extracts the parasitics that the round reads). A round runs only when that
# report still has an item that is not passed (flow/eco_needed.py), or while
# the flat clock tree (tests/timing/clock_tree.py, our own check of the
# specification's skew and its split) fails an item that the top can mend,
# and the loop ends when nothing is left, when a round changes no net, or
# after PRX_ECO_MAX_ROUNDS rounds. The clock tree is
# measured on each round's extraction and kept under build/own/eco_clock/ROUND,
# so that the record can give every round's figures. PRX_ECO_FIRST_ROUND
# continues the numbering of an earlier loop. An SRAM lead or a register
# spread inside a partition is the partition's own tree, which no top round
# changes: such items are listed in the summary but start no round (run 021
# ran rounds 3 to 7 on four partition leads alone). Called from the repository's
# root by make.
set -u
max_rounds=${PRX_ECO_MAX_ROUNDS:-8}
first_round=${PRX_ECO_FIRST_ROUND:-1}
extract=${TOP_ECO_SIGNOFF:-build/signoff/top_eco_extract}
summary=build/own/eco_rounds.log
mkdir -p build/own/eco_clock
if [ "$first_round" -eq 1 ]; then
  : > "$summary"
fi

# The partition enters as its flow database with our own extraction, since
# its sign-off may be running beside this loop.
export PRX_SIGNOFF_PRX_PART=/nonexistent

for round in $(seq "$first_round" "$max_rounds"); do
  rm -rf "$extract"
  ${SIGNOFF:-signoff} run signoff/prx_top.toml --only timing,antenna --out "$extract" > "build/own/eco_clock/timing_$round.log" 2>&1
  if [ ! -s "$extract/parasitics/slow_1p08V_125C.spef" ] || [ ! -s "$extract/report.json" ]; then
    echo "round $round: sign-off's timing and antenna run left no report or parasitics" | tee -a "$summary"
    exit 1
  fi
  PRX_SIGNOFF_PRX_TOP="$extract" python3 tests/timing/clock_tree.py --source auto \
    --build "build/own/eco_clock/$round" > "build/own/eco_clock/clock_tree_$round.log" 2>&1
  clock_status=$?
  clock_failed=$(grep -c "^FAIL " "build/own/eco_clock/clock_tree_$round.log")
  if [ "$clock_status" -ne 0 ] && { [ "$clock_failed" -eq 0 ] || grep -qE "^FAIL (inputs|sinks)" "build/own/eco_clock/clock_tree_$round.log"; }; then
    echo "round $round: the flat clock tree could not be measured" | tee -a "$summary"
    exit 1
  fi
  # Items inside a partition (lead u_partN/..., spread u_partN) are left out.
  top_failed=$(grep -E "^FAIL " "build/own/eco_clock/clock_tree_$round.log" | grep -cvE "^FAIL (lead|spread) u_part[0-9]")
  part_failed=$((clock_failed - top_failed))
  if [ "$part_failed" -gt 0 ]; then
    echo "round $round: $part_failed flat clock tree items fail inside a partition, which no top round changes" | tee -a "$summary"
  fi
  echo "round $round: clock tree before it: $(grep -E '^(PASS|FAIL) (insertion|skew|balance)' "build/own/eco_clock/clock_tree_$round.log" | tr '\n' ';')" | tee -a "$summary"
  python3 flow/eco_needed.py "$extract/report.json" > "build/own/eco_clock/needed_$round.log"
  needed=$?
  tail -n 1 "build/own/eco_clock/needed_$round.log" | sed "s/^/round $round: /" | tee -a "$summary"
  if [ "$needed" -eq 1 ] && [ "$top_failed" -gt 0 ]; then
    echo "round $round: sign-off's timing report calls for nothing, but the flat clock tree fails $top_failed items" | tee -a "$summary"
  elif [ "$needed" -eq 1 ]; then
    echo "round $round: not run, sign-off's timing report and the flat clock tree call for nothing" | tee -a "$summary"
    exit 0
  elif [ "$needed" -ne 0 ]; then
    echo "round $round: the report could not be judged" | tee -a "$summary"
    exit 1
  fi
  ${MAKE:-make} --no-print-directory top-eco-round TOP_ECO_SIGNOFF="$extract" || exit 1
  changed=$(grep -h "^routed eco:" build/flow/prx_top/logs/ihp-sg13g2/prx_top/base/5_5_route_eco.log | tail -n 1)
  echo "round $round: $changed" | tee -a "$summary"
  if echo "$changed" | grep -q "^routed eco: 0 nets changed"; then
    echo "round $round: changed nothing, the loop ends" | tee -a "$summary"
    exit 0
  fi
done
echo "the loop stopped after $max_rounds rounds" | tee -a "$summary"
