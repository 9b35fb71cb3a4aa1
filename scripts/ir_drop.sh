#!/bin/bash
# Static drop of one level: runs scripts/ir_drop.tcl in the tool given as arguments
log=$REPORT_DIR/ir_drop_$LEVEL.log
mkdir -p "$REPORT_DIR"

# A run fails on its exit code, and also where it leaves no summary.
status=0
"$@" scripts/ir_drop.tcl > "$log" 2>&1 || status=1
grep -E "^(Error|ir drop)" "$log"
if [ $status -ne 0 ]; then
  echo "ir drop $LEVEL FAILED, see $log"
  exit 1
fi
if [ ! -s "$REPORT_DIR/${LEVEL}_ir_drop.txt" ]; then
  echo "ir drop $LEVEL FAILED: no summary, see $log"
  exit 1
fi
