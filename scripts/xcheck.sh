#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/xcheck
mkdir -p "$out"

iverilog -g2012 -o "$out/xcheck.vvp" -s lbist_hub_xcheck \
  rtl/common/*.sv rtl/slice/*.sv rtl/hub/*.sv rtl/sim/*.sv tb/cells/*.sv \
  tests/xcheck/lbist_hub_xcheck.sv > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
vvp -n "$out/xcheck.vvp" "$@" | tee "$out/run.log"
grep -q '^XCHECK PASS' "$out/run.log"
