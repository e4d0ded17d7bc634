#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."

make -f flow/flow.mk part-place
logs=build/flow/prx_part/logs/ihp-sg13g2/prx_part/base
status=0
for mode in func mbist shift; do
  if ! PRX_MODE=$mode make -f flow/flow.mk part-orfs \
      STEP="run RUN_SCRIPT=$PWD/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_$mode"; then
    status=1
  fi
  # OpenSTA warns, and goes on, when a constraint names nothing.
  if grep -E '\[WARNING STA-[0-9]+\] .*(not found|no valid objects)' "$logs/ci_$mode.log"; then
    echo "CI FAIL a constraint in mode $mode matches nothing"
    status=1
  fi
done
exit $status
