#!/bin/bash
# Flat sta sessions side by side
script=$1
folder=$2
threads=$3
jobs=$4
shift 4

# Run one session of LEVEL:MODE:CORNER into its own folder
mkdir -p "$folder"
run_session() {
  IFS=: read -r level mode corner <<< "$1"
  out=$folder/${level}_${mode}_$corner
  rm -rf "$out"
  mkdir -p "$out"
  echo "started $level $mode $corner"
  start=$(date +%s)
  FLAT_LEVEL=$level FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_OUT=$out \
    sta -no_splash -threads "$threads" -exit "$script" > "$out/session.log" 2>&1
  status=$?
  echo "ended $level $mode $corner, exit $status after $(( $(date +%s) - start )) s, log $out/session.log"
  grep "FAIL" "$out/session.log" | head -n 5
}
export -f run_session
export folder threads script

# Run the sessions, then print the table, whose exit status is the result
printf '%s\n' "$@" | xargs -P "$jobs" -I {} bash -c 'run_session {}'
tclsh "$(dirname "$0")/flat_summary.tcl" "$folder" "$@"
