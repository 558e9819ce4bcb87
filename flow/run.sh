#!/bin/bash
# ----------------------------------------------------------------------
# run.sh    One flow stage with its log
# ----------------------------------------------------------------------

stage=$1
shift
mkdir -p "$BUILD_DIR/logs"
start=$(date +%s)
"$@" > "$BUILD_DIR/logs/$stage.log" 2>&1
status=$?
echo "$stage: exit $status after $(( $(date +%s) - start )) s, log $BUILD_DIR/logs/$stage.log"
if [ $status -ne 0 ]; then
  grep -E '^(Error|ERROR|\[ERROR)' "$BUILD_DIR/logs/$stage.log" | tail -5
fi
exit $status
