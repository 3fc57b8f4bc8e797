#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
source_dir="$root/model/murphi"
build="$root/build/murphi"
threads=2
limit=300
mkdir -p "$build"

for tool in rumur gcc timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL: $tool not found (apt-get install rumur gcc)"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

passed=0
failed=0

# run one model, optionally with one constant set to false
# expect is "pass" or the message that the failing run must report
check() {
  local model=$1
  local switch=$2
  local expect=$3
  local name=$model
  local source="$source_dir/$model.m"

  if [ -n "$switch" ]; then
    name="$model.$switch"
    source="$build/$name.m"
    sed "s/^  $switch: true;/  $switch: false;/" "$source_dir/$model.m" > "$source"
    if ! grep -q "^  $switch: false;" "$source"; then
      echo "FAIL $name: constant $switch not found in $model.m"
      failed=$((failed + 1))
      return
    fi
  fi

  local log="$build/$name.log"
  if ! rumur --deadlock-detection off --pack-state off --threads "$threads" \
       --output "$build/$name.c" "$source" > "$build/$name.rumur.log" 2>&1; then
    echo "FAIL $name: rumur could not translate the model, see $build/$name.rumur.log"
    failed=$((failed + 1))
    return
  fi
  if ! gcc -O2 -mcx16 -pthread -o "$build/$name" "$build/$name.c" > "$build/$name.gcc.log" 2>&1; then
    echo "FAIL $name: gcc could not build the verifier, see $build/$name.gcc.log"
    failed=$((failed + 1))
    return
  fi

  local status=0
  local start=$SECONDS
  timeout "$limit" "$build/$name" > "$log" 2>&1 || status=$?
  local elapsed=$((SECONDS - start))
  local states
  states=$(grep -Eo '[0-9]+ states,' "$log" | tr -d ',' || true)

  if [ "$status" -eq 124 ]; then
    echo "FAIL $name: no result within $limit s"
    failed=$((failed + 1))
  elif [ "$expect" = pass ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$log"; then
      echo "PASS $name: ${states:-unknown states}, ${elapsed} s"
      passed=$((passed + 1))
    else
      echo "FAIL $name: exit $status, see $log"
      grep -m1 -A2 -E 'error trace|violated' "$log" || true
      failed=$((failed + 1))
    fi
  else
    if [ "$status" -ne 0 ] && grep -qF "$expect" "$log"; then
      echo "PASS $name: fails as expected ($expect), ${elapsed} s"
      passed=$((passed + 1))
    else
      echo "FAIL $name: expected the failure '$expect', exit $status, see $log"
      failed=$((failed + 1))
    fi
  fi
}

check tile_fill "" pass
check tile_fill L1_RESET_WITH_CORE "way written by a fill of a request that did not allocate it"
check tag_pipeline "" pass
check tag_pipeline FRAME_START_CLEARS_LOOKUP "data: depth test read another tile or another frame's texels"
check tag_pipeline FRAME_START_NEVER_DROPPED "data: depth test read another tile or another frame's texels"
check tag_pipeline GATHER_WRITES_LONE_ENTRY 'liveness property "no deadlock'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
