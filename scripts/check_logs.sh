#!/usr/bin/env bash
# fails on a tool warning or error in a level's stage logs, or on a timing setup problem
set -u
build=${1:?usage: check_logs.sh BUILD_DIR}
status=0

for log in floorplan_partition pdn_partition scan_swap place; do
  if [ ! -s "$build/logs/$log.log" ]; then
    echo "FAIL: no log $build/logs/$log.log"
    status=1
    continue
  fi
  # unmatched constraint objects, grid, placement and database problems
  # RSZ-0065 only says that the placement's 100 um wire limit is below the repair buffer's own
  # optimum of 151 um, which is the setting's intent. RSZ-0062 from placement's first repair,
  # which may not use SLVT, is judged by the slack after the second.
  if grep -E '\[(WARNING|ERROR) (STA|PSM|PDN|DPL|ODB|PPL|MPL|RSZ|ORD|GPL|TAP)-[0-9]+\]' "$build/logs/$log.log" | grep -v 'RSZ-0065' | grep -v 'RSZ-0062'; then
    echo "FAIL: tool warnings in $log.log"
    status=1
  fi
  if grep -q 'RSZ-0062' "$build/logs/$log.log"; then
    final=$(grep -E '^place: worst slack max' "$build/logs/$log.log" | tail -n 1 | awk '{print $5}')
    if [ "$log" != place ] || [ -z "$final" ] || awk -v slack="$final" 'BEGIN { exit !(slack < 0) }'; then
      echo "FAIL: setup left unrepaired in $log.log (final worst slack '${final}')"
      status=1
    fi
  fi
done

# unconstrained endpoints, missing port delays, clocks and loops
setup=$build/reports/place_check_setup.txt
if [ ! -f "$setup" ]; then
  echo "FAIL: no $setup"
  status=1
elif [ -s "$setup" ]; then
  head -n 20 "$setup"
  echo "FAIL: check_setup is not clean"
  status=1
fi

[ $status -eq 0 ] && echo "check_logs: pass"
exit $status
