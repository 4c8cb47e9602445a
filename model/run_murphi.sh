#!/usr/bin/env bash
# Murphi pipeline model runs
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
model=$root/model/murphi/trf_pipeline.m
out=${MODEL_BUILD_DIR:-$root/build/models}
threads=${MODEL_THREADS:-8}
mkdir -p "$out"

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "FAIL: $tool not found (apt-get install -y rumur)"
    exit 1
  fi
done

# Write a variant of the model with one constant changed
make_variant() {
  local name=$1 constant=$2 value=$3
  sed -E "s/^(  $constant +: ).*;/\1$value;/" "$model" > "$out/$name.m"
  if ! grep -Eq "^  $constant +: $value;" "$out/$name.m"; then
    echo "FAIL: could not set $constant in $name"
    exit 1
  fi
}

# Generate, compile and run one model; expect "pass" or the name of the failing property
status=0
run_model() {
  local name=$1 expect=$2
  local log=$out/$name.log
  echo "== $name: generating C"
  rumur --threads "$threads" --pack-state off --set-capacity 1073741824 \
    --output "$out/$name.c" "$out/$name.m" > "$out/$name.rumur.log" 2>&1
  echo "== $name: compiling"
  cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread
  echo "== $name: checking (expect $expect)"
  local start=$SECONDS
  local rc=0
  timeout 300 "$out/$name" > "$log" 2>&1 || rc=$?
  local seconds=$((SECONDS - start))
  local explored
  explored=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | sed 's/^[[:space:]]*//')
  local failed
  failed=$(grep -E 'failed|Assertion failed|deadlock' "$log" | head -1 | sed 's/^[[:space:]]*//' || true)

  if [ "$rc" -eq 124 ]; then
    echo "FAIL: $name ran past 300 s"
    status=1
  elif [ "$expect" = pass ]; then
    if [ "$rc" -eq 0 ] && grep -q 'No error found' "$log"; then
      echo "PASS: $name, $explored (wall $seconds s)"
    else
      echo "FAIL: $name, exit $rc, ${failed:-no result}, see $log"
      status=1
    fi
  else
    if [ "$rc" -ne 0 ] && grep -Eq "$expect" "$log"; then
      echo "PASS: $name fails as it must: $failed, $explored (wall $seconds s)"
    else
      echo "FAIL: $name did not fail with '$expect' (exit $rc), see $log"
      status=1
    fi
  fi
}

cp "$model" "$out/trf_pipeline.m"
run_model trf_pipeline pass

# Check that each broken variant is caught
make_variant broken_depth2 PENDING_DEPTH 2
run_model broken_depth2 'invariant "read data is never X" failed'

make_variant broken_whole_word FORWARD_BY_HALF false
run_model broken_whole_word 'invariant "read data is never X" failed'

# A zero sequence that starts in slot C+4 collides with a move-in granted in C+20
# or hands old data to a move-out granted in C+20
make_variant broken_late_zero ZERO_LAST_START 4
run_model broken_late_zero 'zero write meets a write in the arbiter|invariant "read returns the last earlier write" failed'

if [ "$status" -ne 0 ]; then
  echo "model: FAIL"
  exit 1
fi
echo "model: all Murphi checks passed"
