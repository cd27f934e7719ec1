#!/usr/bin/env bash
# The ECO route's reading of the router's checker (flow/common/route_check.tcl)
# on two small routed cases (tests/cases/route_check), with the real checker
# (drt::check_drc) and the kit's technology LEF: on clean.def it must find no
# marker and name no net; on bad.def, whose two signal nets are 16 nm apart
# on M6 and whose VSS stripe is 16 nm from one of them, it must find a
# spacing marker on M6, name both signal nets to route again, and leave the
# supply net out; the check of a box centred on that marker must find it
# again, and no marker may read as new against its own report. Exits 1 on
# any other outcome.
set -uo pipefail
cd "$(dirname "$0")/.."
root=$PWD
work=$root/build/route_check
rm -rf "$work"
mkdir -p "$work"
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
failures=0

run_case() {
  local case=$1 expect=$2
  cat > "$work/$case.tcl" <<TCL
read_lef $FLOW_HOME/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_def $root/tests/cases/route_check/$case.def
source $root/flow/common/route_check.tcl
set markers [route_checker_markers $work/$case.rpt]
foreach marker \$markers {
  puts "marker: [route_checker_describe \$marker]"
}
puts "markers: [llength \$markers]"
puts "nets: [route_checker_nets \$markers]"
foreach marker [route_checker_confirmed \$markers $work/$case-box.rpt] {
  puts "confirmed: [route_checker_describe \$marker]"
}
puts "new against itself: [llength [route_checker_new \$markers \$markers]]"
TCL
  openroad -no_init -no_splash -exit "$work/$case.tcl" > "$work/$case.log" 2>&1
  local status=$?
  local count nets
  count=$(sed -n 's/^markers: //p' "$work/$case.log")
  nets=$(sed -n 's/^nets: //p' "$work/$case.log")
  local verdict=ok
  if [ "$status" -ne 0 ] || [ -z "$count" ]; then
    verdict="WRONG: the check did not run (exit $status)"
  elif [ "$expect" = clean ]; then
    [ "$count" -eq 0 ] && [ -z "$nets" ] || verdict="WRONG: $count markers, nets '$nets'"
  else
    if ! grep -q '^marker: Metal Spacing on M6 at .*: net_a, net_b$' "$work/$case.log"; then
      verdict="WRONG: no M6 spacing marker on net_a and net_b"
    elif ! grep -q 'srcs:.*net:VSS' "$work/$case.rpt"; then
      verdict="WRONG: no marker on the VSS stripe 16 nm from net_a"
    elif grep -q '^marker: .*VSS' "$work/$case.log"; then
      verdict="WRONG: a supply net among a marker's signal nets"
    elif [ "$nets" != "net_a net_b" ]; then
      verdict="WRONG: nets to route again '$nets', expected 'net_a net_b'"
    elif ! grep -q '^confirmed: Metal Spacing on M6 at .*: net_a, net_b$' "$work/$case.log"; then
      verdict="WRONG: the spacing marker not found again on a box centred on it"
    elif ! grep -q '^new against itself: 0$' "$work/$case.log"; then
      verdict="WRONG: markers read as new against their own report"
    fi
  fi
  echo "route check on $case.def: $count markers, nets '$nets': $verdict"
  grep '^marker:' "$work/$case.log"
  if [ "$verdict" != ok ]; then
    failures=$((failures + 1))
    tail -n 20 "$work/$case.log"
  fi
}

run_case clean clean
run_case bad bad
if [ "$failures" -gt 0 ]; then
  echo "route check: $failures of 2 cases wrong"
  exit 1
fi
echo "route check: 2 of 2 cases as expected"
