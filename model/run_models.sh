#!/usr/bin/env bash
# Protocol model runs
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${MODEL_BUILD:-$root/build/model}
threads=2
limit=300
failures=0
mkdir -p "$build"

if ! command -v rumur > /dev/null; then
  echo "model: rumur is not installed (apt-get install rumur)"
  exit 1
fi

# Build one verifier from a model source
build_verifier() {
  local name=$1
  local source=$2
  echo "model: $name: generating C with rumur"
  if ! rumur --quiet --threads "$threads" --deadlock-detection stuck --output "$build/$name.c" "$source"; then
    echo "model: $name: rumur failed"
    return 1
  fi
  echo "model: $name: compiling"
  cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread
}

# Run one verifier and print its summary
run_verifier() {
  local name=$1
  local log=$build/$name.log
  local start=$SECONDS
  echo "model: $name: checking, at most $limit s, log in $log"
  timeout "$limit" "$build/$name" > "$log" 2>&1
  local status=$?
  echo "model: $name: finished in $((SECONDS - start)) s with exit status $status"
  grep -E "states, .* rules fired" "$log" | sed "s/^[[:space:]]*/model: $name: /"
  return $status
}

# Check a model that must pass, optionally with its sizes edited
check_pass() {
  local name=$1
  local source=$2
  local edits=${3:-}
  if [ -n "$edits" ]; then
    sed "$edits" "$source" > "$build/$name.m"
    if cmp -s "$source" "$build/$name.m"; then
      echo "model: $name: FAIL, size edits matched nothing"
      failures=$((failures + 1))
      return
    fi
    source=$build/$name.m
  fi
  if ! build_verifier "$name" "$source"; then
    failures=$((failures + 1))
    return
  fi
  run_verifier "$name"
  local status=$?
  if [ $status -eq 124 ]; then
    echo "model: $name: FAIL, ran past $limit s"
    failures=$((failures + 1))
  elif [ $status -ne 0 ] || ! grep -q "No error found" "$build/$name.log"; then
    echo "model: $name: FAIL"
    grep -E "failed|error" "$build/$name.log" | grep -v "error trace" | head -5
    failures=$((failures + 1))
  else
    echo "model: $name: PASS"
  fi
}

# Plant the model's own error and check that the verifier catches it
check_seeded() {
  local name=$1
  local source=$2
  local knob=$3
  local expected=$4
  sed "s/^\( *$knob\): false;/\1: true;/" "$source" > "$build/$name.m"
  if ! grep -q "^ *$knob: true;" "$build/$name.m"; then
    echo "model: $name: FAIL, knob $knob not found"
    failures=$((failures + 1))
    return
  fi
  if ! build_verifier "$name" "$build/$name.m"; then
    failures=$((failures + 1))
    return
  fi
  run_verifier "$name"
  local status=$?
  if [ $status -ne 0 ] && [ $status -ne 124 ] && grep -q "$expected" "$build/$name.log"; then
    echo "model: $name: PASS, planted error caught: $expected"
  else
    echo "model: $name: FAIL, planted error not caught"
    failures=$((failures + 1))
  fi
}

check_pass scatter_pipe "$root/model/iona_scatter_pipe.m"
check_seeded scatter_pipe_seeded "$root/model/iona_scatter_pipe.m" SEED_NO_SECOND_HISTORY \
  'invariant "macro plus in-flight sums equal the reference" failed'

check_pass messages "$root/model/iona_messages.m"
check_pass messages_dropped "$root/model/iona_messages.m" \
  's/^  ROW_QUEUE_DEPTH: 2;/  ROW_QUEUE_DEPTH: 1;/; s/^  DROPPED_SLOTS: false;/  DROPPED_SLOTS: true;/'
check_seeded messages_seeded "$root/model/iona_messages.m" SEED_ONE_ENTRY_PER_BANK \
  'invariant "the top never counts fewer entries than a queue holds" failed'

if [ $failures -ne 0 ]; then
  echo "model: $failures check(s) failed"
  exit 1
fi
echo "model: every check passed"
