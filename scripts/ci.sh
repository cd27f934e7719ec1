#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
rm -f build/ci/*.status build/ci/*.log

# A step passes when its command exits 0. A signoff run must also end on a
# verdict line other than FAIL or ERROR.
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "passed $((SECONDS - start))" > "build/ci/$name.status"
  else
    echo "FAILED $((SECONDS - start))" > "build/ci/$name.status"
  fi
  echo "=== $name: $(cat "build/ci/$name.status") s"
}

expect_failure() {
  ! "$@"
}

function_chain() {
  step xcheck bash scripts/xcheck.sh
  step xcheck-bad expect_failure bash scripts/xcheck.sh +skip_reset
  step march-reset bash scripts/march_reset.sh
  step march-reset-fault bash scripts/march_reset.sh --fault
  step route-guard bash scripts/route_guard.sh
  step route-guard-bad expect_failure bash scripts/route_guard.sh --unguarded
  step bench-hub signoff run signoff/lbist_hub.toml -j 6 --only lock,design,bench --out build/signoff/ci_bench_hub
  step bench-slice signoff run signoff/lbist_slice.toml -j 6 --only lock,design,bench --out build/signoff/ci_bench_slice
  step coverage-hub signoff run signoff/lbist_hub.toml -j 6 --only coverage --out build/signoff/ci_coverage_hub
  step coverage-slice signoff run signoff/lbist_slice.toml -j 6 --only coverage --out build/signoff/ci_coverage_slice
  step mutants-slice signoff run signoff/lbist_slice.toml -j 6 --only mutants --out build/signoff/ci_mutants_slice
  step mutants-hub signoff run signoff/lbist_hub.toml -j 6 --only mutants --out build/signoff/ci_mutants_hub
}

layout_chain() {
  step slice-place make slice-ci
  step scan-shift-slice make scan-shift-slice SCAN_SLICE_DB=build/lbist_slice/place.odb
  step slice-abstract make slice-abstract
  step early-slice signoff run signoff/lbist_slice.toml -j 4 --early build/lbist_slice/place.odb --out build/signoff/ci_early_slice
  step hub-synth make hub-synth
  step early-hub signoff run signoff/lbist_hub.toml -j 4 --early build/lbist_hub/synth.v --out build/signoff/ci_early_hub
}

for tool in signoff openroad yosys verilator iverilog; do
  command -v "$tool" > /dev/null || echo "FAILED 0" > "build/ci/tool-$tool.status"
done

function_chain &
function_pid=$!
layout_chain &
layout_pid=$!
wait $function_pid $layout_pid

# A verdict line of FAIL or ERROR in any signoff log fails its step, even
# where the exit code was 0.
for log in build/ci/*.log; do
  name=$(basename "$log" .log)
  if grep -Eq '^SIGNOFF (FAIL|ERROR)' "$log"; then
    echo "FAILED verdict" > "build/ci/$name.status"
  fi
done

echo
passed=0
failed=0
for status in build/ci/*.status; do
  name=$(basename "$status" .status)
  if grep -q '^passed' "$status"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "--- $name failed; last lines of its log:"
    tail -n 30 "build/ci/$name.log" 2>/dev/null
  fi
done
for log in build/ci/*.log; do
  grep -H -E '^(PASS|FAIL|OPEN|N/A) |^SIGNOFF ' "$log"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
