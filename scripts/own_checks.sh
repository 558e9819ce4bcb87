#!/usr/bin/env bash
# ----------------------------------------------------------------------
# own_checks.sh    Runs the project's own sign-off scripts
# ----------------------------------------------------------------------
# Every script runs, each prints one PASS or FAIL line, and the summary
# goes to build/own/summary.txt. A script that crashes or prints no
# verdict counts as failed.
set -u
cd "$(dirname "$0")/.."

BLOCK=${BLOCK:-gorse_pac}
BUILD_DIR=${BUILD_DIR:-build/$BLOCK}
PYTHON=${PYTHON:-python3}
CHECK_DB=${CHECK_DB:-$BUILD_DIR/final.odb}
export BLOCK BUILD_DIR CHECK_DB
mkdir -p build/own

checks=(
  "cells      openroad -no_splash -exit scripts/check_cells.tcl"
  "floorplan  openroad -no_splash -exit scripts/check_floorplan.tcl"
  "scan_shift $PYTHON scripts/scan_shift.py $BUILD_DIR/final.v --out build/own/scan_shift"
  "bus_plan   $PYTHON scripts/bus_plan.py build/own/bus_plan.rst --db $CHECK_DB"
  "xcheck     $PYTHON scripts/reset_xcheck.py"
)

failed=0
: > build/own/summary.txt
for entry in "${checks[@]}"; do
  read -r name command <<< "$entry"
  log=build/own/$name.log
  $command > "$log" 2>&1
  status=$?
  verdict=$(grep -E '^([A-Z_]+ )?(PASS|FAIL)' "$log" | tail -1)
  if [ $status -ne 0 ] || ! grep -qE '^([A-Z_]+ )?PASS' <<< "$verdict"; then
    failed=1
    [ -z "$verdict" ] && verdict="no verdict, exit $status"
    echo "FAIL $name: $verdict" | tee -a build/own/summary.txt
  else
    echo "PASS $name: $verdict" | tee -a build/own/summary.txt
  fi
done
exit $failed
