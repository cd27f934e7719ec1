#!/usr/bin/env bash
# The hub's two detailed-route stages, flow/lbist_hub/route_detail.tcl and
# flow/lbist_hub/eco_route.tcl, each run on three router logs
# (tests/cases/route_guard), with the router and the database and constraint
# commands stubbed (stubs.tcl). Each stage must fail on a log whose last
# count is above zero and on one without a count, writing no routed
# database, and must pass on a log that ends with 0 violations. Only the
# stages' own reading of the router's count is tested here; the router, the
# DRT-1231 retries and the databases are not.
#
# With --unguarded it runs copies of the stages whose two tests are made
# always false, and must then report wrong cases (CI runs it so, expecting
# failure).
set -uo pipefail
cd "$(dirname "$0")/.."
root=$PWD
cases=$root/tests/cases/route_guard
work=$root/build/route_guard
stages="$root/flow/lbist_hub/route_detail.tcl $root/flow/lbist_hub/eco_route.tcl"
rm -rf "$work"
mkdir -p "$work"
if [ "${1:-}" = --unguarded ]; then
  work=$root/build/route_guard_unguarded
  rm -rf "$work"
  mkdir -p "$work/flow"
  copies=
  for path in $stages; do
    stage=$(basename "$path")
    sed -e 's/if {!\[llength \$counts\]} {/if {0} {/' -e 's/if {\$violations > 0} {/if {0} {/' \
      "$path" > "$work/flow/$stage"
    [ "$(grep -c 'if {0} {' "$work/flow/$stage")" -eq 2 ] || { echo "route guard: $stage: tests not found"; exit 2; }
    copies="$copies $work/flow/$stage"
  done
  stages=$copies
fi
failures=0

# case: stage, log, expected exit (pass or fail), a line the output must hold
check() {
  local stage=$1 log=$2 expect=$3 line=$4
  local dir=$work/$(basename "$stage" .tcl)-$(basename "$log" .log)
  mkdir -p "$dir/build/reports" "$dir/root/flow/lbist_hub"
  : > "$dir/build/reports/eco_access_nets.txt"
  : > "$dir/build/reports/route_access_nets.txt"
  : > "$dir/root/flow/lbist_hub/load.tcl"
  local status=0
  HUB_BUILD=$dir/build HUB_ROOT=$dir/root HUB_FUNC_SDC=none HUB_SLICE_LEF=none \
    ROUTE_GUARD_LOG=$cases/$log ROUTE_GUARD_SCRIPT=$stage \
    openroad -no_init -no_splash -exit "$cases/stubs.tcl" > "$dir/out.log" 2>&1 || status=$?
  local got=pass
  [ "$status" -eq 0 ] || got=fail
  local verdict=ok
  if [ "$got" != "$expect" ]; then
    verdict="WRONG: expected $expect, got $got (exit $status)"
  elif ! grep -qF -- "$line" "$dir/out.log"; then
    verdict="WRONG: no line '$line'"
  elif [ "$expect" = fail ] && grep -Eq 'stub: write_db (route|eco)\.odb' "$dir/out.log"; then
    verdict="WRONG: wrote the routed database"
  fi
  echo "$(basename "$stage") on $log: $got, $verdict"
  if [ "$verdict" != ok ]; then
    failures=$((failures + 1))
    tail -n 20 "$dir/out.log"
  fi
}

for stage in $stages; do
  prefix=route
  [ "$(basename "$stage")" = eco_route.tcl ] && prefix=eco
  check "$stage" violations_left.log fail "$prefix: 16 routing violations left"
  check "$stage" no_count.log fail "$prefix: no violation count in the detailed route's log"
  check "$stage" clean.log pass "stub: write_db $prefix.odb"
done

if [ "$failures" -gt 0 ]; then
  echo "route guard: $failures of 6 cases wrong"
  exit 1
fi
echo "route guard: 6 of 6 cases as expected"
