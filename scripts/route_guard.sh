#!/usr/bin/env bash
# The hub's two detailed-route stages, flow/lbist_hub/route_detail.tcl and
# flow/lbist_hub/eco_route.tcl, each run on three router logs
# (tests/cases/route_guard), with the router and the database and constraint
# commands stubbed (stubs.tcl). Each stage must fail on a log whose last
# count is above zero and on one without a count, writing no routed
# database, and must pass on a log that ends with 0 violations. The ECO's
# stage must also fail, writing no eco.odb, on a clean log when the router's
# checker over the whole block reports a marker; here that checker's
# reading (flow/common/route_check.tcl) is stubbed too, and
# scripts/route_check.sh tests it with the real checker. Last, eco.tcl's
# loop over route attempts runs with a stand-in attempt
# (tests/cases/eco_loop) that exits with set statuses: after status 3 the
# next attempt must start from the edited database with the DRT-1231 list,
# after status 4 from eco_checked.odb with the checker's list, and the
# stage must fail on any other status and after a fourth attempt. The
# router and the databases are not tested here.
#
# With --unguarded it runs copies of the stages whose tests are made always
# false, and a copy of eco.tcl that never switches to eco_checked.odb, and
# must then report wrong cases (CI runs it so, expecting failure).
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
      -e 's/if {\[llength \$markers\]} {/if {0} {/' \
      "$path" > "$work/flow/$stage"
    tests=2
    [ "$stage" = eco_route.tcl ] && tests=3
    [ "$(grep -c 'if {0} {' "$work/flow/$stage")" -eq "$tests" ] || { echo "route guard: $stage: tests not found"; exit 2; }
    copies="$copies $work/flow/$stage"
  done
  stages=$copies
fi
failures=0
cases_run=0

# case: stage, log, markers of the router's checker, expected exit (pass or
# fail), a line the output must hold
check() {
  local stage=$1 log=$2 markers=$3 expect=$4 line=$5
  local dir=$work/$(basename "$stage" .tcl)-$(basename "$log" .log)-$markers
  mkdir -p "$dir/build/reports" "$dir/root/flow/lbist_hub" "$dir/root/flow/common"
  : > "$dir/build/reports/eco_access_nets.txt"
  : > "$dir/build/reports/route_access_nets.txt"
  : > "$dir/root/flow/lbist_hub/load.tcl"
  cp "$cases/route_check_stub.tcl" "$dir/root/flow/common/route_check.tcl"
  local status=0
  HUB_BUILD=$dir/build HUB_ROOT=$dir/root HUB_FUNC_SDC=none HUB_SLICE_LEF=none \
    ROUTE_GUARD_LOG=$cases/$log ROUTE_GUARD_SCRIPT=$stage ROUTE_GUARD_MARKERS=$markers \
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
  echo "$(basename "$stage") on $log with $markers checker markers: $got, $verdict"
  if [ "$verdict" != ok ]; then
    failures=$((failures + 1))
    tail -n 20 "$dir/out.log"
  fi
}

for stage in $stages; do
  prefix=route
  [ "$(basename "$stage")" = eco_route.tcl ] && prefix=eco
  check "$stage" violations_left.log 0 fail "$prefix: 16 routing violations left"
  check "$stage" no_count.log 0 fail "$prefix: no violation count in the detailed route's log"
  check "$stage" clean.log 0 pass "stub: write_db $prefix.odb"
  cases_run=$((cases_run + 3))
done
check "$(echo $stages | tr ' ' '\n' | grep eco_route.tcl)" clean.log 1 fail "eco: 1 nets to route again from eco_checked.odb: guard_net"
cases_run=$((cases_run + 1))

# eco.tcl's loop over attempts, with a stand-in attempt that exits with the
# given statuses: the databases and lists each attempt got, and whether the
# stage ended or failed.
loop() {
  local codes=$1 expect=$2 attempts=$3
  local dir=$work/loop-${codes// /-}
  mkdir -p "$dir/build/reports" "$dir/root/flow/lbist_hub" "$dir/root/flow/common"
  cp "$cases/route_check_stub.tcl" "$dir/root/flow/common/route_check.tcl"
  cp "$root/tests/cases/eco_loop/attempt.tcl" "$dir/root/flow/lbist_hub/eco_route.tcl"
  cp "$root/tests/cases/eco_loop/check.tcl" "$dir/root/flow/lbist_hub/eco_check.tcl"
  echo "$codes" > "$dir/codes.txt"
  local status=0
  HUB_BUILD=$dir/build HUB_ROOT=$dir/root ROUTE_GUARD_MARKERS=0 ECO_LOOP_CODES=$dir/codes.txt \
    ECO_LOOP_SCRIPT=$eco_script openroad -no_init -no_splash -exit "$root/tests/cases/eco_loop/harness.tcl" \
    > "$dir/out.log" 2>&1 || status=$?
  local got=pass
  [ "$status" -eq 0 ] || got=fail
  local seen
  seen=$(paste -sd ';' "$dir/build/attempts.txt" 2>/dev/null)
  local verdict=ok
  if [ "$got" != "$expect" ]; then
    verdict="WRONG: expected $expect, got $got (exit $status)"
  elif [ "$seen" != "$attempts" ]; then
    verdict="WRONG: attempts '$seen', expected '$attempts'"
  fi
  echo "eco.tcl loop on statuses $codes: $got, $verdict"
  cases_run=$((cases_run + 1))
  if [ "$verdict" != ok ]; then
    failures=$((failures + 1))
    tail -n 20 "$dir/out.log"
  fi
}
eco_script=$root/flow/lbist_hub/eco.tcl
if [ "$work" = "$root/build/route_guard_unguarded" ]; then
  sed -e 's/if {\$code == 4} {/if {0} {/' "$eco_script" > "$work/flow/eco.tcl"
  [ "$(grep -c 'if {0} {' "$work/flow/eco.tcl")" -eq 1 ] || { echo "route guard: eco.tcl: switch not found"; exit 2; }
  eco_script=$work/flow/eco.tcl
fi
edit="eco_edit.odb eco_access_nets.txt"
checked="eco_checked.odb eco_checker_nets.txt"
loop "0" pass "$edit"
loop "4 0" pass "$edit;$checked"
loop "3 4 3 0" pass "$edit;$edit;$checked;$checked"
loop "4 4 4 4" fail "$edit;$checked;$checked;$checked"
loop "1" fail "$edit"

if [ "$failures" -gt 0 ]; then
  echo "route guard: $failures of $cases_run cases wrong"
  exit 1
fi
echo "route guard: $cases_run of $cases_run cases as expected"
