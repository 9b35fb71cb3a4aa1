#!/bin/bash
# Grid study of the top: runs scripts/grid_study.tcl for one grid, in the
# tool given as arguments (OpenROAD). Usage: NAME=... SETTINGS="..." grid_study.sh TOOL...
log=$REPORT_DIR/grid_study_$NAME.log
mkdir -p "$REPORT_DIR"
rm -f "$REPORT_DIR/$NAME.txt"

# A run fails on its exit code, and also where it leaves no summary.
if ! "$@" scripts/grid_study.tcl > "$log" 2>&1; then
  grep -E "^(Error|\[ERROR)" "$log" | tail -5
  echo "grid study $NAME FAILED, see $log"
  exit 1
fi
if [ ! -s "$REPORT_DIR/$NAME.txt" ]; then
  echo "grid study $NAME FAILED: no summary, see $log"
  exit 1
fi
cat "$REPORT_DIR/$NAME.txt"
