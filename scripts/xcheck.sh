#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

# XCHECK_SRC holds rtl/ and tb/cells/ of another copy of the design, such as
# the patched copy of an ECO.
src=${XCHECK_SRC:-.}
out=${XCHECK_OUT:-build/xcheck}
mkdir -p "$out"

iverilog -g2012 -o "$out/xcheck.vvp" -s lbist_hub_xcheck \
  "$src"/rtl/common/*.sv "$src"/rtl/slice/*.sv "$src"/rtl/hub/*.sv "$src"/rtl/sim/*.sv "$src"/tb/cells/*.sv \
  tests/xcheck/lbist_hub_xcheck.sv > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
vvp -n "$out/xcheck.vvp" "$@" | tee "$out/run.log"
grep -q '^XCHECK PASS' "$out/run.log"
