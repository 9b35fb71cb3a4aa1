#!/bin/bash
# Flat timing of one corner: runs scripts/flat_timing.tcl in the timer given as arguments
log=$REPORT_DIR/flat_timing_$CORNER.log
mkdir -p "$REPORT_DIR"

# A run fails on its exit code, which a negative setup or hold slack sets, and
# also where it stops before its last line.
if ! "$@" scripts/flat_timing.tcl > "$log" 2>&1; then
  grep -E "^(Error|flat timing|worst|tns|  )" "$log" | tail -40
  echo "flat timing $CORNER FAILED, see $log"
  exit 1
fi
if ! grep -q "^flat timing $CORNER: done" "$log" || ! grep -q "^flat timing $CORNER: slack met" "$log"; then
  tail -20 "$log"
  echo "flat timing $CORNER FAILED: the run ended early, see $log"
  exit 1
fi
grep -E "^(flat timing|worst|tns|  )" "$log"
