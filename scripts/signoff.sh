#!/usr/bin/env bash
# make signoff
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/release
mkdir -p $out
rm -f $out/*.status $out/*.log
jobs=${SIGNOFF_CORES:-8}
# SIGNOFF_RELEASE=1 adds a run of each level under the release bars
# (signoff run --release: nothing may be open), in a folder of its own, after
# that level's sign-off run on the same build.
release=${SIGNOFF_RELEASE:-0}

# A step passes when its command exits 0, and a signoff run only on a verdict
# of PASS.
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$out/$name.log" 2>&1; then
    echo "passed $((SECONDS - start))" > "$out/$name.status"
  else
    echo "FAILED $((SECONDS - start))" > "$out/$name.status"
  fi
  if grep -q '^SIGNOFF ' "$out/$name.log" && ! grep -q '^SIGNOFF PASS' "$out/$name.log"; then
    echo "FAILED $((SECONDS - start)) $(grep '^SIGNOFF ' "$out/$name.log" | cut -d' ' -f1-2)" > "$out/$name.status"
  fi
  echo "=== $name: $(cat "$out/$name.status") s"
}

# SLICE
# The slice is built whole, to GDS, and its views are written from the final
# database before the top starts.
# The slice's sign-off and its own checks run beside the top's layout, and
# the project's checks beside the last sign-off runs, which is what keeps a
# release run inside a working day.
step slice-layout make slice-final
step slice-abstract make slice-abstract SLICE_ABSTRACT_SOURCE=final
(
  step slice-signoff signoff run signoff/lbist_slice.toml -j "$jobs"
  if [ "$release" = 1 ]; then
    step slice-release signoff run signoff/lbist_slice.toml -j "$jobs" --release --out build/signoff/release_slice
  fi
  step xcheck bash scripts/xcheck.sh
  step march-reset bash scripts/march_reset.sh
  step march-reset-fault bash scripts/march_reset.sh --fault
  step scan-shift-slice make scan-shift-slice SCAN_SLICE_DB=build/lbist_slice/final.odb
  step scan-shift-bad make scan-shift-bad SCAN_SLICE_DB=build/lbist_slice/final.odb
) &
slice_checks=$!

# HUB
step hub-layout make hub-final
(
  step handoff make handoff
) &
handoff_views=$!
# The hub's levels check reads the slice's own sign-off run, which must have
# ended first: with an up-to-date hub the two runs would start together.
wait $slice_checks
step hub-signoff signoff run signoff/lbist_hub.toml -j "$jobs"
wait $handoff_views

# OWN CHECKS, BESIDE THE RELEASE RUN
(
  step scan-shift-hub make scan-shift-hub SCAN_SLICE_DB=build/lbist_slice/final.odb SCAN_HUB_DB=build/lbist_hub/final.odb
  step flat-timing make flat-timing
  step flat-clock make flat-clock
  step flat-bad make flat-bad
  step check-targets make check-targets
  step check-targets-bad make check-targets-bad
  step handoff-check make handoff-check
  step handoff-check-bad make handoff-check-bad
) &
own_checks=$!
if [ "$release" = 1 ]; then
  step hub-release signoff run signoff/lbist_hub.toml -j "$jobs" --release --out build/signoff/release_hub
fi
wait $own_checks

# SUMMARY
echo
passed=0
failed=0
for status in $out/*.status; do
  name=$(basename "$status" .status)
  if grep -q '^passed' "$status"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "--- $name failed; last lines of its log:"
    tail -n 20 "$out/$name.log"
  fi
done
grep -h '^SIGNOFF ' $out/*.log
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
