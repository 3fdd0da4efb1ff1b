#!/usr/bin/env bash
# Murphi model runs

set -u

model_dir=$(cd "$(dirname "$0")" && pwd)
build_dir=${MURPHI_BUILD:-$model_dir/../../build/murphi}
threads=${MURPHI_THREADS:-4}
time_limit=${MURPHI_TIME_LIMIT:-300}
selected=("$@")
passed=0
failed=0

mkdir -p "$build_dir"
build_dir=$(cd "$build_dir" && pwd)

# Check the tools before any run
for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "model: $tool not found (apt-get install rumur gcc coreutils)"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Run one variant of one model
# Usage: check MODEL VARIANT EXPECT [--RUMUR-OPTION=VALUE ...] [NAME=VALUE ...]
# EXPECT is "clean" or the text of the error that the variant must report.
check() {
  local model=$1 variant=$2 expect=$3
  shift 3
  local name=$model.$variant
  local source=$build_dir/$name.m
  local log=$build_dir/$name.log
  local options=()
  local setting key value count start elapsed status states pattern wanted

  # Run only the variants named on the command line, if any
  if [ ${#selected[@]} -gt 0 ]; then
    wanted=no
    for pattern in "${selected[@]}"; do
      case $name in
        $pattern) wanted=yes ;;
      esac
    done
    [ "$wanted" = yes ] || return 0
  fi

  # Check a faulty variant on one thread, so that its trace is the shortest and repeats
  if [ "$expect" = clean ]; then
    options+=("--threads=$threads")
  else
    options+=("--threads=1")
  fi

  echo "model: $name: generating"
  cp "$model_dir/$model.m" "$source"

  # Override each constant, which must be declared exactly once
  for setting in "$@"; do
    if [ "${setting#--}" != "$setting" ]; then
      options+=("$setting")
      echo "model: $name: rumur $setting"
      continue
    fi
    key=${setting%%=*}
    value=${setting#*=}
    count=$(grep -c "^ *$key : [^;]*;" "$source")
    if [ "$count" != 1 ]; then
      echo "model: $name: FAIL, constant $key declared $count times"
      failed=$((failed + 1))
      return
    fi
    sed -i "s/^\( *$key\) : [^;]*;/\1 : $value;/" "$source"
    echo "model: $name: $key = $value"
  done

  if ! rumur --deadlock-detection stuck "${options[@]}" \
       --output "$build_dir/$name.c" "$source" >"$build_dir/$name.rumur.log" 2>&1; then
    echo "model: $name: FAIL, rumur rejected the model (see $build_dir/$name.rumur.log)"
    failed=$((failed + 1))
    return
  fi
  if ! cc -O2 -mcx16 -o "$build_dir/$name" "$build_dir/$name.c" -lpthread \
       >"$build_dir/$name.cc.log" 2>&1; then
    echo "model: $name: FAIL, verifier did not compile (see $build_dir/$name.cc.log)"
    failed=$((failed + 1))
    return
  fi

  echo "model: $name: checking, limit ${time_limit} s"
  start=$(date +%s)
  timeout "$time_limit" "$build_dir/$name" >"$log" 2>&1
  status=$?
  elapsed=$(( $(date +%s) - start ))
  states=$(grep -o '^[[:space:]]*[0-9]* states' "$log" | tail -1 | tr -d '[:space:]' | sed 's/states//')
  echo "model: $name: verifier exit $status after ${elapsed} s, ${states:-unknown} states"

  # Judge the run
  if [ "$status" = 124 ]; then
    echo "model: $name: FAIL, time limit reached"
    failed=$((failed + 1))
  elif [ "$expect" = clean ]; then
    if [ "$status" = 0 ] && grep -q 'No error found' "$log"; then
      echo "model: $name: PASS, no error found"
      passed=$((passed + 1))
    else
      echo "model: $name: FAIL, expected no error (see $log)"
      grep -m 3 -E 'failed|violated|deadlock|rror' "$log" | sed "s/^/model: $name:   /"
      failed=$((failed + 1))
    fi
  else
    if [ "$status" = 1 ] && grep -q -- "$expect" "$log"; then
      echo "model: $name: PASS, found \"$expect\" (trace in $log)"
      passed=$((passed + 1))
    else
      echo "model: $name: FAIL, expected \"$expect\" (see $log)"
      grep -m 3 -E 'failed|violated|deadlock|rror' "$log" | sed "s/^/model: $name:   /"
      failed=$((failed + 1))
    fi
  fi
}

# Message model
check messages correct clean
check messages fill_before_evict "presence misses a core that holds the line" \
  FILL_AFTER_EVICT=false
check messages evict_before_writeback "presence misses a core that holds the line" \
  EVICT_AFTER_WRITEBACK=false
check messages no_fill_acknowledge 'invariant "single owner" failed' \
  --max-errors=1000 DISPATCH_WAITS_FOR_ACK=false
check messages core_holds_snoops "^[[:space:]]*deadlock$" \
  DISPATCH_WAITS_FOR_ACK=false CORE_HOLDS_SNOOPS=true
check messages overlapping_lines 'invariant "copies hold the latest data" failed' \
  DISPATCH_ORDERS_LINES=false DISPATCH_WAITS_FOR_ACK=false CORE_HOLDS_SNOOPS=true

# Pipeline model
check pipeline same_macro clean \
  FIRST_CORE=0 LAST_CORE=1
check pipeline different_macros clean \
  FIRST_CORE=1 LAST_CORE=2
check pipeline three_cores clean \
  TAG_COUNT=1
check pipeline same_macro_no_match 'array and PUB differ from the reference' \
  FIRST_CORE=0 LAST_CORE=1 BACK_TO_BACK_SAME_CORE=false MATCH_LOOKUP_AHEAD=false
check pipeline different_macros_no_match "presence differs from the reference" \
  FIRST_CORE=1 LAST_CORE=2 BACK_TO_BACK_SAME_CORE=false MATCH_LOOKUP_AHEAD=false

# A selection that matches no run is a failure, not a pass
if [ $((passed + failed)) = 0 ]; then
  echo "model: no run matches ${selected[*]}"
  failed=1
fi

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
