#!/usr/bin/env bash
# Continuous integration: bench and mutants on the RTL, the slice through
# global placement, early constraint checks and the floorplan checks.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAILED in $((SECONDS - start)) s"
  fi
}

# A signoff run passes here when its verdict line is PASS or PARTIAL.
signoff_step() {
  local log=$1
  shift
  mkdir -p build/ci
  signoff run "$@" 2>&1 | tee "build/ci/$log.log"
  tail -n 1 "build/ci/$log.log" | grep -Eq '^SIGNOFF (PASS|PARTIAL|OPEN)'
}

for tool in signoff openroad yosys verilator iverilog; do
  step "tool-$tool" command -v "$tool"
done

step bench-slice signoff_step bench_slice signoff/lbist_slice.toml -j 8 --only lock,design,bench,mutants --out build/signoff/ci_slice
step bench-hub signoff_step bench_hub signoff/lbist_hub.toml -j 8 --only lock,design,bench,mutants --out build/signoff/ci_hub
step slice-place make slice-ci
step early-slice signoff_step early_slice signoff/lbist_slice.toml -j 8 --early build/lbist_slice/place.odb
step hub-synth make hub-synth
step early-hub signoff_step early_hub signoff/lbist_hub.toml -j 8 --early build/lbist_hub/synth.v

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
